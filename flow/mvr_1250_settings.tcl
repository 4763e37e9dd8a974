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
# some 8 ps at SS (a swap on that tree moved the mean 8.3 ps). Given before
# the tree is built, the builder drove the branches from the trunk as for
# 2.1, and the mean at the registers came 266.5 ps at SS at the tree stage,
# where 2.1's tree stage read 272.8 ps and its sign-off 271.7 ps: about
# 265.3 ps at sign-off against the reference of 266.8 (specification,
# section 14.5).
set clock_gate_master ICGx1_ASAP7_75t_L
