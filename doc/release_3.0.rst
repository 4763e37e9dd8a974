.. ===========================================================================
.. release_3.0.rst  Release note of mvr 3.0, the 1.25 GHz grade
.. ===========================================================================

==========================
Junebug-MVR release 3.0
==========================

Release 3.0 is the 1.25 GHz grade: the RTL of releases 1.3 and 2.1 (the
1.2 RTL with ``lp/power.patch``) at 800 ps (SS, 0.63 V, 100 C), so that a
field takes 5.6 ms of the 8.3 ms. It takes 85.18 mW on the workload at TT,
against a forecast of about 86.2 mW and release 2.1's 81.95 mW, and carries
no power goal (design review, S2). It is a drop-in for release 2.1, and so
for 2.0, 1.3 and 1.2: the function of release 1.2 at the ports bit for
bit, 3,328 cycles a tile, the same outline, the same abstract and pin order
as 2.1 byte for byte, and a mean clock arrival at the registers within 5 ps
of release 1.2's (+1.2 ps at SS, -2.3 ps at FF). It is a new
implementation: synthesis, placement, clock tree and routing at 800 ps on
the 2.1 floorplan (``flow/mvr_1250.mk``), signed off against the locked
limits (``signoff/mvr_1250.limits.toml``) by ``signoff/mvr_1250.toml``.
Sign-off run 66 recorded its figures (SIGNOFF PASS, 30 passed), and run 67
(``--release``) on the release commit ``dcb10ae`` ended in SIGNOFF PASS
with nothing open (31 passed). ``make signoff`` from a fresh clone of ``dcb10ae``,
with an empty environment and ``build/`` a link to an empty folder, ended
in SIGNOFF PASS on releases 1.0, 1.1, 1.2, 2.0, 1.3, 2.1 and 3.0, with
every project check passing or failing as listed and every final DEF
equal to its committed SHA-256, in 13,525 s (3 hours 45 minutes) (run 68). The runs are recorded in
``runs/016_release_3.0.rst``.

1. Deliverables
===============

========================  =====================================  ================================
Item                      Where                                  Made by
========================  =====================================  ================================
Timing, SS and FF         ``handoff/release_3.0/mvr_ss.lib``,    ``make g1250-handoff``, one
                          ``handoff/release_3.0/mvr_ff.lib``     session a corner
Abstract (LEF)            ``handoff/release_3.0/mvr.lef``        ``make g1250-handoff``, equal
                                                                 to 2.1 byte for byte
Pin order                 ``handoff/release_3.0/mvr_pins.txt``   ``make g1250-handoff``, equal
                                                                 to 2.1 byte for byte
Hand-off constraints      ``handoff/release_3.0/mvr.sdc``        ``make g1250-handoff``, 2.1's
                                                                 at 800 ps
GDS, netlist, parasitics  ``build/mvr_1250/handoff/``            ``make g1250-handoff``
Constraints               ``constraints/mvr_1250/``              written
Flow of the release       ``flow/mvr_1250.mk``,                  written
                          ``flow/mvr_1250_settings.tcl``
Sign-off configuration    ``signoff/mvr_1250.toml``              written, with the locked
                                                                 ``signoff/mvr_1250.limits.toml``
Picture                   ``doc/mvr_layout_3.0.png``             ``make g1250-picture-final``
========================  =====================================  ================================

Sign-off holds each committed view equal to the view that the flow
rebuilds (``[[rebuilt]]``: LEF, SDC, pin order, both Liberty models), and
``make checks-1250`` checks every view, the netlist and both SPEF files
among them, against the signed-off layout. The GDS, netlist and SPEF files
are not committed (85 to 105 MB each, the GDS with its write date): ``make
signoff`` rebuilds them, and holds the final DEF they come from to its
SHA-256 in ``signoff/released.sha256``.

2. What changed against release 2.1
===================================

- RTL: none. The copy in ``build/mvr_1250/src`` equals the 1.3 copy byte
  for byte but for ``design.json``'s folder and period (``make
  g1250-same-source``, in CI and in ``make signoff``, and seen to fail on a
  changed copy). No class failed when judged at the tree stage, so no
  timing patch was made and no SLVT lever was spent.
