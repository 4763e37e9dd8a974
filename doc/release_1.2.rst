.. ===========================================================================
.. release_1.2.rst  Release note of mvr 1.2
.. ===========================================================================

==========================
Junebug-MVR release 1.2
==========================

Release 1.2 makes the framing-error count in STATUS (bits 23:16) saturate
at 255 instead of wrapping, so that 256 errors no longer read as 0. It is a
metal-only ECO on the routed database of release 1.1, which ``make``
rebuilds from the 1.0 RTL, the 1.1 patch and the 1.1 ECO stage. Eleven
spare cells of release 1.1 take the change, wired on M1 to M4 and V1 to V3.
No cell is added, removed, moved or resized, and M5 to M9 with V4 to V9
keep every shape. The abstract, the pin order and the hand-off constraints
are those of release 1.1 byte for byte. Sign-off run 31 recorded the
figures of release 1.2 (SIGNOFF PASS, 30 passed), run 32 (``--release``)
ended in SIGNOFF PASS with nothing open, and ``make signoff`` from a fresh
clone (run 33) ended in SIGNOFF PASS on releases 1.0, 1.1 and 1.2 with
every project check passing. The runs are recorded in ``runs/012_release_1.2.rst``.

1. Deliverables
===============

The following table lists what changes from release 1.1. Everything else
is delivered as in release 1.1 (``doc/release_1.1.rst``).

========================  =====================================  ================================
Item                      Where                                  Made by
========================  =====================================  ================================
Timing, SS and FF         ``handoff/mvr_ss.lib``,                ``make metal-handoff``, no table
                          ``handoff/mvr_ff.lib``                 moved by more than 1 ps
Abstract (LEF)            ``handoff/mvr.lef``                    ``make metal-handoff``, equal to
                                                                 1.1 byte for byte
Pin order                 ``handoff/mvr_pins.txt``               ``make metal-handoff``, equal to
                                                                 1.1 byte for byte
Hand-off constraints      ``handoff/mvr.sdc``                    ``make metal-handoff``, equal to
                                                                 1.1 byte for byte
Spare cells               ``handoff/mvr_spares.txt``             ``make metal-finish``, with a
                                                                 column for their use
GDS, netlist, parasitics  ``build/mvr_metal/handoff/``           ``make metal-handoff``
Views of release 1.1      ``handoff/release_1.1/``               ``make eco-handoff``
Views of release 1.0      ``handoff/release_1.0/``               ``make handoff``
RTL, model, bench change  ``eco/saturate.patch``                 written, applied after
                                                                 ``eco/overrides.patch`` to a
                                                                 copy by ``make metal-source``
Spare-cell mapping        ``eco/saturate.map``                   written
ECO stage                 ``flow/metal.mk``, ``flow/metal_*``    written
Sign-off configuration    ``signoff/mvr_metal.toml``             written
Pictures                  ``doc/mvr_layout_1.2.png``,            ``make metal-layout``
                          ``doc/mvr_layout_1.2_detail.png``
========================  =====================================  ================================

Sign-off holds each committed view equal to the view that the flow
rebuilds (``[[rebuilt]]`` in the configuration), and ``make checks-metal``
checks the views against the signed-off layout.

2. The ECO
==========

2.1 Patch
---------

The count adds each cycle's registered increment (0 to 2). With P the AND
of count bits 7:1, the adder of release 1.2 takes a gated increment.
Increment bit 1 is gated off when P is 1. Increment bit 0 passes when P is
0, is 0 at 255, and is the OR of both increment bits at 254. The RTL states
the saturation in exactly this form (``doc/specification.rst``, section
6.5), so that equivalence holds for all four values of the 2-bit increment
register, 3 included (``doc/design_review.rst``, finding M1).

The patched RTL, synthesized with the script and constraints of release
1.0, has 45,924 cells and 15,336.9 um2 by the synthesis tool's own count.
Sign-off counts 45,917 cells, against 45,543 in release 1.1. This netlist
serves the equivalence check only. The layout's netlist is that of release
1.1 with eleven spare cells connected.

2.2 Mapping
-----------

The following table gives the spare cells used and their connections, from
``eco/saturate.map``. ``count[k]`` is the true net of count bit ``k``,
``count_qn[7]`` the QN net of bit 7 and ``increment_qn[k]`` the QN net of
increment bit ``k``. Every spare is an R-VT cell of the kit
(``_ASAP7_75t_R``) with x1 drive.

