.. ===========================================================================
.. 015_release_2.1.rst  Layout and sign-off runs of the low-power 1.2 GHz grade
.. ===========================================================================

======================================
Runs 52 to 59: release 2.1
======================================

Release 2.1 is the low-power 1.2 GHz grade: the 1.3 sources (the 1.2 RTL
with ``lp/power.patch``), built again from synthesis to routing at 833 ps
on the 2.0 floorplan (``flow/fast_lp.mk``) and signed off by
``signoff/mvr_fast_lp.toml`` against a goal of 84.0 mW on the workload.
Each layout run below is the flow at 8 threads, and each sign-off run a
whole run at ``-j 8``, unless it says otherwise. Power by group comes from
``make report-power-groups`` on the sign-off folder.

1. Run 52, first placement at 833 ps
====================================

The copy (``build/mvr_fast_lp/src``, equal to 1.3's but for the period)
was synthesized at 833 ps from the shared constraint file: 46,331 cells,
8,873 of them registers, and 6,881.0 um2 of cells, a starting utilization
of 54.30% on the 2.0 core (2.0: 6,904.3 um2, 54.38%). Synthesis's estimate
named an ``s_axis`` input path as its latest (``FLOW-046``), as at 1.3's
first synthesis. Placement on the 2.0 floorplan gave (``place_summary.rpt``):

.. code-block:: text

   setup_wns_ps        28.9
   setup_tns_ps        0.0
   hold_worst_ps       18.0
   cells               53964
   cell_area_um2       8062.1

``checks/path_classes.tcl`` read the placed DEF with estimated parasitics
and ideal clocks (``CHECK_SPEF=placement``, 2.1's constraint files). The
following table gives the worst setup slack at SS of every class, beside
release 2.0's first placement (run 34). The classes
that the power patch adds or touches: the decision unit's isolated data
cost is in ``other:u_cost>u_decide`` and ``named:data_cost_choice``, the
ring's select in ``other:u_cost>u_cost``, the output buffer's entry
enables in ``other:u_stream_out>u_stream_out``, and the memory clock-gate
enables in ``other:u_seq>u_*_mem*``.

====================================  ============  ============
Class                                 Run 52 (ps)   Run 34 (ps)
====================================  ============  ============
``all``                               +29.46        +30.92
``other:u_cost>g_lane``               +29.46        +30.92
``lane``                              +31.78        +31.75
``other:u_cost>u_cost``               +38.42        +38.90
``port``                              +38.42        +48.19
``other:u_belief>u_decide``           +40.18        +31.98
``named:decision_sum``                +40.18        +31.98
``crossing``                          +48.87        +88.78
``other:u_decide>u_decide``           +49.86        +45.87
``named:output_word``                 +49.86        +76.79
``other:u_cost>u_belief``             +52.63        +48.26
``other:u_seq>u_seq``                 +55.72        +68.83
``other:u_cost>u_decide``             +56.77        +64.51
``named:data_cost_choice``            +84.16        +73.69
``other:u_seq>u_cost``                +91.16        +86.91
``named:override_count``              +95.77        +134.10
``other:u_seq>u_belief``              +109.24       +149.10
``other:u_seq>u_stream_in``           +116.79       +118.51
``sram_write``                        +120.41       +99.44
``other:u_stream_out>u_stream_out``   +129.43       +108.37
``scan``                              +140.25       +112.95
``other:u_stream_out>u_decide``       +147.86       +173.92
``other:u_seq>u_msg_mem_e``           +175.35       none
``named:error_count``                 +178.56       +172.20
``other:u_stream_in>u_stream_in``     +178.56       +172.20
``other:u_seq>u_cand_mem0``           +211.52       none
``other:u_seq>u_msg_mem_w``           +216.37       none
``other:u_seq>u_cand_mem1``           +216.38       none
``other:u_stream_out>u_cost``         +218.36       +256.07
``other:u_seq>u_edge_mem``            +221.99       none
``other:u_seq>u_msg_mem_s``           +230.00       none
``named:status_word``                 +269.67       +282.98
``other:u_stream_out>u_seq``          +275.36       +145.35
``other:u_seq>u_msg_mem_n``           +276.19       none
``other:u_seq>g_lane``                +280.85       +215.04
``other:u_seq>u_decide``              +309.29       +315.06
``sram_read``                         +318.56       +354.25
``other:u_stream_out>u_belief``       +327.88       +279.75
``other:u_stream_out>g_lane``         +338.35       none
``other:u_norm>u_seq``                +361.62       +332.75
``other:u_decide>u_stream_out``       +365.00       none
``other:u_stream_out>u_norm``         +390.14       +398.11
``other:u_seq>u_stream_out``          none          +149.08
``other:u_seq>u_norm``                none          +276.85
====================================  ============  ============

No class fails, so no timing patch was made (review finding L3). The
class into the decision unit, which 2.0 closed at +25.67 ps at sign-off
and the isolation AND lands on, kept +56.77 ps here against 2.0's +64.51
ps at the same stage: the four copies of ``decision_1`` hold the AND's
fan-out as at 1.3.

The tree stage ran twice on this placement. With a trunk buffer at most
100 um from the last and 2.0's match buffer at the root, the trunk had five
buffers (two of them 5 um apart at the root) and the tree's latest
register came at 310.6 ps at SS, 23.5 ps after 2.0's 287.1 ps. With at
most 105 um and no match buffer, it had three, and the latest register
came at 290.2 ps (``flow/fast_lp_settings.tcl`` keeps this). Routing then
stopped at the global route with two gcell edges over capacity (7 tracks
wanted 8) at the north message memory's pin edge, at (115.1 to 116.3,
127.7 to 128.3) um. Of the eight nets there, six joined the lanes' adders
on both sides of the memory (cells at x = 93 to 105 um and in the 5 um of
rows between the north and south memories at x = 137.5 um), and two were
write-data nets of the north and south memories from a driver at 174 um.
The placer had put the tree's root, the centre of the lane registers, at
(127.7, 79.9) um, beside the memory column, where 2.0's stood at (156.1,
50.2) um.