- Constraints: 2.1's at 800 ps, in 3.0's own files
  (``constraints/mvr_1250/``). Synthesis reads the shared file at 800 ps,
  as for 2.1.
- Floorplan: 2.1's (outline, macros, pin shapes, channel blockages,
  routability-driven placement), the ceiling 2.1's 54.6% (section 6).
- Placement: the channels between the message memories are also closed to
  placement's repair, after the global route overflowed by one track on
  five edges over the west message memory (specification, section 14.5).
- Clock gates: the RTL's 249 ``ICGx1`` gates take their LVT cell before the
  tree is built, after the tree builder put a lone root buffer behind the
  trunk with the RVT gates and the registers came 22 to 24 ps later.
- Trunk: its second and third buffers take their LVT cell once the tree and
  its repair stand, which moved the mean at the registers from 257.6 to
  268.0 ps at SS and from 173.4 to 176.7 ps at FF on sign-off's parasitics.
- Checks: the port-slack check against the reference
  (``checks/port_reference.tcl``) gates 3.0 and runs on 1.3, 2.0 and 2.1;
  the classes are judged at the tree stage (``make report-paths-tree``,
  ``checks/class_table.py``); ``make report-extraction-gap`` sets one
  port's hold path on both extractions side by side.

3. Power
========

Power is sign-off's ``power_mw`` (run 66, equal in run 67): the final
netlist with its parasitics at TT on the activity of the whole
``test=workload`` run, plus the stated 8.9 mW a candidate memory and 3.4 mW
each other memory. The following table sorts it by the forecast's groups
(``make report-power-groups``) against 2.1 (run 57) and the forecast of the
specification (section 14.8), which scales 2.1's groups by the 1.3-to-2.1
ratios pro rata for 33.3 ps.

================================  ========  ==========  ========  =========
Group (mW)                        2.1       3.0         3.0       3.0 less
                                            forecast              forecast
================================  ========  ==========  ========  =========
Stated memory power               33.200    34.80       34.800    0.00
Memory views                      12.384    12.86       12.862    0.00
Lanes' logic                      11.698    12.76       11.771    -0.99
Clock buffers and gates           7.713     8.25        7.916     -0.33
Other registers and logic         16.955    17.5        17.835    +0.34
Total                             81.95     about 86.2  85.18     -1.0
================================  ========  ==========  ========  =========

The finer groups of 3.0: registers of ``u_cost`` 5.589 mW (2.1: 5.375),
of the lanes 3.675, other registers 2.839; logic of ``u_cost`` 3.255 mW
(2.1: 3.108), of ``u_decide`` 0.197 (0.179), of ``u_stream_out`` 0.013;
clock buffers 7.403 mW (7.245, 858 buffers), clock gates 0.513 mW (0.468).
The lanes' logic came 1.0 mW under the forecast: synthesis at 800 ps grew
the cells by 0.76% (6,933.6 against 6,881.0 um2), not by the pro-rata
share of 2.1's 2.6% that the forecast assumed. The clock gates take
0.513 mW against 0.468 mW, the faster clock and their LVT cell together;
the run does not part the two. Leakage is
1.051 mW at TT (2.1: 1.045 mW). The memories take 47.66 mW, and the
figure rests, as for 1.3 and 2.1, on the kit's memory view, which charges
clock energy on every edge; activity comes from a run without cell
delays, so glitch power is left out.

4. Timing
=========

The following tables give the worst slack of each path class and of the
named endpoint groups in mode ``func``, for 2.1 and 3.0, at the tree stage
(``make report-paths-tree`` on the clock-tree database: nets estimated,
clocks propagated through the built tree and the memory taps) and on
sign-off's parasitics (``make report-paths``: 2.1 from run 56, equal to
runs 57 and 58; 3.0 from run 67, equal to run 66). "3.0 judged" adds each
class's offset between 2.1's tree stage and 2.1's sign-off to 3.0's tree
stage (``checks/class_table.py``), which is how the classes were judged
before routing (review finding S4). Each sign-off session's worst slacks
equal sign-off's (setup +28.36 ps at SS, hold +27.91 ps at SS and +9.28 ps
at FF). "none" marks a class without a path of that check among the
endpoints' worst paths. 2.1 is at 833 ps, 3.0 at 800 ps.

Setup at SS, mode ``func``:

