# ============================================================================
# patch.mk  Release 1.1: the override count as an ECO on the 1.0 layout
# ============================================================================

# Included by the Makefile after flow/backend.mk. The stage starts from the
# rebuilt 1.0 final database in $(BUILD)/final and writes into $(ECO_BUILD)
# (eco/source.mk), which holds the patched sources in $(ECO_SOURCE).

ECO_FINAL    := $(ECO_BUILD)/final
ECO_HANDOFF  := $(ECO_BUILD)/handoff
ECO_SETTINGS := $(SETTINGS) $(BACKEND_SETTINGS) flow/patch_settings.tcl $(SDC_FUNC)

# Rounds of the patch route: each round routes the patch's nets around the
# held 1.0 wiring, and releases the held nets that the rule check of the
# spliced layout names.
PATCH_ROUTE_ROUNDS ?= 6

# Nets of the 1.0 clock tree, whose wiring the ECO keeps unless new flops
# join a leaf net, which then counts among the patch's nets
PATCH_CLOCK_NETS := clk apb_clk clk_trunk_.* clknet_.* .*u_ram_clk.*

# A 1.0 net with more pins than this keeps its wiring whole in the patch
# route, as the clock nets do (flow/patch_hold.py)
PATCH_KEEP_PINS := 16

PATCH_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach macro,fakeram7_256x256 fakeram_256x64 fakeram7_128x64,$(PLATFORM)/lef/$(macro).lef)

.PHONY: eco-synth eco-netlist eco-edit eco-repair eco-route eco-finish eco-gds eco-handoff eco-layout

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

ECO_STAMP_synth   := $(ECO_RTL) tools/synth.tcl tools/tools.mk $(SDC_FUNC)
ECO_STAMP_netlist := $(BUILD)/synth.v $(ECO_BUILD)/synth.v flow/patch_netlist.py
ECO_STAMP_edit    := $(FINAL)/mvr.odb $(FINAL)/mvr.def $(ECO_BUILD)/patch_cones.tcl flow/patch_edit.tcl \
                     flow/patch_keepout.py $(ECO_SETTINGS)
ECO_STAMP_repair  := $(ECO_BUILD)/patch_edit.odb flow/patch_repair.tcl $(REPAIR_HOOK) $(ECO_SETTINGS)
ECO_STAMP_route   := $(ECO_BUILD)/patch_repair.def flow/patch_hold.py flow/patch_route.tcl \
                     flow/patch_splice.py flow/patch_fixed.py flow/patch_clean.tcl \
                     flow/patch_check.tcl flow/patch_compare.py flow/patch.mk $(ECO_SETTINGS)
ECO_STAMP_finish  := $(ECO_BUILD)/patch_spliced.def flow/patch_finish.tcl $(ECO_SETTINGS)
ECO_STAMP_gds     := $(ECO_FINAL)/mvr.def flow/merge_gds.py
ECO_STAMP_handoff := $(ECO_FINAL)/mvr.odb $(ECO_FINAL)/mvr.def $(ECO_FINAL)/mvr.gds $(ECO_FINAL)/mvr_spares.txt \
                     flow/handoff_abstract.tcl flow/handoff_parasitics.tcl flow/handoff_views.tcl \
                     $(MODEL_HOOK) $(LAYOUT_INPUTS)

$(ECO_BUILD)/synth.stamp:   $(ECO_SOURCE)/design.json
$(ECO_BUILD)/netlist.stamp: $(BUILD)/synth.v $(ECO_BUILD)/synth.v
$(ECO_BUILD)/edit.stamp:    $(FINAL)/mvr.odb $(ECO_BUILD)/patch_cones.tcl
$(ECO_BUILD)/repair.stamp:  $(ECO_BUILD)/patch_edit.odb
$(ECO_BUILD)/route.stamp:   $(ECO_BUILD)/patch_repair.def
$(ECO_BUILD)/finish.stamp:  $(ECO_BUILD)/patch_spliced.def
$(ECO_BUILD)/gds.stamp:     $(ECO_FINAL)/mvr.def
$(ECO_BUILD)/handoff.stamp: $(ECO_FINAL)/mvr.odb $(ECO_FINAL)/mvr.gds

$(addprefix $(ECO_BUILD)/,$(addsuffix .stamp,synth netlist edit repair route finish gds handoff)): \
$(ECO_BUILD)/%.stamp: FORCE
	@mkdir -p $(ECO_BUILD)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(ECO_STAMP_$*); } > $@.next.$$$$; \
	    if cmp -s $@.next.$$$$ $@; then rm $@.next.$$$$; else mv $@.next.$$$$ $@; fi

# ----------------------------------------------------------------------------
# Patch netlist
# ----------------------------------------------------------------------------

# The patched RTL through the same synthesis script and constraints as 1.0
eco-synth: $(ECO_BUILD)/synth.v
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp
	$(call run_synthesis,$(ECO_BUILD),$(SDC_FUNC),$(ECO_RTL)) 2>&1 | tee $(ECO_BUILD)/synth.log