2. Run 53, placed for routes as well
====================================

``global_placement -routability_driven`` (``place_routability``) gave
+30.5 ps at placement and the root at (127.9, 79.8) um, and the global
route then overflowed on one edge (7 tracks, 8 wanted) at the west message
memory's pin edge, at (115.1 to 115.7, 14.3 to 14.8) um. Its nets were the
cost unit's source ring: entries of ``u_cost.g_source[4]`` placed in the
5 um of rows between the west and east memories at x = 138 to 141 um, fed
from x = 76 to 104 um west of the west memory; an address driver of the
west memory in the same rows; a gated clock branch with two leaves there;
and three write-data nets of the west and east memories. Over a message
memory only M6 runs east and west, seven tracks to a gcell.

3. Run 54, the channels between the memories kept free
======================================================

Soft blockages over the channels between the west and east and between
the north and south message memories (``place_channels``, without
``place_routability``) kept global placement out of them. The free area
fell by 2.9%, the minimum feasible density rose from 0.6437 to 0.6629,
and the root went back to (154.9, 49.9) um beside 2.0's. Placement gave
+27.6 ps and the tree +27.1 ps, and the global route overflowed on one
edge among the lanes' adders east of the memories, at (175.0 to 175.6,
53.6 to 54.2) um, with 19 nets on 18 tracks.

4. Run 55, both, and the layout
===============================

Both settings together (``flow/fast_lp_settings.tcl``) placed at +28.6 ps
(hold +19.3 ps), built the tree at 284.7 ps latest at SS, skew 22.2 ps and
29.7 ps with the memories, +28.3 ps, and the global route left no edge
over capacity. The detailed route had no violation; setup was +33.0 ps at
SS and hold -11.7 ps at FF, and the ECO stage (one round) left +32.9 ps
setup, +27.9 ps hold at SS and +6.3 ps at FF, with no slew miss. The
placer's estimate put its top 1% of routes at 0.970 of the target, against
1.094 in run 52.

``make fast-lp-route-headroom`` repeated the global route on this
clock-tree database with a larger share of the tracks taken away, one
session a share (review finding L4):

============  ===========================
Share         Gcell edges over capacity
============  ===========================
0.21          2
0.22          0
0.23          4
0.24          7
0.25          3
0.26          6
============  ===========================

The first overflow at 0.21 gives a margin of 1.27% and a ceiling of 54.6%
(specification, section 13.4), above the starting 54.30%.

