.. ===========================================================================
.. 011_release_1.1.rst  ECO and sign-off runs of release 1.1
.. ===========================================================================

======================================
Runs 24 to 29: release 1.1
======================================

Release 1.1 is an ECO on the rebuilt 1.0 layout (``flow/patch.mk``). The
ECO stage ran many times while it was written; each run below is a whole
sign-off of ``signoff/mvr_eco.toml`` at ``-j 8`` on the ECO layout that the
stage had just built, or ``make signoff`` from a fresh clone.

1. Before the runs
==================

The 1.0 layout was rebuilt by ``make handoff picture-final`` in about 17
minutes, and its final DEF was byte for byte the released one (sha256
``c4e40aab...``). The patched RTL's synthesis had 45,550 cells and
15,277.8 um2, and its patch netlist 815 cells and 95.6 um2
(``build/mvr_eco/patch.rpt``), after the tree of compares of the data-cost
choice had been replaced by the all-pairs form (``doc/release_1.1.rst``,
section 2.1).

Findings of the ECO stage before the first sign-off run, each with its
fix:

- The router's incremental route on the routed 1.0 database moves
  neighbouring nets, clock nets among them. The patch's nets are routed
  around held 1.0 wiring in a scratch layout and spliced in.
- Against special wiring the router does not judge every end-of-line and
  corner rule: the spliced layout had 287 to 318 violations. A rule repair
  with every net ordinary fixed them, but changed 10 clock nets (the
  ``apb_clk`` root, a trunk net, four gated roots); with the clock nets held
  as special wiring in the repair, 25 violations against them stayed; with
  their wiring FIXED, the repair left 4, all shorts of new flops' M2
  obstructions under clock wires, and 0 once new flops and spare cells kept
  off the clock tree's M2 wiring.
- The timing repair's own legalization shifted three 1.0 cells by one site;
  every 1.0 cell is now locked before repair, and the stage fails if one
  moves.
- The data-cost choice came out at -7.0 ps at SS on the router's extraction
  after a repair to 10 ps on placement estimates; the repair now aims at
  40 ps there.

The stage's own guards were each seen to fail once on a bad input: the
route stage's clock-net check on the first rule repair (55 1.0 clock nets
changed), the rule check on every spliced layout with violations, the
repair's check that no 1.0 cell moves on a copy of the repair with the
locks taken out (12 cells moved), and the threshold swap's check that no
1.0 cell changes on a copy that aimed at 60 ps with the 1.0 cells not held
(``_051101_`` changed).

2. Runs 24 to 26, trial sign-offs
=================================

=====  ============  ========  ======================================================
Run    Time          Verdict   Failed checks and cause
=====  ============  ========  ======================================================
24     17 min 51 s   FAIL      grid and ir: the 1.0 fillers put back and the new
                               cells had no supply connection (the DEF carries no
                               global connection rules); electrical: 28 scan-enable
                               pins of new flops over the 320 ps slew limit (389 ps)
25     16 min 39 s   FAIL      electrical: 9 scan-enable pins of 1.0 flops at 326 ps,
                               on the branch ``net327``, which the patch route had
                               released near a new pin and routed again whole
26     15 min 55 s   FAIL      record only: ``runs/signoff.csv`` had no ``mvr-eco`` rows
=====  ============  ========  ======================================================

During run 24 a ``make report-paths-eco`` started by hand rebuilt the ECO
stage, since the path report depends on the ECO's final DEF, so the checks
that ran late in run 24 read a newer layout than the early ones; its figures
are not used. The fixes after run 24 were the global connection rules in
finishing, a scan-enable buffer for each group of new flops, and slew repair
with the case-held inputs freed. After run 25, 1.0 nets of more than 16 pins
keep their wiring whole unless it lies on a new pin, and the patch's cells
may change threshold flavour on the routed layout (three did).

3. Run 27, recorded
===================

Run 27 was the whole sign-off of the ECO layout with ``--record``, on the
tree of commit ``71f9da9`` but for ``runs/signoff.csv``, which it wrote.
It ended in SIGNOFF PASS in 20 min 10 s (a partial 1.0 run for the path
report shared the machine).

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 255 s
           note: placement: frozen.except allows 46 changes
           note: clock_tree: frozen.except allows 118 changes
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mvr-eco: 30 passed; not applicable: antenna, levels, faults, record

