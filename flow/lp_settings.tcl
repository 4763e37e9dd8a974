# ============================================================================
# lp_settings.tcl  Layout settings of the low-power release 1.3
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The pins copy the release 1.2 abstract by shape, so that 1.3 is a drop-in
# for it.
set pin_abstract         handoff/mvr.lef

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Mean arrival at the clk registers of release 1.2 in ps by corner, from its
# sign-off parasitics, and how far 1.3 may lie from it
set clock_mean_reference {SS 266.8 FF 179.0}
set clock_mean_tolerance 5.0
