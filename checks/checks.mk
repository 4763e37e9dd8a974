# ============================================================================
# checks.mk  Checks of the targets that sign-off does not measure
# ============================================================================

CHECK_DESIGN_BUILD  ?= build/mvr
CHECK_BUILD         ?= build/checks
CHECK_THREADS       ?= 4

CHECK_CLOCK_LAYOUT  ?= $(CHECK_DESIGN_BUILD)/final/mvr.def
CHECK_CLOCK_CORNERS ?= SS FF
CHECK_CLOCK_SPEF    ?= $(CHECK_DESIGN_BUILD)/eco.spef
CHECK_CLOCK_SPEF_SS ?= $(CHECK_CLOCK_SPEF)
CHECK_CLOCK_SPEF_TT ?= $(CHECK_CLOCK_SPEF)
CHECK_CLOCK_SPEF_FF ?= $(CHECK_CLOCK_SPEF)
CHECK_VT_DESIGN     ?= $(CHECK_DESIGN_BUILD)/final/mvr.def
CHECK_SYNTH_NETLIST ?= $(CHECK_DESIGN_BUILD)/synth.v
CHECK_FLOORPLAN     ?= $(CHECK_DESIGN_BUILD)/floorplan.def
CHECK_SCAN_NETLIST  ?= $(CHECK_DESIGN_BUILD)/final/mvr.v
CHECK_SCAN_REPORT   ?= $(CHECK_DESIGN_BUILD)/scan_chains.rpt
XCHECK_BUILD        ?= $(CHECK_BUILD)/xcheck
XCHECK_THREADS      ?= $(CHECK_THREADS)

include tools/xcheck.mk
include checks/handoff.mk

.PHONY: checks check-clock check-vt check-utilization check-scan check-x

checks: check-clock check-vt check-utilization check-scan check-x check-handoff

# ----------------------------------------------------------------------------
# Layout checks in OpenROAD
# ----------------------------------------------------------------------------

# $(1) check, $(2) script, $(3) settings for the script. The log keeps the
# tool's own messages, and the check's lines are shown.
define run_layout_check
@mkdir -p $(CHECK_BUILD)/$(1)
@$(3) FLOW_BUILD=$(CHECK_BUILD)/$(1) FLOW_THREADS=$(CHECK_THREADS) \
	    openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit $(2) \
	    > $(CHECK_BUILD)/$(1)/$(1).log 2>&1; \
	status=$$?; \
	grep -v -E '^\[(INFO|WARNING)|^  ' $(CHECK_BUILD)/$(1)/$(1).log; \
	if [ $$status -ne 0 ]; then echo "$(1): see $(CHECK_BUILD)/$(1)/$(1).log"; exit 1; fi
endef

# One SPEF a corner. The flow's own extraction serves every corner unless a
# corner's file is given, as sign-off's are under make signoff.
CHECK_CLOCK_SPEFS = $(foreach corner,$(CHECK_CLOCK_CORNERS),$(corner)=$(CHECK_CLOCK_SPEF_$(corner)))

check-clock: $(CHECK_CLOCK_LAYOUT)
	$(call run_layout_check,clock_tree,checks/clock_tree.tcl, \
	    CHECK_LAYOUT=$(CHECK_CLOCK_LAYOUT) CHECK_SPEF="$(CHECK_CLOCK_SPEFS)" CHECK_CORNERS="$(CHECK_CLOCK_CORNERS)")

check-vt: $(CHECK_VT_DESIGN)
	$(call run_layout_check,vt_share,checks/vt_share.tcl,CHECK_DESIGN=$(CHECK_VT_DESIGN))

check-utilization: $(CHECK_SYNTH_NETLIST) $(CHECK_FLOORPLAN)
	$(call run_layout_check,utilization,checks/utilization.tcl, \
	    CHECK_NETLIST=$(CHECK_SYNTH_NETLIST) CHECK_FLOORPLAN=$(CHECK_FLOORPLAN))

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------

check-scan: $(CHECK_SCAN_NETLIST) $(CHECK_SCAN_REPORT)
	@FLOW_BUILD=$(CHECK_BUILD)/scan FLOW_THREADS=$(CHECK_THREADS) \
	    tclsh checks/scan_shift.tcl $(CHECK_SCAN_NETLIST) $(CHECK_SCAN_REPORT) $(CHECK_BUILD)/scan

