.. ===========================================================================
.. 012_release_1.2.rst  Metal-only ECO and sign-off runs of release 1.2
.. ===========================================================================

======================================
Runs 30 to 33: release 1.2
======================================

Release 1.2 is a metal-only ECO on the rebuilt 1.1 layout
(``flow/metal.mk``), with the mapping of ``eco/saturate.map``. The ECO
stage ran several times while it was written. Each run below is a whole
sign-off of ``signoff/mvr_metal.toml`` at ``-j 8`` on the layout that the
stage had just built, or ``make signoff`` from a fresh clone.

1. Before the runs
==================

The 1.2 RTL's synthesis had 45,924 cells and 15,336.9 um2 (the synthesis
tool's own count), for the equivalence check only. The bound of 23 rerouted
nets was written into ``signoff/mvr_metal.toml`` from the mapping before
run 30: ten tapped nets, 11 spare outputs and two tie nets.

Findings of the ECO stage before the first sign-off run, each with its
fix:

- The trim first told the pins of a net by their bounding boxes. It
  stopped with "a kept pin has no wiring" on the scan inputs, which the
  1.1 wiring reaches on their M2 shapes, and then with "wiring is left on a
  pin that left the net" where the L-shaped pins of one spare overlap in
  their boxes. It now reads each pin's own shapes from the database.
- The rule check of the first spliced layout found two minimum-area
  violations on M2 of ``spare_33_low``. The trim had dropped one patch of
  the tie wiring, since it looked for kept wiring inside the patch's
  rectangle while the patch's anchor lay just outside it. It now keeps a
  patch whose anchor is kept. At the other place a via stack onto a kept
  spare input had lost every M2 wire. A 40 nm piece of the removed wire,
  kept beside it, was a dead end to the router's wiring check, so the trim
  now puts a 40 nm patch there instead (one patch).
- The splice first required each branch to end with a via exactly on its
  tap point, and stopped, since the router lands anywhere on the tap pin.
  It now requires a path of the branch on the pin.
- The router reaches a branch's tap pin on the tapped wire by a via, and
  also lands a short wire on the pin. Spliced onto the unbroken wire, those
  short wires overlapped the net's own wiring, which the router's wiring
  check reported as 10 faults. The splice now leaves out every branch wire
  that lies along the tapped wire, and the check gives 0 faults.
- The database read from the spliced DEF wrote its abstract with the
  supply pins where the DEF listed them, so the abstract listed its pins
  in another order than 1.1's. The stage now moves the supply pins behind
  the signal pins, as the 1.1 route did, and the abstract and pin order
  equal 1.1's byte for byte.
- The router refuses to disconnect a pin of a dont_touch cell, which was
  tried on ``spare_32_5``, a spare that the mapping leaves free. The stage
  clears the flag on the 11 used spares only, and on each of the three 1.0
  adder gates only while its input moves, and then checks that no other
  cell lost it.

The stage's comparison with 1.1 was seen to fail once on a bad input, a
copy of the candidate layout in which one other net's M3 wire was
lengthened by 45 nm (``build/mvr_metal/compare_fault/``). It exited 1 with
the following report lines.

.. code-block:: text

   nets_changed             23
   other_nets_changed       1
   layers_changed           M1 M2 M3 M4 V1 V2 V3
   faults                   1
   fault _000188_ differs

On the layout of runs 30 and 31 the stage's own checks gave the following
lines (``build/mvr_metal/metal_route_stage.log``).

.. code-block:: text

   metal_hold: 61258 nets held with 1106903 shapes, 10 branches, 11 new nets to route
   metal_check: 0 violations on 0 nets, 0 wiring faults
   metal_compare: 23 nets of the change, layers M1 M2 M3 M4 V1 V2 V3, 0 faults

2. Run 30, trial sign-off
=========================

=====  ============  ========  ======================================================
Run    Time          Verdict   Failed checks and cause
=====  ============  ========  ======================================================
30     11 min 34 s   FAIL      record only: ``runs/signoff.csv`` had no ``mvr-metal``
                               rows
=====  ============  ========  ======================================================

Every other check passed, ``frozen`` and ``goals`` among them.

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 148 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mvr-metal: run once with --record, and commit it
   SIGNOFF FAIL mvr-metal (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

3. Run 31, recorded
===================

Run 31 was the whole sign-off of the same layout with ``--record``, on the
tree of commit ``c4cce45`` but for ``runs/signoff.csv``, which it wrote.
It ended in SIGNOFF PASS in 12 min 25 s, and its figures equal run 30's.

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 193 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mvr-metal: 30 passed; not applicable: antenna, levels, faults, record

The following table gives run 31's figures against their targets, with
those of run 27 for release 1.1.

==============================  ===================  ===================  ================
Figure                          Run 31 (1.2)         Run 27 (1.1)         Target
==============================  ===================  ===================  ================
Setup slack, func, SS           +25.7 ps             +25.9 ps             0 or more
Hold slack, SS and FF           +26.3, +6.8 ps       +26.3, +6.8 ps       0 or more
Count's setup slack, SS         +59.3 ps             +329.5 ps            0 or more
Clock latency, mean, SS         266.8 ps             266.8 ps             at most 350 ps
Clock skew                      31.5 ps              31.5 ps              at most 80 ps
Clock slew at registers, TT     51.1 ps              51.1 ps              at most 60 ps
Port skew, SS                   7.6 ps               7.6 ps               at most 44.45 ps
Power (workload, TT)            93.3 mW              93.3 mW              none
Static IR drop, VDD and VSS     1.68%, 1.38%         1.68%, 1.38%         at most 3%
Die area                        30,311 um2           30,311 um2           at most 30,312 um2
Coverage, lines and branches    100%, 98.7%          100%, 98.7%          90%
Mutants caught                  100%, 95%            100%, 95%            85%, 70%
Router and DRC violations       0, 0                 0, 0                 0
Cells moved, added, removed,    0, 0, 0, 0           0, 1,400, 46, 0      0, 0, 0, 0
resized
Nets rerouted                   23                   2,507                at most 23
Tile cycles, workload and most  3,328, 3,344         3,328, 3,344         at most 3,400
with stalls
Overrides, lambda 0 and 255     0, 215               0, 215               none
==============================  ===================  ===================  ================

The count's setup slack is the worst slack of its endpoints from ``make
report-paths`` on sign-off's parasitics (``doc/release_1.2.rst``, section
3). Sign-off's ``frozen`` check kept base_layers, pins, pin_order, outline
and clock_tree, and each of V4 to V9 and M5 to M9, with 0 changes. The
bench's malformed-input run read STATUS at each step of the saturation,
as the following lines of sign-off's bench log give.