===================================  ========  ============  ========  ==========  ============
Class (ps)                           2.1 tree  2.1 sign-off  3.0 tree  3.0 judged  3.0 sign-off
===================================  ========  ============  ========  ==========  ============
``all``                              +20.39    +37.29        +5.72     +22.63      +28.36
``named:data_cost_choice``           +73.99    +81.57        +53.53    +61.11      +65.04
``named:decision_sum``               +39.13    +54.66        +36.95    +52.48      +58.83
``named:error_count``                +163.80   +167.75       +146.42   +150.37     +153.15
``named:output_word``                +28.50    +44.25        +55.28    +71.03      +47.85
``named:override_count``             +117.38   +111.04       +149.19   +142.85     +152.70
``named:status_word``                +140.73   +108.90       +113.49   +81.66      +84.12
``crossing``                         +69.52    +112.03       +127.91   +170.42     +152.70
``lane``                             +31.11    +42.00        +24.90    +35.79      +31.91
``port``                             +43.88    +73.60        +38.65    +68.37      +44.84
``scan``                             +115.36   +107.44       +102.73   +94.81      +59.83
``sram_read``                        +400.93   +408.05       +347.54   +354.66     +379.28
``sram_write``                       +23.62    +67.94        +5.72     +50.04      +33.69
``other:u_belief>u_decide``          +39.13    +54.66        +47.95    +63.48      +64.58
``other:u_cost>g_lane``              +31.55    +37.29        +22.25    +27.99      +28.36
``other:u_cost>u_belief``            +34.26    +60.75        +32.33    +58.82      +53.17
``other:u_cost>u_cost``              +20.39    +43.24        +30.42    +53.27      +40.51
``other:u_cost>u_decide``            +44.85    +63.41        +35.90    +54.46      +56.08
``other:u_decide>u_decide``          +28.50    +44.25        +36.95    +52.70      +47.85
``other:u_decide>u_stream_out``      +499.45   +489.72       +404.70   +394.97     +435.20
``other:u_norm>u_seq``               +371.31   +394.06       +379.43   +402.18     +402.31
``other:u_seq>g_lane``               +163.25   +194.46       +168.65   +199.86     +202.05
``other:u_seq>u_belief``             +78.25    +103.80       +141.11   +166.66     +140.30
``other:u_seq>u_cand_mem0``          +101.93   +125.83       +133.47   +157.37     +156.01
``other:u_seq>u_cand_mem1``          +73.26    +114.51       +122.07   +163.32     +135.75
``other:u_seq>u_cost``               +160.83   +154.00       +45.05    +38.22      +173.37
``other:u_seq>u_decide``             +205.62   +219.21       +288.51   +302.10     +308.07
``other:u_seq>u_edge_mem``           +96.89    +143.09       none      none        none
``other:u_seq>u_msg_mem_e``          +62.11    +116.23       +68.63    +122.75     +118.77
``other:u_seq>u_msg_mem_n``          +115.60   +132.93       +107.85   +125.18     +127.74
``other:u_seq>u_msg_mem_s``          +66.23    +105.04       none      none        +92.72
``other:u_seq>u_msg_mem_w``          +33.51    +79.14        +61.31    +106.94     +105.85
``other:u_seq>u_norm``               +215.09   +255.45       none      none        +303.85
``other:u_seq>u_seq``                +54.73    +60.88        +50.12    +56.27      +55.03
``other:u_seq>u_stream_in``          +111.09   +120.08       +91.47    +100.46     +109.09
``other:u_seq>u_stream_out``         +116.83   +140.27       none      none        +212.99
``other:u_stream_in>u_stream_in``    +163.80   +167.75       +146.42   +150.37     +153.15
``other:u_stream_out>g_lane``        none      none          +161.80   none        +224.79
``other:u_stream_out>u_belief``      +199.39   none          +200.72   none        none
``other:u_stream_out>u_cost``        +176.28   +202.40       +151.45   +177.57     +213.09
``other:u_stream_out>u_decide``      +329.74   none          +154.48   none        +209.81
``other:u_stream_out>u_edge_mem``    none      none          +77.67    none        +152.84
``other:u_stream_out>u_msg_mem_s``   none      none          +61.29    none        none
``other:u_stream_out>u_norm``        none      none          +167.35   none        +220.90
``other:u_stream_out>u_seq``         +199.02   +267.46       +141.09   +209.53     +358.01
``other:u_stream_out>u_stream_out``  +172.20   +181.07       +93.98    +102.85     +107.56
===================================  ========  ============  ========  ==========  ============

