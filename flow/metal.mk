# ============================================================================
# metal.mk  Release 1.2: count saturation as a metal-only ECO on 1.1
# ============================================================================

# Included by the Makefile after flow/patch.mk. The stage starts from the
# rebuilt 1.1 final database in $(ECO_FINAL) and writes into $(METAL_BUILD)
# (eco/source.mk), which holds the 1.2 sources in $(METAL_SOURCE).

METAL_FINAL    := $(METAL_BUILD)/final
METAL_HANDOFF  := $(METAL_BUILD)/handoff
METAL_MAP      := eco/saturate.map
METAL_SETTINGS := $(SETTINGS) $(BACKEND_SETTINGS) $(SDC_FUNC)
METAL_DEF_TOOLS := flow/metal_def.py

.PHONY: metal-synth metal-edit metal-route metal-finish metal-gds metal-handoff metal-layout

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

METAL_STAMP_synth   := $(METAL_RTL) tools/synth.tcl tools/tools.mk $(SDC_FUNC)
METAL_STAMP_edit    := $(ECO_FINAL)/mvr.odb $(METAL_MAP) flow/metal_edit.tcl $(METAL_SETTINGS)
METAL_STAMP_route   := $(METAL_BUILD)/metal_edit.def $(ECO_FINAL)/mvr.def flow/metal_trim.py flow/metal_hold.py \
                       flow/metal_route.tcl flow/metal_splice.py flow/patch_splice.py flow/metal_check.tcl flow/metal_compare.py \
                       $(METAL_DEF_TOOLS) flow/metal.mk $(METAL_SETTINGS)
METAL_STAMP_finish  := $(METAL_BUILD)/metal_spliced.def $(ECO_FINAL)/mvr.def flow/metal_finish.tcl \
                       flow/metal_compare.py $(METAL_DEF_TOOLS) $(METAL_SETTINGS)
METAL_STAMP_gds     := $(METAL_FINAL)/mvr.def flow/merge_gds.py
METAL_STAMP_handoff := $(METAL_FINAL)/mvr.odb $(METAL_FINAL)/mvr.def $(METAL_FINAL)/mvr.gds $(METAL_FINAL)/mvr_spares.txt \
                       flow/handoff_abstract.tcl flow/handoff_parasitics.tcl flow/handoff_views.tcl \
                       $(MODEL_HOOK) $(LAYOUT_INPUTS)

$(METAL_BUILD)/synth.stamp:   $(METAL_SOURCE)/design.json
$(METAL_BUILD)/edit.stamp:    $(ECO_FINAL)/mvr.odb
$(METAL_BUILD)/route.stamp:   $(METAL_BUILD)/metal_edit.def
$(METAL_BUILD)/finish.stamp:  $(METAL_BUILD)/metal_spliced.def
$(METAL_BUILD)/gds.stamp:     $(METAL_FINAL)/mvr.def
$(METAL_BUILD)/handoff.stamp: $(METAL_FINAL)/mvr.odb $(METAL_FINAL)/mvr.gds

$(addprefix $(METAL_BUILD)/,$(addsuffix .stamp,synth edit route finish gds handoff)): \
$(METAL_BUILD)/%.stamp: FORCE
	@mkdir -p $(METAL_BUILD)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(METAL_STAMP_$*); } > $@.next.$$$$; \
	    if cmp -s $@.next.$$$$ $@; then rm $@.next.$$$$; else mv $@.next.$$$$ $@; fi

# ----------------------------------------------------------------------------
# Synthesis of the 1.2 RTL
# ----------------------------------------------------------------------------

# The equivalence check compares the ECO netlist with this netlist.
metal-synth: $(METAL_BUILD)/synth.v
$(METAL_BUILD)/synth.v: $(METAL_BUILD)/synth.stamp
	$(call run_synthesis,$(METAL_BUILD),$(SDC_FUNC),$(METAL_RTL)) 2>&1 | tee $(METAL_BUILD)/synth.log

