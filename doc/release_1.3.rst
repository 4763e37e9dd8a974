.. ===========================================================================
.. release_1.3.rst  Release note of mvr 1.3, the low-power build of 1.2
.. ===========================================================================

==========================
Junebug-MVR release 1.3
==========================

Release 1.3 is the low-power build of release 1.2 at 1.125 GHz (889 ps at
SS, 0.63 V and 100 C). It takes 75.78 mW on the workload at TT against
93.33 mW for release 1.2 and the goal of 84.0 mW, and it is a drop-in for
release 1.2: the function of release 1.2 at the ports bit for bit, 3,328
cycles a tile, the same outline, the same abstract and pin order byte for
byte, and a mean clock arrival at the registers within 2.8 ps of release
1.2's. It is a new implementation: a power patch on the 1.2 RTL
(``lp/power.patch``), then synthesis, placement, clock tree and routing on
the 1.2 floorplan (``flow/lp.mk``), signed off against the locked limits
(``signoff/mvr_lp.limits.toml``) by ``signoff/mvr_lp.toml``. Sign-off run 48
recorded its figures (SIGNOFF PASS, 30 passed) on commit ``9a39944``, and
run 49 (``--release``) ended in SIGNOFF PASS with nothing open.
``make signoff`` from a fresh clone of commit ``2f99ca7``, which holds
everything but the proofs against 1.2, ended in SIGNOFF PASS on releases
1.0, 1.1, 1.2, 2.0 and 1.3 with every project check passing, in 170
minutes (run 50), and the proofs passed in a fresh clone of ``ddb195f``
(run 51). The runs are recorded in ``runs/014_release_1.3.rst``.
Release 1.2 stays the release for a top that keeps its power budget.

1. Deliverables
===============

The following table lists what release 1.3 delivers. Its views stand in
``handoff/release_1.3/`` beside those of release 1.2 in ``handoff/``.

========================  =====================================  ================================
Item                      Where                                  Made by
========================  =====================================  ================================
Timing, SS and FF         ``handoff/release_1.3/mvr_ss.lib``,    ``make lp-handoff``
                          ``handoff/release_1.3/mvr_ff.lib``
Abstract (LEF)            ``handoff/release_1.3/mvr.lef``        ``make lp-handoff``, equal to
                                                                 1.2 byte for byte
Pin order                 ``handoff/release_1.3/mvr_pins.txt``   ``make lp-handoff``, equal to
                                                                 1.2 byte for byte
Hand-off constraints      ``handoff/release_1.3/mvr.sdc``        ``make lp-handoff``, 1.2's but
                                                                 the reference registers
GDS, netlist, parasitics  ``build/mvr_lp/handoff/``              ``make lp-handoff``
Power patch               ``lp/power.patch``                     written
Flow of the release       ``flow/lp.mk``,                        written
                          ``flow/lp_settings.tcl``
Proofs against 1.2        ``make lp-proofs``                     ``tools/proofs.mk``
Sign-off configuration    ``signoff/mvr_lp.toml``                written, with the locked
                                                                 ``signoff/mvr_lp.limits.toml``
Picture                   ``doc/mvr_layout_1.3.png``             ``make lp-picture-final``
========================  =====================================  ================================

Sign-off holds each committed view equal to the view that the flow
rebuilds (``[[rebuilt]]``), ``make checks-lp`` checks the views against the
signed-off layout, and ``make check-released`` holds the final DEF to its
committed SHA-256.

2. RTL changes
==============

The following table lists each change of ``lp/power.patch`` with its reason
and its saving, measured as the change of its own power groups between
release 1.2 (run 31) and release 1.3 (run 48). The clock buffers behind the
new gates fall by 2.30 mW in all, which the table does not share out.

