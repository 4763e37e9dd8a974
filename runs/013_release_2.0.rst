.. ===========================================================================
.. 013_release_2.0.rst  Layout and sign-off runs of the 1.2 GHz grade
.. ===========================================================================

======================================
Runs 34 to 39: release 2.0
======================================

Release 2.0 is the 1.2 GHz grade: the 1.2 RTL built again from synthesis
to routing at 833 ps (``flow/fast.mk``) and signed off by
``signoff/mvr_fast.toml``. Each layout run below is the whole grade flow at
8 threads, and each sign-off run a whole run at ``-j 8``.

1. Run 34, first placement at 833 ps
====================================

The 1.2 RTL was synthesized at 833 ps and placed on the 1.2 floorplan. This
is the test of review finding G2, which expected the cost unit's internal
stage, the broadcast into the lanes and the lanes to miss by 25 to 30 ps in
a row. Synthesis counted 47,391 cells and 15,503.9 um2 (1.2: 45,924 and
15,336.9 um2) and estimated the clock missed by 90 ps with ideal clocks
(``FLOW-040``). The placed design (``place_summary.rpt``) gave:

.. code-block:: text

   setup_wns_ps        31.4
   setup_tns_ps        0.0
   hold_worst_ps       20.0
   cells               54680
   cell_area_um2       8067.6

``checks/path_classes.tcl`` read the placed DEF with estimated parasitics
and ideal clocks (``CHECK_SPEF=placement``). The following table gives the
worst setup slack of every class and named group at SS, with the slack of
the same class on the signed-off 1.2 layout at 889 ps (run 30) and that
figure less the 56 ps that the shorter period takes.

====================================  ============  ===========  ================
Class                                 Run 34 (ps)   1.2 at 889   1.2 less 56 ps
====================================  ============  ===========  ================
``all``                               +30.92        +25.74       -30.3
``other:u_cost>g_lane``               +30.92        +25.74       -30.3
``lane``                              +31.75        +30.86       -25.1
``named:decision_sum``                +31.98        +44.61       -11.4
``other:u_belief>u_decide``           +31.98        +44.61       -11.4
``other:u_cost>u_cost``               +38.90        +29.90       -26.1
``other:u_decide>u_decide``           +45.87        +47.26       -8.7
``port``                              +48.19        +25.89       -30.1
``other:u_cost>u_belief``             +48.26        none         none
``other:u_cost>u_decide``             +64.51        +58.97       +3.0
``other:u_seq>u_seq``                 +68.83        +52.31       -3.7
``named:data_cost_choice``            +73.69        +52.23       -3.8
``named:output_word``                 +76.79        +73.44       +17.4
``other:u_seq>u_cost``                +86.91        +42.29       -13.7
``crossing``                          +88.78        +95.98       +40.0
``sram_write``                        +99.44        +88.83       +32.8
``other:u_stream_out>u_stream_out``   +108.37       +230.40      +174.4
``scan``                              +112.95       +136.97      +81.0
``other:u_seq>u_stream_in``           +118.51       +124.85      +68.8
``named:override_count``              +134.10       +125.36      +69.4
``other:u_stream_out>u_seq``          +145.35       +231.45      +175.4
``other:u_seq>u_stream_out``          +149.08       +179.63      +123.6
``other:u_seq>u_belief``              +149.10       +131.12      +75.1
``named:error_count``                 +172.20       +59.34       +3.3
``other:u_stream_in>u_stream_in``     +172.20       +59.34       +3.3
``other:u_stream_out>u_decide``       +173.92       +231.01      +175.0
``other:u_seq>g_lane``                +215.04       +297.69      +241.7
``other:u_stream_out>u_cost``         +256.07       +189.07      +133.1
``other:u_seq>u_norm``                +276.85       none         none
``other:u_stream_out>u_belief``       +279.75       +217.22      +161.2
``named:status_word``                 +282.98       +161.83      +105.8
``other:u_seq>u_decide``              +315.06       +338.85      +282.9
``other:u_norm>u_seq``                +332.75       +423.09      +367.1
``sram_read``                         +354.25       +432.75      +376.8
``other:u_stream_out>u_norm``         +398.11       +312.52      +256.5
====================================  ============  ===========  ================

No class fails. The three classes of G2 stand at +38.9, +30.9 and +31.8 ps,
and the ports at +48.2 ps. Release 1.0's placed layout had +40.5 ps at
889 ps (run 9), and its sign-off +29.2 ps. Synthesis at 833 ps maps each
stage for the smaller budget, with more SLVT and larger cells (3.3% more
cell area at placement), so no stage was given another register and the
grade carries no RTL change. The stalled runs of the locked bench passed at
833 ps in every sign-off run below.

2. Run 35, first layout and trial sign-off
==========================================

The first layout went through the tree, routing and the ECO stage without
a change to the flow. The clock-tree stage gave 272.2 ps of insertion at
the latest register at SS and 18.4 ps of skew. The ECO stage
(``eco_summary.rpt``) gave +23.1 ps of setup at SS and +28.0 and +9.6 ps of
hold at SS and FF, with 0 routing violations and no gcell edge over
capacity at global route.

The trial sign-off passed 30 checks and failed only ``record``, since
``runs/signoff.csv`` had no ``mvr-fast`` rows: setup +28.4 ps, hold +9.4 ps
at FF, IR drop 1.54%. Its figures gave the mean clock arrival at the
registers that review finding G5 holds to release 1.2.

=============  ===========  ===========  ==========
Corner         Run 35 (ps)  1.2 (ps)     Difference
=============  ===========  ===========  ==========
SS             254.0        266.8        -12.8
FF             171.1        179.0        -7.9
=============  ===========  ===========  ==========

