.. ===========================================================================
.. 010_release.rst  Sign-off runs of release 1.0
.. ===========================================================================

======================================
Runs 21 to 23: release 1.0
======================================

1. Run 21, recorded
===================

Run 21 was the whole sign-off of the final layout (run 19's, with the
hand-off views written on sign-off's extraction and with each gate input
timed on its own), with ``--record``. It ended in SIGNOFF PASS in
14 min 50 s at ``-j 8``, and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS mvr: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal those of run 20 on the same layout, but for the RTL
simulation's own run time. The following table gives the main ones.

==============================  ==============  ================
Figure                          Value           Target
==============================  ==============  ================
Setup slack, func, SS           +29.2 ps        0 or more
Hold slack, SS and FF           +27.2, +9.7 ps  0 or more
Clock latency, mean, SS         266.0 ps        at most 350 ps
Clock skew                      31.6 ps         at most 80 ps
Clock slew at registers, TT     28.0 ps         at most 60 ps
Port skew, SS                   7.1 ps          at most 44.45 ps
Power (workload, TT)            92.8 mW         none
Static IR drop, VDD and VSS     1.68%, 1.38%    at most 3%
Die area                        30,311 um2      at most 30,312 um2
Coverage, lines and branches    100%, 98.7%     90%
Mutants caught                  100%, 95%       85%, 70%
Router and DRC violations       0, 0            0
==============================  ==============  ================

2. Run 22, release
==================

Run 22 was the whole sign-off of the same layout with ``--release``, on
commit ``6363b29``, whose ``runs/signoff.csv`` holds run 21's figures. It
ended in SIGNOFF PASS with nothing open, in 16 min 0 s at ``-j 8``, and
its figures equal run 21's.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mvr: 30 passed; not applicable: frozen, antenna, levels, faults

3. Run 23, from a fresh clone
=============================

Run 23 was ``make signoff`` in a fresh clone of commit ``6363b29``, with an
empty environment (``env -i PATH=... HOME=``) and ``build/`` a link to an
empty folder. It rebuilt every stage from synthesis to the hand-off views
and the picture, ran the whole sign-off, the project's checks on
sign-off's parasitics and the path report, and exited 0 after 31 min
55 s. Its final DEF and its five committed views are byte for byte those
of the working build.

.. code-block:: text

   SIGNOFF PASS mvr: 30 passed; not applicable: frozen, antenna, levels, faults
   clock_tree: PASS (24 checks)
   vt_share: PASS
   utilization: PASS
   scan_shift: PASS (16 chains)
   xcheck: PASS
   handoff-liberty ss: PASS
   handoff-liberty ff: PASS
   handoff-toplevel: PASS
   path_classes: func  SS setup worst   29.165 ps, sign-off   29.165 ps: equal
   path_classes: func  FF hold  worst    9.687 ps, sign-off    9.687 ps: equal

The hand-off checks for titles, LEF, pin order, netlist, SPEF at both
corners and SDC passed as well.

4. Not run
==========

Power and leakage ran at TT only. DRC ran on 66 of the die's 330 windows,
as sign-off draws them. No capture mode was timed, and no ATPG was run.