======================================  ==========================================  ==========
Change                                  Reason                                      Saving
======================================  ==========================================  ==========
Each memory clocked through its own     the memory view charges 1.345 pJ on         10.66 mW
clock gate, enabled by ``ce``           every clock edge, with or without an
(``mvr_*_ram.v``, ``mvr.v``)            access, and 3.5 of 7 memories are idle
Delay line words 1 to 6 as a ring of    2,304 flops shifted on every advance,       1.84 mW
six, each clocked once in six           1,536 of them only to delay
advances (``mvr_cost.v``)
Output buffer entries clocked on their  520 storage and 65 skid flops clocked in    0.78 mW
write, the skid word on a pop           every cycle for a beat in 14
(``mvr_stream_out.v``)
Decision unit stages clocked in         246 flops and the data cost logic busy      1.21 mW
decision slots, data cost operands      in every cycle for a decision in 14
held at zero outside them
(``mvr_decide.v``, ``mvr_seq.v``)
======================================  ==========================================  ==========

No port value, register that is read, or cycle count changes. The locked
bench passed on the patched copy in all twelve runs, with 3,328 cycles a
tile and 3,344 net in the stalled runs, and coverage (100% of lines,
98.7% of branches) and mutants (100% and 95%) meet the same bars as
release 1.2. The equivalence checker proves the patched copy equal to the
1.2 copy (``make lp-proofs``, section 7).

3. Power
========

The following table gives the power on the workload at TT by group
(``make report-power-groups``), for release 1.2 (run 31) and release 1.3
(run 48).

==============================  ===========  ===========  ===========
Group (mW)                      Release 1.2  Release 1.3  Difference
==============================  ===========  ===========  ===========
Stated memory power             31.000       31.000       0
Memory views, clock pin         21.181       10.522       -10.659
Memory views, other pins        1.169        1.116        -0.053
Registers, ``u_cost``           7.289        5.010        -2.279
Registers, ``u_stream_out``     0.880        0.127        -0.753
Registers, ``u_decide``         0.626        0.121        -0.505
Registers, other units          5.675        5.693        +0.018
Logic, ``u_cost``               2.655        3.093        +0.438
Logic, ``u_decide``             0.826        0.119        -0.707
Logic, ``u_stream_out``         0.038        0.009        -0.029
Logic, lanes                    10.400       10.150       -0.250
Logic, other                    2.313        1.916        -0.397
Clock buffers                   8.769        6.472        -2.297
Clock gates                     0.509        0.432        -0.077
Total                           93.328       75.782       -17.546
==============================  ===========  ===========  ===========

In the final netlist 7,783 of 8,873 registers (87.7%) sit behind a clock
gate, against 7,198 of 8,903 (80.8%) in release 1.2
(``make report-gated-share``). Leakage is 1.03 mW at TT (1.2: 1.02 mW).

The saving rests on the memory view. The kit's view of each memory charges
its clock-pin energy on every edge, enabled or not, so gating the clock
takes 10.66 mW off. A compiled memory that gates its own clock on chip
enable would charge little for an idle edge, and the gates would then save
less, down to the gates' own power. The stated memory power (8 mW and 3 mW
a macro) does not change with activity, so the memories' share of the
total is an estimate.

4. Timing
=========

The following table gives the worst slack of each path class and of the
named endpoint groups in functional mode, from ``make report-paths`` on
sign-off's parasitics: release 1.2 from run 30 (``doc/release_1.2.rst``,
section 3) and release 1.3 from run 48, both at 889 ps. Each session's
worst slacks equal sign-off's. "none" marks a class without a path of that
check among the endpoints' worst paths. The classes into the memories
(``other:u_seq>u_cand_mem0`` and the like) are the enables of the memories'
clock gates, which have no partner in release 1.2.

=====================================  =========  =========  =========  =========  =========  =========
Class (ps)                             SS setup   SS setup   SS hold    SS hold    FF hold    FF hold
                                       1.2        1.3        1.2        1.3        1.2        1.3
