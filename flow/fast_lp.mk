# ============================================================================
# fast_lp.mk  Release 2.1: the low-power 1.2 GHz grade from its RTL
# ============================================================================

# Included by the Makefile after flow/lp.mk. Release 2.1 runs the stages of
# the Makefile and flow/backend.mk in a make of its own, on the sources of
# release 1.3 (the 1.2 copy with the power patch of lp/), at 833 ps, with
# its own constraints and settings on top of flow/settings.tcl.

# A timing change of 2.1's own would be a patch in fast_lp/, applied after
# the power patch in name order. It needs none (specification, section 13.3).
FAST_LP_BUILD     := build/mvr_fast_lp
FAST_LP_SOURCE    := $(FAST_LP_BUILD)/src
FAST_LP_PATCH     := $(sort $(wildcard fast_lp/*.patch))
FAST_LP_PERIOD_PS := 833
FAST_LP_SETTINGS  := flow/fast_lp_settings.tcl
FAST_LP_SDC_FUNC  := constraints/fast_lp/mvr_func.sdc
FAST_LP_SDC_SHIFT := constraints/fast_lp/mvr_shift.sdc

.PHONY: fast-lp-source fast-lp-bench ci-sim-fast-lp fast-lp-layout fast-lp-same-source

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

FAST_LP_INPUTS := $(METAL_INPUTS) $(LP_PATCH) $(FAST_LP_PATCH) flow/copy_design.py

$(FAST_LP_BUILD)/source.stamp: FORCE
	$(call source_stamp,$(FAST_LP_BUILD),$(FAST_LP_INPUTS))

# The copy's design.json names every file of the patched RTL at 833 ps.
$(FAST_LP_SOURCE)/design.json: $(FAST_LP_BUILD)/source.stamp
	$(call patched_copy,$(FAST_LP_BUILD),$(FAST_LP_SOURCE),$(ECO_PATCH) $(METAL_PATCH) $(LP_PATCH) $(FAST_LP_PATCH))
	python3 flow/copy_design.py --source $(FAST_LP_SOURCE) --period-ps $(FAST_LP_PERIOD_PS) --design $@

fast-lp-source: $(FAST_LP_SOURCE)/design.json

# With no patch of its own, every file of the copy equals the 1.3 copy's
# byte for byte, and design.json differs only in the period, so that the
# proofs of 1.3 against 1.2 hold for 2.1 too. A timing patch ends this, and
# its own proof against the 1.3 copy takes the check's place.
SAME_SOURCE_REFERENCE ?= $(LP_SOURCE)
SAME_SOURCE_COPY      ?= $(FAST_LP_SOURCE)

fast-lp-same-source: fast-lp-source lp-source
	python3 checks/same_source.py --reference $(SAME_SOURCE_REFERENCE) --copy $(SAME_SOURCE_COPY) \
	    --period-ps $(LP_PERIOD_PS) $(FAST_LP_PERIOD_PS)

# The check must fail on a copy with one bit changed: the 2.1 copy again,
# with tests/cases/lp_override_bit.patch on top, in a folder of its own.
SAME_SOURCE_BAD := build/same_source_bad

.PHONY: fast-lp-same-source-mutant
fast-lp-same-source-mutant: fast-lp-source lp-source
	rm -rf $(SAME_SOURCE_BAD)
	mkdir -p $(SAME_SOURCE_BAD)
	cp -r $(FAST_LP_SOURCE) $(SAME_SOURCE_BAD)/src
	patch -s -p1 -d $(SAME_SOURCE_BAD)/src < tests/cases/lp_override_bit.patch
	sed -i 's|$(FAST_LP_SOURCE)/|$(SAME_SOURCE_BAD)/src/|g' $(SAME_SOURCE_BAD)/src/design.json
	if $(MAKE) --no-print-directory fast-lp-same-source SAME_SOURCE_COPY=$(SAME_SOURCE_BAD)/src \
	        > $(SAME_SOURCE_BAD)/check.log 2>&1; then \
	    echo "fast-lp-same-source-mutant: FAIL (the check passed a changed copy)"; exit 1; \
	else \
	    grep '^same_source:' $(SAME_SOURCE_BAD)/check.log; \
	    echo "fast-lp-same-source-mutant: PASS (the check failed on the changed copy)"; \
	fi

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

fast-lp-bench: fast-lp-source
	$(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_PERIOD=0.$(FAST_LP_PERIOD_PS) \
	    BENCH_BUILD=$(FAST_LP_BUILD)/bench \
	    BENCH_SOURCES="$(FAST_LP_SOURCE)/tb/mvr_tb.sv $(sort $(wildcard $(FAST_LP_SOURCE)/rtl/*.v)) $(sort $(wildcard rtl/model/*.v))"

# With the copy equal to 1.3's, whose coverage and mutants CI runs, CI runs
# the design and the bench at 833 ps here, and the byte check.
ci-sim-fast-lp: fast-lp-source
	signoff run signoff/mvr_fast_lp.toml -j $(THREADS) --out $(FAST_LP_BUILD)/signoff-ci --only lock,design,bench

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stages of the release in its own build folder, each with the same
# pinned thread count, so that a rebuild repeats the layout exactly.
# Synthesis and the placed design's checks read the shared constraints at
# 833 ps, as for 2.0, since synthesis reads no file that another sources.
# The layout stages read 2.1's own files through the settings, which list
# them as inputs.
FAST_LP_THREADS := 8

FAST_LP_FLOW = $(MAKE) --no-print-directory BUILD=$(FAST_LP_BUILD) \
                   THREADS=$(FAST_LP_THREADS) ROUTE_THREADS=$(FAST_LP_THREADS) \
                   RTL="$(sort $(wildcard $(FAST_LP_SOURCE)/rtl/*.v))" \
                   SETTINGS="$(SETTINGS) $(FAST_SETTINGS) $(FAST_LP_SETTINGS) $(FAST_LP_SDC_FUNC) $(FAST_LP_SDC_SHIFT)" \
                   FLOW_SETTINGS=$(FAST_LP_SETTINGS) MVR_CLK_PERIOD=$(FAST_LP_PERIOD_PS)

# Each stage of the Makefile and flow/backend.mk as fast-lp-STAGE
FAST_LP_STAGES := synth floorplan scan pdn place picture cts route eco eco-limits finish gds handoff \
                  picture-final equiv check-place check-floorplan

.PHONY: $(addprefix fast-lp-,$(FAST_LP_STAGES))

$(addprefix fast-lp-,$(FAST_LP_STAGES)): fast-lp-%: fast-lp-source
	$(FAST_LP_FLOW) $*

# Hand-off views and the picture of the final layout
fast-lp-layout: fast-lp-handoff fast-lp-picture-final

# Capacity margin of the global route on 2.1's clock-tree database, by the
# method of release 2.0 (specification, sections 11.4 and 13.4)
.PHONY: fast-lp-route-headroom
fast-lp-route-headroom: fast-lp-cts
	@for share in $(HEADROOM_SHARES); do \
	    HEADROOM_ADJUSTMENT=$$share FLOW_SETTINGS=$(FAST_LP_SETTINGS) MVR_CLK_PERIOD=$(FAST_LP_PERIOD_PS) \
	        $(call run_layout,$(FAST_LP_BUILD),flow/route_headroom.tcl) > $(FAST_LP_BUILD)/route_headroom_$$share.log 2>&1 \
	        || { tail -5 $(FAST_LP_BUILD)/route_headroom_$$share.log; exit 1; }; \
	    grep '^route_headroom:' $(FAST_LP_BUILD)/route_headroom_$$share.log; \
	done

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: fast-lp-early ci-flow-fast-lp

# Constraints and taps of the placed design in every mode and corner
fast-lp-early: fast-lp-place
	signoff run signoff/mvr_fast_lp.toml -j $(THREADS) --out $(FAST_LP_BUILD)/early --early $(FAST_LP_BUILD)/place.def

ci-flow-fast-lp: fast-lp-check-place fast-lp-check-floorplan

# ----------------------------------------------------------------------------
# Sign-off and the project's checks
# ----------------------------------------------------------------------------

FAST_LP_SIGNOFF_BUILD := build/signoff/mvr-fast-lp

# The checks read 2.1's settings, period and constraint files: the clock
# check holds the mean arrival to release 1.2's and every pin of the core
# clock's tree to 2.1's slew limit, in shift with scan_en free.
FAST_LP_CHECKS := CHECK_DESIGN_BUILD=$(FAST_LP_BUILD) CHECK_BUILD=build/checks_fast_lp \
                  CHECK_SIGNOFF_BUILD=$(FAST_LP_SIGNOFF_BUILD) HANDOFF_SIGNOFF=$(FAST_LP_SIGNOFF_BUILD) \
                  CHECK_CLOCK_SPEF_SS=$(FAST_LP_SIGNOFF_BUILD)/parasitics/SS.spef \
                  CHECK_CLOCK_SPEF_FF=$(FAST_LP_SIGNOFF_BUILD)/parasitics/FF.spef \
                  CHECK_SDC_DIR=constraints/fast_lp \
                  FLOW_SETTINGS=$(FAST_LP_SETTINGS) MVR_CLK_PERIOD=$(FAST_LP_PERIOD_PS)

.PHONY: checks-fast-lp report-paths-fast-lp fast-lp-handoff-commit

# The frozen check of the sign-off run reads the rebuilt 2.0 DEF. The copy
# must equal 1.3's, whose proofs against 1.2 then hold for 2.1.
signoff-run-2.1: fast-lp-layout fast-layout
	$(MAKE) --no-print-directory check-released RELEASED_DEFS=$(FAST_LP_BUILD)/final/mvr.def
	signoff run signoff/mvr_fast_lp.toml -j $(SIGNOFF_THREADS)

signoff-checks-2.1:
	$(MAKE) --no-print-directory fast-lp-same-source
	$(MAKE) --no-print-directory checks-fast-lp
	$(MAKE) --no-print-directory port-reference-2.1
	$(MAKE) --no-print-directory fast-lp-clock-limit-mutant
	$(MAKE) --no-print-directory report-paths-fast-lp
	$(MAKE) --no-print-directory report-liberty-arcs CHECK_BUILD=build/checks_fast_lp \
	    LIBERTY_OLD_VIEWS=handoff/release_2.0 LIBERTY_NEW_VIEWS=$(FAST_LP_BUILD)/handoff

checks-fast-lp:
	$(MAKE) --no-print-directory checks $(FAST_LP_CHECKS) \
	    XCHECK_RTL="$(sort $(wildcard $(FAST_LP_SOURCE)/rtl/*.v)) $(sort $(wildcard rtl/model/*.v))"
	$(MAKE) --no-print-directory check-x-netlist-fast-lp
	$(MAKE) --no-print-directory check-x-netlist-fast-lp-mutant

# The four-state run of the control outputs (checks/xcheck_tb.sv) on 2.1's
# final netlist with the memory models. The kit has cell models for RVT
# only; the LVT and SLVT cells are the same logic under another suffix, so
# their models are written from the RVT ones into the build folder.
XNET_BUILD := build/checks_fast_lp/xcheck_netlist
XNET_KIT   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XNET_RVT   := $(addprefix $(XNET_KIT)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v \
                  SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
XNET_CELLS := $(XNET_RVT) $(XNET_BUILD)/cells_L.v $(XNET_BUILD)/cells_SL.v

$(XNET_BUILD)/cells_%.v: $(XNET_RVT)
	@mkdir -p $(XNET_BUILD)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(XNET_RVT) > $@.next && mv $@.next $@

.PHONY: check-x-netlist-fast-lp check-x-netlist-fast-lp-mutant

check-x-netlist-fast-lp: $(XNET_BUILD)/cells_L.v $(XNET_BUILD)/cells_SL.v
	$(MAKE) --no-print-directory xcheck XCHECK_BUILD=$(XNET_BUILD)/final \
	    XCHECK_RTL="$(FAST_LP_BUILD)/final/mvr.v $(sort $(wildcard rtl/model/*.v))" XCHECK_CELLS="$(XNET_CELLS)"

# The same run must fail on a copy of the netlist whose m_axis_tvalid
# output buffer drives another net, which leaves the port floating.
check-x-netlist-fast-lp-mutant: $(XNET_BUILD)/cells_L.v $(XNET_BUILD)/cells_SL.v
	sed 's/\.Y(m_axis_tvalid))/.Y(xcheck_cut_net))/' $(FAST_LP_BUILD)/final/mvr.v > $(XNET_BUILD)/mvr_cut.v
	@if cmp -s $(FAST_LP_BUILD)/final/mvr.v $(XNET_BUILD)/mvr_cut.v; then \
	    echo "check-x-netlist-fast-lp-mutant: FAIL (no driver of m_axis_tvalid found to cut)"; exit 1; fi
	@if $(MAKE) --no-print-directory xcheck XCHECK_BUILD=$(XNET_BUILD)/mutant \
	        XCHECK_RTL="$(XNET_BUILD)/mvr_cut.v $(sort $(wildcard rtl/model/*.v))" XCHECK_CELLS="$(XNET_CELLS)" \
	        > $(XNET_BUILD)/mutant.log 2>&1; then \
	    echo "check-x-netlist-fast-lp-mutant: FAIL (the four-state run passed a floating output)"; exit 1; \
	else \
	    grep '^xcheck: ' $(XNET_BUILD)/mutant.log; \
	    echo "check-x-netlist-fast-lp-mutant: PASS (the four-state run failed on the cut netlist)"; \
	fi

report-paths-fast-lp:
	$(MAKE) --no-print-directory report-paths $(FAST_LP_CHECKS)

# The release's views stand in handoff/release_2.1/.
fast-lp-handoff-commit: fast-lp-handoff
	mkdir -p handoff/release_2.1
	cp $(addprefix $(FAST_LP_BUILD)/handoff/,$(HANDOFF_COMMITTED)) handoff/release_2.1/

# The clock check with 2.1's constraint files must fail on release 2.0's
# layout and sign-off parasitics, whose trunk reaches 104.7 ps at SS (review
# finding L2). It needs 2.0's sign-off run in build/signoff/mvr-fast, which
# make signoff has made before 2.1's checks.
.PHONY: fast-lp-clock-limit-mutant
fast-lp-clock-limit-mutant:
	@mkdir -p build/checks_clock_limit_bad
	@if $(MAKE) --no-print-directory check-clock $(FAST_CHECKS) CHECK_BUILD=build/checks_clock_limit_bad \
	        CHECK_SDC_DIR=constraints/fast_lp > build/checks_clock_limit_bad/check.log 2>&1; then \
	    echo "fast-lp-clock-limit-mutant: FAIL (the clock check passed 2.0's tree against 2.1's limit)"; exit 1; \
	else \
	    grep -E '^clk +tree|^clock_tree:' build/checks_clock_limit_bad/clock_tree/clock_tree.log; \
	    echo "fast-lp-clock-limit-mutant: PASS (the clock check failed on 2.0's tree)"; \
	fi

# Port slack of 2.1's layout with the neighbours clocked at the reference
# arrival (checks/port_reference.tcl, review finding S3). 2.1's FF mean lies
# 1.9 ps after the reference, and its hold from scan_in[13] to its chain's
# first flop, +0.87 ps at sign-off, comes to about -1.0 ps there: the miss
# stands in signoff/pending. The step passes only while the check fails on
# that hold alone, at FF, so that it is seen to fail on 2.1's views and any
# other change of 2.1's figures stops make signoff.
PORT_REFERENCE_21_LOG := build/checks_fast_lp/port_reference.log

.PHONY: port-reference-2.1
port-reference-2.1:
	@mkdir -p build/checks_fast_lp
	@if $(MAKE) --no-print-directory check-port-reference $(FAST_LP_CHECKS) > $(PORT_REFERENCE_21_LOG) 2>&1; then \
	    grep '^port_reference: ' $(PORT_REFERENCE_21_LOG); \
	    echo "port-reference-2.1: FAIL (the check passed; the row in signoff/pending must go)"; exit 1; fi
	@grep '^port_reference: ' $(PORT_REFERENCE_21_LOG) || { tail -n 5 $(PORT_REFERENCE_21_LOG); exit 1; }
	@test $$(grep -c '^port_reference: \(PASS\|FAIL\) ' $(PORT_REFERENCE_21_LOG)) -eq $(words $(PORT_REFERENCE_RUNS)) \
	    || { echo "port-reference-2.1: FAIL (a run ended without a verdict)"; exit 1; }
	@if grep '^port_reference: FAIL ' $(PORT_REFERENCE_21_LOG) \
	        | grep -qv '^port_reference: FAIL \(func\|shift\) FF worst setup [0-9][0-9.]* ps at [^ ]*, worst hold -[0-9.]* ps at scan_in\[13\],'; then \
	    echo "port-reference-2.1: FAIL (a miss other than the listed hold at scan_in[13] at FF)"; exit 1; fi
	@grep -q '^port_reference: FAIL ' $(PORT_REFERENCE_21_LOG)
	@echo "port-reference-2.1: PASS (the check failed on 2.1's views at scan_in[13] at FF, the miss listed in signoff/pending)"
