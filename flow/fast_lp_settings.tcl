# ============================================================================
# fast_lp_settings.tcl  Layout settings of release 2.1, the low-power grade
# ============================================================================

# Release 2.1 is laid out as the 1.2 GHz grade (flow/fast_settings.tcl):
# its floorplan, pin shapes, ceiling and clock reference, with the changes
# below (specification, section 13).
source flow/fast_settings.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Ceiling on cell and macro area over core area, from the global route's
# capacity margin on 2.1's own clock-tree database, by 2.0's method: the
# first overflow at 0.21 of the tracks taken away puts the worst edge's
# demand near 0.79 of its tracks against the route stage's 0.80, a margin
# of 1.27%, so the synthesized cells may grow from 6,881.0 to 6,968.1 um2
# (specification, section 13.4).
set utilization_ceiling 0.546

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# 2.1's own files add the clock-path slew limit of 100 ps to the shared ones.
set sdc_file    constraints/fast_lp/mvr_func.sdc
set limit_modes [dict create func constraints/fast_lp/mvr_func.sdc shift constraints/fast_lp/mvr_shift.sdc]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Placed as 2.0 was, the lanes and the cost unit's source ring filled the
# 5 um of rows between the west and east message memories and between the
# north and south ones, and read their data from west of the west and north
# memories. Those nets cross the memory, where only M6 runs east-west, and
# the global route overflowed at the memory's pin edge: two gcell edges
# under the north memory, then, placed for routes as well, one under the
# west memory. Global placement keeps those channels free; the east and
# south memories' pin buffers may still stand there.
set place_channels {{u_msg_mem_w.u_ram u_msg_mem_e.u_ram} {u_msg_mem_n.u_ram u_msg_mem_s.u_ram}}

# With the channels free, the global route overflowed by one track on one
# gcell edge among the lanes' adders east of the memories (19 nets on 18
# tracks), where the cells stand 2% denser than before. The placer then
# also swells cells where its estimate of the routes crowds.
set place_routability 1
# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# In release 2.0 the point 150 um along the trunk fell on the east message
# memory's halo, so the first trunk buffer drove 205 um of wire to the root
# and its load saw 104.7 ps at SS. With a buffer at most 105 um from the
# last, the middle one falls in the rows west of the west message memory,
# and the trunk of about 205 um has three buffers, no more than 2.0's.
set trunk_step 105.0

# The middle buffer takes the place of 2.0's match buffer at the root
# (flow/fast_settings.tcl), which a step of 100 um with it on top left
# 23 ps late at the tree stage.
set trunk_match_buffers 0
