.. ===========================================================================
.. release_2.1.rst  Release note of mvr 2.1, the low-power 1.2 GHz grade
.. ===========================================================================

==========================
Junebug-MVR release 2.1
==========================

Release 2.1 is the low-power 1.2 GHz grade: the power patch of release 1.3
at 833 ps (SS, 0.63 V, 100 C). It takes 81.95 mW on the workload at TT,
against 100.50 mW for release 2.0, 75.78 mW for release 1.3 at 889 ps, a
forecast of 81.66 mW and the goal of at most 84.0 mW. It is a drop-in for
release 2.0, and for releases 1.2 and 1.3: the function of release 1.2 at
the ports bit for bit, 3,328 cycles a tile, the same outline, the same
abstract and pin order as 2.0 byte for byte, and a mean clock arrival at
the registers within 5 ps of release 1.2's (+4.9 ps at SS, +1.9 ps at FF).
It is a new implementation: the 1.3 sources (the 1.2 RTL with
``lp/power.patch``), then synthesis, placement, clock tree and routing at
833 ps on the 2.0 floorplan (``flow/fast_lp.mk``), signed off against the
locked limits (``signoff/mvr_fast_lp.limits.toml``) by
``signoff/mvr_fast_lp.toml``. Sign-off run 57 recorded its figures
(SIGNOFF PASS, 30 passed), and run 58 (``--release``) on the release
commit ``9d47cdc`` ended in SIGNOFF PASS with nothing open (31 passed).
``make signoff`` from a fresh clone of ``9d47cdc``, with an empty
environment and ``build/`` a link to an empty folder, ended in SIGNOFF
PASS on releases 1.0, 1.1, 1.2, 2.0, 1.3 and 2.1 with every project check
passing and every final DEF equal to its committed SHA-256, in 2 hours 42
minutes (run 59). The runs are recorded in ``runs/015_release_2.1.rst``.

1. Deliverables
===============

The following table lists what release 2.1 delivers. Its views stand in
``handoff/release_2.1/`` beside those of the other releases.

========================  =====================================  ================================
Item                      Where                                  Made by
========================  =====================================  ================================
Timing, SS and FF         ``handoff/release_2.1/mvr_ss.lib``,    ``make fast-lp-handoff``, one
                          ``handoff/release_2.1/mvr_ff.lib``     session a corner
Abstract (LEF)            ``handoff/release_2.1/mvr.lef``        ``make fast-lp-handoff``, equal
                                                                 to 2.0 byte for byte
Pin order                 ``handoff/release_2.1/mvr_pins.txt``   ``make fast-lp-handoff``, equal
                                                                 to 2.0 byte for byte
Hand-off constraints      ``handoff/release_2.1/mvr.sdc``        ``make fast-lp-handoff``, 2.0's
                                                                 with the clock-path slew limit
GDS, netlist, parasitics  ``build/mvr_fast_lp/handoff/``         ``make fast-lp-handoff``
Constraints               ``constraints/fast_lp/``               written
Flow of the release       ``flow/fast_lp.mk``,                   written
                          ``flow/fast_lp_settings.tcl``
Sign-off configuration    ``signoff/mvr_fast_lp.toml``           written, with the locked
                                                                 ``signoff/mvr_fast_lp.limits.toml``
Picture                   ``doc/mvr_layout_2.1.png``             ``make fast-lp-picture-final``
========================  =====================================  ================================

Sign-off holds each committed view equal to the view that the flow
rebuilds (``[[rebuilt]]``), and ``make checks-fast-lp`` checks the views
against the signed-off layout. ``make signoff`` compares the final DEF with
its SHA-256 in ``signoff/released.sha256``.

2. What changed against releases 2.0 and 1.3
============================================

- RTL: none against release 1.3. The copy in ``build/mvr_fast_lp/src``
  equals the 1.3 copy byte for byte but for ``design.json``'s folder and
  period (``make fast-lp-same-source``, in CI and in ``make signoff``), so
  the proofs of 1.3 against 1.2 hold for it. No timing patch was made: the
  first placed run at 833 ps (run 52) met every class, and the class into
  the decision unit's isolated data cost had +56.8 ps with ideal clocks,
  against 2.0's +64.5 ps at the same stage.