# ----------------------------------------------------------------------------
# Spare connections
# ----------------------------------------------------------------------------

metal-edit: $(METAL_BUILD)/metal_edit.def
$(METAL_BUILD)/metal_edit.def $(METAL_BUILD)/metal_nets.txt $(METAL_BUILD)/metal_pins.txt \
$(METAL_BUILD)/metal_spares.txt &: $(METAL_BUILD)/edit.stamp
	METAL_BASE=$(ECO_BUILD) METAL_MAP=$(METAL_MAP) \
	    $(call run_layout,$(METAL_BUILD),flow/metal_edit.tcl) 2>&1 | tee $(METAL_BUILD)/metal_edit.log

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The tie and cut nets lose the wiring of their gone pins. Every other net
# is then held as special wiring, and the router draws the new nets and one
# branch for each spare input added to a 1.1 net, on M2 to M4 with only
# those nets free; its own repair passes are the rule repair. The branches
# are spliced into their nets, the rules are checked, and the stage fails
# if any net outside the change differs from 1.1 or the change touches a
# layer above M4. The supply pins then go behind the signal pins, as in the
# 1.1 route, for the abstract's pin order.
metal-route: $(METAL_BUILD)/metal_spliced.def
$(METAL_BUILD)/metal_spliced.def: private THREADS = $(ROUTE_THREADS)
$(METAL_BUILD)/metal_spliced.def: $(METAL_BUILD)/route.stamp
	rm -f $@
	python3 flow/metal_trim.py --def $(METAL_BUILD)/metal_edit.def --nets $(METAL_BUILD)/metal_nets.txt \
	    --pins $(METAL_BUILD)/metal_pins.txt --out $(METAL_BUILD)/metal_trimmed.def \
	    --report $(METAL_BUILD)/metal_trim.rpt 2>&1 | tee $(METAL_BUILD)/metal_route_stage.log
	METAL_DEF=$(METAL_BUILD)/metal_trimmed.def METAL_NETS=$(METAL_BUILD)/metal_nets.txt \
	METAL_PINS=$(METAL_BUILD)/metal_pins.txt METAL_OUT=$(METAL_BUILD)/metal_held.def \
	METAL_BRANCHES=$(METAL_BUILD)/metal_branches.txt PLATFORM=$(PLATFORM) \
	    $(call run_open_python,$(METAL_BUILD),flow/metal_hold.py) 2>&1 | tee $(METAL_BUILD)/metal_hold.log \
	    | grep '^metal_' | tee -a $(METAL_BUILD)/metal_route_stage.log
	$(call run_layout,$(METAL_BUILD),flow/metal_route.tcl) > $(METAL_BUILD)/metal_route.log 2>&1
	grep '^metal_' $(METAL_BUILD)/metal_route.log | tee -a $(METAL_BUILD)/metal_route_stage.log
	python3 flow/metal_splice.py --base $(METAL_BUILD)/metal_trimmed.def --routed $(METAL_BUILD)/metal_route.def \
	    --nets $(METAL_BUILD)/metal_nets.txt --branches $(METAL_BUILD)/metal_branches.txt \
	    --out $(METAL_BUILD)/metal_candidate.def --report $(METAL_BUILD)/metal_splice.rpt \
	    2>&1 | tee -a $(METAL_BUILD)/metal_route_stage.log
	METAL_CHECK_DEF=$(METAL_BUILD)/metal_candidate.def \
	    $(call run_layout,$(METAL_BUILD),flow/metal_check.tcl) > $(METAL_BUILD)/metal_check.log 2>&1
	grep '^metal_check' $(METAL_BUILD)/metal_check.log | tee -a $(METAL_BUILD)/metal_route_stage.log
	grep -q '^metal_check: 0 violations on 0 nets, 0 wiring faults' $(METAL_BUILD)/metal_check.log
	python3 flow/metal_compare.py --base $(ECO_FINAL)/mvr.def --eco $(METAL_BUILD)/metal_candidate.def \
	    --nets $(METAL_BUILD)/metal_nets.txt --report $(METAL_BUILD)/metal_wiring.rpt \
	    2>&1 | tee -a $(METAL_BUILD)/metal_route_stage.log
	python3 flow/metal_splice.py --supply-last $(METAL_BUILD)/metal_candidate.def --out $@