check-x: xcheck

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

CHECK_SIGNOFF_BUILD  ?= build/signoff/mvr
CHECK_PATHS_LAYOUT   ?= $(CHECK_DESIGN_BUILD)/final/mvr.def
CHECK_PATHS_SPEF_SS  ?= $(CHECK_SIGNOFF_BUILD)/parasitics/SS.spef
CHECK_PATHS_SPEF_FF  ?= $(CHECK_SIGNOFF_BUILD)/parasitics/FF.spef
CHECK_PATHS_LIBERTY  ?= $(CHECK_SIGNOFF_BUILD)/liberty
CHECK_PATHS_REPORT   ?= $(CHECK_SIGNOFF_BUILD)/report.json
CHECK_PATHS_SIDES_SS ?= setup hold
CHECK_PATHS_SIDES_FF ?= hold
CHECK_PATHS_RUNS     ?= func_SS shift_SS func_FF shift_FF

.PHONY: report-paths $(addprefix report-paths-,$(CHECK_PATHS_RUNS))

# Worst paths of each mode and corner, one timer session each, sorted into
# classes, with the summary of every run
report-paths: $(addprefix report-paths-,$(CHECK_PATHS_RUNS))
	@{ printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' mode corner check class in_top endpoints worst_ps wire_held no_wire_ps; \
	    for run in $(CHECK_PATHS_RUNS); do cat $(CHECK_BUILD)/paths/$$run.summary; done; } \
	    | column -t -s $$'\t' > $(CHECK_BUILD)/paths/summary.rpt
	@cat $(CHECK_BUILD)/paths/summary.rpt

$(addprefix report-paths-,$(CHECK_PATHS_RUNS)): report-paths-%: $(CHECK_PATHS_LAYOUT)
	@mkdir -p $(CHECK_BUILD)/paths
	@run=$*; mode=$${run%_*}; corner=$${run#*_}; \
	    case $$corner in SS) spef=$(CHECK_PATHS_SPEF_SS); sides="$(CHECK_PATHS_SIDES_SS)";; \
	                     FF) spef=$(CHECK_PATHS_SPEF_FF); sides="$(CHECK_PATHS_SIDES_FF)";; \
	                     *)  echo "report-paths: no parasitics for corner $$corner"; exit 1;; esac; \
	    CHECK_LAYOUT=$(CHECK_PATHS_LAYOUT) CHECK_SPEF=$$spef CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    CHECK_SIDES="$$sides" CHECK_LIBERTY_DIR=$(CHECK_PATHS_LIBERTY) CHECK_SIGNOFF_REPORT=$(CHECK_PATHS_REPORT) \
	    FLOW_BUILD=$(CHECK_BUILD)/paths FLOW_THREADS=$(CHECK_THREADS) \
	    openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/path_classes.tcl \
	    > $(CHECK_BUILD)/paths/$$run.log 2>&1; \
	    status=$$?; \
	    grep '^path_classes:' $(CHECK_BUILD)/paths/$$run.log; \
	    if [ $$status -ne 0 ]; then grep -E '^(Error|\[ERROR)' $(CHECK_BUILD)/paths/$$run.log; \
	        echo "report-paths: see $(CHECK_BUILD)/paths/$$run.log"; exit 1; fi

# ----------------------------------------------------------------------------
# Timing models of release 1.1 against those of release 1.0
# ----------------------------------------------------------------------------

LIBERTY_OLD_VIEWS ?= handoff/release_1.0
LIBERTY_NEW_VIEWS ?= build/mvr_eco/handoff

.PHONY: report-liberty-arcs
report-liberty-arcs:
	@mkdir -p $(CHECK_BUILD)/liberty_arcs
	@for corner in ss ff; do \
	    python3 checks/liberty_arcs.py $(LIBERTY_OLD_VIEWS)/mvr_$$corner.lib $(LIBERTY_NEW_VIEWS)/mvr_$$corner.lib \
	        > $(CHECK_BUILD)/liberty_arcs/$$corner.rpt || { cat $(CHECK_BUILD)/liberty_arcs/$$corner.rpt; exit 1; }; \
	    echo "$$corner: $$(tail -1 $(CHECK_BUILD)/liberty_arcs/$$corner.rpt)"; \
	done