==============  ========  ==============================================  ========================
Spare           Master    Inputs                                          Output net
==============  ========  ==============================================  ========================
``spare_33_0``  NAND2x1   ``count[1]``, ``count[2]``                      ``saturate_nand_1_2``
``spare_33_1``  NAND2x1   ``count[3]``, ``count[4]``                      ``saturate_nand_3_4``
``spare_33_2``  NOR2x1    ``saturate_nand_1_2``, ``saturate_nand_3_4``    ``saturate_and_1_4``
``spare_32_0``  NAND2x1   ``count[5]``, ``count[6]``                      ``saturate_nand_5_6``
``spare_32_2``  NOR2x1    ``saturate_nand_5_6``, ``count_qn[7]``          ``saturate_and_5_7``
``spare_32_1``  NAND2x1   ``saturate_and_1_4``, ``saturate_and_5_7``      ``saturate_full_n``
``spare_32_3``  INVx1     ``saturate_full_n``                             ``saturate_full`` (P)
``spare_32_4``  INVx1     ``increment_qn[1]``                             ``saturate_increment_1``
``spare_32_6``  AOI21x1   A1 ``saturate_increment_1``, A2                 ``saturate_gated_1_n``
                          ``saturate_full_n``, B tied low
``spare_32_7``  OAI21x1   A1 ``saturate_full``, A2 tied low, B            ``saturate_pass_n``
                          ``saturate_increment_1``
``spare_32_8``  AO22x1    A1 ``increment_qn[0]``, A2                      ``saturate_gated_0_n``
                          ``saturate_pass_n``, B1 ``saturate_full``,
                          B2 ``count[0]``
==============  ========  ==============================================  ========================

The adder reads the increment inverted, so the spares give it the gated
increment inverted. Cluster 32 lies among the count and increment
registers in the northwest corner, within 9 um of each, and cluster 33
about 20 um east of it. Cluster 32 gave eight gates and cluster 33 three.
No spare flop is used, because its clock pin would join a leaf net of the
frozen clock tree.

2.3 Nets
--------

The change touches 23 nets. Ten nets of release 1.1 gain a spare input
(the true nets of count bits 0 to 6, the QN net of bit 7 and the QN nets of
both increment bits), 11 nets are new (``saturate_*``), and the tie nets of
clusters 32 and 33 lose 16 and 6 spare inputs. Each tie net keeps its TIELO
cell and the spare inputs still on it (7 and 17).

Each spare input on a 1.1 net is reached by a branch, which joins the
net's own M2 or M3 wiring at a tap point and leaves the rest of that wiring
as it is. The following table gives the tap of each branch, from
``build/mvr_metal/metal_branches.txt``, with its distance from the spare
pin along x and y.

=============  ===================  ===================  =====  ===============  ==============
Net            Function             Spare pin            Layer  Tap x, y (um)    Distance (um)
=============  ===================  ===================  =====  ===============  ==============
``_011807_``   ``count[0]``         ``spare_32_8/B2``    M3     11.961, 131.720  0.75
``_013451_``   ``count[1]``         ``spare_33_0/A``     M2     12.146, 129.915  22.41
``_015895_``   ``count[2]``         ``spare_33_0/B``     M3     11.529, 131.486  21.65
``_015896_``   ``count[3]``         ``spare_33_1/A``     M3     11.385, 132.149  20.36
``_015897_``   ``count[4]``         ``spare_33_1/B``     M3     10.449, 132.143  21.50
``_015898_``   ``count[5]``         ``spare_32_0/A``     M3     11.421, 138.785  7.74
``_013955_``   ``count[6]``         ``spare_32_0/B``     M2     11.552, 139.941  8.96
``_000164_``   ``count_qn[7]``      ``spare_32_2/B``     M3     10.917, 134.429  2.21
``_000186_``   ``increment_qn[0]``  ``spare_32_8/A1``    M3     12.573, 131.873  0.15
``_000187_``   ``increment_qn[1]``  ``spare_32_4/A``     M3     12.681, 133.043  1.42
=============  ===================  ===================  =====  ===============  ==============

The two increment nets are also cut. Their loads at the adder, the INV
``_051985_`` and the OR2 ``_053032_`` for bit 0 and the full adder
``_062323_`` for bit 1, move to ``saturate_gated_0_n`` and
``saturate_gated_1_n``. Each keeps its flop and the scan input that it
feeds. The four count taps in cluster 33 lie at the count registers, so
their branches carry the 20 um to the cluster.

2.4 Route stage
---------------

