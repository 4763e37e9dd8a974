# ============================================================================
# backend.mk  Clock tree, routing, ECO, final files and hand-off views
# ============================================================================

# Included by the Makefile after its stages, whose BUILD, SETTINGS, SDC_FUNC,
# stamp rule and run_layout it uses.

BACKEND_SETTINGS := flow/backend_settings.tcl
FINAL            := $(BUILD)/final
HANDOFF          := $(BUILD)/handoff
PLATFORM         := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE       ?= python3

# Detailed routing runs with its own pinned thread count, 8 on a machine
# that runs nothing else.
ROUTE_THREADS ?= 4

LIMIT_MODES   := func shift
LIMIT_REPORTS := $(foreach mode,$(LIMIT_MODES),$(BUILD)/eco_limits/$(mode).rpt)
ECO_REPORTS   := $(foreach mode,$(LIMIT_MODES),$(foreach corner,ss ff,$(BUILD)/eco_report/$(mode)_$(corner).rpt))

.PHONY: cts route eco eco-limits eco-report finish gds handoff

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

LAYOUT_INPUTS := $(SETTINGS) $(BACKEND_SETTINGS) $(SDC_FUNC)

STAMP_cts     := $(BUILD)/place.odb flow/cts.tcl $(LAYOUT_INPUTS)
STAMP_route   := $(BUILD)/cts.odb flow/route.tcl $(LAYOUT_INPUTS)
STAMP_eco     := $(BUILD)/route.odb flow/eco.tcl $(LAYOUT_INPUTS)
STAMP_finish  := $(BUILD)/eco.odb flow/finish.tcl $(SETTINGS) $(BACKEND_SETTINGS)
STAMP_gds     := $(FINAL)/mvr.def flow/merge_gds.py
STAMP_handoff := $(FINAL)/mvr.odb $(FINAL)/mvr.def $(FINAL)/mvr.gds flow/handoff_abstract.tcl flow/handoff_parasitics.tcl flow/handoff_views.tcl $(MODEL_HOOK) $(LAYOUT_INPUTS)

$(BUILD)/cts.stamp:     $(BUILD)/place.odb
$(BUILD)/route.stamp:   $(BUILD)/cts.odb
$(BUILD)/eco.stamp:     $(BUILD)/route.odb
$(BUILD)/finish.stamp:  $(BUILD)/eco.odb $(LIMIT_REPORTS)
$(BUILD)/gds.stamp:     $(FINAL)/mvr.def
$(BUILD)/handoff.stamp: $(FINAL)/mvr.odb $(FINAL)/mvr.gds

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb $(BUILD)/cts.def &: $(BUILD)/cts.stamp
	$(call run_layout,$(BUILD),flow/cts.tcl) 2>&1 | tee $(BUILD)/cts.log

route: $(BUILD)/route.odb
$(BUILD)/route.odb $(BUILD)/route.def: private THREADS = $(ROUTE_THREADS)
$(BUILD)/route.odb $(BUILD)/route.def &: $(BUILD)/route.stamp
	$(call run_layout,$(BUILD),flow/route.tcl) 2>&1 | tee $(BUILD)/route.log

eco: $(BUILD)/eco.odb $(LIMIT_REPORTS)
$(BUILD)/eco.odb $(BUILD)/eco.def: private THREADS = $(ROUTE_THREADS)
$(BUILD)/eco.odb $(BUILD)/eco.def &: $(BUILD)/eco.stamp
	$(call run_layout,$(BUILD),flow/eco.tcl) 2>&1 | tee $(BUILD)/eco.log

# Slew and capacitance of the routed design in each mode, at both corners.
# A pin over a limit fails the stage, and finish waits for it.
eco-limits: $(LIMIT_REPORTS)
$(BUILD)/eco_limits/%.rpt: $(BUILD)/eco.def flow/eco_limits.tcl $(LAYOUT_INPUTS) $(SDC_SHIFT)
	$(call run_open_timer,$(BUILD),flow/eco_limits.tcl,$*) 2>&1 | tee $(BUILD)/eco_limits_$*.log

# Setup, hold, slew and capacitance of the routed design in each mode and
# corner, one corner to a session
eco-report: $(ECO_REPORTS)
$(BUILD)/eco_report/%.rpt: $(BUILD)/eco.odb flow/eco_report.tcl $(LAYOUT_INPUTS) $(SDC_SHIFT)
	FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(call run_layout,$(BUILD),flow/eco_report.tcl) 2>&1 | tee $(BUILD)/eco_report_$*.log

finish: $(FINAL)/mvr.odb $(FINAL)/mvr.gds
$(FINAL)/mvr.odb $(FINAL)/mvr.def $(FINAL)/mvr.v &: $(BUILD)/finish.stamp
	$(call run_layout,$(BUILD),flow/finish.tcl) 2>&1 | tee $(BUILD)/finish.log

# The memories have no layout in the kit and stay empty cells.
# $(1) build folder, whose final/mvr.def is merged into final/mvr.gds
define merge_gds
$(PYTHON_EXE) flow/merge_gds.py \
    --def $(1)/final/mvr.def --top mvr \
    --tech $(PLATFORM)/KLayout/asap7.lyt \
    --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram7_256x256 fakeram_256x64 fakeram7_128x64,--lef $(PLATFORM)/lef/$(macro).lef) \
    $(foreach vt,R L SL,--gds $(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
    --allow-empty 'fakeram.*' \
    --out $(1)/final/mvr.gds 2>&1 | tee $(1)/gds.log
endef

gds: $(FINAL)/mvr.gds
$(FINAL)/mvr.gds: $(BUILD)/gds.stamp
	$(call merge_gds,$(BUILD))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,mvr.lef mvr.v mvr.sdc mvr_pins.txt mvr.gds \
                   mvr_ss.lib mvr_ss.spef mvr_ff.lib mvr_ff.spef)

# $(1) build folder, whose final database gives the views in handoff/
define write_handoff
$(call run_layout,$(1),flow/handoff_abstract.tcl) 2>&1 | tee $(1)/handoff_abstract.log
$(call run_open_layout,$(1),flow/handoff_parasitics.tcl) 2>&1 | tee $(1)/handoff_parasitics.log
HANDOFF_CORNER=ss $(call run_model,$(1),flow/handoff_views.tcl) 2>&1 | tee $(1)/handoff_ss.log
HANDOFF_CORNER=ff $(call run_model,$(1),flow/handoff_views.tcl) 2>&1 | tee $(1)/handoff_ff.log
cp $(1)/final/mvr.gds $(1)/handoff/mvr.gds
endef

handoff: $(HANDOFF_VIEWS)
$(HANDOFF_VIEWS) &: $(BUILD)/handoff.stamp
	$(call write_handoff,$(BUILD))

# ----------------------------------------------------------------------------
# Committed copies of the hand-off views
# ----------------------------------------------------------------------------

# handoff/ holds the views of release 1.2, and handoff/release_R/ those of
# each other release R; sign-off holds each equal to the views just built. GDS, netlist and parasitics stay in the build.
HANDOFF_COMMITTED := mvr.lef mvr.sdc mvr_pins.txt mvr_ss.lib mvr_ff.lib

.PHONY: handoff-commit
handoff-commit: $(HANDOFF_VIEWS)
	mkdir -p handoff/release_1.0
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_COMMITTED)) handoff/release_1.0/
