# ============================================================================
# mvr_1250.mk  Release 3.1: the 1.25 GHz grade from its RTL
# ============================================================================

# Included by the Makefile after flow/fast_lp.mk. Release 3.1 runs the
# stages of the Makefile and flow/backend.mk in a make of its own, on the
# sources of releases 1.3 and 2.1 (the 1.2 copy with the power patch of
# lp/) with its own patches, at 800 ps, with its own constraints and settings on top of
# flow/settings.tcl, flow/fast_settings.tcl and flow/fast_lp_settings.tcl.

# Release 3.1 mends the APB reset at the clock crossing: the RTL patch and
# the bench's tests of it apply after the power patch.
G1250_BUILD     := build/mvr_1250
G1250_SOURCE    := $(G1250_BUILD)/src
G1250_MEND      := eco/apb_reset.patch
G1250_TESTS     := eco/apb_reset_bench.patch
G1250_PATCH     := $(G1250_MEND) $(wildcard $(G1250_TESTS))
G1250_PERIOD_PS := 800
G1250_SETTINGS  := flow/mvr_1250_settings.tcl
G1250_SDC_FUNC  := constraints/mvr_1250/mvr_func.sdc
G1250_SDC_SHIFT := constraints/mvr_1250/mvr_shift.sdc

.PHONY: g1250-source g1250-bench ci-sim-1250 g1250-layout g1250-same-source g1250-same-source-mutant

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

G1250_INPUTS := $(METAL_INPUTS) $(LP_PATCH) $(G1250_PATCH) flow/copy_design.py

$(G1250_BUILD)/source.stamp: FORCE
	$(call source_stamp,$(G1250_BUILD),$(G1250_INPUTS))

# The copy's design.json names every file of the patched RTL at 800 ps.
$(G1250_SOURCE)/design.json: $(G1250_BUILD)/source.stamp
	$(call patched_copy,$(G1250_BUILD),$(G1250_SOURCE),$(ECO_PATCH) $(METAL_PATCH) $(LP_PATCH) $(G1250_PATCH))
	python3 flow/copy_design.py --source $(G1250_SOURCE) --period-ps $(G1250_PERIOD_PS) --design $@

g1250-source: $(G1250_SOURCE)/design.json

# Every file of the copy but those that its own patches change equals the
# 1.3 copy's byte for byte, and design.json differs only in the period, so
# that the proofs of 1.3 against 1.2 hold for the rest of 3.1.
G1250_SAME_COPY ?= $(G1250_SOURCE)

g1250-same-source: g1250-source lp-source
	python3 checks/same_source.py --reference $(LP_SOURCE) --copy $(G1250_SAME_COPY) \
	    --period-ps $(LP_PERIOD_PS) $(G1250_PERIOD_PS) --patches $(G1250_PATCH)

# The check must fail on a copy with one bit changed: the 3.1 copy again,
# with tests/cases/lp_override_bit.patch on top, in a folder of its own.
G1250_SAME_BAD := build/same_source_bad_1250

g1250-same-source-mutant: g1250-source lp-source
	rm -rf $(G1250_SAME_BAD)
	mkdir -p $(G1250_SAME_BAD)
	cp -r $(G1250_SOURCE) $(G1250_SAME_BAD)/src
	patch -s -p1 -d $(G1250_SAME_BAD)/src < tests/cases/lp_override_bit.patch
	sed -i 's|$(G1250_SOURCE)/|$(G1250_SAME_BAD)/src/|g' $(G1250_SAME_BAD)/src/design.json
	if $(MAKE) --no-print-directory g1250-same-source G1250_SAME_COPY=$(G1250_SAME_BAD)/src \
	        > $(G1250_SAME_BAD)/check.log 2>&1; then \
	    echo "g1250-same-source-mutant: FAIL (the check passed a changed copy)"; exit 1; \
	else \
	    grep '^same_source:' $(G1250_SAME_BAD)/check.log; \
	    echo "g1250-same-source-mutant: PASS (the check failed on the changed copy)"; \
	fi

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

