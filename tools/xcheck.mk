# ============================================================================
# xcheck.mk  Four-state run of the control outputs in Poppy
# ============================================================================

XCHECK_BUILD   ?= build/checks/xcheck
XCHECK_RTL     ?= $(sort $(wildcard rtl/*.v)) $(sort $(wildcard rtl/model/*.v))
XCHECK_CELLS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_SEED    ?= 1
XCHECK_THREADS ?= 4

.PHONY: xcheck

# Only a run that exits 0 and ends on its own PASS line passes.
xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@poppy sim --top xcheck_tb --seed $(XCHECK_SEED) --threads $(XCHECK_THREADS) \
	    --build-threads $(XCHECK_THREADS) checks/xcheck_tb.sv $(XCHECK_RTL) -v $(XCHECK_CELLS) \
	    > $(XCHECK_BUILD)/xcheck.log 2>&1; \
	status=$$?; \
	grep -E '^(ERROR|xcheck)' $(XCHECK_BUILD)/xcheck.log | head -20; \
	if [ $$status -ne 0 ] || [ "$$(grep '^xcheck: ' $(XCHECK_BUILD)/xcheck.log | tail -n 1)" != "xcheck: PASS" ]; then \
	    grep -q '^xcheck: FAIL' $(XCHECK_BUILD)/xcheck.log \
	        || echo "xcheck: FAIL (the simulator stopped with status $$status, see $(XCHECK_BUILD)/xcheck.log)"; \
	    exit 1; \
	fi
