.. ===========================================================================
.. 016_release_3.0.rst  Layout and sign-off runs of the 1.25 GHz grade
.. ===========================================================================

======================================
Runs 60 to 68: release 3.0
======================================

Release 3.0 is the 1.25 GHz grade: the 1.3 sources (the 1.2 RTL with
``lp/power.patch``), built again from synthesis to routing at 800 ps on
the 2.1 floorplan (``flow/mvr_1250.mk``) and signed off by
``signoff/mvr_1250.toml``. Each layout run below is the flow at 8 threads,
and each sign-off run a whole run at ``-j 8``, unless it says otherwise.
Classes at the tree stage come from ``make report-paths-tree`` on the
clock-tree database (nets estimated from placement, clocks propagated
through the built tree and the memory taps) and ``checks/class_table.py``,
which adds each class's offset between 2.1's tree stage and 2.1's
sign-off (runs 55 and 56, the released 2.1 databases) to 3.0's tree-stage
figure (design review, S4). The mean clock arrival comes from the
project's clock check, on the flow's parasitics (``eco.spef``) or on
sign-off's.

1. Run 60, first layout to the global route, 2.1's settings
===========================================================

The copy (``build/mvr_1250/src``, equal to 1.3's but for the period,
``make g1250-same-source``) was synthesized at 800 ps from the shared
constraint file: 46,941 cells, 8,873 of them registers, and 6,933.6 um2 of
cells, a starting utilization of 54.49% on the 2.1 core (2.1: 6,881.0 um2,
54.30%), 0.76% more cells, not the 2.5% that the review feared (S1).
Synthesis's estimate named an ``s_axis_tuser`` input path as its latest
(``FLOW-046``), as at 2.1. Placement on 2.1's floorplan and settings gave
+18.6 ps setup and +19.3 ps hold with ideal clocks (53,883 cells, 8,070.0
um2; 2.1's run 55: +28.6 ps).

The tree builder put a root buffer (``BUFx16f``) alone behind the trunk's
last buffer at the same place, one stage more than 2.1's tree: 839 clock
buffers, depth 8 to 9, latency 294.0 to 313.0 ps at SS (2.1: 269.1 to
290.0 ps, depth 8), insertion 306.4 ps, skew 18.9 ps and 28.1 ps with the
memories, setup +24.5 ps. At the tree stage every class passed once 2.1's
offsets were added, the worst +17.41 ps raw (``u_cost>u_cost``) and
+32.15 ps judged (``u_cost>g_lane``). The global route then overflowed by
one track on five gcell edges of M6 over the west message memory, next to
its pin edge, at (115.14 to 117.99, 14.82 to 15.39) um: eight nets on seven
tracks, six of them between repair buffers west of the memory pair and in
the 5 um of rows between the west and east memories, one to a cost-unit
register east of the pair, and two write-data nets of the west and east
memories. More rounds of the global route (100 and 300) left the same five
edges.

2. Run 61, the extra stage taken out by script
==============================================

Two ways of taking the extra stage out were tried at the tree stage, each
stopped there:

- The root buffer out, its loads on the root net: the north message
  memory's clock then came 16.9 ps (SS) after its earliest feeder's even
  tapped on the root net, which the flow does not allow, and the stage
  stopped.
- The trunk's last buffer out, so that the trunk drove the root buffer:
  insertion 285.7 ps, but the east message memory took its tap on the
  trunk net, whose pins lie along the trunk, and came 98.6 ps before its
  feeders, 113.7 ps of skew with the memories. With the trunk net reached
  only by climbing, the memories' leads were 3.3 to 15.4 ps and the skew
  28.1 ps, insertion 285.5 ps, and the tree stage read a mean of 274.5 ps
  at SS, against 272.8 ps for 2.1's tree stage.

Neither was kept. On that tree, the LVT cell of the 249 clock gates took
the tree stage's mean 8.3 ps earlier and the SLVT cell 13.1 ps.

3. Run 62, LVT clock gates
==========================

With the clock gates given ``ICGx1_ASAP7_75t_L`` before the tree
(``clock_gate_master``), the builder drove three first branches from the
trunk, as for 2.1: 846 clock buffers, latency 260.4 to 277.7 ps, insertion
281.6 ps, skew 24.9 ps and 37.5 ps with the memories, and a tree-stage mean
of 269.1 ps at SS. The classes judged at the tree stage (2.1 offsets
added) all passed, the worst ``u_cost>g_lane`` at +8.43 ps, the lanes at
+13.96 ps and the cost unit's ring at +24.02 ps. The global route
overflowed on the same five edges. Counted on the tree database, 163
cells stood in the channel between the west and east message memories,
116 of them repair buffers (2.1: 109 and 74), and 418 nets spanned the west
memory (2.1: 331), 125 of them with a pin in that channel (2.1: 71).

4. Run 63, channels closed to placement's repair
================================================

For the rest of the placement stage the two channels became hard
blockages (``place_channels_closed``). Placement gave +19.4 ps and +19.3 ps
(53,887 cells, 8,072.6 um2), the channel held 109 cells at the tree stage,
88 of them repair buffers added by the tree stage's repair, and the
global route left no edge over capacity. The tree: insertion 277.2 ps,
skew 20.0 ps and 30.3 ps with the memories, setup +15.3 ps, tree-stage
mean 266.5 ps at SS. ``make g1250-route-headroom`` on this tree database
found the first overflow at 0.21 (two edges). Detailed routing had no
violation; the ECO stage (one round) left +20.9 ps setup, +28.8 ps hold at
SS and +10.2 ps at FF.

``signoff run signoff/mvr_1250.toml --record`` on it ended in SIGNOFF PASS
(30 passed; 17 min): ``power_mw`` 85.181, setup +29.49 ps, hold +9.76 ps.
The clock check then read the mean at the registers far from the
reference:

.. code-block:: text

   on the flow's parasitics
   clk      registers  func   SS       8718    244.6    255.1    272.1     27.4  FAIL (mean -11.7 ps from 266.8)
   clk      registers  func   FF       8718    159.6    170.8    185.4     25.8  FAIL (mean -8.2 ps from 179.0)
   on sign-off's parasitics
   clk      registers  func   SS       8718    247.4    257.6    274.6     27.2  FAIL (mean -9.2 ps from 266.8)
   clk      registers  func   FF       8718    161.9    173.4    188.3     26.4  FAIL (mean -5.6 ps from 179.0)
   clk      tree       func   SS      10930     90.8      100  u_msg_mem_n.u_clock_gate.u_icg/CLK       pass

The tree stage had read 266.5 ps, so the tree stage's estimate is no
guide to the mean at this step (it read 2.1 within 1.1 ps), and the offset
from the flow's extraction to sign-off's was +2.5 ps at SS and +2.6 ps at
FF, against 2.1's +5.6 and +5.5 ps. The record of this run was replaced by
run 66's.

On this routed layout and its sign-off parasitics, swapping trunk buffers
to their LVT cell (the same size) gave these means at the registers:

======================  ==========  ==========
Trunk buffers in LVT    SS (ps)     FF (ps)
======================  ==========  ==========
none                    257.60      173.40
first                   261.62      174.59
second                  263.24      175.35
first and second        267.33      176.55
second and third        268.53      177.23
all three               272.63      178.43
======================  ==========  ==========

The second and third buffers put both corners nearest the middle of the
window (+1.7 and -1.8 ps), and the worst slew at the trunk nets' loads
rose from 56.2 to 58.5 ps.

5. Run 64, first trunk buffer in LVT before the tree
====================================================

Given the first trunk buffer's LVT cell when the trunk was built, the tree
stage read latencies of 267.5 to 286.0 ps (run 63: 263.6 to 282.8), as
foreseen, but its repair then placed differently and the global route
overflowed by one track on one gcell edge among the lanes' logic, at
(161.88 to 162.45, 79.23 to 79.80) um, 20 nets on 19 tracks. It was
stopped there.

6. Run 65, trunk cells swapped after the tree, the layout
=========================================================

The flow swaps the trunk's second and third buffers to their LVT cell once
the tree and its repair stand (``trunk_cell_swaps``), so placement, tree
and repair are those of run 63. Tree stage: insertion 288.9 ps, skew 19.5
ps and 30.3 ps with the memories. The global route left no edge over
capacity, detailed routing no violation, and the ECO stage (one round)
+21.6 ps setup, +28.9 ps hold at SS and +10.1 ps at FF, with no slew miss.
After the settings' comments were edited the whole flow ran again from
the floorplan and gave the same final DEF (SHA-256 ``b13d292b...``).

``make g1250-route-headroom`` on this tree database:

============  ===========================
Share         Gcell edges over capacity
============  ===========================
0.21          0
0.22          0
0.23          4
0.24          8
0.25          0
0.26          6
============  ===========================

The first overflow at 0.23 gives a margin of 3.9% and a ceiling of 55.4%,
so 2.1's 54.6% stays the ceiling (specification, section 14.4).

The classes at the tree stage, judged with 2.1's offsets (``make
report-paths-tree``, ``checks/class_table.py``; the full table of 46
classes is in the build's ``tree_1250/paths``), the worst ten:

.. code-block:: text

   class                          2.1 tree  2.1 sign-off   offset  3.0 tree  3.0 judged
   all                              +20.39        +37.29   +16.90     +5.72      +22.63
   other:u_cost>g_lane              +31.55        +37.29    +5.74    +22.25      +27.99
   lane                             +31.11        +42.00   +10.89    +24.90      +35.79
   other:u_seq>u_cost              +160.83       +154.00    -6.83    +45.05      +38.22
   sram_write                       +23.62        +67.94   +44.32     +5.72      +50.04
   named:decision_sum               +39.13        +54.66   +15.53    +36.95      +52.48
   other:u_decide>u_decide          +28.50        +44.25   +15.75    +36.95      +52.70
   other:u_cost>u_cost              +20.39        +43.24   +22.85    +30.42      +53.27
   other:u_cost>u_decide            +44.85        +63.41   +18.56    +35.90      +54.46
   other:u_seq>u_seq                +54.73        +60.88    +6.15    +50.12      +56.27
   class_table: 46 classes, 0 judged below zero

7. Run 66, record
=================

``signoff run signoff/mvr_1250.toml --record`` on the layout of run 65
(``-j 8``):

.. code-block:: text

   figures: bench_tile_cycles=3328 bench_overrides_lambda_0=0 bench_overrides_lambda_255=215
     synth_cells=46934 die_area_um2=30311 core_area_um2=28796 cell_area_um2=8508
     wire_length_um=5.0201e+05 power_mw=85.184 period_ns=0.8 setup_slack_ns=0.028359
     hold_slack_ns=0.009281 timed_endpoints=37988 exceptions=20 excepted_endpoints=1248
     max_delays_ns=5.8
   SIGNOFF PASS mvr-1250: 30 passed; not applicable: antenna, levels, faults, record

It wrote the ``mvr-1250`` rows of ``runs/signoff.csv``. Setup at SS was
+28.36 ps (``u_cost.g_target[0].capture[19]`` to ``g_lane[1]``), hold
+27.9 ps at SS and +9.28 ps at FF (``u_cost.quintuple[10]`` to a lane
register's scan input). Coverage was 100% of lines and 98.7% of branches,
mutants 100% and 95% (the control mutant ``u_seq.is_decision`` survives,
as in every release), all bench and gate-level runs passed, ``rtl`` proved
7,969 of 8,880 registers' next states and left 911 compare points to 64
random runs of 20,000 cycles with no difference, ``equiv`` proved all
8,880, ``frozen`` found no change of pins, pin order or outline against
the rebuilt 2.1 DEF, and the committed views equalled the rebuilt ones.
The LEF and pin order equal 2.1's byte for byte. Static IR drop was 1.40%
on VDD and 1.28% on VSS.

8. Run 67, release
==================

Commit ``dcb10ae`` is the release commit. ``signoff run
signoff/mvr_1250.toml --release`` on it (``-j 8``), with the documents of
the working tree set aside, gave the same figures:

.. code-block:: text

   SIGNOFF PASS mvr-1250: 31 passed; not applicable: antenna, levels, faults

Nothing was open: the lock, the committed views (``rebuilt``), the frozen
pins, pin order and outline against the rebuilt 2.1 DEF, the goals and the
record all passed.

The project's checks on its parasitics (``make checks-1250``, ``make
check-port-reference``):

.. code-block:: text

   clk      registers  func   SS       8718    256.8    268.0    284.8     28.0  pass
   clk      memories   func   SS          7    222.7    243.2    255.8     62.1  pass
   clk      registers  func   FF       8718    165.1    176.7    191.3     26.1  pass
   clk      memories   func   FF          7    134.5    155.4    168.3     56.8  pass
   clk      tree       func   SS      10930     88.7      100  u_msg_mem_n.u_clock_gate.u_icg/CLK       pass
   clk      tree       func   FF      10930     57.8      100  clkbuf_leaf_7_clk_trunk_011774/A         pass
   clock_tree: PASS (24 checks)
   slvt share 20.85% of 58042 cells, limit 35.0%  pass
   utilization  54.49%, ceiling 54.6%  pass
   scan_shift: PASS (16 chains)
   xcheck: PASS
   port_reference: PASS func SS worst setup 44.38 ps at m_axis_tdata[18], worst hold 41.50 ps at apb_pwdata[15], 241 ports timed, reference 266.8 ps
   port_reference: PASS func FF worst setup 153.42 ps at m_axis_tdata[51], worst hold 10.37 ps at apb_pwdata[1], 241 ports timed, reference 179.0 ps
   port_reference: PASS shift SS worst setup 2404.49 ps at apb_paddr[11], worst hold 41.50 ps at apb_pwdata[15], 241 ports timed, reference 266.8 ps
   port_reference: PASS shift FF worst setup 2631.77 ps at m_axis_tvalid, worst hold 10.37 ps at apb_pwdata[1], 241 ports timed, reference 179.0 ps

The mean lies +1.2 ps (SS) and -2.3 ps (FF) from the reference; the trunk
swap had been judged on run 63's layout at +1.7 and -1.8 ps, and the
tree's repair placed the same, so the difference comes from the ECO
stage's and routing's small changes. Power by group is in
``doc/release_3.0.rst``, section 3.

The port-slack check on the other releases' layouts and sign-off
parasitics (``make port-reference-1.3``, ``-2.0``, ``-2.1``):

.. code-block:: text

   1.3 port_reference: PASS func FF worst setup 259.37 ps at s_axis_tuser[2], worst hold 6.28 ps at scan_in[10], ...
   2.0 port_reference: PASS func FF worst setup 175.01 ps at m_axis_tdata[60], worst hold 9.42 ps at apb_pwrite, ...
   2.1 port_reference: FAIL func FF worst setup 187.21 ps at m_axis_tdata[53], worst hold -1.03 ps at scan_in[13], ...
   2.1 port_reference: FAIL shift FF worst setup 2621.37 ps at m_axis_tvalid, worst hold -1.03 ps at scan_in[13], ...
   port-reference-2.1: PASS (the check failed on 2.1's views at scan_in[13] at FF, the miss listed in signoff/pending)

A first version of the check counted the neighbours' edge at the
reference with no spread, which gave 2.1 +12.3 ps at ``scan_in[13]``:
sign-off launches a port's hold from the early arrival at its reference
register (167.6 ps for 2.1 at FF, a mean of 180.9 ps), so the check now
keeps that register's early and late spread about the reference.

The report scripts of this release fail on a bad input as they must:
``checks/class_table.py`` stopped with ``class_table: FAIL (no summary
...)`` on a missing folder and ``FAIL (... line 1: no slack in
'notanumber')`` on a summary line whose slack does not parse; the
port-slack check failed on 2.1's layout (above); ``make
g1250-same-source-mutant`` passed because the byte check failed on a copy
with ``tests/cases/lp_override_bit.patch`` (``rtl/mvr_decide.v differs``);
and the four-state run on 3.0's netlist with ``m_axis_tvalid`` cut failed
(14,401 cycles with X or Z, no beat out) while the run on the final
netlist passed (5,864 ``clk`` and 1,041 ``apb_clk`` cycles, 256 of 256
beats). The hand-off checks passed on every view (LEF, pins, netlist, both
SPEF, SDC, both Liberty models, the top-level model check), the Liberty
report found 211 tables at SS and 219 at FF that moved by more than 1 ps
against 2.1's, and the path reports equalled sign-off's worst slacks in
both modes and corners.


9. Run 68, make signoff from a fresh clone
==========================================

``make signoff`` ran in a fresh clone of the release commit ``dcb10ae``
with an empty environment (``env -i PATH=... HOME=``) and ``build/`` a link
to an empty folder, after the CI run of the same commit had ended. It made
the patched copies once, built the layouts in two lanes side by side (3.0
after 2.1 in lane B), then signed off the seven releases one at a time,
each release's checks beside the next run. It ended with exit 0 after 13,525 s (3 hours 45 minutes)
(17 of 17 steps passed, 7 releases); run 59 took 9,720 s for six. The
steps and their times (``build/signoff_log``):

===============  ========  ======================================
Step             Time (s)  Result
===============  ========  ======================================
shared copies    48        passed
layouts, lane A  1,072     1.0 at 4 threads, the 1.1 and 1.2 ECOs
layouts, lane B  1,580     2.0, 1.3, 2.1 and 3.0 at 8 threads
run-1.0          1,205     SIGNOFF PASS mvr: 30 passed
checks-1.0       1,032     passed
run-1.1          1,146     SIGNOFF PASS mvr-eco: 31 passed
checks-1.1       1,003     passed
run-1.2          1,065     SIGNOFF PASS mvr-metal: 31 passed
checks-1.2       988       passed
run-2.0          1,067     SIGNOFF PASS mvr-fast: 31 passed
run-1.3          1,071     SIGNOFF PASS mvr-lp: 31 passed
checks-2.0       1,513     passed
run-2.1          1,133     SIGNOFF PASS mvr-fast-lp: 31 passed
checks-1.3       2,357     passed
run-3.0          1,194     SIGNOFF PASS mvr-1250: 31 passed
checks-2.1       1,841     passed
checks-3.0       1,702     passed
===============  ========  ======================================

Each run compared its final DEF with ``signoff/released.sha256`` first,
and all seven were equal. Every project check passed on all seven layouts
or failed as it must: the port-slack check on 2.1 failed at
``scan_in[13]`` at FF as listed (``port-reference-2.1: PASS``), the
four-state runs on the cut netlists of 2.1 and 3.0 failed, the clock check
with 2.1's files failed on 2.0's tree, each followed by its PASS line,
and the byte checks of 2.1 and 3.0 against the 1.3 copy passed (their
runs on a changed copy are in CI). checks-1.3 (with 1.3's proofs)
outlasted run-2.1, so checks-2.1 and run-3.0 started only when it ended,
and checks-3.0 ran alone at the end.