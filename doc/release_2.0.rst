.. ===========================================================================
.. release_2.0.rst  Release note of mvr 2.0, the 1.2 GHz grade
.. ===========================================================================

==========================
Junebug-MVR release 2.0
==========================

Release 2.0 is a second speed grade of ``mvr``, closed at 833 ps (1.2 GHz)
at SS, 0.63 V and 100 C, for the SoCs of the line that run the converter's
core clock at 1.2 GHz. It has the function of release 1.2 at the ports bit
for bit, at 3,328 cycles a tile, and is a drop-in for release 1.2: the
same outline, the same abstract and pin order byte for byte, and a mean
clock arrival at the registers within 2.8 ps of release 1.2's. It is a new
implementation of the 1.2 RTL (synthesis, placement, clock tree and
routing at 833 ps, ``flow/fast.mk``), signed off against the locked grade
limits (``signoff/mvr_fast.limits.toml``) by ``signoff/mvr_fast.toml``.
Sign-off run 37 recorded its figures (SIGNOFF PASS, 30 passed) on commit
``3556806``, and run 38 (``--release``) ended in SIGNOFF PASS with nothing
open. ``make signoff`` from a fresh clone of that commit (run 39) ended in
SIGNOFF PASS on releases 1.0, 1.1, 1.2 and 2.0 with every project check
passing, in 136 minutes. The runs are recorded in
``runs/013_release_2.0.rst``. Release 1.2
stays the release for 1.125 GHz.

1. Deliverables
===============

The following table lists what the grade delivers. Its views stand in
``handoff/release_2.0/`` beside those of release 1.2 in ``handoff/``.

========================  =====================================  ================================
Item                      Where                                  Made by
========================  =====================================  ================================
Timing, SS and FF         ``handoff/release_2.0/mvr_ss.lib``,    ``make fast-handoff``
                          ``handoff/release_2.0/mvr_ff.lib``
Abstract (LEF)            ``handoff/release_2.0/mvr.lef``        ``make fast-handoff``, equal to
                                                                 1.2 byte for byte
Pin order                 ``handoff/release_2.0/mvr_pins.txt``   ``make fast-handoff``, equal to
                                                                 1.2 byte for byte
Hand-off constraints      ``handoff/release_2.0/mvr.sdc``        ``make fast-handoff``, 1.2's at
                                                                 833 ps
GDS, netlist, parasitics  ``build/mvr_fast/handoff/``            ``make fast-handoff``
Flow of the grade         ``flow/fast.mk``,                      written
                          ``flow/fast_settings.tcl``,
                          ``flow/copy_design.py``
Sign-off configuration    ``signoff/mvr_fast.toml``              written, with the locked
                                                                 ``signoff/mvr_fast.limits.toml``
Picture                   ``doc/mvr_layout_2.0.png``             ``make fast-picture-final``
========================  =====================================  ================================

Sign-off holds each committed view equal to the view that the flow
rebuilds (``[[rebuilt]]``), and ``make checks-fast`` checks the views
against the signed-off layout.

2. RTL
======

The grade carries no RTL change, and its RTL is that of release 1.2.
``flow/fast.mk`` applies the 1.1 and 1.2 patches to a copy of the sources,
and would apply any patch in ``fast/`` after them, and writes the copy's
``design.json`` with ``clk`` at 0.833 ns.

The plan expected three classes in a row to fail at 833 ps: the cost
unit's internal stage, the broadcast into the lane pair sums and the lanes
from those flops, at about -26, -30 and -25 ps, from the 1.2 layout less
the 56 ps of the shorter period. The grade's first placed layout (run 34,
synthesis and placement at 833 ps, ideal clocks) gave them +38.9, +30.9
and +31.8 ps, and no class failed. Synthesis maps each stage for the
smaller budget, with more SLVT and larger cells. No placed path report
therefore gave a reason for a change, and the stage off the recurrence
that the plan describes was not made (``doc/specification.rst``, section
11.2).

3. Timing
=========

The following table gives the worst slack of each path class and of the
named endpoint groups in functional mode, from ``make report-paths`` on
sign-off's parasitics: release 1.2 from run 30 (``doc/release_1.2.rst``,
section 3) at 889 ps, and the grade from run 36, whose figures equal run
37's, at 833 ps. Each session's worst slacks equal sign-off's. "none"
marks a class without a path of that check among the endpoints' worst
paths.

=====================================  =========  =========  =========  =========  =========  =========
Class (ps)                             SS setup   SS setup   SS hold    SS hold    FF hold    FF hold
                                       1.2        2.0        1.2        2.0        1.2        2.0