# ----------------------------------------------------------------------------
# Final files
# ----------------------------------------------------------------------------

# The final DEF, written again by the database, is compared with 1.1 once more.
metal-finish: $(METAL_FINAL)/mvr.odb
$(METAL_FINAL)/mvr.odb $(METAL_FINAL)/mvr.def $(METAL_FINAL)/mvr.v $(METAL_FINAL)/mvr_spares.txt &: $(METAL_BUILD)/finish.stamp
	$(call run_layout,$(METAL_BUILD),flow/metal_finish.tcl) 2>&1 | tee $(METAL_BUILD)/finish.log
	python3 flow/metal_compare.py --base $(ECO_FINAL)/mvr.def --eco $(METAL_FINAL)/mvr.def \
	    --nets $(METAL_BUILD)/metal_nets.txt --report $(METAL_BUILD)/metal_final_wiring.rpt

metal-gds: $(METAL_FINAL)/mvr.gds
$(METAL_FINAL)/mvr.gds: $(METAL_BUILD)/gds.stamp
	$(call merge_gds,$(METAL_BUILD))

METAL_HANDOFF_VIEWS := $(addprefix $(METAL_HANDOFF)/,$(notdir $(HANDOFF_VIEWS)) mvr_spares.txt)

metal-handoff: $(METAL_HANDOFF_VIEWS)
$(METAL_HANDOFF_VIEWS) &: $(METAL_BUILD)/handoff.stamp
	$(call write_handoff,$(METAL_BUILD))
	cp $(METAL_FINAL)/mvr_spares.txt $(METAL_HANDOFF)/mvr_spares.txt

metal-layout: $(METAL_HANDOFF_VIEWS) $(METAL_BUILD)/final.png $(METAL_BUILD)/synth.v

# The whole layout, and a close view of the northwest corner, which holds
# the count, its two spare clusters and the new wiring
METAL_DETAIL_AREA := 5 124 39 143

$(METAL_BUILD)/final.png $(METAL_BUILD)/final_detail.png &: $(METAL_FINAL)/mvr.def $(METAL_BUILD)/metal_spares.txt \
        $(METAL_BUILD)/metal_nets.txt flow/picture.tcl flow/metal.mk
	awk '$$1 == "new" || $$1 == "tapped" { print $$2 }' $(METAL_BUILD)/metal_nets.txt | sort -u > $(METAL_BUILD)/picture_nets.txt
	PICTURE_DEF=$(METAL_FINAL)/mvr.def PICTURE_PNG=$(METAL_BUILD)/final.png \
	PICTURE_NEW=$(METAL_BUILD)/metal_spares.txt PICTURE_NEW_TITLE="release 1.2 spares" \
	PICTURE_NEW_NETS=$(METAL_BUILD)/picture_nets.txt \
	PICTURE_DETAIL_PNG=$(METAL_BUILD)/final_detail.png PICTURE_DETAIL_AREA="$(METAL_DETAIL_AREA)" \
	    $(call run_picture,$(METAL_BUILD),flow/picture.tcl) 2>&1 | tee $(METAL_BUILD)/picture_final.log

# The current release's views, kept in handoff/, and 1.1's beside 1.0's
.PHONY: metal-handoff-commit
metal-handoff-commit: $(METAL_HANDOFF_VIEWS)
	mkdir -p handoff/release_1.1
	cp $(addprefix $(ECO_HANDOFF)/,$(HANDOFF_COMMITTED) mvr_spares.txt) handoff/release_1.1/
	cp $(addprefix $(METAL_HANDOFF)/,$(HANDOFF_COMMITTED) mvr_spares.txt) handoff/
