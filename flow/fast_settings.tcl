# ============================================================================
# fast_settings.tcl  Layout settings of the 1.2 GHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The pins copy the release 1.2 abstract by shape, so that the grade is a
# drop-in for it.
set pin_abstract        handoff/mvr.lef

# Ceiling on cell and macro area over core area, from the global route's
# capacity margin on the 1.2 outline (specification, section 15.3)
set utilization_ceiling 0.550

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Mean arrival at the clk registers of release 1.2 in ps by corner, from its
# sign-off parasitics, and how far the grade may lie from it
set clock_mean_reference {SS 266.8 FF 179.0}
set clock_mean_tolerance 5.0

# The grade's tree reached its registers 12.8 ps (SS) and 7.9 ps (FF) before
# release 1.2's on average, since its root lies nearer the clock pin. One
# trunk buffer more at the root makes up the difference.
set trunk_match_buffers 1