# Free area near the decision unit and the APB unit, in 1.0 and 1.1
.PHONY: report-free-area
report-free-area:
	@mkdir -p $(CHECK_BUILD)
	@python3 checks/free_area.py --base build/mvr/final/mvr.def --eco build/mvr_eco/final/mvr.def \
	    $(foreach vt,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    | tee $(CHECK_BUILD)/free_area.rpt

# ----------------------------------------------------------------------------
# Power by group from sign-off's power report
# ----------------------------------------------------------------------------

POWER_SIGNOFF ?= build/signoff/mvr-metal
POWER_CONFIG  ?= signoff/$(subst -,_,$(notdir $(POWER_SIGNOFF))).toml
POWER_BUILD   ?= $(CHECK_BUILD)/power
POWER_LEFS    ?= $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach macro,fakeram7_256x256 fakeram_256x64 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
POWER_OPTIONS  = --signoff $(POWER_SIGNOFF) --config $(POWER_CONFIG) --out $(POWER_BUILD) $(addprefix --lef ,$(POWER_LEFS))

.PHONY: report-power-groups report-power-levers

# Groups must add up to the sign-off figure, so the report fails otherwise.
report-power-groups:
	@mkdir -p $(POWER_BUILD)
	@python3 checks/power_groups.py $(POWER_OPTIONS) > $(POWER_BUILD)/$(notdir $(POWER_SIGNOFF)).rpt 2>&1; \
	    status=$$?; cat $(POWER_BUILD)/$(notdir $(POWER_SIGNOFF)).rpt; exit $$status

report-power-levers:
	@mkdir -p $(POWER_BUILD)
	@python3 checks/power_levers.py $(POWER_OPTIONS) > $(POWER_BUILD)/$(notdir $(POWER_SIGNOFF))_levers.rpt 2>&1; \
	    status=$$?; cat $(POWER_BUILD)/$(notdir $(POWER_SIGNOFF))_levers.rpt; exit $$status

# Registers whose clock passes a clock gate, in sign-off's final netlist
.PHONY: report-gated-share
report-gated-share:
	@python3 checks/gated_share.py $(POWER_SIGNOFF)/layout/final.v

# ----------------------------------------------------------------------------
# Path classes at the clock-tree stage
# ----------------------------------------------------------------------------

# The same classes on a build's clock-tree database, with the nets estimated
# from placement and the clocks propagated through the built tree, the
# memories' taps among it (review finding S4). CHECK_DESIGN_BUILD and
# CHECK_BUILD name the build and the report's folder.
.PHONY: report-paths-tree
report-paths-tree:
	$(MAKE) --no-print-directory report-paths CHECK_PATHS_LAYOUT=$(CHECK_DESIGN_BUILD)/cts.def \
	    CHECK_PATHS_SPEF_SS=tree CHECK_PATHS_SPEF_FF=tree CHECK_PATHS_REPORT= CHECK_PATHS_LIBERTY=

# ----------------------------------------------------------------------------
# Port slack against the reference arrival
# ----------------------------------------------------------------------------

# Every port of the core clock timed with its neighbours clocked at the
# integration notes' reference arrival (release 1.2's mean: 266.8 ps at SS,
# 179.0 ps at FF), on the routed layout and sign-off's parasitics and views,
# in both modes at both corners (review finding S3). Fails on a negative
# setup or hold slack.
PORT_REFERENCE_SS   ?= 266.8
PORT_REFERENCE_FF   ?= 179.0
PORT_REFERENCE_RUNS ?= func_SS shift_SS func_FF shift_FF
PORT_REFERENCE_DIR   = $(CHECK_BUILD)/port_reference

.PHONY: check-port-reference $(addprefix check-port-reference-,$(PORT_REFERENCE_RUNS))

check-port-reference: $(addprefix check-port-reference-,$(PORT_REFERENCE_RUNS))
	@cat $(addprefix $(PORT_REFERENCE_DIR)/,$(addsuffix .line,$(PORT_REFERENCE_RUNS))) > $(PORT_REFERENCE_DIR)/summary.rpt
	@cat $(PORT_REFERENCE_DIR)/summary.rpt
	@if grep -qv '^port_reference: PASS ' $(PORT_REFERENCE_DIR)/summary.rpt; then \
	    echo "check-port-reference: FAIL"; exit 1; else echo "check-port-reference: PASS"; fi

# Each run writes its verdict line, PASS or FAIL, and fails only where the
# timer stopped; the summary above then judges them all.
$(addprefix check-port-reference-,$(PORT_REFERENCE_RUNS)): check-port-reference-%: $(CHECK_PATHS_LAYOUT)
	@mkdir -p $(PORT_REFERENCE_DIR)
	@run=$*; mode=$${run%_*}; corner=$${run#*_}; \
	    case $$corner in SS) spef=$(CHECK_PATHS_SPEF_SS); reference=$(PORT_REFERENCE_SS);; \
	                     FF) spef=$(CHECK_PATHS_SPEF_FF); reference=$(PORT_REFERENCE_FF);; \
	                     *)  echo "check-port-reference: no parasitics for corner $$corner"; exit 1;; esac; \
	    rm -f $(PORT_REFERENCE_DIR)/$$run.line; \
	    CHECK_LAYOUT=$(CHECK_PATHS_LAYOUT) CHECK_SPEF=$$spef CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    CHECK_REFERENCE_PS=$$reference CHECK_LIBERTY_DIR=$(CHECK_PATHS_LIBERTY) \
	    CHECK_REPORT=$(PORT_REFERENCE_DIR)/$$run.rpt \
	    FLOW_BUILD=$(PORT_REFERENCE_DIR) FLOW_THREADS=$(CHECK_THREADS) \
	    openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/port_reference.tcl \
	    > $(PORT_REFERENCE_DIR)/$$run.log 2>&1; \
	    grep '^port_reference: \(PASS\|FAIL\) ' $(PORT_REFERENCE_DIR)/$$run.log > $(PORT_REFERENCE_DIR)/$$run.line \
	        || { grep -E '^(Error|\[ERROR)' $(PORT_REFERENCE_DIR)/$$run.log; \
	             echo "check-port-reference: $$run ended without a verdict, see $(PORT_REFERENCE_DIR)/$$run.log"; exit 1; }