Hold at FF, mode ``func``:

===================================  ========  ============  ========  ==========  ============
Class (ps)                           2.1 tree  2.1 sign-off  3.0 tree  3.0 judged  3.0 sign-off
===================================  ========  ============  ========  ==========  ============
``all``                              +1.94     +0.87         -3.54     -4.62       +9.28
``named:data_cost_choice``           +7.87     +18.65        +14.94    +25.72      +16.00
``named:decision_sum``               +9.55     +14.13        +11.63    +16.21      +14.23
``named:error_count``                +20.67    +20.02        +9.32     +8.67       +20.04
``named:output_word``                +6.03     +11.33        -0.04     +5.26       +13.10
``named:override_count``             +5.91     +17.60        +18.81    +30.50      +17.94
``named:status_word``                +3.53     +15.18        -0.65     +11.00      +16.09
``crossing``                         +30.05    +29.64        +30.68    +30.27      +30.26
``lane``                             +18.78    +18.31        +19.02    +18.55      +19.79
``port``                             +10.11    +9.45         +4.88     +4.22       +10.37
``scan``                             +1.94     +0.87         -3.54     -4.61       +9.28
``sram_read``                        +154.45   +141.84       +136.45   +123.84     +125.25
``sram_write``                       +14.60    +18.04        +12.42    +15.86      +17.63
``other:u_apb>u_apb``                +52.55    +51.22        +51.47    +50.14      +50.60
``other:u_belief>u_decide``          +43.70    +47.48        +35.12    +38.90      +33.86
``other:u_cost>g_lane``              +36.78    +35.36        +38.90    +37.48      +43.45
``other:u_cost>u_belief``            +38.90    +36.43        +45.61    +43.14      +45.56
``other:u_cost>u_cost``              +9.09     +14.27        +6.09     +11.27      +17.04
``other:u_cost>u_decide``            +9.17     +21.40        +16.24    +28.47      +20.71
``other:u_decide>u_decide``          +21.94    +18.65        +18.32    +15.03      +18.89
``other:u_decide>u_stream_out``      +19.86    +26.22        +24.61    +30.97      +27.32
``other:u_norm>u_seq``               +17.18    +22.11        +7.97     +12.90      +24.33
``other:u_seq>g_lane``               +109.11   +86.45        +77.23    +54.57      +66.09
``other:u_seq>u_belief``             +39.10    +45.00        +53.02    +58.92      +52.57
``other:u_seq>u_cost``               +41.09    +44.91        +63.31    +67.13      +57.79
``other:u_seq>u_decide``             +33.20    +31.31        +24.04    +22.15      +23.12
``other:u_seq>u_edge_mem``           +195.64   +179.47       +185.15   +168.98     +173.39
``other:u_seq>u_msg_mem_e``          +258.71   +226.69       +247.30   +215.28     +217.13
``other:u_seq>u_msg_mem_n``          +147.43   +146.00       +137.45   +136.02     +142.73
``other:u_seq>u_msg_mem_s``          +152.22   +144.98       +183.74   +176.50     +181.53
``other:u_seq>u_msg_mem_w``          +258.14   +241.62       +229.78   +213.26     +205.75
``other:u_seq>u_norm``               +216.70   +193.47       +184.39   +161.16     +158.19
``other:u_seq>u_seq``                +35.25    +35.01        +28.48    +28.24      +28.83
``other:u_seq>u_stream_in``          +57.77    +57.26        +42.42    +41.91      +41.95
``other:u_stream_in>u_cand_mem0``    +162.06   +153.90       +130.24   +122.08     +125.76
``other:u_stream_in>u_cand_mem1``    +166.60   +159.13       +127.08   +119.61     +122.75
``other:u_stream_in>u_seq``          +67.09    +67.12        +61.65    +61.68      +60.19
``other:u_stream_in>u_stream_in``    +34.75    +35.06        +32.20    +32.51      +31.94
``other:u_stream_out>g_lane``        none      none          +216.87   none        +183.91
``other:u_stream_out>u_norm``        none      none          +267.34   none        none
``other:u_stream_out>u_seq``         +86.35    +83.68        none      none        none
``other:u_stream_out>u_stream_out``  +20.92    +22.59        +14.04    +15.71      +17.54
===================================  ========  ============  ========  ==========  ============

