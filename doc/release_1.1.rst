.. ===========================================================================
.. release_1.1.rst  Release note of mvr 1.1
.. ===========================================================================

==========================
Junebug-MVR release 1.1
==========================

Release 1.1 adds one function to the ``mvr`` hard macro, the count of the
decisions in which the regularizer overrides the data cost (register
OVERRIDES at 0x014), and 440 spare cells for metal-only fixes. It is made
as an ECO on the routed database of release 1.0, which ``make`` rebuilds
from the 1.0 RTL byte for byte, and not by running the flow again. The
outline, the pins, the pin order and the abstract are those of release
1.0. Sign-off run 27 recorded its figures, run 28
(``--release``) ended in SIGNOFF PASS with nothing open, and ``make
signoff`` from a fresh clone rebuilt both releases and signed off both
(run 29). The runs are recorded in ``runs/011_release_1.1.rst``.

1. Deliverables
===============

The following table lists what changes from release 1.0. Everything else
is delivered as in release 1.0 (``doc/release_1.0.rst``).

========================  ===================================  ==============================
Item                      Where                                Made by
========================  ===================================  ==============================
Abstract (LEF)            ``handoff/mvr.lef``                  ``make eco-handoff``, equal to
                                                               1.0 byte for byte
Pin order                 ``handoff/mvr_pins.txt``             ``make eco-handoff``, equal to
                                                               1.0 byte for byte
Timing, SS and FF         ``handoff/mvr_ss.lib``,              ``make eco-handoff``
                          ``handoff/mvr_ff.lib``
Hand-off constraints      ``handoff/mvr.sdc``                  ``make eco-handoff``
Spare cells               ``handoff/mvr_spares.txt``           ``make eco-finish``
GDS, netlist, parasitics  ``build/mvr_eco/handoff/``           ``make eco-handoff``
Views of release 1.0      ``handoff/release_1.0/``             ``make handoff``
RTL, model, bench change  ``eco/overrides.patch``              written; applied to a copy
                                                               by ``make eco-source``
ECO stage                 ``flow/patch.mk``, ``flow/patch_*``  written
Sign-off configuration    ``signoff/mvr_eco.toml``             written
========================  ===================================  ==============================

Sign-off holds each committed view equal to the view that the flow
rebuilds (``[[rebuilt]]`` in both configurations), and ``make checks-eco``
checks the views against the signed-off layout.

2. The ECO
==========

2.1 Patch
---------