- Constraints: 2.0's, with a clock-path slew limit of 100 ps on ``clk`` in
  2.1's own files (``constraints/fast_lp/``). Synthesis reads the shared
  file at 833 ps (``tools/README.rst``, section 3.6.1).
- Floorplan: 2.0's (1.2's outline, macros and pin shapes). Utilization
  ceiling 54.6% from 2.1's own global route (section 6).
- Placement: the channels between the W and E and between the N and S
  message memories kept free in global placement, and the placer places
  for routes as well, after three global routes overflowed by one track
  (runs 52 to 54, specification, section 13.6).
- Clock tree: a trunk buffer at most 105 um from the last and no match
  buffer, so the first trunk buffer drives about 100 um in place of 2.0's
  205 um; 1.3's memory taps and gates.

3. Power
========

Power is sign-off's ``power_mw`` (run 57, equal in run 58): the final
netlist with its parasitics at TT on the activity of the whole
``test=workload`` run, plus the stated 8.6 mW a candidate memory and 3.2 mW
each other memory. The following table sorts it by group (``make
report-power-groups``), with release 2.0 (run 37), release 1.3 (run 48) and
the forecast of the specification (section 13.2), which scales each group
of 1.3 by its 2.0-over-1.2 ratio.

===============================  =======  =======  ==========  =======  =========
Group (mW)                       2.0      1.3      2.1 fore-   2.1      2.1 less
                                                   cast                 forecast
===============================  =======  =======  ==========  =======  =========
Stated memory power              33.200   31.000   33.200      33.200   0.000
Memory views, clock pin          22.605   10.522   11.229      11.226   -0.003
Memory views, other pins         1.164    1.116    1.111       1.158    +0.047
Registers, ``u_cost``            7.845    5.010    5.392       5.375    -0.017
Registers, ``u_stream_out``      0.958    0.127    0.138       0.139    +0.001
Registers, ``u_decide``          0.644    0.121    0.124       0.128    +0.004
Registers, other units           6.032    5.693    6.051       5.977    -0.074
Logic, ``u_cost``                2.815    3.093    3.279       3.108    -0.171
Logic, ``u_decide``              0.863    0.119    0.124       0.179    +0.055
Logic, ``u_stream_out``          0.046    0.009    0.011       0.013    +0.002
Logic, lanes                     11.664   10.150   11.384      11.698   +0.314
Logic, other                     2.327    1.916    1.928       2.037    +0.109
Clock buffers                    9.788    6.472    7.224       7.245    +0.021
Clock gates                      0.545    0.432    0.463       0.468    +0.005
Total                            100.50   75.78    81.66       81.95    +0.29
===============================  =======  =======  ==========  =======  =========

The release comes 0.29 mW above the forecast and 2.05 mW under the goal.
The lanes' logic takes +0.31 mW of it (25,450 cells against 1.3's 24,367,
mapped for 833 ps), and the decision unit's logic +0.06 mW (its isolation
AND on the faster clock, 0.18 mW in all). The trunk keeps three buffers,
as in 2.0, and the clock buffers come to 7.25 mW against 9.79 mW in 2.0,
963 buffers against 979. No further lever was
needed, so none was sized (review finding L7). Leakage is 1.045 mW at TT
(2.0: 1.034 mW).

The saving against release 2.0, 18.55 mW, rests as in release 1.3 on the
kit's memory view, which charges clock energy on every edge: the memory
clock gates take 11.38 mW of it. A compiled memory that gates its own
clock would make it smaller. Every figure that rests on the SRAM macros'
typical-only views is an estimate, and activity comes from a run without
cell delays, so glitch power is left out.

4. Timing
=========

The following table gives the worst slack of each path class and of the
named endpoint groups in functional mode, from ``make report-paths`` on
sign-off's parasitics: release 2.0 from run 36, whose figures equal run
37's, and release 2.1 from run 56, whose figures equal runs 57 and 58,
both at 833 ps. Each session's worst slacks equal sign-off's. "none" marks a class
without a path of that check among the endpoints' worst paths. The classes
into the memories (``other:u_seq>u_cand_mem0`` and the like) are the
enables of the memories' clock gates, which 2.0 does not have.