=====================================  =========  =========  =========  =========  =========  =========
``all``                                +25.74     +35.51     +26.27     +19.79     +6.80      +3.52
``named:decision_sum``                 +44.61     +49.59     +36.82     +32.28     +12.38     +10.19
``named:output_word``                  +73.44     +69.38     +43.27     +43.38     +14.73     +11.07
``named:data_cost_choice``             +52.23     +90.74     +53.83     +61.52     +16.87     +21.71
``named:override_count``               +125.36    +134.72    +62.91     +56.37     +17.68     +17.83
``named:status_word``                  +161.83    +201.18    +42.21     +52.59     +9.84      +16.11
``named:error_count``                  +59.34     +231.31    +54.43     +52.54     +14.80     +19.80
``port``                               +25.89     +72.88     +32.40     +36.95     +6.80      +9.10
``lane``                               +30.86     +35.51     +49.05     +51.78     +15.32     +17.63
``sram_write``                         +88.83     +97.91     +96.38     +85.51     +19.37     +21.32
``crossing``                           +95.98     +121.60    +78.79     +75.42     +30.69     +30.47
``scan``                               +136.97    +154.18    +26.27     +19.79     +8.39      +3.52
``sram_read``                          +432.75    +498.13    +124.88    +128.92    +146.85    +149.24
``other:u_apb>u_apb``                  none       none       none       none       +52.93     none
``other:u_belief>u_decide``            +44.61     +49.59     none       +141.04    none       +74.79
``other:u_cost>g_lane``                +25.74     +39.88     +118.06    +108.38    +54.86     +51.99
``other:u_cost>u_belief``              none       none       +78.45     +61.45     +31.86     +25.61
``other:u_cost>u_cost``                +29.90     +37.08     +50.95     +44.67     +16.11     +15.33
``other:u_cost>u_decide``              +58.97     +58.91     +48.10     +62.67     +15.86     +22.07
``other:u_decide>u_decide``            +47.26     +69.38     +53.83     +59.47     +16.87     +22.01
``other:u_decide>u_stream_out``        +340.73    +382.23    none       +59.81     +30.93     +25.79
``other:u_norm>u_seq``                 +423.09    +420.28    +73.29     +84.93     +30.92     +37.34
``other:u_seq>g_lane``                 +297.69    +313.66    +84.70     +94.30     +32.67     +38.99
``other:u_seq>u_belief``               +131.12    +159.60    +107.12    +98.54     +51.76     +73.23
``other:u_seq>u_cost``                 +42.29     +59.34     +133.27    +119.42    +71.37     +67.95
``other:u_seq>u_decide``               +338.85    +425.66    +58.30     +56.85     +21.55     +21.27
``other:u_seq>u_norm``                 none       none       +288.70    none       +151.91    none
``other:u_seq>u_seq``                  +52.31     +66.56     +84.90     +79.59     +30.33     +26.24
``other:u_seq>u_stream_in``            +124.85    +117.79    none       none       none       +73.23
``other:u_seq>u_stream_out``           +179.63    none       none       none       none       none
``other:u_stream_in>u_seq``            none       none       +143.67    none       +52.77     +65.65
``other:u_stream_in>u_stream_in``      +59.34     +231.31    +87.70     +100.05    +34.91     +39.52
``other:u_stream_out>g_lane``          +202.39    +264.26    +261.70    +222.91    +135.54    +134.26
``other:u_stream_out>u_belief``        +217.22    +340.96    +256.33    +206.12    +134.80    +110.98
``other:u_stream_out>u_cost``          +189.07    +243.23    +276.11    +291.93    +154.41    +153.40
``other:u_stream_out>u_decide``        +231.01    +227.57    +274.17    none       +145.52    none
``other:u_stream_out>u_norm``          +312.52    +338.61    +387.56    +203.42    +187.29    +108.07
``other:u_stream_out>u_seq``           +231.45    +280.81    +127.59    +130.26    +87.26     +86.39
``other:u_stream_out>u_stream_out``    +230.40    +192.36    +79.94     +59.15     +33.68     +21.01
``other:u_seq>u_cand_mem0``            none       +144.93    none       none       none       none
``other:u_seq>u_cand_mem1``            none       +133.95    none       none       none       none
``other:u_seq>u_edge_mem``             none       +166.73    none       +313.57    none       +159.84
``other:u_seq>u_msg_mem_e``            none       +125.28    none       +354.59    none       +194.26
``other:u_seq>u_msg_mem_n``            none       +192.19    none       +364.59    none       +183.89
``other:u_seq>u_msg_mem_s``            none       +219.40    none       +333.32    none       +179.86
``other:u_seq>u_msg_mem_w``            none       +137.71    none       +353.13    none       +196.25
``other:u_stream_in>u_cand_mem0``      none       none       none       +343.95    none       +181.31
``other:u_stream_in>u_cand_mem1``      none       none       none       +318.83    none       +165.88
=====================================  =========  =========  =========  =========  =========  =========

