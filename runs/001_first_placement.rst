.. ===========================================================================
.. 001_first_placement.rst  First full-size placement
.. ===========================================================================

============================
Run 1 and 2: first placement
============================

The first synthesis of the full RTL at K = 8 gave 50,101 cells and 8,095
registers, and the designed floorplan (core 207.6 x 138.2 um, 54% starting
utilization) placed it legally with an overflow of 0.099. Setup at SS
missed by 21.7 ps on the lane's pair stage, where one cycle held the
subtract, absolute value, add and clip of a candidate pair.

Run 2 changed only the scan stitch, so that no chain ends on a flop that
captures data from the other clock. The placement moved, and the same path
missed by 5.5 ps.

The following table gives the figures.

=====  ========  =========  ========  ==========
Run    WNS (ps)  TNS (ps)   Hold      Area (um2)
=====  ========  =========  ========  ==========
1      -21.7     -32.6      -5.3      7,871.9
2      -5.5      -7.1       -5.3      7,888.4
=====  ========  =========  ========  ==========

Not checked in these runs: the clock tree, routing and hold repair.