=====================================  =========  =========  =========  =========  =========  =========
Class (ps)                             SS setup   SS setup   SS hold    SS hold    FF hold    FF hold
                                       2.0        2.1        2.0        2.1        2.0        2.1
=====================================  =========  =========  =========  =========  =========  =========
``all``                                +25.68     +37.29     +21.67     +26.29     +9.42      +0.87
``named:decision_sum``                 +44.12     +54.66     +37.53     +44.46     +12.86     +14.13
``named:output_word``                  +43.82     +44.25     +46.20     +31.62     +13.80     +11.33
``named:data_cost_choice``             +63.71     +81.57     +44.00     +49.04     +14.90     +18.65
``named:override_count``               +123.31    +111.04    +43.30     +55.86     +16.69     +17.60
``named:status_word``                  +124.02    +108.90    +53.52     +50.44     +17.08     +15.18
``named:error_count``                  +176.49    +167.75    +61.42     +58.52     +21.53     +20.02
``port``                               +38.38     +73.60     +32.61     +36.03     +9.42      +9.45
``lane``                               +30.63     +42.00     +58.88     +51.79     +21.62     +18.31
``sram_write``                         +81.00     +67.94     +84.43     +88.98     +13.74     +18.04
``crossing``                           +123.56    +112.03    +72.21     +75.35     +26.00     +29.64
``scan``                               +119.93    +107.44    +21.67     +26.29     +9.51      +0.87
``sram_read``                          +374.26    +408.05    +121.02    +124.30    +146.71    +141.84
``other:u_apb>u_apb``                  none       none       none       +120.15    none       +51.22
``other:u_belief>u_decide``            +44.12     +54.66     +122.14    +104.29    +53.77     +47.48
``other:u_cost>g_lane``                +34.95     +37.29     +85.33     +84.19     +44.34     +35.36
``other:u_cost>u_belief``              +42.04     +60.75     +92.92     +85.04     +41.09     +36.43
``other:u_cost>u_cost``                +32.99     +43.24     +40.19     +44.97     +15.15     +14.27
``other:u_cost>u_decide``              +25.67     +63.41     +76.07     +62.82     +29.20     +21.40
``other:u_decide>u_decide``            +43.82     +44.25     +56.83     +49.04     +23.03     +18.65
``other:u_decide>u_stream_out``        +184.52    +489.72    none       +67.50     +33.52     +26.22
``other:u_norm>u_seq``                 +364.38    +394.06    +79.14     +59.42     +28.37     +22.11
``other:u_seq>g_lane``                 +255.29    +194.46    +146.44    +174.80    +71.49     +86.45
``other:u_seq>u_belief``               +128.07    +103.80    +62.26     +94.01     +32.17     +45.00
``other:u_seq>u_cand_mem0``            none       +125.83    none       none       none       none
``other:u_seq>u_cand_mem1``            none       +114.51    none       none       none       none
``other:u_seq>u_cost``                 +152.58    +154.00    +90.82     +89.48     +44.69     +44.91
``other:u_seq>u_decide``               +364.19    +219.21    +56.38     +70.83     +25.59     +31.31
``other:u_seq>u_edge_mem``             none       +143.09    none       +358.60    none       +179.47
``other:u_seq>u_msg_mem_e``            none       +116.23    none       +386.86    none       +226.69
``other:u_seq>u_msg_mem_n``            none       +132.93    none       +291.53    none       +146.00
``other:u_seq>u_msg_mem_s``            none       +105.04    none       +285.65    none       +144.98
``other:u_seq>u_msg_mem_w``            none       +79.14     none       +399.70    none       +241.62
``other:u_seq>u_norm``                 none       +255.45    +318.51    +331.43    +177.41    +193.47
``other:u_seq>u_seq``                  +39.10     +60.88     +73.97     +84.97     +32.72     +35.01
``other:u_seq>u_stream_in``            +120.95    +120.08    +122.28    +124.53    +51.10     +57.26
``other:u_seq>u_stream_out``           none       +140.27    none       none       none       none
``other:u_stream_in>u_cand_mem0``      none       none       none       +292.61    none       +153.90
``other:u_stream_in>u_cand_mem1``      none       none       none       +297.18    none       +159.13
``other:u_stream_in>u_seq``            none       none       +137.16    +152.90    +58.17     +67.12
``other:u_stream_in>u_stream_in``      +176.49    +167.75    +86.13     +83.70     +34.12     +35.06
``other:u_stream_out>g_lane``          +226.61    none       +321.86    none       +221.91    none
``other:u_stream_out>u_belief``        +244.49    none       +376.84    none       none       none
``other:u_stream_out>u_cost``          +231.20    +202.40    +335.76    none       +223.00    none
``other:u_stream_out>u_decide``        +266.90    none       none       none       none       none
``other:u_stream_out>u_norm``          +263.71    none       +380.07    none       none       none
``other:u_stream_out>u_seq``           +184.23    +267.46    +184.85    +176.76    +90.75     +83.68
``other:u_stream_out>u_stream_out``    +114.96    +181.07    +64.84     +61.94     +31.23     +22.59
=====================================  =========  =========  =========  =========  =========  =========