==============================  ===================  ================
Figure                          Value                Target
==============================  ===================  ================
Setup slack, func, SS           +25.9 ps             0 or more
Hold slack, SS and FF           +26.3, +6.8 ps       0 or more
Clock latency, mean, SS         266.8 ps             at most 350 ps
Clock skew                      31.5 ps              at most 80 ps
Clock slew at registers, TT     51.1 ps              at most 60 ps
Port skew, SS                   7.6 ps               at most 44.45 ps
Power (workload, TT)            93.3 mW              none
Static IR drop, VDD and VSS     1.68%, 1.38%         at most 3%
Die area                        30,311 um2           at most 30,312 um2
Coverage, lines and branches    100%, 98.7%          90%
Mutants caught                  100%, 95%            85%, 70%
Router and DRC violations       0, 0                 0
Cells moved, added, removed     0, 1,400, 46         0, 2,200, none
Nets rerouted                   2,507                at most 3,000
Overrides, lambda 0 and 255     0, 215               none
==============================  ===================  ================

The clock slew at the registers rose from 28.0 ps in 1.0 to 51.1 ps, at
``u_decide.override_count[22]``: new flops hang on 1.0 leaf nets, which
the patch route routed again whole with their new loads.

4. Run 28, release
==================

Run 28 was the whole sign-off of the same layout with ``--release``, on
commit ``71f9da9``, whose ``runs/signoff.csv`` holds run 27's figures. It
ended in SIGNOFF PASS with nothing open, in 18 min 29 s at ``-j 8``, and
its figures equal run 27's.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  frozen       6 of 6 items passed
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mvr-eco: 31 passed; not applicable: antenna, levels, faults

5. Run 29, from a fresh clone
=============================

Run 29 was ``make signoff`` in a fresh clone of commit ``71f9da9``, with an
empty environment (``env -i PATH=... HOME=``) and ``build/`` a link to an
empty folder. It rebuilt release 1.0 from synthesis to the hand-off views
and the picture, ran its whole sign-off, the project's checks and the path
report, then ran the ECO stage from the patched copy's synthesis to the
hand-off views, the whole ECO sign-off, the project's checks on the ECO
layout, its path report and the report of the Liberty arcs, and exited 0
after 87 min 0 s. Its 1.0 final DEF (sha256 ``c4e40aab...``), its ECO
final DEF (``05dd2f63...``), its ECO edit checkpoint and its six committed
1.1 views are byte for byte those of the working build, whose ECO route ran
at 8 threads against the clone's 4.

.. code-block:: text

   SIGNOFF PASS mvr: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   path_classes: func  SS setup worst   29.165 ps, sign-off   29.165 ps: equal
   path_classes: func  FF hold  worst    9.687 ps, sign-off    9.687 ps: equal
   patch_keepout: 142953 boxes on 2338 clock nets and nets of more than 16 pins
   SIGNOFF PASS mvr-eco: 30 passed; not applicable: lock, antenna, levels, faults
   clock_tree: PASS (24 checks)
   vt_share: PASS
   utilization: PASS
   scan_shift: PASS (16 chains)
   xcheck: PASS
   handoff-liberty ss: PASS
   handoff-liberty ff: PASS
   handoff-toplevel: PASS
   path_classes: func  SS setup worst   25.864 ps, sign-off   25.864 ps: equal
   path_classes: func  FF hold  worst    6.805 ps, sign-off    6.805 ps: equal
   ss: liberty-arcs: 13 tables differ by more than 1.0 ps
   ff: liberty-arcs: 14 tables differ by more than 1.0 ps

The hand-off checks for titles, LEF, pin order, netlist, SPEF at both
corners and SDC passed on both layouts as well. The clone stood where no
``../shared/lock`` is, so ``lock`` had nothing to compare in run 29; it
passed in runs 27 and 28, made in the working checkout.

6. Project checks and reports
=============================

``make checks-eco`` on run 26's layout and parasitics (equal to run 27's)
passed every check: ``clock_tree: PASS (24 checks)`` (skew 31.5 ps at the
registers and 72.9 ps with the memories at SS, latest register 288.2 ps),
``vt_share: PASS`` (16.70%), ``utilization: PASS`` (53.60%),
``scan_shift: PASS (16 chains)``, ``xcheck: PASS``, and the hand-off checks
(titles, LEF, pins, netlist, SPEF, SDC, Liberty at SS and FF, top level).
``make report-paths-eco`` agreed with run 27's worst slacks to 0.05 ps in
all four mode and corner runs. ``make report-liberty-arcs`` listed 13
tables at SS and 14 at FF that moved by more than 1 ps from 1.0
(``doc/release_1.1.rst``, section 3).
