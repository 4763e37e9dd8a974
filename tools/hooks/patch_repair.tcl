# ============================================================================
# patch_repair.tcl  laypnr settings for the timing repair of the ECO's cells
# ============================================================================

# The patch is about 80 um2 in a core with 4,000 um2 free, so area counts
# for little against the period, and every endpoint within reach is closed.
set_opt_config -area_per_period 20 -close_reachable 1