Setup at SS rises from +25.7 ps in release 2.0 to +37.3 ps, with the cost
unit into the lanes the worst class. The class into the decision unit,
2.0's worst at +25.67 ps, where the isolation AND of the power patch lands
(review finding L3), has +63.41 ps: the AND's four local copies of
``decision_1`` keep its fan-out off the path. The memory clock-gate enables
meet their setup with +79.14 ps at the least (the west message memory).
Hold is +26.3 ps at SS and +0.9 ps at FF, against +9.4 ps in 2.0, on the
scan class: from the port ``scan_in[13]`` to the scan input of the first
flop of chain 13, so the top's input delay on ``scan_in`` bears on it
(``doc/integration.rst``, section 13).

5. Clock tree
=============

The trunk has three buffers: one beside the clock pin, one about 105 um
along the south edge, southwest of the west message memory, and one at the root,
the centre of the lane registers at (154.8, 49.8) um. The tree below it
and at the memories is release 1.3's. The following table gives the
project's clock check on the parasitics of sign-off run 56 with 2.1's
constraint files (``make checks-fast-lp``), with release 2.0 from run 36
and release 1.2's mean, the integration reference.

===========  =========  ======  ========  =========  ========  =========  =========
Clock        Sinks      Corner  Min (ps)  Mean (ps)  Max (ps)  2.0 mean   1.2 mean
===========  =========  ======  ========  =========  ========  =========  =========
``clk``      registers  SS      259.9     271.7      290.7     269.3      266.8
``clk``      registers  FF      170.1     180.9      194.5     181.8      179.0
``clk``      memories   SS      232.4                252.0
``clk``      memories   FF      141.2                164.4
``apb_clk``  registers  SS      51.1      51.8       52.4      51.8       53.5
``apb_clk``  registers  FF      32.0      32.7       33.4      32.9       32.9
===========  =========  ======  ========  =========  ========  =========  =========

The mean arrival at the registers lies +4.9 ps (SS) and +1.9 ps (FF) from
release 1.2's, within the 5 ps of review finding L1. The skew is 30.9 ps
at the registers and 58.3 ps with the memories at SS (2.0: 24.4 and
59.0 ps), and the slew at the register clock pins 31.1 ps at TT (limit
60 ps). The worst slew on the tree is 76.9 ps at SS, at the clock input of
the west message memory's clock gate, and 59.6 ps at FF, at the second
trunk buffer's input, in both modes with ``scan_en`` free in shift, against
the limit of 100 ps (2.0: 104.7 ps at its second trunk buffer). On the
flow's extraction the same pins read 77.1 and 48.7 ps and the mean 266.1
and 175.4 ps, so sign-off reads the mean 5.6 and 5.5 ps later.

6. Area, threshold voltages and utilization
===========================================

