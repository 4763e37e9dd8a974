# ============================================================================
# tools.mk  Commands that run each stage of the flow
# ============================================================================

THREADS ?= 4

PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS     := $(foreach vt,RVT LVT SLVT, \
                   $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
                   $(PLATFORM_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                 $(foreach macro,fakeram7_256x256 fakeram_256x64 fakeram7_128x64,$(PLATFORM_LIBS)/$(macro).lib)

# Versions, which also go into the stage stamps
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(1) build folder, $(2) SDC, $(3) RTL files
run_synthesis = gatesyn tools/synth.tcl $(1) $(2) $(3)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(1) build folder, $(2) stage script
run_layout = FLOW_BUILD=$(1) FLOW_THREADS=$(THREADS) laypnr -exit $(2)

# Hand-off timing models, with the layout tool's own settings for them
MODEL_HOOK := tools/hooks/timing_model.tcl

# $(1) build folder, $(2) model script
run_model = FLOW_BUILD=$(1) FLOW_THREADS=$(THREADS) FLOW_MODEL_HOOK=$(MODEL_HOOK) laypnr -exit $(2)

# Timing repair of the ECO's cells, with the layout tool's own settings
REPAIR_HOOK := tools/hooks/patch_repair.tcl

# $(1) build folder, $(2) repair script
run_repair = FLOW_BUILD=$(1) FLOW_THREADS=$(THREADS) FLOW_REPAIR_HOOK=$(REPAIR_HOOK) laypnr -exit $(2)

# The layout tool draws no picture, so OpenROAD reads the DEF for it.
# $(1) build folder, $(2) picture script
run_picture = FLOW_BUILD=$(1) QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(2)

# The layout tool gives a net held by case analysis no transition, so
# OpenROAD's timer reads the routed design's slew and capacitance limits
# as sign-off does.
# $(1) build folder, $(2) script, $(3) mode
run_open_timer = FLOW_BUILD=$(1) FLOW_THREADS=$(THREADS) FLOW_MODE=$(3) openroad -no_init -threads $(THREADS) -exit $(2)

# The layout tool's extractor gave the hand-off views port arcs up to 17 ps
# apart from sign-off's, so OpenROAD extracts for them.
# $(1) build folder, $(2) script
run_open_layout = FLOW_BUILD=$(1) FLOW_THREADS=$(THREADS) openroad -no_init -threads $(THREADS) -exit $(2)

# The ECO's patch route holds every other net's wiring as special wiring in
# OpenROAD's Python, since the layout tool's router moves neighbouring nets
# even when their wires are fixed.
# $(1) build folder, $(2) Python script
run_open_python = FLOW_BUILD=$(1) FLOW_THREADS=$(THREADS) openroad -python -no_init -threads $(THREADS) -exit $(2)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_INPUTS := tools/eqcheck/run.sh tools/eqcheck/job.yaml tools/eqcheck/drop_port.tcl

# $(1) work folder, $(2) netlist, $(3) synthesis stages, $(4) RTL files
run_equivalence = tools/eqcheck/run.sh $(1) $(2) $(3) $(THREADS) $(SLOW_LIBS) -- $(4)