# The fan-in cones of every sink whose function changed, as edit calls
eco-netlist: $(ECO_BUILD)/patch_cones.tcl
$(ECO_BUILD)/patch_cones.tcl $(ECO_BUILD)/patch.rpt &: $(ECO_BUILD)/netlist.stamp
	python3 flow/patch_netlist.py \
	    --old $(BUILD)/synth.v --new $(ECO_BUILD)/synth.v \
	    $(addprefix --lef ,$(PATCH_LEFS)) $(addprefix --lib ,$(SLOW_LIBS)) \
	    --buffered-leaf 'u_decide.g_candidate*cost_value*' \
	    --tcl $(ECO_BUILD)/patch_cones.tcl --report $(ECO_BUILD)/patch.rpt \
	    2>&1 | tee $(ECO_BUILD)/netlist.log

# ----------------------------------------------------------------------------
# Edit, repair and route of the patch
# ----------------------------------------------------------------------------

eco-edit: $(ECO_BUILD)/patch_edit.odb
$(ECO_BUILD)/patch_edit.odb $(ECO_BUILD)/patch_edit.def &: $(ECO_BUILD)/edit.stamp
	PATCH_DEF=$(FINAL)/mvr.def PATCH_CLOCK='$(PATCH_CLOCK_NETS)' PATCH_KEEP_PINS=$(PATCH_KEEP_PINS) \
	    PATCH_OUT=$(ECO_BUILD)/patch_keepout.txt \
	    PLATFORM=$(PLATFORM) $(call run_open_python,$(ECO_BUILD),flow/patch_keepout.py) 2>&1 | tee $(ECO_BUILD)/patch_keepout.log
	FLOW_BASE=$(BUILD) $(call run_layout,$(ECO_BUILD),flow/patch_edit.tcl) 2>&1 | tee $(ECO_BUILD)/patch_edit.log

eco-repair: $(ECO_BUILD)/patch_repair.odb
$(ECO_BUILD)/patch_repair.odb $(ECO_BUILD)/patch_repair.def &: $(ECO_BUILD)/repair.stamp
	FLOW_BASE=$(BUILD) $(call run_repair,$(ECO_BUILD),flow/patch_repair.tcl) 2>&1 | tee $(ECO_BUILD)/patch_repair.log