# ----------------------------------------------------------------------------
# The flow's extraction against sign-off's on one port's hold path
# ----------------------------------------------------------------------------

# The worst hold path from EXTRACTION_GAP_FROM in one mode and corner, on the
# flow's parasitics and on sign-off's, side by side (review finding S3).
EXTRACTION_GAP_FROM   ?= scan_in[13]
EXTRACTION_GAP_MODE   ?= func
EXTRACTION_GAP_CORNER ?= FF
EXTRACTION_GAP_DIR     = $(CHECK_BUILD)/extraction_gap

.PHONY: report-extraction-gap
report-extraction-gap: $(CHECK_PATHS_LAYOUT)
	@mkdir -p $(EXTRACTION_GAP_DIR)
	@for side in flow signoff; do \
	    if [ $$side = flow ]; then spef=$(CHECK_DESIGN_BUILD)/eco.spef; else spef=$(CHECK_PATHS_SPEF_$(EXTRACTION_GAP_CORNER)); fi; \
	    CHECK_LAYOUT=$(CHECK_PATHS_LAYOUT) CHECK_SPEF=$$spef CHECK_MODE=$(EXTRACTION_GAP_MODE) \
	    CHECK_CORNER=$(EXTRACTION_GAP_CORNER) CHECK_FROM='$(EXTRACTION_GAP_FROM)' \
	    CHECK_LIBERTY_DIR=$(CHECK_PATHS_LIBERTY) CHECK_REPORT=$(EXTRACTION_GAP_DIR)/$$side.tsv \
	    FLOW_BUILD=$(EXTRACTION_GAP_DIR) FLOW_THREADS=$(CHECK_THREADS) \
	    openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/extraction_gap.tcl \
	        > $(EXTRACTION_GAP_DIR)/$$side.log 2>&1 \
	        || { grep -E '^(Error|\[ERROR)' $(EXTRACTION_GAP_DIR)/$$side.log; exit 1; }; \
	done
	@python3 checks/extraction_gap.py $(EXTRACTION_GAP_DIR)/flow.tsv $(EXTRACTION_GAP_DIR)/signoff.tsv \
	    | tee $(EXTRACTION_GAP_DIR)/gap.rpt
