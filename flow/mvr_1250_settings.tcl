# ============================================================================
# mvr_1250_settings.tcl  Layout settings of release 3.1, the 1.25 GHz grade
# ============================================================================

# Release 3.1 is laid out as release 2.1 (flow/fast_lp_settings.tcl): the
# 2.0 floorplan and pin shapes, the channel blockages between the message
# memories, routability-driven placement and 2.1's clock trunk, with the
# changes below (specification, sections 14 and 15).
source flow/fast_lp_settings.tcl

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# 3.1's own files: the shared ones at 800 ps with the clock-path slew limit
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

# On 3.1's netlist the builder put its root buffer alone behind the trunk
# again, with the LVT gates, 52 um west of the trunk's end towards its
# western branches: depth 9 to 10 against 3.0's 8 to 10, latency 279.0 to
# 298.0 ps at SS at the tree stage (3.0: 263.6 to 282.8), and, with 3.0's
# two LVT trunk buffers, the mean at the registers 19.8 ps (SS) and 11.0
# ps (FF) after the reference on sign-off's parasitics. Taking the root
# buffer out and its three branches onto the trunk's end left the branches
# up to 16 ps apart, and the north and west message memories' clocks after
# their feeders'. Taking the trunk's last buffer out instead keeps the tree
# as balanced (specification, section 15.4).
set trunk_last_out 1

# With the trunk's last buffer out and no trunk cell swapped, 3.1's layout
# read the mean at the registers at 255.7 ps at SS and 171.9 ps at FF on
# sign-off's parasitics, 11.1 and 7.1 ps before the reference. The trunk and
# the root buffer in the last buffer's place lie above every sink, so a
# slower cell there moves every sink alike and leaves skew, the memories'
# leads and every path between registers as they are. Swapped on that
# routed layout and timed on its sign-off parasitics, the LVT second trunk
# buffer and root buffer gave +11.8 and +4.2 ps, and the RVT root buffer
# +15.3 and +6.1 ps. Built with the first, the layout read 265.9 and 174.7
# ps, 0.7 ps inside the window at FF; built with the RVT root buffer, 270.2
# and 176.9 ps, +3.4 and -2.1 ps from the reference. The swap comes once
# the tree and its repair stand (specification, sections 14.5 and 15.4).
set trunk_cell_swaps {2 BUFx16f_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Repair on the routed design
# ----------------------------------------------------------------------------

# Sign-off read hold at FF at -1.3 ps from s_axis_tdata[0] to three
# registers of the loader's first slice, which the flow's extraction had
# left at +5.5 ps with the margin of 5 ps: the capture clock came 4.4 ps
# later on sign-off's parasitics. The repair on the routed design aims at
# 10 ps of hold slack.
set eco_hold_margin 10

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# 3.1's APB reset pin reaches the APB write enables through logic, under the
# bound of one apb_clk period without the capture clock's latency, and the
# core reset pin reaches its synchronizer under the bound of one clk period.
# The models' setup tables of both pins are computed from their bounds
# (flow/handoff_views.tcl), so that a top with the same bounds reads the
# block's slack.
set model_latency_free_bounds 1