==========================================  ============  ============
Figure                                      Release 2.0   Release 2.1
==========================================  ============  ============
Synthesized cells (sign-off's count)        47,384        46,324
Starting utilization                        54.38%        54.30%
Utilization ceiling                         55.0%         54.6%
Cells after layout (``make check-vt``)      58,358        57,062
SLVT share (limit 35%)                      18.95%        20.75%
LVT share                                   28.26%        27.34%
Standard-cell area at sign-off (um2)        8,471.0       8,438.6
Static IR drop, VDD and VSS                 1.54%, 1.48%  1.86%, 1.67%
==========================================  ============  ============

The ceiling comes from 2.1's own global route by 2.0's method (review
finding L4). ``make fast-lp-route-headroom`` repeated the global route on
2.1's clock-tree database with 0.21 to 0.26 of every layer's tracks taken
away (the route stage takes 0.20), and found 2, 0, 4, 7, 3 and 6 gcell
edges over capacity. The first overflow at 0.21 puts the worst edge's
demand near 0.79 of its tracks, a margin of 1.27%, so the synthesized
cells may grow from 6,881.0 to 6,968.1 um2, a utilization of
(6,968.1 + 8,756.1) / 28,796.2 = 54.6% (specification, section 13.4).

7. Known weaknesses
===================

- Hold at FF is +0.9 ps, on the path from the port ``scan_in[13]`` to the
  first flop of its chain (2.0: +9.4 ps, 1.3: +3.5 ps). The flow's ECO
  stage read +6.3 ps at FF; sign-off reads 5.4 ps less. The top's
  minimum input delay on ``scan_in`` decides this path there.
- The mean clock arrival at SS lies +4.9 ps from release 1.2's, 0.1 ps
  inside the 5 ps window. It rests on the tree as placed: sign-off reads
  the mean 5.6 ps later than the flow's extraction, and a new placement of
  the lanes moves the root and the arrival.
- The utilization ceiling, 54.6%, rests on a global-route margin of 1.27%,
  half of 2.0's, and the route stage met it only with the memory channels
  kept free and the placer placing for routes. A later change that adds
  cells has little room.
- The saving against 2.0 rests on the kit's memory view (section 3).
- ``rtl`` proved 7,956 of the 8,880 registers' next states against the RTL
  and left 924 compare points to random runs (0 differences in 64 runs of
  20,000 cycles); ``equiv`` proved every register against the synthesized
  netlist. 1.3 left 157 points.
- Sign-off notes that the copy's ``design.json`` names the shared
  ``constraints/mvr_func.sdc`` as its flow SDC, which 2.1's main mode does
  not list, since the copy's description must equal 1.3's but for folder
  and period.
- The control mutant ``u_seq.is_decision`` stuck at 0 in the right-pass
  decode survives on the RTL, as in every release. It changes no output,
  and the RTL's assertion of one access per memory per cycle catches it.
- The proofs against release 1.2 are 1.3's and leave out the first nine
  advances after a core reset and the cost unit's data cost and products
  (``tools/README.rst``, section 3.8).

8. Not run
==========

- Gate-level and four-state runs of the bench with the project's own
  simulators on 2.1's netlist. Sign-off's ``gatesim`` passed all twelve
  runs on the synthesized and the final netlist, and the project's
  four-state check passed on the RTL (``make checks-fast-lp``).
- Power and leakage at SS and FF.
- Flat timing of a top with 2.1's views.
- Everything listed as not run for releases 1.0 to 1.2
  (``doc/release_1.2.rst``, section 6).


9. Targets and results
======================

The following text and table are the README's at release 2.1 (commit
``d5722a5``), moved here when the README was shortened for release 3.0.