The patched RTL, synthesized with the script and constraints of release
1.0, has 45,550 cells and 15,277.8 um2 against 45,254 cells and 15,265.0 um2
(the synthesis tool's own count; sign-off counts 45,543 and 45,247). The
patch netlist (``make eco-netlist``) holds the fan-in cones of the 25
changed sinks (the APB read data and the refused-write flag) and of the 78
new registers: 815 cells (737 gates and 78 flops), 95.6 um2.

The first form of the data-cost choice, a tree of three compares, missed
setup at SS by 25 to 35 ps on placement estimates, since it starts at the
1.0 D(k) registers and its three compares lie in series. The patch now
compares all pairs side by side, as the decision does (specification,
section 6.4); the patched bench, coverage and mutants passed again.

2.2 Free area
-------------

``make report-free-area`` gives the cells and the free area (filler sites)
in the box of each unit's registers on both layouts. It was run on the 1.0
layout and the final 1.1 layout; the patch's area was taken from
synthesis before the first trial of the ECO stage, and the free area was
measured after it.

=========================================  ================  ===========  ==========  ===========  ==========
Region                                     Box (um)          1.0 cells    1.0 free    1.0 use      1.1 use
=========================================  ================  ===========  ==========  ===========  ==========
Decision unit, D(k) and T(k) registers     171.9, 4.4 to     757.1 um2    403.3 um2   65.2%        70.1%
                                           205.3, 41.5
APB unit and status word                   -7.7, 108.8 to    278.8 um2    139.8 um2   66.6%        72.6%
                                           20.9, 149.3
=========================================  ================  ===========  ==========  ===========  ==========

The whole layout holds 8,154.5 um2 of cells in release 1.0, about 58.7% of
the core beside the macros, and the ECO added 160.1 um2, of which the spare
cells take 47.8 um2.

2.3 Figures
-----------

The following table gives the ECO's figures: sign-off's ``frozen`` check
against the rebuilt 1.0 final DEF (run 27), and the route stage's
own list of changed wiring (``build/mvr_eco/patch_wiring.rpt``).

==========================================  ==================  ==================
Figure                                      Value               Bound
==========================================  ==================  ==================
Cells added (sign-off)                      1,400               at most 2,200
Cells removed (1.0 gates left without       46                  reported
loads)
Cells resized, 1.0                          0                   reported
Cells moved, 1.0                            0                   at most 0
Nets rerouted (sign-off)                    2,507               at most 3,000
Nets changed, the patch's own               1,306               route stage list
1.0 nets released near new pins             1,124               route stage list
1.0 nets touched by the rule repair         31                  route stage list
1.0 clock nets changed                      21 leaf nets,       no other clock net
                                            rerouted with new   (the stage fails)
                                            sinks
Fillers removed, cut, added                 5,597, 199, 369     not cells of logic
==========================================  ==================  ==================

The cells added are the cones' 713 gates and 78 flops (repair rebuilt some
of the 737 gates), 80 buffers that keep the new argmin off the D(k)
registers, 9 scan-enable buffers, 80 repair cells and 440 spare cells.
Sign-off counts 2,507 nets rerouted, 46 more than the route stage's list of
nets whose wiring differs from 1.0; how the check counts was not read.
Three of the cone's cells changed threshold flavour on the routed layout
(``flow/patch_finish.tcl``), which keeps their footprint and wires.

The bounds were written into ``signoff/mvr_eco.toml`` before the first
whole sign-off run of the ECO (run 24), from the patch's synthesis, the
spare cells' count and a repair allowance. Sign-off counts no fill, so the
bound on cells added holds an allowance that goes unused.

The new registers are scan flops: chains 0 to 14 grew by 3 to 5 flops to
580 or 581, and chain 15 (``apb_clk``) by the 24 flops of the status copy
to 155 (``make check-scan``, 16 chains shifted). The clock tree gained 78
sinks on 21 of its 1.0 leaf nets and keeps its trunk and every 1.0 sink;
no wire of a 1.0 clock net changed but on those 21 leaf nets.

2.4 Spare cells
---------------

40 clusters of 11 cells, one every 20 um over the standard-cell area and
none in the candidate channel between the candidate memories, 440 cells in
all (``handoff/mvr_spares.txt``, ``doc/integration.rst`` section 9).

===================  ======
Master               Cells
===================  ======
NAND2x1_ASAP7_75t_R  80
INVx1_ASAP7_75t_R    80
NOR2x1_ASAP7_75t_R   40
BUFx2_ASAP7_75t_R    40
AOI21x1_ASAP7_75t_R  40
OAI21x1_ASAP7_75t_R  40
AO22x1_ASAP7_75t_R   40
SDFHx1_ASAP7_75t_R   40
TIELOx1_ASAP7_75t_R  40
===================  ======

The kit has no two-input multiplexer, so the AO22 with the cluster's
inverters stands in for the MUX2 that the plan asked for.

3. Timing before and after
==========================

