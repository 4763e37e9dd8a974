# ============================================================================
# Makefile  Build of mvr from RTL to the placed design
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Kit and tool locations, where the environment does not give them
FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python
export FLOW_HOME PDK_ROOT PYTHON_EXE

include tools/tools.mk
include tb/bench.mk
include tools/fourstate.mk
include eco/source.mk
include flow/fast.mk
include flow/lp.mk
include flow/fast_lp.mk
include flow/mvr_1250.mk
include tools/proofs.mk

DESIGN    := mvr
BUILD     := build/$(DESIGN)
RTL       := $(sort $(wildcard rtl/*.v rtl/*.sv))
SDC_FUNC  := constraints/mvr_func.sdc
SDC_SHIFT := constraints/mvr_shift.sdc
SETTINGS  := flow/settings.tcl

.PHONY: all synth floorplan scan pdn place picture picture-final equiv early check-floorplan check-place ci-flow ci-sim ci signoff FORCE

all: handoff picture

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage's stamp holds the hashes of its inputs and is rewritten only when
# one of them changes, so a stage is redone for new content, not a new date.
# Each make writes the new stamp to a file of its own first, since make
# signoff runs makes side by side that check the same stamps.
STAMP_synth     := $(RTL) tools/synth.tcl tools/tools.mk $(SDC_FUNC)
STAMP_floorplan := $(BUILD)/synth.v flow/floorplan.tcl $(SETTINGS)
STAMP_scan      := $(BUILD)/floorplan.odb flow/scan_swap.tcl $(SETTINGS)
STAMP_pdn       := $(BUILD)/scan.odb flow/pdn.tcl $(SETTINGS)
STAMP_place     := $(BUILD)/pdn.odb flow/place.tcl flow/scan_stitch.tcl $(SETTINGS) $(SDC_FUNC)
STAMP_picture   := $(BUILD)/place.def flow/picture.tcl
STAMP_equiv     := $(BUILD)/place.v $(RTL) $(EQUIV_INPUTS)

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v
$(BUILD)/scan.stamp:      $(BUILD)/floorplan.odb
$(BUILD)/pdn.stamp:       $(BUILD)/scan.odb
$(BUILD)/place.stamp:     $(BUILD)/pdn.odb
$(BUILD)/picture.stamp:   $(BUILD)/place.def
$(BUILD)/equiv.stamp:     $(BUILD)/place.v

$(BUILD)/%.stamp: FORCE
	@mkdir -p $(BUILD)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(STAMP_$*); } > $@.next.$$$$; \
	    if cmp -s $@.next.$$$$ $@; then rm $@.next.$$$$; else mv $@.next.$$$$ $@; fi

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(call run_synthesis,$(BUILD),$(SDC_FUNC),$(RTL)) 2>&1 | tee $(BUILD)/synth.log

floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb $(BUILD)/floorplan.def &: $(BUILD)/floorplan.stamp
	$(call run_layout,$(BUILD),flow/floorplan.tcl) 2>&1 | tee $(BUILD)/floorplan.log

scan: $(BUILD)/scan.odb
$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(call run_layout,$(BUILD),flow/scan_swap.tcl) 2>&1 | tee $(BUILD)/scan.log

pdn: $(BUILD)/pdn.odb
$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(call run_layout,$(BUILD),flow/pdn.tcl) 2>&1 | tee $(BUILD)/pdn.log

place: $(BUILD)/place.odb
$(BUILD)/place.odb $(BUILD)/place.def $(BUILD)/place.v &: $(BUILD)/place.stamp
	$(call run_layout,$(BUILD),flow/place.tcl) 2>&1 | tee $(BUILD)/place.log

picture: $(BUILD)/place.png
$(BUILD)/place.png: $(BUILD)/picture.stamp
	PICTURE_DEF=$(BUILD)/place.def PICTURE_PNG=$@ $(call run_picture,$(BUILD),flow/picture.tcl) 2>&1 | tee $(BUILD)/picture.log

# Routed picture for the README, from the final layout
picture-final: $(BUILD)/final.png
$(BUILD)/final.png: $(BUILD)/final/mvr.def flow/picture.tcl
	PICTURE_DEF=$(BUILD)/final/mvr.def PICTURE_PNG=$@ $(call run_picture,$(BUILD),flow/picture.tcl) 2>&1 | tee $(BUILD)/picture_final.log

equiv: $(BUILD)/equiv/report.json
$(BUILD)/equiv/report.json: $(BUILD)/equiv.stamp
	$(call run_equivalence,$(BUILD)/equiv,$(BUILD)/place.v,$(BUILD)/stages,$(RTL)) 2>&1 | tee $(BUILD)/equiv.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Floorplan and scan targets held against the placed design
check-floorplan: $(BUILD)/place.odb
	$(call run_layout,$(BUILD),flow/check_floorplan.tcl) 2>&1 | tee $(BUILD)/check_floorplan.log

# Endpoints, constraint names, macros and supplies of the placed design, in
# both modes
check-place: $(BUILD)/place.odb
	FLOW_SDC=$(SDC_FUNC) $(call run_layout,$(BUILD),flow/check_place.tcl) 2>&1 | tee $(BUILD)/check_place_func.log
	FLOW_SDC=$(SDC_SHIFT) $(call run_layout,$(BUILD),flow/check_place.tcl) 2>&1 | tee $(BUILD)/check_place_shift.log

# Constraints and taps of the placed design in every mode and corner
early: $(BUILD)/place.def
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out $(BUILD)/early --early $(BUILD)/place.def

ci-flow: check-place check-floorplan

# ----------------------------------------------------------------------------
# Clock tree to hand-off, and the project's own checks
# ----------------------------------------------------------------------------

include flow/backend.mk
include flow/patch.mk
include flow/metal.mk
include checks/checks.mk
include checks/released.mk

# Port table of the integration notes, from the committed hand-off views of
# the current release
PORT_VIEWS ?= handoff

.PHONY: port-table
port-table: $(addprefix $(PORT_VIEWS)/,mvr_pins.txt mvr.lef mvr_ss.lib mvr.sdc)
	python3 doc/port_table.py --views $(PORT_VIEWS) --out doc/ports.rst

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_THREADS ?= 8

# The whole sign-off run on the rebuilt layout, then the project's own checks
# of the targets that it does not measure
SIGNOFF_BUILD := build/signoff/$(DESIGN)

# Each release R has three targets: signoff-run-R compares its final DEF
# with the committed sum and runs the whole sign-off, signoff-checks-R runs
# the project's checks on its layout, and signoff-R runs both in turn. The
# clock check and the path report read the parasitics of the sign-off run,
# so that they measure on its extraction. Release 1.0 is signed off as
# released, then release 1.1, the ECO on it, and release 1.2 on 1.1. The
# 1.2 GHz grade (2.0) is built again from its RTL in build/mvr_fast
# (flow/fast.mk), release 1.3, the low-power build of 1.2, in build/mvr_lp
# (flow/lp.mk), release 2.1, the low-power grade, in build/mvr_fast_lp
# (flow/fast_lp.mk), and release 3.1, the 1.25 GHz grade, in build/mvr_1250
# (flow/mvr_1250.mk). A sign-off run of 2.0 or 1.3 reads the rebuilt 1.2
# DEF for its frozen check, one of 2.1 the rebuilt 2.0 DEF, and one of 3.1
# the rebuilt 2.1 DEF.
ECO_SIGNOFF_BUILD := build/signoff/mvr-eco

ECO_CHECKS := CHECK_DESIGN_BUILD=$(ECO_BUILD) CHECK_BUILD=build/checks_eco \
              CHECK_FLOORPLAN=$(BUILD)/floorplan.def \
              CHECK_SIGNOFF_BUILD=$(ECO_SIGNOFF_BUILD) HANDOFF_SIGNOFF=$(ECO_SIGNOFF_BUILD) \
              CHECK_CLOCK_SPEF_SS=$(ECO_SIGNOFF_BUILD)/parasitics/SS.spef \
              CHECK_CLOCK_SPEF_FF=$(ECO_SIGNOFF_BUILD)/parasitics/FF.spef \
              XCHECK_RTL="$(ECO_RTL) $(sort $(wildcard rtl/model/*.v))"

SIGNOFF_RELEASES := 1.0 1.1 1.2 2.0 1.3 2.1 3.1

.PHONY: $(foreach release,$(SIGNOFF_RELEASES),signoff-$(release) signoff-run-$(release) signoff-checks-$(release)) \
        checks-eco report-paths-eco checks-metal report-paths-metal

$(foreach release,$(SIGNOFF_RELEASES),signoff-$(release)): signoff-%: signoff-run-%
	$(MAKE) --no-print-directory signoff-checks-$*

signoff-run-1.0: handoff picture-final
	$(MAKE) --no-print-directory check-released RELEASED_DEFS=$(FINAL)/mvr.def
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS)

signoff-checks-1.0:
	$(MAKE) --no-print-directory checks \
	    CHECK_CLOCK_SPEF_SS=$(SIGNOFF_BUILD)/parasitics/SS.spef \
	    CHECK_CLOCK_SPEF_FF=$(SIGNOFF_BUILD)/parasitics/FF.spef
	$(MAKE) --no-print-directory report-paths

signoff-run-1.1: eco-layout
	$(MAKE) --no-print-directory check-released RELEASED_DEFS=$(ECO_FINAL)/mvr.def
	signoff run signoff/mvr_eco.toml -j $(SIGNOFF_THREADS)

signoff-checks-1.1:
	$(MAKE) --no-print-directory checks-eco
	$(MAKE) --no-print-directory report-paths-eco
	$(MAKE) --no-print-directory report-liberty-arcs CHECK_BUILD=build/checks_eco
	$(MAKE) --no-print-directory report-free-area CHECK_BUILD=build/checks_eco

checks-eco:
	$(MAKE) --no-print-directory checks $(ECO_CHECKS)

report-paths-eco:
	$(MAKE) --no-print-directory report-paths $(ECO_CHECKS)

# Release 1.2, the metal-only change on 1.1, with the same checks on its
# layout. Its flops and chains are those of 1.1.
METAL_SIGNOFF_BUILD := build/signoff/mvr-metal

METAL_CHECKS := CHECK_DESIGN_BUILD=$(METAL_BUILD) CHECK_BUILD=build/checks_metal \
                CHECK_FLOORPLAN=$(BUILD)/floorplan.def CHECK_SCAN_REPORT=$(ECO_BUILD)/scan_chains.rpt \
                CHECK_SIGNOFF_BUILD=$(METAL_SIGNOFF_BUILD) HANDOFF_SIGNOFF=$(METAL_SIGNOFF_BUILD) \
                CHECK_CLOCK_SPEF_SS=$(METAL_SIGNOFF_BUILD)/parasitics/SS.spef \
                CHECK_CLOCK_SPEF_FF=$(METAL_SIGNOFF_BUILD)/parasitics/FF.spef \
                XCHECK_RTL="$(METAL_RTL) $(sort $(wildcard rtl/model/*.v))"

signoff-run-1.2: metal-layout
	$(MAKE) --no-print-directory check-released RELEASED_DEFS=$(METAL_FINAL)/mvr.def
	signoff run signoff/mvr_metal.toml -j $(SIGNOFF_THREADS)

signoff-checks-1.2:
	$(MAKE) --no-print-directory checks-metal
	$(MAKE) --no-print-directory report-paths-metal
	$(MAKE) --no-print-directory report-liberty-arcs CHECK_BUILD=build/checks_metal \
	    LIBERTY_OLD_VIEWS=handoff/release_1.1 LIBERTY_NEW_VIEWS=$(METAL_HANDOFF)

checks-metal:
	$(MAKE) --no-print-directory checks $(METAL_CHECKS)

report-paths-metal:
	$(MAKE) --no-print-directory report-paths $(METAL_CHECKS)

# ----------------------------------------------------------------------------
# make signoff: every release, in chains side by side
# ----------------------------------------------------------------------------

# The patched copies that several chains read are built once and then held
# as they are in every step (make -o), since a copy is rewritten whole.
SIGNOFF_SHARED := eco-source metal-source fast-source lp-source fast-lp-source g1250-source

# Two lanes build the layouts side by side, each flow at its released thread
# count, on which its DEF depends: 1.0 and its ECOs at 4, and the four
# builds from RTL at 8, one after another. That is 12 threads on the 15
# cores. The sign-off runs follow, one at a time at SIGNOFF_THREADS (8),
# each one's checks beside the next run at CHECK_THREADS (4) and the proofs
# at their pinned 4, at most one such step at a time: 12 threads again.
SIGNOFF_LANE_A := handoff picture-final eco-layout metal-layout
SIGNOFF_LANE_B := fast-layout lp-layout fast-lp-layout g1250-layout

SIGNOFF_LOG := build/signoff_log

SIGNOFF_HOLD := $(addprefix -o ,$(SIGNOFF_SHARED))

# One step in a make of its own, logged to $(SIGNOFF_LOG)/NAME.log, with its
# outcome in NAME.result. $(1) name, $(2) make arguments
define signoff_step
started=$$(date +%s); result=passed; \
$(MAKE) --no-print-directory $(2) > $(SIGNOFF_LOG)/$(1).log 2>&1 || result=failed; \
echo $$result > $(SIGNOFF_LOG)/$(1).result; \
echo "signoff step $(1) $$result in $$(( $$(date +%s) - started )) s"; \
grep -h '^SIGNOFF \|: \(PASS\|FAIL\)\|: OK$$\|FAILED' $(SIGNOFF_LOG)/$(1).log | sed "s/^/    $(1): /"; \
test $$result = passed
endef

# A step whose failure ends the chain: the layouts and each sign-off run.
# A release's checks run in the background beside the next sign-off run,
# and every step that has started is waited for before the verdict.
signoff:
	@rm -rf $(SIGNOFF_LOG)
	@mkdir -p $(SIGNOFF_LOG)
	@begin=$$(date +%s); \
	{ $(call signoff_step,shared,$(SIGNOFF_SHARED)); } || exit 1; \
	( $(call signoff_step,layouts-a,$(SIGNOFF_HOLD) $(SIGNOFF_LANE_A)) ) & lane_a=$$!; \
	( $(call signoff_step,layouts-b,$(SIGNOFF_HOLD) $(SIGNOFF_LANE_B)) ) & lane_b=$$!; \
	wait $$lane_a; status_a=$$?; wait $$lane_b; status_b=$$?; \
	if [ $$status_a -ne 0 ] || [ $$status_b -ne 0 ]; then echo "signoff: a layout failed"; exit 1; fi; \
	checks=""; failed=0; \
	for release in $(SIGNOFF_RELEASES); do \
	    { $(call signoff_step,run-$$release,$(SIGNOFF_HOLD) signoff-run-$$release); } || { failed=1; break; }; \
	    if [ -n "$$checks" ]; then wait $$checks || failed=1; fi; \
	    ( $(call signoff_step,checks-$$release,$(SIGNOFF_HOLD) signoff-checks-$$release) ) & checks=$$!; \
	done; \
	if [ -n "$$checks" ]; then wait $$checks || failed=1; fi; \
	echo "signoff: $$(( $$(date +%s) - begin )) s in all"; \
	passed=$$(cat $(SIGNOFF_LOG)/*.result | grep -cx passed); \
	steps=$$(ls $(SIGNOFF_LOG)/*.result | wc -l); \
	echo "signoff: $$passed of $$steps steps passed, $(words $(SIGNOFF_RELEASES)) releases"; \
	test $$failed -eq 0 && test $$passed -eq $$(( 3 + 2 * $(words $(SIGNOFF_RELEASES)) ))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# RTL checks of the sign-off command: lock, design, bench, coverage and mutants
ci-sim:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out $(BUILD)/signoff-ci --only lock,design,bench,coverage,mutants

# One chain of steps for each release, in its own build folder, and three
# for release 1.3, whose coverage and mutants, flow and early sign-off, and
# proofs against 1.2 take about as long each. The chains run side by side,
# and each runs its steps in order. Release 2.1's copy equals 1.3's, so its
# chain runs the design and the bench at 833 ps, the byte check against
# the 1.3 copy and that check on a changed copy, then its flow through
# placement, equivalence check and early sign-off. Release 3.1 runs the
# RTL checks with coverage and mutants on its copy at 800 ps in one chain,
# and in the other the byte check against the 1.3 copy but for its own
# patches, that check on a changed copy, the bench's tests of the mend on
# the copy without it, its flow, equivalence check and early sign-off.
CI_1.0        := ci-sim ci-flow equiv early
CI_1.1        := ci-sim-eco
CI_1.2        := ci-sim-metal
CI_2.0        := ci-sim-fast ci-flow-fast fast-equiv fast-early
CI_1.3        := ci-sim-lp
CI_1.3_FLOW   := ci-flow-lp lp-equiv lp-early
CI_1.3_PROOFS := lp-proofs
CI_2.1        := ci-sim-fast-lp fast-lp-same-source fast-lp-same-source-mutant \
                 ci-flow-fast-lp fast-lp-equiv fast-lp-early
CI_3.1_SIM    := ci-sim-1250
CI_3.1        := g1250-same-source g1250-same-source-mutant g1250-bench-unmended \
                 ci-flow-1250 g1250-equiv g1250-early

CI_CHAINS := 1.0 1.1 1.2 2.0 1.3 1.3_FLOW 1.3_PROOFS 2.1 3.1_SIM 3.1

# Threads of every step in a chain. The proofs keep their own pinned 4
# threads, and the flow and equivalence steps of 2.0, 1.3, 2.1 and 3.1
# their pinned 8, so CI places each as its release build does. The sum is 23 on
# the 15 cores of the CI machine, and 5 or 6 higher while one of those flow
# steps runs.
CI_THREADS_1.0        := 3
CI_THREADS_1.1        := 2
CI_THREADS_1.2        := 2
CI_THREADS_2.0        := 2
CI_THREADS_1.3        := 2
CI_THREADS_1.3_FLOW   := 2
CI_THREADS_1.3_PROOFS := 4
CI_THREADS_2.1        := 2
CI_THREADS_3.1_SIM    := 2
CI_THREADS_3.1        := 2

# Prerequisites of more than one chain, made once before the chains start
# and then held as they are in every chain (make -o), because two makes
# would both rewrite their content stamps. The 1.3 chains share the
# patched copy, the proofs read the 1.2 copy too, and the byte checks of 2.1
# and 3.1 read the 1.3 copy beside their own.
CI_SHARED         := metal-source lp-source fast-lp-source g1250-source
CI_THREADS_SHARED := 4

CI_LOG   := build/ci
CI_STEPS := $(foreach chain,$(CI_CHAINS),$(CI_$(chain)))

# One step in a make of its own, logged to $(CI_LOG)/NAME.log, with its
# outcome in NAME.result. $(1) name, $(2) threads, $(3) make arguments
define ci_step
started=$$(date +%s); result=passed; \
$(MAKE) --no-print-directory THREADS=$(2) $(3) > $(CI_LOG)/$(1).log 2>&1 || result=failed; \
echo $$result > $(CI_LOG)/$(1).result; \
echo "ci step $(1) $$result in $$(( $$(date +%s) - started )) s at $(2) threads"; \
if [ $$result = failed ]; then tail -n 20 $(CI_LOG)/$(1).log | sed 's/^/    $(1): /'; fi
endef

# A chain's steps one after the other, in the background
ci_chain = $(if $(CI_$(1)),( $(foreach step,$(CI_$(1)),$(call ci_step,$(step),$(CI_THREADS_$(1)),$(addprefix -o ,$(CI_SHARED)) $(step)); ) ) &)

# Every step runs, even after a failure in its chain, and the last line
# counts them.
ci:
	@rm -rf $(CI_LOG)
	@mkdir -p $(CI_LOG)
	@begin=$$(date +%s); \
	$(if $(CI_SHARED),$(call ci_step,shared,$(CI_THREADS_SHARED),$(CI_SHARED));) \
	$(foreach chain,$(CI_CHAINS),$(call ci_chain,$(chain))) \
	wait; \
	echo "ci: $$(( $$(date +%s) - begin )) s in all"; \
	passed=$$(cat $(CI_LOG)/*.result 2> /dev/null | grep -cx passed); \
	failed=$$(( $(words $(if $(CI_SHARED),shared) $(CI_STEPS)) - passed )); \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
