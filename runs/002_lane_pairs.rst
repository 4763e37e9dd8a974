.. ===========================================================================
.. 002_lane_pairs.rst  Lane pair stage rewritten
.. ===========================================================================

==============================
Run 3 and 4: lane pair stage
==============================

Run 3 took a version of the RTL in which the penalty products moved, and
the lane's pair stage grew worse. The placed report's worst path ran
through ``g_pair.value`` in ``mvr_lane`` at -99.4 ps: the difference of the
scaled vectors, its absolute value, the sum of both axes and the clip flag
in one cycle.

The fix moved the sign of each difference a stage earlier, where the
source and target vectors are known, so the pair stage became one
four-operand sum with the signs applied. Run 4 placed the new RTL at
-2.7 ps.

=====  ============  ========  =========  ==========
Run    RTL cells     WNS (ps)  TNS (ps)   Area (um2)
=====  ============  ========  =========  ==========
3      45,721        -99.4     -115.7     7,770.3
4      45,651        -2.7      -2.7       7,753.6
=====  ============  ========  =========  ==========