Setup at SS is +28.36 ps, on the cost unit into the lanes, as at 2.1
(+37.29 ps): the thin classes that the specification foresaw at +4.0 to
+9.9 ps at 2.1's delays less 33.3 ps (section 14.2) came to +28.4 ps (cost
unit to lanes), +31.9 ps (lanes) and +40.5 ps (the ring) after synthesis
and repair at 800 ps. No class fell below zero at any tree stage, so no
timing patch was made and no SLVT lever was spent. The judged figure came
within 0.4 ps of sign-off on the worst class (+27.99 against +28.36 ps),
and 3.9 ps too well on the lanes; on classes with room it read up to 23.5
ps too well (the ports, +68.37 against +44.84 ps; the memory writes and
the ring by 16.4 and 12.8 ps), since the offsets are 2.1's. The tree-stage
figure alone read the worst class 6.1 ps worse than sign-off. The memory clock-gate
enables, which placement read 137 ps too well at 2.1 (S4), had +61.3 ps at
the least at the tree stage and +92.7 ps at sign-off (the south message
memory's gate).

Hold at FF is +9.28 ps, from ``u_cost.quintuple[10]`` to a lane register's
scan input. Port paths are judged against the reference by ``make
check-port-reference``: +44.38 ps setup at SS and +10.37 ps hold at FF at
the worst (``doc/integration.rst``, section 14.4, gives every release). The flow repairs hold to 10 ps on its own extraction; on the
worst core-clock port hold path at FF (``scan_in[0]`` to
``u_stream_in.g_slice[7].half[1]``), ``make report-extraction-gap`` read
+15.98 ps on the flow's parasitics and +14.16 ps on sign-off's, a gap of
1.82 ps: on sign-off's extraction the data path from the port's input
buffer to the flop is 1.49 ps faster (the input buffer's and hold buffers'
nets carry less capacitance) and the capture register's clock comes 0.40 ps
later against the launch register's. On 2.1's ``scan_in[13]`` path the
same report gives +3.35 ps against +0.87 ps, a gap of 2.48 ps (data path
2.13 ps faster, capture clock 0.28 ps later). The 5.4 ps that 2.1's notes
gave is the flow's own timer at the ECO stage (+6.3 ps) against sign-off:
2.95 ps of it lies between the flow's timer and OpenROAD's on the same
extraction, and 2.48 ps between the extractions. 3.0's port paths thus
need the arrival offset (at most 2.3 ps) and about 2 to 3 ps of
extraction gap, and keep more than that (+10.37 ps at the worst).

5. Clock tree
=============

The trunk has three buffers, as in 2.1: one beside the clock pin, one
about 105 um along the south edge and one at the root, the centre of the
lane registers at (158.9, 45.4) um; the second and third are LVT. Below it
the builder drove three first branches, with the 249 clock gates in LVT;
the memories hang on the tree as in 1.3 and 2.1. The following table gives
the project's clock check on the parasitics of sign-off run 67 with 3.0's
constraint files (``make checks-1250``), with release 2.1 and release 1.2's
mean, the integration reference.

===========  =========  ======  ========  =========  ========  =========  =========
Clock        Sinks      Corner  Min (ps)  Mean (ps)  Max (ps)  2.1 mean   1.2 mean
===========  =========  ======  ========  =========  ========  =========  =========
``clk``      registers  SS      256.8     268.0      284.8     271.7      266.8
``clk``      registers  FF      165.1     176.7      191.3     180.9      179.0
``clk``      memories   SS      222.7                255.8
``clk``      memories   FF      134.5                168.3
``apb_clk``  registers  SS      51.2      52.4       53.3      51.8       53.5
``apb_clk``  registers  FF      31.9      33.2       34.1      32.7       32.9
===========  =========  ======  ========  =========  ========  =========  =========

The mean lies +1.2 ps (SS) and -2.3 ps (FF) from the reference, near the
middle of the 5 ps window at both corners. The skew is 28.0 ps at the
registers and 62.1 ps with the memories at SS (2.1: 30.9 and 58.3 ps),
insertion at the latest register 284.8 ps (limit 350 ps), and the slew at
the register clock pins 28.8 ps at TT (limit 60 ps). The worst slew on the
tree is 88.7 ps at SS, at the clock input of the north message memory's
clock gate, and 57.8 ps at FF, at a leaf buffer's input, in both modes with
``scan_en`` free in shift, against 100 ps. On the flow's extraction the
first layout (run 63) read the mean 2.5 ps (SS) and 2.6 ps (FF) before
sign-off, against 5.6 and 5.5 ps at 2.1, so 2.1's offset would have put
the flow's target 3 ps too early; the trunk cells were therefore chosen on
sign-off's parasitics of the routed layout (specification, section 14.5).

6. Area, threshold voltages and utilization
===========================================

==========================================  ============  ============
Figure                                      Release 2.1   Release 3.0
==========================================  ============  ============
Synthesized cells (sign-off's count)        46,324        46,934
Synthesized cell area (um2)                 6,881.0       6,933.6
Starting utilization                        54.30%        54.49%
Utilization ceiling                         54.6%         54.6% (own: 55.4%)
Cells after layout (``make check-vt``)      57,062        58,042
SLVT share (limit 35%)                      20.75%        20.85%
Standard-cell area at sign-off (um2)        8,438.6       8,508.0
Static IR drop, VDD and VSS                 1.86%, 1.67%  1.40%, 1.28%
==========================================  ============  ============

``make g1250-route-headroom`` on 3.0's clock-tree database found 0, 0, 4,
8, 0 and 6 gcell edges over capacity with 0.21 to 0.26 of the tracks taken
away (the route stage takes 0.20): the first overflow at 0.23 gives a
margin of 3.9% and a ceiling of 55.4%, so 2.1's 54.6% stays the ceiling
(review finding S1). The margin rests on the channels closed to
placement's repair; before that the route stage itself overflowed. The
SLVT share rose by 0.1 point without a lever: no class needed one.

7. Known weaknesses
===================

- The mean clock arrival rests on the tree as placed and on two trunk
  buffers chosen on the routed layout's sign-off parasitics. The tree
  stage's own estimate read 266.5 ps where sign-off read 257.6 ps on the
  same tree (run 63), so the tree stage is no guide to the mean; a new
  placement moves it, and the trunk cells would be chosen again.
- The tree builder's choice of a lone root buffer depended on the clock
  gates' threshold; the builder gives no reason, and the LVT gates are the
  only release difference in the gates.
- The route margin of 3.9% rests on the channels between the message
  memories being closed to placement's repair; the tree stage's repair may
  still place buffers there (88 at the tree stage).
- Setup at SS is +28.4 ps on the cost unit into the lanes (2.1: +37.3 ps,
  2.0: +25.7 ps, both at 833 ps), and hold at FF +9.3 ps on a scan input
  inside the block.
- ``rtl`` proved 7,969 of 8,880 registers' next states against the RTL and
  left 911 compare points to random runs (0 differences in 64 runs of
  20,000 cycles); ``equiv`` proved every register against the synthesized
  netlist.
- Sign-off notes that the copy's ``design.json`` names the shared
  ``constraints/mvr_func.sdc`` as its flow SDC, which 3.0's main mode does
  not list, since the copy's description must equal 1.3's but for folder
  and period.
- The control mutant ``u_seq.is_decision`` stuck at 0 in the right-pass
  decode survives on the RTL, as in every release; the RTL's assertion of
  one access per memory per cycle catches it.
- Power and every memory figure rest on the kit's typical-only memory
  views; the proofs against release 1.2 are 1.3's, with what they leave
  out (``tools/README.rst``, section 3.8).

8. Not run
==========

- No bench run gate-level or four-state with the project's own simulators
  on 3.0's final netlist beyond the four-state check of the control
  outputs; sign-off's ``gatesim`` (24 items) passed on it.
- Power at SS and FF; only TT is measured, as for every release.
- Flat timing of a top with 3.0's views; the port-slack check against the
  reference stands in for the top's view of the ports.
- Releases 1.0 to 1.2 were not run through the port-slack check against
  the reference (1.2's mean is the reference).
- The trunk swap's effect on power was not measured apart from the rest.
