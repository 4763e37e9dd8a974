.. ===========================================================================
.. 014_release_1.3.rst  Layout and sign-off runs of the low-power release
.. ===========================================================================

======================================
Runs 40 to 51: release 1.3
======================================

Release 1.3 is the low-power build of release 1.2: the 1.2 RTL with
``lp/power.patch``, built again from synthesis to routing at 889 ps
(``flow/lp.mk``) and signed off by ``signoff/mvr_lp.toml`` against a goal
of 84.0 mW on the workload. Each layout run below is the whole flow at 8
threads, and each sign-off run a whole run at ``-j 8``, unless it says
otherwise. Power by group comes from ``make report-power-groups`` on the
sign-off folder.

1. Run 40, first placement
==========================

The first patch (memory clock gates, the delay line as a ring, the output
buffer and the decision unit gated) was synthesized at 889 ps and placed
on the 1.2 floorplan at 53.69% starting utilization. Synthesis first put
the sequencer's ``decision_stage[0]`` into the decision unit's data cost as
its latest path (``FLOW-046``, 68 ps missed on its estimate), because the
operand isolation took that register's 120-pin fan-out in front of the
multipliers. Four copies of ``decision_1`` in the unit, one a pair of
candidates, took the path off the list (53 ps missed on the estimate, the
latest path then an ``s_axis`` input). The placed design
(``place_summary.rpt``) gave:

.. code-block:: text

   setup_wns_ps        25.9
   setup_tns_ps        0.0
   hold_worst_ps       17.7
   cells               51848
   cell_area_um2       7875.0

``checks/path_classes.tcl`` read the placed DEF with estimated parasitics
and ideal clocks (``CHECK_SPEF=placement``). The following table gives the
worst setup slack of each class at SS that has less than 110 ps, for run
40, for the placement of the final patch (run 42), and for the signed-off
1.2 layout at 889 ps (run 30, routed, for reference).

====================================  ============  ============  ===========
Class                                 Run 40 (ps)   Run 42 (ps)   1.2 (ps)
====================================  ============  ============  ===========
``all``                               +26.22        +32.28        +25.74
``other:u_cost>g_lane``               +26.22        +33.96        +25.74
``lane``                              +30.00        +32.28        +30.86
``other:u_cost>u_cost``               +45.26        +50.83        +29.90
``port``                              +50.69        +74.54        +25.89
``other:u_seq>u_seq``                 +51.46        +72.45        +52.31
``named:output_word``                 +62.97        +62.15        +73.44
``other:u_decide>u_decide``           +62.97        +62.15        +47.26
``named:decision_sum``                +67.60        +67.93        +44.61
``other:u_belief>u_decide``           +67.60        +67.93        +44.61
``other:u_cost>u_decide``             +77.12        +62.50        +58.97
``named:data_cost_choice``            +86.55        +106.48       +52.23
``crossing``                          +89.76        +58.78        +95.98
``sram_write``                        +99.64        +106.47       +88.83
``named:override_count``              +101.29       +119.90       +125.36
``other:u_seq>u_cost``                +106.30       +80.78        +42.29
====================================  ============  ============  ===========

No class fails. The cost unit's internal class and the path into the
decision unit's data cost, which review finding P2 watched, keep more slack
than in release 1.2, since the ring's select ends at ``line[7]`` and no
select lies behind the taps. The clock gates of the memories
(``other:u_seq>u_cand_mem1`` and the like) have 189 ps and more.

2. Run 41, first layout and trial sign-off
==========================================

The first layout went through the tree, routing and the ECO stage without
a change to the flow beyond the memory gates' placement. The trial
sign-off passed 28 checks and failed ``rtl``, ``rebuilt`` (no committed
1.3 views yet) and ``record``. Power came to 76.70 mW, setup to +33.2 ps
at SS, hold to +5.4 ps at FF.

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 261 s
           error run: read_verilog: ... read_slang: these cells are in no
           Liberty file and no [[macro]]: $mem_v2

The output buffer's storage was a register array written from one block
for each entry, each on its own gated clock, which the sign-off reader kept
as a memory cell. The mutant check said the same (``survivors were not
tried ... a cell that cannot be modelled, $mem_v2``). The patch now gives
each entry a register of its own (``g_entry[e].word``) and reads them
through a wire array.

3. Run 42, second layout and trial sign-off
===========================================

The trial sign-off passed 29 checks and failed only ``rebuilt`` and
``record``. The following table gives its power by group against release
1.2 (run 31).

==============================  ===========  ===========  ===========
Group (mW)                      Release 1.2  Run 42       Difference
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

The memory clock pins fell by the share of idle cycles, as the estimate
said (10.64 mW). The ring took 2.28 mW off ``u_cost``'s registers and gave
0.44 mW to its select, and the clock buffers behind the gates that now stop
count in the clock row, 2.30 mW in all. In the final netlist 7,783 of 8,873
registers (87.7%) sit behind a clock gate, against 7,198 of 8,903 (80.8%)
in release 1.2 (``make report-gated-share``). Setup was +35.5 ps at SS and
hold +3.5 ps at FF (release 1.2: +25.7 and +6.8 ps).

4. Runs 43 to 47, the clock tree as a lever
===========================================