Setup rises from +25.7 to +35.5 ps at SS, with the lanes the worst class.
The path into the decision unit's data cost, which the operand isolation
lengthens, keeps +58.9 ps (1.2: +59.0 ps). Hold at FF falls from +6.8 to
+3.5 ps, on a scan path. The memory clock gates' enables meet their setup
at SS with +125.3 ps at the least. Shift mode gives +2,394.4 ps of setup at
SS and the same hold figures.

5. Clock tree
=============

The tree is built as in release 1.2, with each memory's clock gate between
its tap buffer and its pin buffer (``doc/specification.rst``, section
12.7). The following table gives the project's clock check on the
parasitics of sign-off run 48.

===========  =========  ======  ========  =========  ========  =========
Clock        Sinks      Corner  Min (ps)  Mean (ps)  Max (ps)  1.2 mean
===========  =========  ======  ========  =========  ========  =========
``clk``      registers  SS      255.2     265.4      279.6     266.8
``clk``      registers  FF      165.7     176.2      188.4     179.0
``clk``      memories   SS      236.9                249.5
``clk``      memories   FF      152.0                159.7
``apb_clk``  registers  SS      50.3      51.6       52.1      53.5
``apb_clk``  registers  FF      31.5      32.9       33.5      32.9
===========  =========  ======  ========  =========  ========  =========

The mean arrival lies 1.4 ps (SS) and 2.8 ps (FF) before release 1.2's,
within the 5 ps allowed. The skew is 24.4 ps at the registers and 42.7 ps
with the memories at SS (1.2: 31.5 and 72.9 ps), and the slew at the
register clock pins 26.6 ps at TT (1.2: 51.1 ps, limit 60 ps). The
constraints, which are those of release 1.2, set no clock-path slew limit.
The worst slew on the tree is 79.9 ps at SS, at the input of the second
trunk buffer (1.2: 88.1 ps). The tree has 817 buffers under a trunk of
three, against 803 in release 1.2's flow. Runs 43 to 47 tried the tree as
a power lever and as a way to hold every tree pin to 60 ps at SS, and none
was taken: fewer leaf buffers overflowed the global route, and the slew
limit cost 363 buffers and 52 ps of insertion.

6. Area and threshold voltages
==============================

The following table gives release 1.3's figures against release 1.2.