=====================================  =========  =========  =========  =========  =========  =========
``all``                                +25.74     +25.68     +26.27     +21.67     +6.80      +9.42
``named:decision_sum``                 +44.61     +44.12     +36.82     +37.53     +12.38     +12.86
``named:output_word``                  +73.44     +43.82     +43.27     +46.20     +14.73     +13.80
``named:data_cost_choice``             +52.23     +63.71     +53.83     +44.00     +16.87     +14.90
``named:override_count``               +125.36    +123.31    +62.91     +43.30     +17.68     +16.69
``named:status_word``                  +161.83    +124.02    +42.21     +53.52     +9.84      +17.08
``named:error_count``                  +59.34     +176.49    +54.43     +61.42     +14.80     +21.53
``port``                               +25.89     +38.38     +32.40     +32.61     +6.80      +9.42
``lane``                               +30.86     +30.63     +49.05     +58.88     +15.32     +21.62
``sram_write``                         +88.83     +81.00     +96.38     +84.43     +19.37     +13.74
``crossing``                           +95.98     +123.56    +78.79     +72.21     +30.69     +26.00
``scan``                               +136.97    +119.93    +26.27     +21.67     +8.39      +9.51
``sram_read``                          +432.75    +374.26    +124.88    +121.02    +146.85    +146.71
``other:u_apb>u_apb``                  none       none       none       none       +52.93     none
``other:u_belief>u_decide``            +44.61     +44.12     none       +122.14    none       +53.77
``other:u_cost>g_lane``                +25.74     +34.95     +118.06    +85.33     +54.86     +44.34
``other:u_cost>u_belief``              none       +42.04     +78.45     +92.92     +31.86     +41.09
``other:u_cost>u_cost``                +29.90     +32.99     +50.95     +40.19     +16.11     +15.15
``other:u_cost>u_decide``              +58.97     +25.67     +48.10     +76.07     +15.86     +29.20
``other:u_decide>u_decide``            +47.26     +43.82     +53.83     +56.83     +16.87     +23.03
``other:u_decide>u_stream_out``        +340.73    +184.52    none       none       +30.93     +33.52
``other:u_norm>u_seq``                 +423.09    +364.38    +73.29     +79.14     +30.92     +28.37
``other:u_seq>g_lane``                 +297.69    +255.29    +84.70     +146.44    +32.67     +71.49
``other:u_seq>u_belief``               +131.12    +128.07    +107.12    +62.26     +51.76     +32.17
``other:u_seq>u_cost``                 +42.29     +152.58    +133.27    +90.82     +71.37     +44.69
``other:u_seq>u_decide``               +338.85    +364.19    +58.30     +56.38     +21.55     +25.59
``other:u_seq>u_norm``                 none       none       +288.70    +318.51    +151.91    +177.41
``other:u_seq>u_seq``                  +52.31     +39.10     +84.90     +73.97     +30.33     +32.72
``other:u_seq>u_stream_in``            +124.85    +120.95    none       +122.28    none       +51.10
``other:u_seq>u_stream_out``           +179.63    none       none       none       none       none
``other:u_stream_in>u_seq``            none       none       +143.67    +137.16    +52.77     +58.17
``other:u_stream_in>u_stream_in``      +59.34     +176.49    +87.70     +86.13     +34.91     +34.12
``other:u_stream_out>g_lane``          +202.39    +226.61    +261.70    +321.86    +135.54    +221.91
``other:u_stream_out>u_belief``        +217.22    +244.49    +256.33    +376.84    +134.80    none
``other:u_stream_out>u_cost``          +189.07    +231.20    +276.11    +335.76    +154.41    +223.00
``other:u_stream_out>u_decide``        +231.01    +266.90    +274.17    none       +145.52    none
``other:u_stream_out>u_norm``          +312.52    +263.71    +387.56    +380.07    +187.29    none
``other:u_stream_out>u_seq``           +231.45    +184.23    +127.59    +184.85    +87.26     +90.75
``other:u_stream_out>u_stream_out``    +230.40    +114.96    +79.94     +64.84     +33.68     +31.23
=====================================  =========  =========  =========  =========  =========  =========

The grade's worst setup path runs from the ambiguity bits in the cost
unit's delay line into the decision unit's own data cost (+25.7 ps). The classes of the cost unit to the lanes
and of the lanes, the worst of release 1.2, have +35.0 and +30.6 ps. The
ports gain 12.5 ps against release 1.2, and hold at FF rises from +6.8 to
+9.4 ps. Shift mode gives +2,319.0 ps of setup at SS and the same hold
figures.

4. Clock tree
=============