``flow/metal.mk`` edits the 1.1 database by the mapping and trims the
wiring that led only to the pins that left their nets. Every other net is
then held as special wiring in a scratch layout, and the router draws the
11 new nets and the ten branches on M2 to M4 with only those nets free.
Its own repair passes there are the rule repair. The branches are spliced
into their nets, the rules are checked on the spliced layout, and the
stage fails if the wiring of any net outside the change differs from
release 1.1 or if the change reaches a layer above M4. The final DEF,
written again by the database, is compared with 1.1 once more.

The following table gives the trim of the four nets that lost pins, from
``build/mvr_metal/metal_trim.rpt``.

====================  ===========  =============  ================  =========  =========
Net                   1.1 paths    Paths removed  Landing patches   Pins gone  Pins kept
====================  ===========  =============  ================  =========  =========
``_000186_``          16           5              0                 2          2
``_000187_``          8            2              0                 1          2
``spare_32_low``      76           36             0                 16         8
``spare_33_low``      71           8              1                 6          18
====================  ===========  =============  ================  =========  =========

A via landing whose wires on its layer were all trimmed gets a short patch
of 40 nm along one of them, because the landing alone is below the layer's
minimum area. One such patch was needed, on ``spare_33_low``.

The router drew 146 um of new wire (15 um on M2, 29 um on M3 and 100 um on
M4) with 147 vias. The rule check of the spliced layout gave 0 violations
and 0 wiring faults. Sign-off's wire length rose from 518,793 um in release
1.1 to 518,935 um.

The spares are dont_touch in the 1.1 database, and the router refuses to
connect or disconnect a pin of such a cell. The stage clears the flag on
the 11 used spares, which its log lists. The three 1.0 adder gates lose it
only while their input moves and keep it afterwards. The stage then checks
that no other cell lost it.

2.5 Figures
-----------

The following table gives the ECO's figures: sign-off's ``frozen`` check
against the rebuilt 1.1 final DEF (run 31), and the route stage's own
comparison with release 1.1 (``build/mvr_metal/metal_wiring.rpt``).

==========================================  ==================  ==================
Figure                                      Value               Bound
==========================================  ==================  ==================
Cells added                                 0                   at most 0
Cells removed                               0                   at most 0
Cells moved                                 0                   at most 0
Cells resized                               0                   at most 0
Nets rerouted (sign-off)                    23                  at most 23
Nets changed, the route stage's list        23 (10 tapped, 11   the mapping
                                            new, 2 tie)
Other nets changed                          0                   0 (the stage fails)
Layers changed                              M1 to M4, V1 to V3  M1 to M4, V1 to V3
Base layers, pins, pin order, outline       0 changes           0
Clock tree                                  0 changes           0
V4 to V9 and M5 to M9, each layer           0 changes           0
Spare cells used                            11 of 440           none
==========================================  ==================  ==================

The bound on rerouted nets was written into ``signoff/mvr_metal.toml``
from the mapping before the first sign-off run of the change (run 30): the
ten tapped nets, the 11 spare outputs and the two tie nets. The plan's
estimate was about 25.

Every pin connection is a VIA12 with an M1 pad, so each spare input moved
off its tie net changes M1 and V1. The branches add M4 wire, and nothing
of the change lies on M5 or above.

3. Timing before and after
==========================

The following table gives the worst slack of each path class and of the
named endpoint groups in functional mode, from ``make report-paths`` on
sign-off's parasitics. The 1.1 figures come from run 28's parasitics
(``build/checks_eco/paths/summary.rpt``), and the 1.2 figures from run
30's (``build/checks_metal/paths/summary.rpt``), whose worst slacks equal
run 31's. Each session's worst slacks equal sign-off's. The group
``named:error_count`` holds the count's endpoints, and "none" marks a class
without a path of that check.

=====================================  =========  =========  =========  =========  =========  =========
Class (ps)                             SS setup   SS setup   SS hold    SS hold    FF hold    FF hold
                                       1.1        1.2        1.1        1.2        1.1        1.2