The following table gives the worst slack of each path class and of the
named endpoint groups of the decision unit and the status word, in
functional mode, from ``make report-paths`` on sign-off's parasitics: for
1.0 from a partial sign-off run of the rebuilt 1.0 layout (parasitics,
slack and corners, whose worst slacks equal run 22's), for 1.1 from run 27's
(``make report-paths-eco``). Each session's worst slacks equal sign-off's
to within 0.05 ps.

============================  ==========  ==========  ==========  ==========  ==========  ==========
Class (ps)                    SS setup    SS setup    SS hold     SS hold     FF hold     FF hold
                              1.0         1.1         1.0         1.1         1.0         1.1
============================  ==========  ==========  ==========  ==========  ==========  ==========
All endpoints                 +29.2       +25.9       +27.2       +26.3       +9.7        +6.8
Lane                          +32.8       +30.9       +49.5       +49.0       +15.6       +15.3
Crossing                      +102.2      +96.0       +76.3       +78.8       +30.2       +30.7
Port                          +29.2       +25.9       +35.6       +32.4       +9.9        +6.8
Scan                          +138.8      +137.0      +27.1       +26.3       +9.7        +8.4
SRAM read                     +433.5      +432.8      +125.0      +124.9      +146.9      +146.8
SRAM write                    +89.5       +88.8       +94.5       +96.4       +18.5       +19.4
Cost unit to lanes            +36.5       +25.9       +113.8      +118.1      +54.3       +54.9
Decision sums                 +53.1       +44.6       +41.8       +36.8       +15.4       +12.4
Output word, argmin of T(k)   +78.5       +73.4       +47.0       +43.3       +15.3       +14.7
Data-cost choice (new)        none        +52.2       none        +53.8       none        +16.9
Override count (new)          none        +125.4      none        +62.9       none        +17.7
Held status word              +162.2      +161.9      +56.4       +42.2       +19.4       +9.8
============================  ==========  ==========  ==========  ==========  ==========  ==========

The decision sums lost 8.5 ps of setup at SS: each D(k) register drives
one more input, the buffer that feeds the new argmin. The new data-cost
choice has +52.2 ps, and the count +125.4 ps. The worst 1.1 path is the
1.0 class from the cost unit to the lanes (+36.5 to +25.9 ps), whose nets
the patch route rerouted beside new pins in the decision unit's rows. The
worst hold at FF moved from +9.7 to +6.8 ps, on the 1.0 port path from
``apb_pwdata[0]`` to ``u_apb.apply_reg``, near the APB unit's new cells.

The Liberty models moved by more than 1 ps in 13 tables at SS and 14 at FF
(``make report-liberty-arcs``): the clock pins' insertion, minimum period
and pulse width tables and two output transitions. At SS:

.. code-block:: text

   apb_clk                         max_clock_tree_path positive_unate   cell_fall             +3.36 ps (of 90.7)
   apb_clk                         max_clock_tree_path positive_unate   cell_rise             +4.22 ps (of 65.6)
   apb_clk                         min_clock_tree_path positive_unate   cell_fall             +2.27 ps (of 86.5)
   apb_clk                         min_clock_tree_path positive_unate   cell_rise             +2.74 ps (of 61.3)
   apb_clk              apb_clk    min_pulse_width                   rise_constraint       +2.19 ps (of 61.5)
   apb_clk              apb_clk    minimum_period                    fall_constraint      +18.43 ps (of 592.4)
   apb_clk              apb_clk    minimum_period                    rise_constraint      +18.43 ps (of 592.4)
   apb_prdata[19]       apb_clk    rising_edge                       fall_transition       +1.83 ps (of 510.0)
   apb_prdata[19]       apb_clk    rising_edge                       rise_transition       +1.61 ps (of 703.8)
   clk                  clk        min_pulse_width                   fall_constraint      +19.28 ps (of 135.3)
   clk                  clk        min_pulse_width                   rise_constraint       +6.15 ps (of 94.1)
   clk                  clk        minimum_period                    fall_constraint       +4.46 ps (of 858.7)
   clk                  clk        minimum_period                    rise_constraint       +4.46 ps (of 858.7)
   liberty-arcs: 13 tables differ by more than 1.0 ps

At FF:

.. code-block:: text

   apb_clk                         max_clock_tree_path positive_unate   cell_fall             +2.10 ps (of 64.5)
   apb_clk                         max_clock_tree_path positive_unate   cell_rise             +2.24 ps (of 40.0)
   apb_clk                         min_clock_tree_path positive_unate   cell_fall             +1.30 ps (of 61.5)
   apb_clk                         min_clock_tree_path positive_unate   cell_rise             +1.38 ps (of 37.1)
   apb_clk              apb_clk    min_pulse_width                   fall_constraint       +3.36 ps (of 55.6)
   apb_clk              apb_clk    min_pulse_width                   rise_constraint       +2.09 ps (of 31.5)
   apb_clk              apb_clk    minimum_period                    fall_constraint      +10.18 ps (of 299.4)
   apb_clk              apb_clk    minimum_period                    rise_constraint      +10.18 ps (of 299.4)
   apb_prdata[19]       apb_clk    rising_edge                       fall_transition       +1.91 ps (of 257.2)
   apb_prdata[19]       apb_clk    rising_edge                       rise_transition       +1.71 ps (of 301.2)
   clk                             max_clock_tree_path positive_unate   cell_fall             +3.67 ps (of 237.8)
   clk                             max_clock_tree_path positive_unate   cell_rise             +3.90 ps (of 201.5)
   clk                  clk        min_pulse_width                   fall_constraint      +16.18 ps (of 94.9)
   clk                  clk        min_pulse_width                   rise_constraint       +8.23 ps (of 50.4)
   liberty-arcs: 14 tables differ by more than 1.0 ps

No arc of a data port moved by more than 1 ps but the output transition of
``apb_prdata[19]``. The clock pins' insertion moved by up to 4.2 ps
(``apb_clk`` at SS) and 3.9 ps (``clk`` at FF), and the models' minimum
period of ``apb_clk`` grew by 18.4 ps at SS, from the APB unit's new read
paths, against its 5.0 ns period.


4. Known weaknesses
===================

- The route stage reroutes 1.0 nets beside the patch's own nets: those
  whose M1 and M2 wiring crossed a new cell's pins, and a few that the
  router's rule repair touched. The 1.0 clock tree and every 1.0 net of
  more than 16 pins keep their wiring, but the other 1.0 nets near the
  patch do not; their count is in section 2.3. The 1.0 class from the
  cost unit to the lanes lost 10.6 ps of setup at SS through them, and is
  now the worst (+25.9 ps); hold at FF fell from +9.7 to +6.8 ps on a 1.0
  APB port path.
- The clock slew at the registers rose from 28.0 to 51.1 ps at TT (limit
  60 ps), at the new flops of the override count: the 1.0 leaf nets that
  took new flops were routed again whole with their new loads.
- The data-cost choice is the tightest new path at SS; on the router's
  extraction it needed three threshold swaps on the routed layout.
- The new flops hang on the nearest 1.0 leaf net of their clock root, and
  the capture leaf of the data-cost choice arrives about 38 ps before its
  launch (router's timing), which the path pays for.
- Seven of the sixteen scan-enable buffers that the edit adds were removed
  again by the repair, which found the 1.0 scan-enable branches within
  their slew limits with the new flops on them; sign-off's electrical check
  passed (run 27).
- The bounds on cells added and nets rerouted were written before the
  first sign-off run of the ECO but after its trial builds, and the free
  area near the patched units was measured after them too.
- The count's bits 11 to 23 are never 1 in the bench, and its wrap is shown
  by the model's arithmetic only (``tb/README.rst``).
- Everything listed for release 1.0 stands (``doc/release_1.0.rst``,
  section 2), the surviving control mutant ``u_seq.is_decision`` among it.

5. Not run
==========

- A metal-only fix with the spare cells. None was built or timed.
- Four-state and gate-level runs of the patched bench with the project's
  own simulators (sign-off's ``gatesim`` ran on the ECO netlist).
- Everything listed as not run for release 1.0 (``doc/release_1.0.rst``,
  section 3).