The tree of run 42 has 817 buffers under the trunk, and the clock buffers
take 6.47 mW. Five trials, each judged at the clock-tree stage or at global
route, tried to take buffers out or to hold the slew at every tree pin to
60 ps at SS (sign-off's limit at the register clock pins, at TT). None was
taken. Figures marked (flow) are on the flow's own extraction, which reads
the mean arrival 4.4 ps earlier and the trunk slew 8.1 ps lower than
sign-off's on the same layout.

=====  ======================================  ========  ===========  =====================================
Run    Change                                  Buffers   Insertion    Outcome
=====  ======================================  ========  ===========  =====================================
42     none                                    817       281.5 ps     routed; trunk input 71.8 ps (flow),
                                                                      79.9 ps (sign-off)
43     trunk step 100 um, leaf aim 40 ps,      801       302.7 ps     four trunk buffers; global route
       4 threads                                                      over capacity on 2 edges
44     trunk step 110 um, leaf aim 48 ps       715       288.9 ps     global route over capacity on 3
                                                                      edges at the S memory's pin edge
45     trunk step 110 um                       817       281.5 ps     equal to run 42: the middle buffer
                                                                      slides to the same row
46     trunk buffer looked for backwards,      817       276.0 ps     trunk 103 and 111 um; 13 pins over
       29 clock gates upsized                                         60 ps (flow), to 99.6 ps on a ring
                                                                      gate's net; mean -10.8 ps (flow)
47     clock-path slew limit of 45 ps          1,180     334.0 ps     stopped after the tree
=====  ======================================  ========  ===========  =====================================

Fewer leaf buffers (run 44) would save clock power, but the tree's
buffers move cells at the south message memory's pin edge, where the global
route has no track to spare. A 60 ps limit at every pin costs more buffers
and insertion than the mean arrival allows (run 47), because the nets
behind the ring's gates run 70 um to flops along the candidate channel.
Release 1.3 therefore keeps the tree of release 1.2's flow, and the
constraints, which are those of release 1.2, set no clock-path slew limit.

5. Run 48, record
=================

``signoff run signoff/mvr_lp.toml --record`` on the layout of run 42,
rebuilt byte for byte after the comment of a shared settings file changed,
with the committed 1.3 views:

.. code-block:: text

   SIGNOFF PASS mvr-lp: 30 passed; not applicable: antenna, levels, faults, record
   figures: ... power_mw=75.782 period_ns=0.889 setup_slack_ns=0.035512
            hold_slack_ns=0.003518 ...

``make checks-lp`` and ``make report-paths-lp`` on its parasitics passed:
mean ``clk`` arrival at the registers 265.4 ps at SS and 176.2 ps at FF
(release 1.2: 266.8 and 179.0), skew 24.4 ps and 42.7 ps with the
memories, SLVT 16.87% of 55,042 cells, utilization 53.69%, the shift of
all 16 chains, the four-state check and every hand-off check.

6. Run 49, release
==================

``signoff run signoff/mvr_lp.toml --release`` on commit ``9a39944``, which
holds the recorded rows and the committed views, took 13 minutes 56
seconds:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mvr-lp: 31 passed; not applicable: antenna, levels, faults

Its figures equal run 48's. The commits after ``9a39944`` add the proofs
against release 1.2 under ``tools/`` and documents, and change no input of
sign-off.

7. Run 50, make signoff from a fresh clone
==========================================

``make signoff`` ran in a fresh clone of commit ``2f99ca7`` with an empty
environment (``env -i PATH=... HOME=``) and ``build/`` a link to an empty
folder. It rebuilt release 1.0 from the RTL, applied the 1.1 and 1.2 ECOs,
built release 2.0 and release 1.3 from their patched RTL, and signed off
each, with the project's checks on each layout and each final DEF held to
``signoff/released.sha256``. It ended with exit 0 after 2 hours 50
minutes:

.. code-block:: text

   SIGNOFF PASS mvr: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mvr-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mvr-metal: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mvr-fast: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mvr-lp: 31 passed; not applicable: antenna, levels, faults
   build/mvr_lp/final/mvr.def: OK

Every project check passed on all five layouts (clock tree, VT share,
utilization, scan shift of 16 chains, four-state check, every hand-off
check, path reports equal to sign-off), all five final DEFs equalled
their committed sums, and 129 tables at SS and 143 at FF of the 1.3
Liberty models moved by more than 1 ps against 1.2's.

That commit held everything of release 1.3 but the proofs against 1.2,
which the commits ``7b7a310`` and ``ddb195f`` added to ``tools/``, CI and
``make signoff``. They change no input of the layouts or of sign-off, and
run 51 ran them from a fresh clone of ``ddb195f``.

8. Run 51, the proofs against 1.2 from a fresh clone
====================================================

``make lp-proofs lp-proof-mutant`` in a fresh clone of ``ddb195f``, with
an empty environment and ``build/`` a link to an empty folder, built both
copies and ended with exit 0 in 16 minutes 19 seconds:

.. code-block:: text

   top          pass    10 s
   output       pass    10 s
   output-mask  pass     4 s
   decide       pass    12 s
   ring         pass   209 s
   unread       pass     0 s
   memory-cand  pass   221 s
   memory-msg   pass   171 s
   memory-edge  pass   116 s

On the mutant with bit 15 of the override count tied low, the copy proof
failed, so ``lp-proof-mutant`` passed:

.. code-block:: text

   decide       FAIL     2 s
   unread       FAIL     0 s
   failed: decide unread (logs in build/mvr_lp/proofs/mutant/proofs)
   SBY [check] engine_0.induction: Assert failed in lp_decide_check:
       lp_decide_check.sv:182.7-182.56
   SBY [check] DONE (UNKNOWN, rc=4)

The failure is the induction's, not a trace from reset, since the count
reaches bit 15 only after 32,768 overridden beats. The proofs leave out the
first nine advances after a core reset and the cost unit's data cost and
products (``tools/README.rst``, section 3.8).
