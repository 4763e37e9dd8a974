.. ===========================================================================
.. 004_repair_order.rst  Setup repair after the first legalization
.. ===========================================================================

==============================
Run 7 to 9: repair order
==============================

Run 7 took RTL in which the products come from a per-tile table of lambda
multiples and the pair-sign compares have their own copy of the source
vectors. It missed by 56.2 ps: setup repair had run on the global
placement, and legalization then moved the repaired cells apart again.

Setup repair now runs after the first legalization, and the design is
legalized once more after it. The same RTL then placed with positive slack
(run 8), and the final RTL of the trial netlist kept it (run 9).

=====  ========  =========  ========  ==========  =======
Run    WNS (ps)  TNS (ps)   Hold      Area (um2)  Util
=====  ========  =========  ========  ==========  =======
7      -56.2     -179.1     -6.9      7,823.1     58.2%
8      +41.4     0          -6.9      7,837.7     58.2%
9      +41.4     0          -5.7      7,798.9     58.2%
=====  ========  =========  ========  ==========  =======

Hold is shown before the clock tree and its hold repair. SLVT cells are
19.0% of the total in run 9, within the 35% limit.