The tree is built as in release 1.0, with one trunk buffer more at the
root so that the mean arrival at the registers stays that of release 1.2
(``doc/specification.rst``, section 11.5). The following table gives the
project's clock check on the parasitics of sign-off run 36.

===========  =========  ======  ========  =========  ========  =========
Clock        Sinks      Corner  Min (ps)  Mean (ps)  Max (ps)  1.2 mean
===========  =========  ======  ========  =========  ========  =========
``clk``      registers  SS      259.8     269.3      284.2     266.8
``clk``      registers  FF      169.5     181.8      193.2     179.0
``clk``      memories   SS      225.2                256.9
``clk``      memories   FF      150.7                173.8
``apb_clk``  registers  SS      51.2      51.8       52.5      53.5
``apb_clk``  registers  FF      32.2      32.9       33.6      32.9
===========  =========  ======  ========  =========  ========  =========

The skew is 24.4 ps at the registers and 59.0 ps with the memories at SS
(1.2: 31.5 and 72.9 ps), and the slew at the register clock pins 28.1 ps at
TT (1.2: 51.1 ps, limit 60 ps). The constraints set no clock-path slew
limit. The worst slew on the tree is 104.7 ps at SS, at the input of the
second trunk buffer (1.2: 88.1 ps at the edge memory's clock pin buffer).

5. Area, threshold voltages and power
=====================================

The following table gives the grade's figures against release 1.2.

==========================================  ============  ============
Figure                                      Release 1.2   Release 2.0
==========================================  ============  ============
Synthesized cells (sign-off's count)        45,917        47,384
Starting utilization                        53.80%        54.38%
Utilization limit                           54% +- 1      at most 55.0%
Cells after layout (``make check-vt``)      56,706        58,358
SLVT share (limit 35%)                      16.70%        18.95%
LVT share                                   25.78%        28.26%
Standard-cell area at sign-off (um2)        8,309.2       8,471.0
Power on the workload at TT (mW)            93.33         100.50
Of it, clock network (mW)                   9.28          10.33
Of it, memories (mW)                        53.35         56.97
Leakage at TT (mW)                          1.02          1.03
Static IR drop, VDD and VSS                 1.68%, 1.38%  1.54%, 1.48%
==========================================  ============  ============

No class failed at placement, so no threshold-voltage assignment was
made beyond synthesis and the flow's timing repair, which use SLVT where a
path needs it. The SLVT share is 18.95% of the cells against the limit of
35%, and the leakage 1.03 mW at TT (1.2: 1.02 mW).

Power rises 7.7%, about the 6.7% of the faster clock with the memories'
stated 8.6 mW and 3.2 mW. The memories' share includes the stated power,
so it and the IR drop are estimates. Leakage was computed at TT only.

6. Known weaknesses
===================

- The worst setup slack is +25.7 ps at SS, as in release 1.2, so a later
  RTL change to the cost unit, the lanes or the decision unit starts with
  the same margin at the faster clock.
- The mean clock arrival rests on one trunk buffer added at the root, and
  lies 2.5 ps (SS) and 2.8 ps (FF) above release 1.2's, within the 5 ps
  allowed. A new placement of the lanes moves the root and the arrival.
- The worst tree slew at SS, 104.7 ps at a trunk buffer's input, is above
  release 1.2's 88.1 ps. No limit applies to it, and the register clock
  pins have 28.1 ps at TT.
- The utilization ceiling rests on one capacity margin of the global
  route, 2.6%, and assumes that added cells spread like the present ones.
- The control mutant ``u_seq.is_decision`` stuck at 0 in the right-pass
  decode survives on the grade's RTL, as in releases 1.0 to 1.2. It makes
  the decision pass write W at the word that it reads in the same cycle,
  which changes no output. The locked bench cannot get a better test in
  this release, and the RTL's assertion of one access per memory per cycle
  catches it.
- ``rtl`` proved 7,948 of the 8,863 registers against the RTL and left 915
  compare points to random runs (0 differences in 64 runs of 20,000
  cycles), the lane minimum registers among them. ``equiv`` proved every
  register against the synthesized netlist.
- Every figure that rests on the SRAM macros' typical-only views is an
  estimate, as in release 1.2.

7. Not run
==========

- Gate-level and four-state runs of the bench with the project's own
  simulators on the grade's netlist. Sign-off's ``gatesim`` passed all
  twelve runs on the synthesized and the final netlist, and the project's
  four-state check passed on the grade's RTL.
- Power and leakage at SS and FF.
- Everything listed as not run for releases 1.0 to 1.2
  (``doc/release_1.2.rst``, section 6).
