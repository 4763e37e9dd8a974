# ============================================================================
# mvr_1250_settings.tcl  Layout settings of release 3.0, the 1.25 GHz grade
# ============================================================================

# Release 3.0 is laid out as release 2.1 (flow/fast_lp_settings.tcl): the
# 2.0 floorplan and pin shapes, the channel blockages between the message
# memories, routability-driven placement and 2.1's clock trunk, with the
# changes below (specification, section 14).
source flow/fast_lp_settings.tcl

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# 3.0's own files: the shared ones at 800 ps with the clock-path slew limit
# of 100 ps.
set sdc_file    constraints/mvr_1250/mvr_func.sdc
set limit_modes [dict create func constraints/mvr_1250/mvr_func.sdc shift constraints/mvr_1250/mvr_shift.sdc]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# At 800 ps the global route overflowed by one track on five gcell edges of
# M6 over the west message memory's pin edge. Repair had put 116 buffers in
# the 5 um of rows between the west and east message memories (2.1: 74),
# and 418 nets spanned the west memory (2.1: 331). The channels stay closed
# to the buffers that placement's repair adds.
set place_channels_closed 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# At 800 ps the builder put a root buffer (BUFx16f) alone behind the
# trunk's last buffer, one stage more than 2.1's tree, and the registers
# came 22 to 24 ps later (latency 294.0 to 313.0 ps at SS at the tree
# stage, against 269.1 to 290.0). The RTL's 249 clock gates are RVT ICGx1
# cells on nearly every register's clock path; their LVT cell is faster by
# some 8 ps at SS. Given before the tree is built, the builder drove the
# branches from the trunk as for 2.1 (specification, section 14.5).
set clock_gate_master ICGx1_ASAP7_75t_L

# The layout so built signed off (run 63) with the mean at the registers
# at 257.6 ps at SS and 173.4 ps at FF on sign-off's parasitics, 9.2 and
# 5.6 ps before the reference and outside the window. The trunk lies above the
# tree's root, so a slower cell there moves every sink alike. Swapped on
# that routed layout and timed on its sign-off parasitics, the LVT cell of
# the trunk's second and third buffers gave 268.5 and 177.2 ps (+1.7 and
# -1.8 ps); the first and second, 267.3 and 176.6 ps; all three, 272.6 and
# 178.4 ps. The second and third take it once the tree and its repair
# stand, so that placement, tree and repair stay as they were; given the
# first buffer before the tree, the tree stage's repair placed differently
# and the global route overflowed by one track (specification, section
# 14.5).
set trunk_cell_swaps {1 BUFx16f_ASAP7_75t_L 2 BUFx16f_ASAP7_75t_L}