g1250-bench: g1250-source metal-source
	$(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_PERIOD=0.$(G1250_PERIOD_PS) \
	    BENCH_BUILD=$(G1250_BUILD)/bench \
	    BENCH_SOURCES="$(G1250_SOURCE)/tb/mvr_tb.sv $(sort $(wildcard $(G1250_SOURCE)/rtl/*.v)) $(sort $(wildcard rtl/model/*.v))"

# The bench's tests of the mend must fail on the copy without it: the 1.3
# copy with the bench patch alone, in a folder of its own. The stale first
# word, its old counts and the refused APPLY must each show in the failure
# lines.
G1250_UNMENDED        := build/mvr_1250_unmended
G1250_UNMENDED_FAULTS := ': CORE_WEIGHTS 00814703 at edge' 'after the 1 us reset, below' \
                         'APB read of 010: 00cb8d1c'

$(G1250_UNMENDED)/source.stamp: FORCE
	$(call source_stamp,$(G1250_UNMENDED),$(G1250_INPUTS))

$(G1250_UNMENDED)/src/design.json: $(G1250_UNMENDED)/source.stamp
	$(call patched_copy,$(G1250_UNMENDED),$(G1250_UNMENDED)/src,$(ECO_PATCH) $(METAL_PATCH) $(LP_PATCH) $(G1250_TESTS))

.PHONY: g1250-bench-unmended
g1250-bench-unmended: $(G1250_UNMENDED)/src/design.json
	@if $(MAKE) --no-print-directory -f tb/bench.mk bench-apb_reset BENCH_PERIOD=0.$(G1250_PERIOD_PS) \
	        BENCH_BUILD=$(G1250_UNMENDED)/bench \
	        BENCH_SOURCES="$(G1250_UNMENDED)/src/tb/mvr_tb.sv $(sort $(wildcard $(G1250_UNMENDED)/src/rtl/*.v)) $(sort $(wildcard rtl/model/*.v))" \
	        > $(G1250_UNMENDED)/bench.log 2>&1; then \
	    echo "g1250-bench-unmended: FAIL (the tests of the mend passed without it)"; exit 1; \
	fi
	@for fault in $(G1250_UNMENDED_FAULTS); do \
	    if ! grep -q "$$fault" $(G1250_UNMENDED)/bench/apb_reset.log; then \
	        echo "g1250-bench-unmended: FAIL (no failure '$$fault' without the mend)"; exit 1; \
	    fi; \
	    grep -m 1 "$$fault" $(G1250_UNMENDED)/bench/apb_reset.log; \
	done
	@echo "g1250-bench-unmended: PASS (the tests of the mend failed without it)"

# The RTL checks of the sign-off command on the copy at 800 ps
ci-sim-1250: g1250-source
	signoff run signoff/mvr_1250.toml -j $(THREADS) --out $(G1250_BUILD)/signoff-ci --only lock,design,bench,coverage,mutants

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stages of the release in its own build folder, each with the same
# pinned thread count, so that a rebuild repeats the layout exactly.
# Synthesis and the placed design's checks read the shared constraints at
# 800 ps, as for 2.0 and 2.1, since synthesis reads no file that another
# sources. The layout stages read 3.1's own files through the settings,
# which list them as inputs.
G1250_THREADS := 8

G1250_FLOW = $(MAKE) --no-print-directory BUILD=$(G1250_BUILD) \
                 THREADS=$(G1250_THREADS) ROUTE_THREADS=$(G1250_THREADS) \
                 RTL="$(sort $(wildcard $(G1250_SOURCE)/rtl/*.v))" \
                 SETTINGS="$(SETTINGS) $(FAST_SETTINGS) $(FAST_LP_SETTINGS) $(G1250_SETTINGS) $(G1250_SDC_FUNC) $(G1250_SDC_SHIFT)" \
                 FLOW_SETTINGS=$(G1250_SETTINGS) MVR_CLK_PERIOD=$(G1250_PERIOD_PS)

# Each stage of the Makefile and flow/backend.mk as g1250-STAGE
G1250_STAGES := synth floorplan scan pdn place picture cts route eco eco-limits finish gds handoff \
                picture-final equiv check-place check-floorplan

.PHONY: $(addprefix g1250-,$(G1250_STAGES))

$(addprefix g1250-,$(G1250_STAGES)): g1250-%: g1250-source
	$(G1250_FLOW) $*

# Hand-off views and the picture of the final layout
g1250-layout: g1250-handoff g1250-picture-final

# Capacity margin of the global route on 3.1's clock-tree database, by the
# method of releases 2.0 and 2.1 (specification, sections 11.4, 13.4, 14.4)
.PHONY: g1250-route-headroom
g1250-route-headroom: g1250-cts
	@for share in $(HEADROOM_SHARES); do \
	    HEADROOM_ADJUSTMENT=$$share FLOW_SETTINGS=$(G1250_SETTINGS) MVR_CLK_PERIOD=$(G1250_PERIOD_PS) \
	        $(call run_layout,$(G1250_BUILD),flow/route_headroom.tcl) > $(G1250_BUILD)/route_headroom_$$share.log 2>&1 \
	        || { tail -5 $(G1250_BUILD)/route_headroom_$$share.log; exit 1; }; \
	    grep '^route_headroom:' $(G1250_BUILD)/route_headroom_$$share.log; \
	done

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: g1250-early ci-flow-1250

# Constraints and taps of the placed design in every mode and corner
g1250-early: g1250-place
	signoff run signoff/mvr_1250.toml -j $(THREADS) --out $(G1250_BUILD)/early --early $(G1250_BUILD)/place.def

ci-flow-1250: g1250-check-place g1250-check-floorplan

# ----------------------------------------------------------------------------
# Sign-off and the project's checks
# ----------------------------------------------------------------------------

G1250_SIGNOFF_BUILD := build/signoff/mvr-1250

# The checks read 3.1's settings, period and constraint files: the clock
# check holds the mean arrival to release 1.2's and every pin of the core
# clock's tree to the slew limit, in shift with scan_en free.
G1250_CHECKS := CHECK_DESIGN_BUILD=$(G1250_BUILD) CHECK_BUILD=build/checks_1250 \
                CHECK_SIGNOFF_BUILD=$(G1250_SIGNOFF_BUILD) HANDOFF_SIGNOFF=$(G1250_SIGNOFF_BUILD) \
                CHECK_CLOCK_SPEF_SS=$(G1250_SIGNOFF_BUILD)/parasitics/SS.spef \
                CHECK_CLOCK_SPEF_FF=$(G1250_SIGNOFF_BUILD)/parasitics/FF.spef \
                CHECK_SDC_DIR=constraints/mvr_1250 \
                FLOW_SETTINGS=$(G1250_SETTINGS) MVR_CLK_PERIOD=$(G1250_PERIOD_PS)

.PHONY: checks-1250 report-paths-1250 g1250-handoff-commit check-x-netlist-1250 check-x-netlist-1250-mutant

# The frozen check of the sign-off run reads the rebuilt 2.1 DEF. The copy
# must equal 1.3's but for its own patches, and the bench's tests of the
# mend must fail without it. The copy's bench reads its cases from the 1.2
# copy.
signoff-run-3.1: g1250-layout fast-lp-layout metal-source
	$(MAKE) --no-print-directory check-released RELEASED_DEFS=$(G1250_BUILD)/final/mvr.def
	signoff run signoff/mvr_1250.toml -j $(SIGNOFF_THREADS)

signoff-checks-3.1:
	$(MAKE) --no-print-directory g1250-same-source
	$(MAKE) --no-print-directory g1250-bench-unmended
	$(MAKE) --no-print-directory checks-1250
	$(MAKE) --no-print-directory check-port-reference $(G1250_CHECKS)
	$(MAKE) --no-print-directory report-paths-1250
	$(MAKE) --no-print-directory report-liberty-arcs CHECK_BUILD=build/checks_1250 \
	    LIBERTY_OLD_VIEWS=handoff/release_2.1 LIBERTY_NEW_VIEWS=$(G1250_BUILD)/handoff

checks-1250:
	$(MAKE) --no-print-directory checks $(G1250_CHECKS) \
	    XCHECK_RTL="$(sort $(wildcard $(G1250_SOURCE)/rtl/*.v)) $(sort $(wildcard rtl/model/*.v))"
	$(MAKE) --no-print-directory check-x-netlist-1250
	$(MAKE) --no-print-directory check-x-netlist-1250-mutant

# The four-state run of the control outputs on 3.1's final netlist, with
# the cell models of flow/fast_lp.mk (the LVT and SLVT ones written from
# the kit's RVT models).
XNET_1250_BUILD := build/checks_1250/xcheck_netlist

check-x-netlist-1250: $(XNET_BUILD)/cells_L.v $(XNET_BUILD)/cells_SL.v
	$(MAKE) --no-print-directory xcheck XCHECK_BUILD=$(XNET_1250_BUILD)/final \
	    XCHECK_RTL="$(G1250_BUILD)/final/mvr.v $(sort $(wildcard rtl/model/*.v))" XCHECK_CELLS="$(XNET_CELLS)"

# The same run must fail on a copy of the netlist whose m_axis_tvalid
# output buffer drives another net, which leaves the port floating.
check-x-netlist-1250-mutant: $(XNET_BUILD)/cells_L.v $(XNET_BUILD)/cells_SL.v
	@mkdir -p $(XNET_1250_BUILD)
	sed 's/\.Y(m_axis_tvalid))/.Y(xcheck_cut_net))/' $(G1250_BUILD)/final/mvr.v > $(XNET_1250_BUILD)/mvr_cut.v
	@if cmp -s $(G1250_BUILD)/final/mvr.v $(XNET_1250_BUILD)/mvr_cut.v; then \
	    echo "check-x-netlist-1250-mutant: FAIL (no driver of m_axis_tvalid found to cut)"; exit 1; fi
	@if $(MAKE) --no-print-directory xcheck XCHECK_BUILD=$(XNET_1250_BUILD)/mutant \
	        XCHECK_RTL="$(XNET_1250_BUILD)/mvr_cut.v $(sort $(wildcard rtl/model/*.v))" XCHECK_CELLS="$(XNET_CELLS)" \
	        > $(XNET_1250_BUILD)/mutant.log 2>&1; then \
	    echo "check-x-netlist-1250-mutant: FAIL (the four-state run passed a floating output)"; exit 1; \
	else \
	    grep '^xcheck: ' $(XNET_1250_BUILD)/mutant.log; \
	    echo "check-x-netlist-1250-mutant: PASS (the four-state run failed on the cut netlist)"; \
	fi

report-paths-1250:
	$(MAKE) --no-print-directory report-paths $(G1250_CHECKS)

# The release's views stand in handoff/release_3.1/.
g1250-handoff-commit: g1250-handoff
	mkdir -p handoff/release_3.1
	cp $(addprefix $(G1250_BUILD)/handoff/,$(HANDOFF_COMMITTED)) handoff/release_3.1/