=====================================  =========  =========  =========  =========  =========  =========
``all``                                +25.86     +25.74     +26.27     +26.27     +6.80      +6.80
``named:error_count``                  +329.48    +59.34     +54.40     +54.43     +14.78     +14.80
``named:decision_sum``                 +44.61     +44.61     +36.82     +36.82     +12.38     +12.38
``named:output_word``                  +73.44     +73.44     +43.27     +43.27     +14.73     +14.73
``named:data_cost_choice``             +52.23     +52.23     +53.83     +53.83     +16.87     +16.87
``named:override_count``               +125.36    +125.36    +62.90     +62.91     +17.68     +17.68
``named:status_word``                  +161.86    +161.83    +42.19     +42.21     +9.83      +9.84
``lane``                               +30.86     +30.86     +49.05     +49.05     +15.32     +15.32
``crossing``                           +95.95     +95.98     +78.79     +78.79     +30.69     +30.69
``port``                               +25.94     +25.89     +32.40     +32.40     +6.80      +6.80
``scan``                               +137.00    +136.97    +26.27     +26.27     +8.39      +8.39
``sram_read``                          +432.75    +432.75    +124.88    +124.88    +146.85    +146.85
``sram_write``                         +88.83     +88.83     +96.38     +96.38     +19.37     +19.37
``other:u_apb>u_apb``                  none       none       none       none       +52.93     +52.93
``other:u_belief>u_decide``            +44.61     +44.61     none       none       none       none
``other:u_cost>g_lane``                +25.86     +25.74     +118.06    +118.06    +54.86     +54.86
``other:u_cost>u_belief``              none       none       +78.45     +78.45     +31.86     +31.86
``other:u_cost>u_cost``                +29.90     +29.90     +50.95     +50.95     +16.11     +16.11
``other:u_cost>u_decide``              +58.97     +58.97     +48.10     +48.10     +15.86     +15.86
``other:u_decide>u_decide``            +47.26     +47.26     +53.83     +53.83     +16.87     +16.87
``other:u_decide>u_stream_out``        +340.73    +340.73    none       none       +30.93     +30.93
``other:u_norm>u_seq``                 +423.09    +423.09    +73.29     +73.29     +30.92     +30.92
``other:u_seq>g_lane``                 +298.33    +297.69    +84.67     +84.70     +32.66     +32.67
``other:u_seq>u_belief``               +131.12    +131.12    +107.12    +107.12    +51.76     +51.76
``other:u_seq>u_cost``                 +42.29     +42.29     +133.27    +133.27    +71.37     +71.37
``other:u_seq>u_decide``               +338.85    +338.85    +58.30     +58.30     +21.55     +21.55
``other:u_seq>u_norm``                 none       none       +288.70    +288.70    +151.91    +151.91
``other:u_seq>u_seq``                  +52.31     +52.31     +84.90     +84.90     +30.33     +30.33
``other:u_seq>u_stream_in``            +124.85    +124.85    none       none       none       none
``other:u_seq>u_stream_out``           +179.63    +179.63    none       none       none       none
``other:u_stream_in>u_seq``            none       none       +143.67    +143.67    +52.77     +52.77
``other:u_stream_in>u_stream_in``      +329.48    +59.34     +87.70     +87.70     +34.91     +34.91
``other:u_stream_out>g_lane``          +202.39    +202.39    +261.70    +261.70    +135.54    +135.54
``other:u_stream_out>u_belief``        +217.22    +217.22    +256.33    +256.33    +134.80    +134.80
``other:u_stream_out>u_cost``          +189.07    +189.07    +276.11    +276.11    +154.41    +154.41
``other:u_stream_out>u_decide``        +231.01    +231.01    +274.17    +274.17    +145.52    +145.52
``other:u_stream_out>u_norm``          +312.52    +312.52    +387.56    +387.56    +187.29    +187.29
``other:u_stream_out>u_seq``           +231.45    +231.45    +127.59    +127.59    +87.26     +87.26
``other:u_stream_out>u_stream_out``    +230.40    +230.40    +79.94     +79.94     +33.68     +33.68
=====================================  =========  =========  =========  =========  =========  =========

The count lost 270.1 ps of setup at SS, from +329.48 to +59.34 ps, and is
the only class that moved by more than 1 ps. Its hold moved by at most
0.03 ps. The worst path of the block is still the 1.0 class from the cost
unit to the lanes, at +25.74 ps against +25.86 ps in release 1.1, and hold
at FF is unchanged at +6.80 ps. Shift mode gives a worst setup slack of
+2,328.94 ps (1.1 +2,328.97 ps) and the same hold figures.

The router's timing of the final layout on its own extraction
(``build/mvr_metal/metal_timing.rpt``) gives the count's worst path from
bit 4 to bit 7 with +47.6 ps at SS. The following table gives its cells
through the spares, with their delay at SS. The saturation flag passes
through the x1 spares of both clusters before it reaches the 1.0 adder at
the OR2 ``_053032_``.