The lane registers, whose centre sets the tree's root, centre at (156.1,
50.2) um, so the trunk ran 203.6 um with two buffers, against 216.5 um
with three in release 1.0 (``cts: root at`` in each ``cts.log``). The grade's settings (``flow/fast_settings.tcl``) now add one trunk
buffer in series at the root (``trunk_match_buffers``). The first
floorplan had placed the pins by ``place_pin``, which rounded the width of
every 0.069 um M6 pin, so 105 west-edge pins lay 1 nm off the 1.2 layout
(sign-off's ``frozen`` check reads the final layout and passed). The
floorplan now creates each copied pin's shape by odb, and all 256 equal
the 1.2 layout's.

3. Run 36, second layout and trial sign-off
===========================================

The clock-tree stage gave 287.1 ps of insertion at SS (+14.9 ps) and
197.9 ps at FF (+11.9 ps), 19.8 ps of skew. The ECO stage gave +21.2 ps of
setup at SS and +21.4 and +9.7 ps of hold. The trial sign-off again passed
30 checks and failed only ``record``.

=============================  ===========  ===========  ===========
Figure                         Run 35       Run 36       Release 1.2
=============================  ===========  ===========  ===========
Setup at SS (ps)               +28.4        +25.7        +25.7
Hold at FF (ps)                +9.4         +9.4         +6.8
Mean clock arrival, SS (ps)    254.0        269.3        266.8
Mean clock arrival, FF (ps)    171.1        181.8        179.0
Clock skew (ps)                22.0         24.4         31.5
Clock-pin slew at TT (ps)      27.0         28.1         51.1
IR drop (%)                    1.54         1.54         1.68
Power at TT (mW)               100.1        100.5        93.3
Cell area (um2)                8,395.9      8,471.0      8,309.2
=============================  ===========  ===========  ===========

The floorplan check was seen to fail once on a bad input: with a copy of
the grade's settings whose ceiling was 0.540, below the design's 0.5438,
``flow/check_floorplan.tcl`` exited 1 with:

.. code-block:: text

   FAIL  start utilization      0.5438 (ceiling 0.540; cells 6904.3 um2, macros 8756.1 um2, core 207.90 x 138.51 um)
   Error: check_floorplan.tcl, 298 check_floorplan: 1 checks failed

The utilization check (``make check-utilization``) failed on the same bad
settings, and the clock check's comparison of the mean arrival failed on
a copy of the settings whose references were 10 ps below the measured
means (259.3 ps at SS, 171.8 ps at FF), read on the parasitics of run 36:

.. code-block:: text

   utilization  54.38%, ceiling 54.0%  FAIL
   clk      registers  func   SS       8708    259.8    269.3    284.2     24.4  FAIL (mean 10.0 ps from 259.3)
   clk      registers  func   FF       8708    169.5    181.8    193.2     23.7  FAIL (mean 10.0 ps from 171.8)
   clock_tree: FAIL (4 of 24 checks)

Sign-off's parasitics of run 36 were copied aside before run 37 emptied
its folder, and the project's checks read them (``make checks`` and
``make report-paths`` with the grade's settings). Every check passed:

.. code-block:: text

   clk      registers  func   SS       8708    259.8    269.3    284.2     24.4  pass
   clk      registers  func   FF       8708    169.5    181.8    193.2     23.7  pass
   clock_tree: PASS (24 checks)
   slvt share 18.95% of 58358 cells, limit 35.0%  pass
   utilization  54.38%, ceiling 55.0%  pass
   scan_shift: PASS (16 chains)
   xcheck: PASS
   handoff-toplevel: PASS

The path report's worst slacks equal sign-off's in every mode and corner
(``path_classes: func SS setup worst 25.675 ps, sign-off 25.675 ps:
equal``). The classes of both grades are in ``doc/release_2.0.rst``,
section 3. Against the 1.2 views, 215 Liberty tables at SS and 213 at FF
moved by more than 1 ps, and the abstract and pin order are equal byte
for byte.

4. Runs 37 and 38, record and release
=====================================

Run 37 (``--record``) ran on the layout of run 36, with the flow and
configuration of commit ``0943788``, and ended in:

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mvr-fast: 30 passed; not applicable: antenna, levels, faults, record

Its rows were committed as ``3556806``, the release commit. Run 38
(``--release``) on that commit ended in:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mvr-fast: 31 passed; not applicable: antenna, levels, faults

``make ci`` in a clean clone of ``3556806`` with an empty environment
(``.ci/run``) ended in ``ci: 10 passed, 0 failed`` after 17 minutes 41
seconds, with the grade's design, bench, placement checks, equivalence and
early sign-off among its steps.

5. Run 39, make signoff from a fresh clone
==========================================

``make signoff`` ran in a fresh clone of ``3556806`` with ``env -i
PATH=... HOME=`` and ``build/`` a link to an empty folder. It rebuilt
release 1.0 from the RTL, applied the 1.1 ECO and the 1.2 ECO, built the
grade from its RTL, and ran each release's whole sign-off, the project's
checks, the path report and the Liberty comparison. It exited 0 after
135 minutes 40 seconds (8,140 s), with:

.. code-block:: text

   SIGNOFF PASS mvr: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mvr-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mvr-metal: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mvr-fast: 31 passed; not applicable: antenna, levels, faults

On all four layouts the clock check, the VT share, the utilization, the
scan shift of 16 chains, the four-state check and every hand-off check
passed, and each path report's worst slacks equalled sign-off's. The
grade's clock check read 269.3 ps (SS) and 181.8 ps (FF) at the
registers. The four final DEFs and the grade's five committed views are
byte for byte those of the working build.