The following table gives every target of release 2.1 against its
measured figure, from the release run 58 on commit ``9d47cdc`` (the
same figures as the recorded run 57) and the project's checks on the
parasitics of runs 56 and 59, which gave the same figures (`make
checks-fast-lp`), with release 2.0's figure (runs 36 and
37, commit ``3556806``) beside it. The limits of both are the same but the
power goal, the clock-path slew limit and the utilization ceiling. The
tables of releases 1.3 and 1.2 are in ``doc/release_1.3.rst`` and
``doc/release_1.2.rst``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.1
     - Release 2.0
     - Source
   * - Power on the workload at TT
     - 2.1: at most 84.0 mW
     - 81.95 mW
     - 100.50 mW
     - sign-off ``power``, ``goals``
   * - Setup at SS, 5% OCV, 27 ps uncertainty
     - slack 0 or more
     - +37.3 ps
     - +25.7 ps
     - sign-off ``slack``
   * - Hold at SS and FF, 8 ps uncertainty
     - slack 0 or more
     - +26.3 ps at SS, +0.9 ps at FF
     - +21.7, +9.4 ps
     - sign-off ``slack``
   * - Clock insertion delay
     - at most 350 ps
     - 272 ps mean (sign-off), 291 ps at the latest register (own check, SS)
     - 269, 284 ps
     - sign-off ``clocks``, ``make check-clock``
   * - Mean clock arrival against 1.2
     - within 5 ps at SS and FF
     - +4.9 ps at SS (271.7 ps), +1.9 ps at FF (180.9 ps)
     - +2.5, +2.8 ps
     - ``make check-clock``
   * - Clock skew
     - at most 80 ps
     - 30.9 ps at the registers, 58.3 ps with the memories (own check, SS)
     - 24.4, 59.0 ps
     - ``make check-clock``
   * - Clock slew at the register clock pins
     - at most 60 ps at TT
     - 31.1 ps
     - 28.1 ps
     - sign-off ``clocks``
   * - Clock slew at every tree pin
     - 2.1: at most 100 ps at SS and FF in both modes
     - 76.9 ps at SS, 59.6 ps at FF
     - 104.7 ps at SS (no limit)
     - ``make check-clock`` with 2.1's files
   * - SLVT share of cells
     - at most 35%
     - 20.75%
     - 18.95%
     - ``make check-vt``
   * - Static IR drop per rail
     - at most 3%
     - 1.86% (VDD), 1.67% (VSS)
     - 1.54%, 1.48%
     - sign-off ``ir``
   * - Throughput, no backpressure
     - at most 3,400 cycles a tile
     - 3,328
     - 3,328
     - bench ``test=workload``
   * - Stalled run matches unstalled
     - bit for bit, 3,400 cycles a tile plus stalls
     - matched, 3,344 net
     - matched, 3,344
     - bench ``test=stalls``
   * - Function against 1.2
     - equal at the ports
     - 1.3's sources byte for byte, proved against 1.2
     - 1.2's sources
     - ``make fast-lp-same-source``, ``make lp-proofs``
   * - Override count
     - exact against the model in all 12 runs
     - matched, 0 at lambda 0 and 215 at lambda 255
     - matched, 0 and 215
     - bench, all runs
   * - Framing-error count
     - saturates at 255, exact against the model
     - matched
     - matched
     - bench ``test=malformed``
   * - Outline
     - die at most 30,312 um2
     - 30,311 um2 (212.22 x 142.83 um)
     - 30,311 um2
     - sign-off ``goals``
   * - Pins, pin order, outline
     - 2.1: unchanged against 2.0
     - unchanged; LEF and pin order equal byte for byte
     - unchanged against 1.2
     - sign-off ``frozen``
   * - Starting utilization
     - 2.1: at most 54.6% (own global route), 2.0: 55.0%
     - 54.30%
     - 54.38%
     - ``make check-utilization``
   * - Coverage of the RTL
     - 90% of lines and branches
     - 100%, 98.7%
     - 100%, 98.7%
     - sign-off ``coverage``
   * - Mutants caught
     - 85% of 30, 70% of 20
     - 100%, 95%
     - 100%, 95%
     - sign-off ``mutants``
   * - Size
     - planned 50,000 cells
     - 46,324 synthesized (K = 8)
     - 47,384
     - sign-off ``size``
   * - Scan shift
     - all 16 chains
     - 16 chains pass
     - 16 chains pass
     - ``make check-scan``
   * - Control outputs four-state
     - no X or Z after reset
     - none on the RTL and on the final netlist
     - none on the RTL
     - ``make check-x``, ``make check-x-netlist-fast-lp``


Of release 2.1's 81.95 mW, the memories take 45.6 mW, 33.2 mW of it the
power stated for them. The memory clock gates save 11.4 mW against 2.0
because the kit's memory view charges clock energy on every edge, enabled
or not, so that saving and every figure that rests on the SRAM macros'
typical-only timing and power views are estimates.