On the flow's own parasitics (``eco.spef``), the project's clock check with
2.1's constraint files gave a mean arrival at the registers of 266.1 ps at
SS and 175.4 ps at FF, a latest register at 285.2 ps, skew 31.0 ps (57.9 ps
with the memories) and the worst tree pin at 77.1 ps at SS (the west
message memory's clock gate input) and 48.7 ps at FF (the second trunk
buffer's input).

The settings file then took the utilization ceiling, which changed its
content, so the whole flow ran again from the floorplan; every stage's
figures repeated (placement +28.6 ps, ECO stage +32.9 ps and +6.3 ps).
The placement script's two new settings are unset for every other release,
and laypnr rebuilt 2.0's placed database byte for byte from its grid
database with the changed script at 8 threads.

5. Run 56, trial sign-off
=========================

The whole sign-off run on the layout of run 55 ended in SIGNOFF FAIL with
30 checks passed and only ``record`` failed, since ``runs/signoff.csv`` had
no ``mvr-fast-lp`` row yet (17 min). Its figures: ``power_mw`` 81.953,
setup +37.29 ps at SS, hold +0.87 ps at FF (from ``scan_in[13]`` to
``u_cost.g_source[0].g_stage[7].word[30]``), 46,324 synthesized cells,
3,328 cycles a tile and 3,344 at the worst with stalls. ``make
signoff-checks-2.1`` on a copy of its folder passed: the byte check
against the 1.3 copy, the clock check (below), SLVT 20.75% of 57,062
cells, utilization 54.30% under 54.6%, scan shift through 16 chains, the
four-state check on the RTL, every hand-off check, the path reports equal
to sign-off, and the Liberty report (201 tables at SS and 207 at FF moved
by more than 1 ps against 2.0's).

.. code-block:: text

   clk      registers  func   SS       8718    259.9    271.7    290.7     30.9  pass
   clk      memories   func   SS          7    232.4    247.3    252.0     58.3  pass
   clk      registers  func   FF       8718    170.1    180.9    194.5     24.4  pass
   clk      memories   func   FF          7    141.2    158.4    164.4     53.3  pass
   clk      tree       func   SS      11140     76.9      100  u_msg_mem_w.u_clock_gate.u_icg/CLK       pass
   clk      tree       func   FF      11140     59.6      100  clk_trunk_110985/A                       pass
   clk      tree       shift  SS      11140     76.9      100  u_msg_mem_w.u_clock_gate.u_icg/CLK       pass
   clk      tree       shift  FF      11140     59.6      100  clk_trunk_110985/A                       pass
   clock_tree: PASS (24 checks)

Power by group is in ``doc/release_2.1.rst``, section 3: 81.95 mW against
the forecast's 81.66 mW.

``make fast-lp-clock-limit-mutant`` ran the same clock check with 2.1's
constraint files on release 2.0's layout and sign-off parasitics (review
finding L2), and it failed as it must:

.. code-block:: text

   clk      tree       func   SS      11126    104.7      100  clk_trunk_111476/A                       FAIL (1 pins over)
   clk      tree       func   FF      11126    102.6      100  clk_trunk_111476/A                       FAIL (1 pins over)
   clk      tree       shift  SS      11126    104.7      100  clk_trunk_111476/A                       FAIL (1 pins over)
   clk      tree       shift  FF      11126    102.6      100  clk_trunk_111476/A                       FAIL (1 pins over)
   clock_tree: FAIL (4 of 24 checks)

``make fast-lp-same-source`` passed (56 files compared, 0 faults), and
``make fast-lp-same-source-mutant`` passed because the check failed on a
copy with ``tests/cases/lp_override_bit.patch``: ``rtl/mvr_decide.v
differs``. The project's equivalence check of the placed netlist against
the RTL (``make fast-lp-equiv``) passed in 21 s, the early sign-off on the
placed DEF passed in 2 min 34 s at 8 threads, and the placed-design checks
passed once the floorplan check's scan tracer followed the chains through
up to 12 buffer levels: it had stopped chain 5 after 521 of 582 flops,
where placement's repair had put seven inverters and buffers between a
cost-unit flop and the next scan input.

The four-state check of the control outputs, run on the final netlist
with the memory models and the kit's cell models (LVT and SLVT models
written from the RVT ones by suffix), passed with no X or Z in 5,864
``clk`` and 1,041 ``apb_clk`` cycles, and failed on a copy of the netlist
whose ``m_axis_tvalid`` buffer drives another net (14,401 cycles with X or
Z, no beat out). ``make checks-fast-lp`` runs both.

6. Run 57, record
=================

``signoff run signoff/mvr_fast_lp.toml --record`` on the same layout (17
min 4 s, ``-j 8``):

.. code-block:: text

   figures: bench_tile_cycles=3328 bench_overrides_lambda_0=0 bench_overrides_lambda_255=215
     synth_cells=46324 die_area_um2=30311 core_area_um2=28796 cell_area_um2=8438.6
     wire_length_um=5.1481e+05 power_mw=81.953 period_ns=0.833 setup_slack_ns=0.03729
     hold_slack_ns=0.000868 timed_endpoints=37988 exceptions=20 excepted_endpoints=1248
     max_delays_ns=5.833
   SIGNOFF PASS mvr-fast-lp: 30 passed; not applicable: antenna, levels, faults, record

