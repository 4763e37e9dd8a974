# ============================================================================
# fast.mk  Release 2.0: the 1.2 GHz grade, built again from its RTL
# ============================================================================

# Included by the Makefile after eco/source.mk and flow/metal.mk. The grade
# runs the stages of the Makefile and flow/backend.mk in a make of its own,
# on its patched copy of the 1.2 sources, at its own period and with its own
# settings on top of flow/settings.tcl.

# The grade's own RTL changes would be patches in fast/, applied in name
# order. It needs none (specification, section 11.2).
FAST_BUILD     := build/mvr_fast
FAST_SOURCE    := $(FAST_BUILD)/src
FAST_PATCH     := $(sort $(wildcard fast/*.patch))
FAST_PERIOD_PS := 833
FAST_SETTINGS  := flow/fast_settings.tcl

.PHONY: fast-source fast-bench ci-sim-fast fast-layout

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# A patch of the grade applies after both patches of the 1.2 copy, and every
# patch is an input.
FAST_INPUTS := $(METAL_INPUTS) $(FAST_PATCH) flow/copy_design.py

$(FAST_BUILD)/source.stamp: FORCE
	$(call source_stamp,$(FAST_BUILD),$(FAST_INPUTS))

# The copy's design.json names every file of the patched RTL and gives clk
# the grade's period.
$(FAST_SOURCE)/design.json: $(FAST_BUILD)/source.stamp
	$(call patched_copy,$(FAST_BUILD),$(FAST_SOURCE),$(ECO_PATCH) $(METAL_PATCH) $(FAST_PATCH))
	python3 flow/copy_design.py --source $(FAST_SOURCE) --period-ps $(FAST_PERIOD_PS) --design $@

fast-source: $(FAST_SOURCE)/design.json

# ----------------------------------------------------------------------------
# Bench and RTL checks
# ----------------------------------------------------------------------------

fast-bench: fast-source
	$(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_PERIOD=0.$(FAST_PERIOD_PS) \
	    BENCH_BUILD=$(FAST_BUILD)/bench \
	    BENCH_SOURCES="$(FAST_SOURCE)/tb/mvr_tb.sv $(sort $(wildcard $(FAST_SOURCE)/rtl/*.v)) $(sort $(wildcard rtl/model/*.v))"

# The grade's RTL is that of release 1.2, whose coverage and mutants CI
# already runs, so CI runs the design and the bench at 833 ps here.
ci-sim-fast: fast-source
	signoff run signoff/mvr_fast.toml -j $(THREADS) --out $(FAST_BUILD)/signoff-ci --only lock,design,bench

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stages of the grade, in the grade's build folder, each with the same
# pinned thread count, so that a rebuild repeats the layout exactly. The RTL
# list is read once the copy exists, since the patch may add a file.
FAST_THREADS := 8

FAST_FLOW = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) \
                THREADS=$(FAST_THREADS) ROUTE_THREADS=$(FAST_THREADS) \
                RTL="$(sort $(wildcard $(FAST_SOURCE)/rtl/*.v))" \
                SETTINGS="$(SETTINGS) $(FAST_SETTINGS)" \
                FLOW_SETTINGS=$(FAST_SETTINGS) MVR_CLK_PERIOD=$(FAST_PERIOD_PS)

# Each stage of the Makefile and flow/backend.mk as fast-STAGE
FAST_STAGES := synth floorplan scan pdn place picture cts route eco eco-limits finish gds handoff \
               picture-final equiv check-place check-floorplan

.PHONY: $(addprefix fast-,$(FAST_STAGES))

$(addprefix fast-,$(FAST_STAGES)): fast-%: fast-source
	$(FAST_FLOW) $*

# Hand-off views and the picture of the final layout
fast-layout: fast-handoff fast-picture-final

# Capacity margin of the global route on the grade's clock-tree database,
# one session for each share of the tracks taken away (specification,
# section 11.4)
HEADROOM_SHARES := 0.21 0.22 0.23 0.24 0.25 0.26

.PHONY: fast-route-headroom
fast-route-headroom: fast-cts
	@for share in $(HEADROOM_SHARES); do \
	    HEADROOM_ADJUSTMENT=$$share FLOW_SETTINGS=$(FAST_SETTINGS) MVR_CLK_PERIOD=$(FAST_PERIOD_PS) \
	        $(call run_layout,$(FAST_BUILD),flow/route_headroom.tcl) > $(FAST_BUILD)/route_headroom_$$share.log 2>&1 \
	        || { tail -5 $(FAST_BUILD)/route_headroom_$$share.log; exit 1; }; \
	    grep '^route_headroom:' $(FAST_BUILD)/route_headroom_$$share.log; \
	done

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: fast-early ci-flow-fast

# Constraints and taps of the grade's placed design in every mode and corner
fast-early: fast-place
	signoff run signoff/mvr_fast.toml -j $(THREADS) --out $(FAST_BUILD)/early --early $(FAST_BUILD)/place.def

ci-flow-fast: fast-check-place fast-check-floorplan

# ----------------------------------------------------------------------------
# Sign-off and the project's checks
# ----------------------------------------------------------------------------

FAST_SIGNOFF_BUILD := build/signoff/mvr-fast

# The checks read the grade's settings and period, and its clock check holds
# the mean arrival to that of release 1.2.
FAST_CHECKS := CHECK_DESIGN_BUILD=$(FAST_BUILD) CHECK_BUILD=build/checks_fast \
               CHECK_SIGNOFF_BUILD=$(FAST_SIGNOFF_BUILD) HANDOFF_SIGNOFF=$(FAST_SIGNOFF_BUILD) \
               CHECK_CLOCK_SPEF_SS=$(FAST_SIGNOFF_BUILD)/parasitics/SS.spef \
               CHECK_CLOCK_SPEF_FF=$(FAST_SIGNOFF_BUILD)/parasitics/FF.spef \
               FLOW_SETTINGS=$(FAST_SETTINGS) MVR_CLK_PERIOD=$(FAST_PERIOD_PS)

.PHONY: checks-fast report-paths-fast fast-handoff-commit

# The frozen check of the sign-off run reads the rebuilt 1.2 DEF.
signoff-run-2.0: fast-layout metal-layout
	$(MAKE) --no-print-directory check-released RELEASED_DEFS=$(FAST_BUILD)/final/mvr.def
	signoff run signoff/mvr_fast.toml -j $(SIGNOFF_THREADS)

signoff-checks-2.0:
	$(MAKE) --no-print-directory checks-fast
	$(MAKE) --no-print-directory port-reference-2.0
	$(MAKE) --no-print-directory report-paths-fast
	$(MAKE) --no-print-directory report-liberty-arcs CHECK_BUILD=build/checks_fast \
	    LIBERTY_OLD_VIEWS=handoff LIBERTY_NEW_VIEWS=$(FAST_BUILD)/handoff

checks-fast:
	$(MAKE) --no-print-directory checks $(FAST_CHECKS) \
	    XCHECK_RTL="$(sort $(wildcard $(FAST_SOURCE)/rtl/*.v)) $(sort $(wildcard rtl/model/*.v))"

report-paths-fast:
	$(MAKE) --no-print-directory report-paths $(FAST_CHECKS)

# The grade's views stand in handoff/release_2.0/ beside those of 1.2.
fast-handoff-commit: fast-handoff
	mkdir -p handoff/release_2.0
	cp $(addprefix $(FAST_BUILD)/handoff/,$(HANDOFF_COMMITTED)) handoff/release_2.0/

# Port slack of 2.0's layout with the neighbours clocked at the reference
# arrival (checks/port_reference.tcl, review finding S3)
.PHONY: port-reference-2.0
port-reference-2.0:
	$(MAKE) --no-print-directory check-port-reference $(FAST_CHECKS)