==========================================  ============  ============
Figure                                      Release 1.2   Release 1.3
==========================================  ============  ============
Synthesized cells (sign-off's count)        45,917        44,702
Registers                                   8,863         8,873
Starting utilization                        53.80%        53.69%
Cells after layout (``make check-vt``)      56,706        55,042
SLVT share (limit 35%)                      16.70%        16.87%
LVT share                                   25.78%        26.82%
Standard-cell area at sign-off (um2)        8,309.2       8,205.9
Static IR drop, VDD and VSS                 1.68%, 1.38%  1.71%, 1.82%
==========================================  ============  ============

Release 1.2 keeps the 1.1 netlist with its spare cells, so its cell count
and area are those of the ECO layout.

7. Proofs against release 1.2
=============================

``make lp-proofs`` proves the RTL of release 1.3 equal to that of release
1.2 at the ports of ``mvr``, with ``scan_en`` held at 0
(``tools/README.rst``, section 3.8). The following table gives its parts
and their wall times at 4 threads in a fresh clone (run 51).

===============  ==================================================  ==========
Part             Claim                                               Time
===============  ==================================================  ==========
``top``          ``mvr`` register by register from power-up, with    10 s
                 the cost unit, the decision unit, the output
                 buffer and the memory wrappers as black boxes
``output``       the output buffer from reset, beats taken only      10 s
                 with ``beat_valid``
``output-mask``  the same buffer with and without beats masked       4 s
``decide``       the decision unit from reset, by 1-induction        12 s
``ring``         the ring against 1.2's delay line from the ninth    209 s
                 advance after a reset, by 1-induction
``unread``       the list of registers that differ while unread      0 s
                 against the assertions of both inductions
``memory-*``     each memory wrapper on the memory model, the        508 s (221,
                 model's X after an idle edge taken as free          171, 116)
===============  ==================================================  ==========

The registers that differ from release 1.2 while unread are the ring and
its pointer, the taps until 7, 8 and 9 advances after a reset, the decision
unit's stages outside their decision slots, its four copies of
``decision_1`` and the output buffer's skid word outside ``skid_valid``
(``tools/eqcheck/lp_unread.txt``, each with its condition). The copy proof
failed on a copy with bit 15 of the override count tied low
(``make lp-proof-mutant``, ``tests/cases/lp_override_bit.patch``), as
review finding C4 asks. The proofs leave out the first nine advances after
a core reset, in which the ring's words are not 1.2's and which no port
sees before a tile has loaded, the cost unit's data cost and products,
which are 1.2's text on registers that the ring proof holds equal, scan
shift, glitches and crossings.

8. Known weaknesses
===================

- The saving of the memory clock gates, 10.66 of the 17.55 mW, rests on
  the kit's memory view, which charges clock energy on every edge. A
  compiled memory with its own clock gating would make it smaller.
- Hold at FF is +3.5 ps, against +6.8 ps in release 1.2, on a scan path.
- The worst tree slew at SS is 79.9 ps, at a trunk buffer's input, and 19
  tree pins exceed 60 ps at SS on the flow's extraction. No limit applies
  to them, and the register clock pins have 26.6 ps at TT.
- The memory clock gates sit in the memories' clock paths. At the
  clock-tree stage each memory's clock comes 1.3 to 12.9 ps (SS) before
  its earliest feeder's (``cts_memory_clocks.rpt``), so the lead rests on
  the placement estimate, and on the routed layout the skew with the
  memories is 42.7 ps against the limit of 80 ps.
- The control mutant ``u_seq.is_decision`` stuck at 0 in the right-pass
  decode survives on the patched RTL, as in releases 1.0 to 1.2 and 2.0. It
  makes the decision pass write W at the word that it reads in the same
  cycle, which changes no output. The locked bench cannot get a better test
  in this release, and the RTL's assertion of one access per memory per
  cycle catches it.
- ``rtl`` proved 8,723 of the 8,880 registers against the RTL and left 157
  compare points to random runs (0 differences in 64 runs of 20,000
  cycles). ``equiv`` proved every register against the synthesized
  netlist.
- Every figure that rests on the SRAM macros' typical-only views is an
  estimate.

9. Not run
==========

- Gate-level and four-state runs of the bench with the project's own
  simulators on the release's netlist. Sign-off's ``gatesim`` passed all
  twelve runs on the synthesized and the final netlist, and the project's
  four-state check passed on the patched RTL.
- Power and leakage at SS and FF.
- Everything listed as not run for releases 1.0 to 1.2
  (``doc/release_1.2.rst``, section 6).
