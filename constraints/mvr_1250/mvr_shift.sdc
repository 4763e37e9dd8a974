# ============================================================================
# mvr_shift.sdc  Scan shift mode constraints of release 3.0 (ps, fF)
# ============================================================================

# Release 3.0 keeps the shift constraints of releases 1.2, 2.0 and 2.1.
source constraints/mvr_shift.sdc

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------

# The same limit as in functional mode (specification, section 14.1). The
# tree's cells and wires are those of functional mode; the project's clock
# check frees scan_en here, since with it held at 1 the timer passes no
# edge through the clock gates.
set_max_transition 100 -clock_path [get_clocks clk]