# Each round holds every other net's wiring, routes the patch's nets in a
# scratch layout, splices their wiring into the patched layout, lets the
# router mend the rules there with every net ordinary again, and checks the
# rules. The nets whose wiring differs from 1.0 are then listed by class. The stage fails if a round count passes without a clean
# check.
eco-route: $(ECO_BUILD)/patch_spliced.def
$(ECO_BUILD)/patch_spliced.def: private THREADS = $(ROUTE_THREADS)
$(ECO_BUILD)/patch_spliced.def: $(ECO_BUILD)/route.stamp
	rm -f $@ $(ECO_BUILD)/patch_round_*.log
	: > $(ECO_BUILD)/patch_extra.txt
	for round in $$(seq 1 $(PATCH_ROUTE_ROUNDS)); do \
	    echo "patch route: round $$round, $$(wc -l < $(ECO_BUILD)/patch_extra.txt) released nets"; \
	    PATCH_DEF=$(ECO_BUILD)/patch_repair.def PATCH_NETS=$(ECO_BUILD)/patch_nets.txt \
	    PATCH_CELLS=$(ECO_BUILD)/patch_cells.txt PATCH_EXTRA=$(ECO_BUILD)/patch_extra.txt \
	    PATCH_OUT=$(ECO_BUILD)/patch_held.def PATCH_RELEASED=$(ECO_BUILD)/patch_released.txt \
	    PATCH_CLOCK='$(PATCH_CLOCK_NETS)' PATCH_KEEP_PINS=$(PATCH_KEEP_PINS) PATCH_KEPT=$(ECO_BUILD)/patch_kept.txt \
	    PLATFORM=$(PLATFORM) $(call run_open_python,$(ECO_BUILD),flow/patch_hold.py) \
	        > $(ECO_BUILD)/patch_round_$$round.log 2>&1 || exit 1; \
	    FLOW_BASE=$(BUILD) $(call run_layout,$(ECO_BUILD),flow/patch_route.tcl) >> $(ECO_BUILD)/patch_round_$$round.log 2>&1 || exit 1; \
	    python3 flow/patch_splice.py --base $(ECO_BUILD)/patch_repair.def --routed $(ECO_BUILD)/patch_route.def \
	        --nets $(ECO_BUILD)/patch_nets.txt --nets $(ECO_BUILD)/patch_released.txt \
	        --drc $(ECO_BUILD)/patch_route_drc.rpt --out $(ECO_BUILD)/patch_candidate.def \
	        --report $(ECO_BUILD)/patch_splice.rpt >> $(ECO_BUILD)/patch_round_$$round.log 2>&1 || exit 1; \
	    python3 flow/patch_fixed.py --def $(ECO_BUILD)/patch_candidate.def \
	        $(foreach pattern,$(PATCH_CLOCK_NETS),--clock '$(pattern)') --nets $(ECO_BUILD)/patch_kept.txt \
	        --out $(ECO_BUILD)/patch_clean_in.def >> $(ECO_BUILD)/patch_round_$$round.log 2>&1 || exit 1; \
	    FLOW_BASE=$(BUILD) $(call run_layout,$(ECO_BUILD),flow/patch_clean.tcl) >> $(ECO_BUILD)/patch_round_$$round.log 2>&1 || exit 1; \
	    python3 flow/patch_splice.py --base $(ECO_BUILD)/patch_candidate.def --routed $(ECO_BUILD)/patch_clean_out.def \
	        $(foreach pattern,$(PATCH_CLOCK_NETS),--all-except '$(pattern)') \
	        --except-nets $(ECO_BUILD)/patch_kept.txt --supply-last \
	        --out $(ECO_BUILD)/patch_candidate.def --report $(ECO_BUILD)/patch_clean_splice.rpt \
	        >> $(ECO_BUILD)/patch_round_$$round.log 2>&1 || exit 1; \
	    FLOW_BASE=$(BUILD) $(call run_layout,$(ECO_BUILD),flow/patch_check.tcl) >> $(ECO_BUILD)/patch_round_$$round.log 2>&1 || exit 1; \
	    grep -h '^patch_' $(ECO_BUILD)/patch_round_$$round.log; \
	    if grep -q '^patch_check: 0 violations on 0 nets, 0 wiring faults' $(ECO_BUILD)/patch_round_$$round.log; then \
	        python3 flow/patch_compare.py --base $(FINAL)/mvr.def --eco $(ECO_BUILD)/patch_candidate.def \
	            --patch-nets $(ECO_BUILD)/patch_nets.txt --released $(ECO_BUILD)/patch_released.txt \
	            $(foreach pattern,$(PATCH_CLOCK_NETS),--clock '$(pattern)') \
	            --report $(ECO_BUILD)/patch_wiring.rpt || exit 1; \
	        mv $(ECO_BUILD)/patch_candidate.def $@; exit 0; fi; \
	    sort -u $(ECO_BUILD)/patch_extra.txt $(ECO_BUILD)/patch_check_nets.txt -o $(ECO_BUILD)/patch_extra.txt; \
	done; \
	echo "patch route: rule violations remain after $(PATCH_ROUTE_ROUNDS) rounds"; exit 1

# ----------------------------------------------------------------------------
# Final files
# ----------------------------------------------------------------------------

eco-finish: $(ECO_FINAL)/mvr.odb
$(ECO_FINAL)/mvr.odb $(ECO_FINAL)/mvr.def $(ECO_FINAL)/mvr.v $(ECO_FINAL)/mvr_spares.txt &: $(ECO_BUILD)/finish.stamp
	FLOW_BASE=$(BUILD) $(call run_layout,$(ECO_BUILD),flow/patch_finish.tcl) 2>&1 | tee $(ECO_BUILD)/finish.log

eco-gds: $(ECO_FINAL)/mvr.gds
$(ECO_FINAL)/mvr.gds: $(ECO_BUILD)/gds.stamp
	$(call merge_gds,$(ECO_BUILD))

ECO_HANDOFF_VIEWS := $(addprefix $(ECO_HANDOFF)/,$(notdir $(HANDOFF_VIEWS)) mvr_spares.txt)

eco-handoff: $(ECO_HANDOFF_VIEWS)
$(ECO_HANDOFF_VIEWS) &: $(ECO_BUILD)/handoff.stamp
	$(call write_handoff,$(ECO_BUILD))
	cp $(ECO_FINAL)/mvr_spares.txt $(ECO_HANDOFF)/mvr_spares.txt

eco-layout: $(ECO_HANDOFF_VIEWS) $(ECO_BUILD)/final.png

$(ECO_BUILD)/final.png: $(ECO_FINAL)/mvr.def $(ECO_BUILD)/patch_cells.txt flow/picture.tcl
	PICTURE_DEF=$(ECO_FINAL)/mvr.def PICTURE_PNG=$@ PICTURE_NEW=$(ECO_BUILD)/patch_cells.txt \
	    $(call run_picture,$(ECO_BUILD),flow/picture.tcl) 2>&1 | tee $(ECO_BUILD)/picture_final.log

# The current release's views, kept in handoff/
.PHONY: eco-handoff-commit
eco-handoff-commit: $(ECO_HANDOFF_VIEWS)
	mkdir -p handoff
	cp $(addprefix $(ECO_HANDOFF)/,$(HANDOFF_COMMITTED) mvr_spares.txt) handoff/