.. code-block:: text

   mvr_tb: malformed: STATUS after input beat 9524, 6 framing errors and 8 tiles, model 6 and 8
   mvr_tb: malformed: STATUS after input beat 9649, 254 framing errors and 8 tiles, model 254 and 8
   mvr_tb: malformed: STATUS after input beat 9650, 255 framing errors and 8 tiles, model 255 and 8
   mvr_tb: malformed: STATUS after input beat 9651, 255 framing errors and 8 tiles, model 255 and 8
   mvr_tb: malformed: STATUS after input beat 9652, 255 framing errors and 8 tiles, model 255 and 8
   mvr_tb: malformed: STATUS after input beat 11707, 255 framing errors and 10 tiles, model 255 and 10

The surviving control mutant is ``u_seq.is_decision`` stuck at 0, as in
releases 1.0 and 1.1. ``rtl`` left 157 of its 27,598 compare points to 20,000 random
cycles (``u_belief.g_base[0].value[10]`` the first), none of them in the
count or its increment (``rtl/points.txt`` of run 32).

4. Run 32, release
==================

Run 32 was the whole sign-off of the same layout with ``--release``, on
commit ``c4cce45``, whose ``runs/signoff.csv`` holds run 31's figures. It
ended in SIGNOFF PASS with nothing open after 12 min 26 s at ``-j 8``.
``record`` compared the run with the recorded figures and ``lock`` the
limits with the locked copy.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mvr-metal: 31 passed; not applicable: antenna, levels, faults

5. Run 33, from a fresh clone
=============================

Run 33 was ``make signoff`` in a fresh clone of commit ``c4cce45``, with an
empty environment and ``build/`` a link to an empty folder. It rebuilds
release 1.0, the 1.1 ECO and the 1.2 metal-only ECO in a chain, each with
its whole sign-off, the project's checks and its reports. It exited 0
after 96 min 18 s. The clone lay beside the locked limits, so ``lock``
compared them at every level, and each sign-off passed:

.. code-block:: text

   SIGNOFF PASS mvr: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mvr-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mvr-metal: 31 passed; not applicable: antenna, levels, faults
   ss: liberty-arcs: 0 tables differ by more than 1.0 ps
   ff: liberty-arcs: 0 tables differ by more than 1.0 ps

Every project check passed on each of the three layouts (``clock_tree``,
``vt_share``, ``utilization``, ``scan_shift`` with 16 chains, ``xcheck``
and the eleven hand-off checks, three times each), and each path report
equalled sign-off's worst slack. The final DEFs of 1.0, 1.1 and 1.2 and the
six committed 1.2 views are byte for byte those of the working build, and
the 1.1 and 1.2 path summaries equal those of the working build.

6. Project checks and reports
=============================

``make checks-metal`` on the 1.2 layout with run 30's parasitics (equal to
run 31's) passed every check: ``clock_tree: PASS (24 checks)`` (skew
31.5 ps at the registers, 72.9 ps with the memories and 2.3 ps at the
``apb_clk`` registers at SS, registers from 256.7 to 288.2 ps),
``vt_share: PASS`` (16.70% of 56,706 cells), ``utilization: PASS``
(53.80%, the 1.2 synthesis on the 1.0 floorplan), ``scan_shift: PASS (16
chains)`` (lengths 581, 580 and 155), ``xcheck: PASS``, and the hand-off
checks (titles, LEF, pins, netlist, SPEF, SDC, Liberty at SS and FF, top
level). ``make report-paths-metal`` agreed with sign-off's worst slacks in
all four mode and corner runs.

.. code-block:: text

   path_classes: func  SS setup worst   25.744 ps, sign-off   25.744 ps: equal
   path_classes: func  FF hold  worst    6.805 ps, sign-off    6.805 ps: equal

``checks/liberty_arcs.py`` against the 1.1 views found no table that moved
by more than 1 ps at SS or at FF. The router's timing of the final layout
(``build/mvr_metal/metal_timing.rpt``) gives the count's worst path with
+47.6 ps at SS on its own extraction. ``make metal-layout`` drew
``doc/mvr_layout_1.2.png`` and ``doc/mvr_layout_1.2_detail.png``.

Not run: gate-level and four-state runs of the 1.2 bench with the
project's own simulators (sign-off's ``gatesim`` passed on the ECO
netlist), and an increment of 3, which the bench cannot reach.
