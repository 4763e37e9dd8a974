# ============================================================================
# lp.mk  Release 1.3: the low-power build of 1.2 from its RTL
# ============================================================================

# Included by the Makefile after flow/fast.mk. Release 1.3 runs the stages
# of the Makefile and flow/backend.mk in a make of its own, on the 1.2
# sources with the power patches of lp/ applied, at 889 ps and with its own
# settings on top of flow/settings.tcl.

LP_BUILD     := build/mvr_lp
LP_SOURCE    := $(LP_BUILD)/src
LP_PATCH     := $(sort $(wildcard lp/*.patch))
LP_PERIOD_PS := 889
LP_SETTINGS  := flow/lp_settings.tcl

.PHONY: lp-source lp-bench ci-sim-lp lp-layout

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The power patches apply after both patches of the 1.2 copy, and every
# patch is an input.
LP_INPUTS := $(METAL_INPUTS) $(LP_PATCH) flow/copy_design.py

$(LP_BUILD)/source.stamp: FORCE
	$(call source_stamp,$(LP_BUILD),$(LP_INPUTS))

# The copy's design.json names every file of the patched RTL at 889 ps.
$(LP_SOURCE)/design.json: $(LP_BUILD)/source.stamp
	$(call patched_copy,$(LP_BUILD),$(LP_SOURCE),$(ECO_PATCH) $(METAL_PATCH) $(LP_PATCH))
	python3 flow/copy_design.py --source $(LP_SOURCE) --period-ps $(LP_PERIOD_PS) --design $@

lp-source: $(LP_SOURCE)/design.json

# ----------------------------------------------------------------------------
# Bench and RTL checks
# ----------------------------------------------------------------------------

lp-bench: lp-source
	$(MAKE) --no-print-directory -f tb/bench.mk bench \
	    BENCH_BUILD=$(LP_BUILD)/bench \
	    BENCH_SOURCES="$(LP_SOURCE)/tb/mvr_tb.sv $(sort $(wildcard $(LP_SOURCE)/rtl/*.v)) $(sort $(wildcard rtl/model/*.v))"

# The patch changes the RTL, so CI runs coverage and mutants on the copy.
ci-sim-lp: lp-source
	signoff run signoff/mvr_lp.toml -j $(THREADS) --out $(LP_BUILD)/signoff-ci --only lock,design,bench,coverage,mutants

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stages of the release in its own build folder, each with the same
# pinned thread count, so that a rebuild repeats the layout exactly.
LP_THREADS := 8

LP_FLOW = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) \
              THREADS=$(LP_THREADS) ROUTE_THREADS=$(LP_THREADS) \
              RTL="$(sort $(wildcard $(LP_SOURCE)/rtl/*.v))" \
              SETTINGS="$(SETTINGS) $(LP_SETTINGS)" \
              FLOW_SETTINGS=$(LP_SETTINGS) MVR_CLK_PERIOD=$(LP_PERIOD_PS)

# Each stage of the Makefile and flow/backend.mk as lp-STAGE
LP_STAGES := synth floorplan scan pdn place picture cts route eco eco-limits finish gds handoff \
             picture-final equiv check-place check-floorplan

.PHONY: $(addprefix lp-,$(LP_STAGES))

$(addprefix lp-,$(LP_STAGES)): lp-%: lp-source
	$(LP_FLOW) $*

# Hand-off views and the picture of the final layout
lp-layout: lp-handoff lp-picture-final

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: lp-early ci-flow-lp

# Constraints and taps of the placed design in every mode and corner
lp-early: lp-place
	signoff run signoff/mvr_lp.toml -j $(THREADS) --out $(LP_BUILD)/early --early $(LP_BUILD)/place.def

ci-flow-lp: lp-check-place lp-check-floorplan

# ----------------------------------------------------------------------------
# Sign-off and the project's checks
# ----------------------------------------------------------------------------

LP_SIGNOFF_BUILD := build/signoff/mvr-lp

# The checks read the release's settings, and its clock check holds the mean
# arrival to that of release 1.2.
LP_CHECKS := CHECK_DESIGN_BUILD=$(LP_BUILD) CHECK_BUILD=build/checks_lp \
             CHECK_SIGNOFF_BUILD=$(LP_SIGNOFF_BUILD) HANDOFF_SIGNOFF=$(LP_SIGNOFF_BUILD) \
             CHECK_CLOCK_SPEF_SS=$(LP_SIGNOFF_BUILD)/parasitics/SS.spef \
             CHECK_CLOCK_SPEF_FF=$(LP_SIGNOFF_BUILD)/parasitics/FF.spef \
             FLOW_SETTINGS=$(LP_SETTINGS) MVR_CLK_PERIOD=$(LP_PERIOD_PS)

.PHONY: checks-lp report-paths-lp lp-handoff-commit

# The frozen check of the sign-off run reads the rebuilt 1.2 DEF. The
# proofs against 1.2 run with the checks.
signoff-run-1.3: lp-layout metal-layout
	$(MAKE) --no-print-directory check-released RELEASED_DEFS=$(LP_BUILD)/final/mvr.def
	signoff run signoff/mvr_lp.toml -j $(SIGNOFF_THREADS)

signoff-checks-1.3:
	$(MAKE) --no-print-directory lp-proofs
	$(MAKE) --no-print-directory checks-lp
	$(MAKE) --no-print-directory port-reference-1.3
	$(MAKE) --no-print-directory report-paths-lp
	$(MAKE) --no-print-directory report-liberty-arcs CHECK_BUILD=build/checks_lp \
	    LIBERTY_OLD_VIEWS=handoff LIBERTY_NEW_VIEWS=$(LP_BUILD)/handoff

checks-lp:
	$(MAKE) --no-print-directory checks $(LP_CHECKS) \
	    XCHECK_RTL="$(sort $(wildcard $(LP_SOURCE)/rtl/*.v)) $(sort $(wildcard rtl/model/*.v))"

report-paths-lp:
	$(MAKE) --no-print-directory report-paths $(LP_CHECKS)

# The release's views stand in handoff/release_1.3/ beside those of 1.2.
lp-handoff-commit: lp-handoff
	mkdir -p handoff/release_1.3
	cp $(addprefix $(LP_BUILD)/handoff/,$(HANDOFF_COMMITTED)) handoff/release_1.3/

# Port slack of 1.3's layout with the neighbours clocked at the reference
# arrival (checks/port_reference.tcl, review finding S3)
.PHONY: port-reference-1.3
port-reference-1.3:
	$(MAKE) --no-print-directory check-port-reference $(LP_CHECKS)