It wrote the ``mvr-fast-lp`` rows of ``runs/signoff.csv``. Coverage was
100% of lines and 98.7% of branches, mutants 100% and 95% (the control
mutant ``u_seq.is_decision`` survives, as in every release), all twelve
bench runs and gate-level runs passed, ``rtl`` proved 7,956 of 8,880
registers' next states and left 924 compare points to 64 random runs of
20,000 cycles with no difference, ``equiv`` proved all 8,880, and
``frozen`` found no change of pins, pin order or outline against the
rebuilt 2.0 DEF. The LEF and pin order equal 2.0's byte for byte.

7. Run 58, release
==================

Two code changes followed run 57: the floorplan check's scan tracer
(above) and the four-state check on the final netlist, both in the
project's checks, neither an input of the layout or of sign-off. Commit
``9d47cdc`` is the release commit. ``signoff run signoff/mvr_fast_lp.toml
--release`` on it (16 min 56 s, ``-j 8``, beside a CI run at the lowest
priority):

.. code-block:: text

   figures: bench_tile_cycles=3328 bench_overrides_lambda_0=0 bench_overrides_lambda_255=215
     synth_cells=46324 die_area_um2=30311 core_area_um2=28796 cell_area_um2=8438.6
     wire_length_um=5.1481e+05 power_mw=81.953 period_ns=0.833 setup_slack_ns=0.03729
     hold_slack_ns=0.000868 timed_endpoints=37988 exceptions=20 excepted_endpoints=1248
     max_delays_ns=5.833
   SIGNOFF PASS mvr-fast-lp: 31 passed; not applicable: antenna, levels, faults

Nothing was open: the lock, the committed views (``rebuilt``), the frozen
pins, pin order and outline against the rebuilt 2.0 DEF, the goals and the
record all passed. A first ``--release`` run on ``03cc2d9`` was stopped
after its first checks when the four-state check on the netlist was
added.

8. Run 59, make signoff from a fresh clone
==========================================

``make signoff`` ran in a fresh clone of the release commit ``9d47cdc``
with an empty environment (``env -i PATH=... HOME=``) and ``build/`` a link
to an empty folder. It made the patched copies once, built the layouts in
two lanes side by side, then signed off the six releases one at a time,
each release's checks beside the next run (review finding L5). It ended
with exit 0 after 9,720 s (2 hours 42 minutes); run 50 took 170 minutes
for five releases one after another. The steps and their times
(``build/signoff_log``):

======================  ==========  =====================================================
Step                    Time (s)    Result
======================  ==========  =====================================================
shared copies           29          passed
layouts, lane A         1,003       1.0 at 4 threads, the 1.1 and 1.2 ECOs
layouts, lane B         1,053       2.0, 1.3 and 2.1 at 8 threads
run-1.0                 1,042       SIGNOFF PASS mvr: 30 passed
checks-1.0              1,016       passed
run-1.1                 1,163       SIGNOFF PASS mvr-eco: 31 passed
checks-1.1              1,002       passed
run-1.2                 1,086       SIGNOFF PASS mvr-metal: 31 passed
checks-1.2              1,016       passed
run-2.0                 1,113       SIGNOFF PASS mvr-fast: 31 passed
checks-2.0              1,151       passed
run-1.3                 1,290       SIGNOFF PASS mvr-lp: 31 passed
checks-1.3              1,828       passed, the proofs against 1.2 among them
run-2.1                 1,180       SIGNOFF PASS mvr-fast-lp: 31 passed
checks-2.1              1,116       passed
======================  ==========  =====================================================

Each run compared its final DEF with ``signoff/released.sha256`` first,
and all six were equal. Every project check passed on all six layouts
(clock tree, SLVT share, utilization, scan shift of 16 chains, four-state
check, every hand-off check, path reports equal to sign-off). For 2.1 the
byte check against the 1.3 copy passed (56 files), the clock check with
2.1's files gave the figures of run 56 (mean 271.7 ps at SS and 180.9 ps
at FF, worst tree pin 76.9 ps at SS and 59.6 ps at FF), the four-state
check passed on the RTL and on the final netlist, and the two cases that
must fail did: the four-state run on the cut netlist (``xcheck: FAIL``)
and the clock check with 2.1's files on 2.0's parasitics
(``clock_tree: FAIL (4 of 24 checks)``). Those two FAIL lines in the log
are these expected failures, each followed by its PASS line. checks-1.3
outlasted run-2.1, so checks-2.1 started 11 minutes after run-2.1 ended.
