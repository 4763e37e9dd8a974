# ============================================================================
# patch_settings.tcl  Settings of the release 1.1 ECO on the 1.0 layout
# ============================================================================

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

set base_dir            $::env(FLOW_BASE)
set patch_tcl           $build_dir/patch_cones.tcl

# ----------------------------------------------------------------------------
# Patch cells
# ----------------------------------------------------------------------------

set leaf_buffer_master  BUFx2_ASAP7_75t_L
set tie_low_master      TIELOx1_ASAP7_75t_R
set tie_high_master     TIEHIx1_ASAP7_75t_R

# Rounds of moving each new cell to the mean of the cells that it joins,
# before legalization
set seed_rounds         8

# New flops that one leaf net of the clock tree may take
set clock_leaf_new_max  4

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One cluster every 20 um over the standard-cell area. The kit has no
# two-input multiplexer, so an AO22 with the cluster's inverters stands in.
set spare_pitch         20.0
set spare_cluster       {NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
                         INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R
                         AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R
                         SDFHx1_ASAP7_75t_R}
set spare_tie           TIELOx1_ASAP7_75t_R

# A cluster point inside a macro or the channel is dropped. One in a halo is
# legalized out of it.
set spare_macro_margin  0.0

# ----------------------------------------------------------------------------
# Patch route
# ----------------------------------------------------------------------------

# The held 1.0 wiring takes its tracks as blockages in the scratch route, so
# global routing keeps a smaller reserve for the detailed router than the
# 1.0 route's 0.20.
set patch_route_adjustment 0.05

# ----------------------------------------------------------------------------
# Patch repair
# ----------------------------------------------------------------------------

# Repair on placement estimates aims this far above the 1.0 flow's margin:
# the data-cost choice, repaired to 10 ps on estimates, came out at -7 ps
# on the routed and extracted layout, since its capture leaf is 38 ps
# earlier than its launch.
set patch_setup_margin 40

# Setup slack at SS on the router's extraction, which reads about 10 ps
# worse than sign-off, below which the patch's cells change threshold
# flavour on the routed layout
set patch_final_setup_margin 20
