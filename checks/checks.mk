# ============================================================================
# checks.mk  Checks of the targets that sign-off does not measure
# ============================================================================

CHECK_DESIGN_BUILD  ?= build/mvr
CHECK_BUILD         ?= build/checks
CHECK_THREADS       ?= 4

CHECK_CLOCK_LAYOUT  ?= $(CHECK_DESIGN_BUILD)/final/mvr.def
CHECK_CLOCK_SPEF    ?= $(CHECK_DESIGN_BUILD)/eco.spef
CHECK_CLOCK_CORNERS ?= SS FF
CHECK_VT_DESIGN     ?= $(CHECK_DESIGN_BUILD)/final/mvr.def
CHECK_SYNTH_NETLIST ?= $(CHECK_DESIGN_BUILD)/synth.v
CHECK_FLOORPLAN     ?= $(CHECK_DESIGN_BUILD)/floorplan.def
CHECK_SCAN_NETLIST  ?= $(CHECK_DESIGN_BUILD)/final/mvr.v
CHECK_SCAN_REPORT   ?= $(CHECK_DESIGN_BUILD)/scan_chains.rpt
XCHECK_BUILD        ?= $(CHECK_BUILD)/xcheck
XCHECK_THREADS      ?= $(CHECK_THREADS)

include tools/xcheck.mk

.PHONY: checks check-clock check-vt check-utilization check-scan check-x

checks: check-clock check-vt check-utilization check-scan check-x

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

check-clock: $(CHECK_CLOCK_LAYOUT)
	$(call run_layout_check,clock_tree,checks/clock_tree.tcl, \
	    CHECK_LAYOUT=$(CHECK_CLOCK_LAYOUT) CHECK_SPEF="$(CHECK_CLOCK_SPEF)" CHECK_CORNERS="$(CHECK_CLOCK_CORNERS)")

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