======================================  ===============  ==========  ============
Pin                                     Cell             Delay (ps)  Arrival (ps)
======================================  ===============  ==========  ============
``u_stream_in.errors[4]`` QN            SDFHx1           108.4       397.8
``_055997_`` Y                          INVx1            73.6        471.5
``spare_33_1`` Y                        NAND2x1          34.0        505.4
``spare_33_2`` Y                        NOR2x1           50.7        556.1
``spare_32_1`` Y                        NAND2x1          34.5        590.7
``spare_32_3`` Y                        INVx1            29.4        620.1
``spare_32_7`` Y                        OAI21x1          18.6        638.7
``spare_32_8`` Y                        AO22x1           47.0        685.7
``_053032_`` Y                          OR2x2            44.7        730.4
``u_stream_in.errors[7]`` D             SDFHx1                       1,060.4
======================================  ===============  ==========  ============

The NOR2 in cluster 33 drives 5.0 fF over the 20 um back to cluster 32,
with a slew of 81 ps at SS, and the inverter that drives the true net of
bit 4 sees 7.5 fF with 119 ps, on a net that now runs to cluster 33.
Sign-off's electrical check passed with no pin over its slew or
capacitance limit (runs 30 and 31).

4. Views
========

``cmp`` finds the abstract, the pin order and the hand-off constraints of
release 1.2 equal to those of release 1.1 byte for byte, and the abstract
and pin order also equal to those of release 1.0.
``checks/liberty_arcs.py``, which ``make signoff`` runs as ``make
report-liberty-arcs`` with the 1.1 views as the old models, lists no
table that moved by more than 1 ps at SS or at FF. With a threshold of
0.1 ps it lists two tables at SS and none at FF.

.. code-block:: text

   clk                  clk        minimum_period                    fall_constraint       +0.12 ps (of 863.1)
   clk                  clk        minimum_period                    rise_constraint       +0.12 ps (of 863.1)
   liberty-arcs: 2 tables differ by more than 0.1 ps

The hand-off checks of ``make checks-metal`` (titles, LEF, pin order,
netlist, SPEF at both corners, SDC, both Liberty models and the top-level
port check) passed on the 1.2 views against the layout and parasitics of
run 30. The port table of ``doc/integration.rst``, section 2, is the same
from the views of release 1.1 and of release 1.2.

``handoff/mvr_spares.txt`` gains a column ``use``, which reads 1.2 for the
11 cells of section 2.2 and ``free`` for the other 429. The spares left are
given in ``doc/integration.rst``, section 9.

5. Known weaknesses
===================

- The count's setup slack at SS fell from +329.5 to +59.3 ps. The
  saturation flag runs through x1 spares, three of them 20 um away in
  cluster 33, and sizing or buffering is not allowed in a metal-only
  change. A later change to the count would start from this margin.
- The class from the cost unit to the lanes moved by -0.12 ps and the class
  from the sequencer to the lanes by -0.64 ps of setup at SS, although no
  cell or net of the change lies in them. The cause was not traced.
- The branches add M4 wire, so the change's masks are M1 to M4 and V1 to
  V3. M5 and up are untouched.
- There is no automatic rule repair beyond the router's own repair passes
  in the scratch layout. The stage fails on any rule violation of the
  spliced layout instead of mending it.
- The 1.2 stage repeats code of the 1.1 stage, because the files of the
  1.1 stage stay unchanged so that release 1.1 rebuilds byte for byte.
  ``flow/metal_hold.py`` repeats the LEF list and the reading of wire
  shapes of ``flow/patch_hold.py``, ``flow/metal_check.tcl`` and
  ``flow/metal_route.tcl`` follow ``flow/patch_check.tcl`` and
  ``flow/patch_route.tcl``, ``flow/metal_def.py`` reads the NETS section
  as ``flow/patch_splice.py`` does, and ``flow/metal_finish.tcl`` writes
  the spare table as ``flow/patch_finish.tcl`` does.
- Everything listed for release 1.1 stands (section 4 of
  ``doc/release_1.1.rst``): the 1.0 nets that the 1.1 route rerouted, the
  clock slew of 51.1 ps at the registers at TT, the surviving control
  mutant ``u_seq.is_decision``, and the typical-only SRAM views.

6. Not run
==========

- Gate-level and four-state runs of the 1.2 bench with the project's own
  simulators on the ECO netlist. Sign-off's ``gatesim`` passed on it in
  runs 30 and 31.
- An increment of 3. The loader never makes one, so the bench cannot
  reach it, and the mapping rests on sign-off's ``equiv`` and ``rtl``
  checks, which start from free register states and passed.
- Everything listed as not run for releases 1.0 and 1.1
  (``doc/release_1.0.rst``, section 3, and ``doc/release_1.1.rst``,
  section 5), except the metal-only fix with the spare cells, which this
  release is.
