.. ===========================================================================
.. 017_release_3.1.rst  Layout and sign-off runs of release 3.1
.. ===========================================================================

======================================
Runs 69 to 76: release 3.1
======================================

Release 3.1 is release 3.0 with the APB reset mended at the crossing
(``eco/apb_reset.patch``, specification, section 15), built again from
synthesis to routing at 800 ps with 3.0's flow and settings and signed off
by ``signoff/mvr_1250.toml``. Each layout run is the flow at 8 threads,
and each sign-off run a whole run at ``-j 8``, unless it says otherwise.
The mean clock arrival comes from the project's clock check on sign-off's
parasitics.

1. Run 69, first layout with 3.0's settings
===========================================

Synthesis gave 46,510 cells, 8,874 of them registers (3.0: 46,941 and
8,873). Placement gave +25.7 ps setup and +19.8 ps hold with ideal clocks.
The tree builder put its root buffer (``clkbuf_0``, ``BUFx16f``) alone
behind the trunk's last buffer again, with the LVT clock gates of 3.0:
depth 9 to 10, latency 279.0 to 298.0 ps at SS at the tree stage. A
rebuild of 3.0 from ``dcb10ae`` to the tree stage gave depth 8 to 10 and
263.6 to 282.8 ps, with the trunk's end driving six loads. The root buffer
stood at (103.6, 54.3) um, 52 um west of the trunk's end at (155.2, 54.5)
um, between the trunk's end and two of its three branches, at (51.3, 54.0)
and (51.3, 82.6) um. The global route left no edge over capacity, detailed
routing no violation, and the ECO stage gave +21.6 ps setup, +23.2 ps hold
at SS and +7.6 ps at FF.

A whole sign-off run on it (``--out`` of its own) ended in SIGNOFF FAIL
with 28 passed:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed
           fail unlisted/func: 22 crossings with no [[crossing]] entry: apb_rst_n
           (asynchronous) to u_apb.weights[9] (apb_clk).
   FAIL  rebuilt      2 of 5 items passed
   FAIL  record       16 of 18 items passed
           fail excepted_endpoints: 1294, recorded as 1248 (within 0.02)
           fail wire_length_um: 5.1658e+05, recorded as 5.0201e+05 (within 1e+04)

The crossings are the mend's own paths from the pin to the APB write
enables, which the configuration then listed with their reason (scheme
``other``); the views of 3.1 were not yet committed; the record held 3.0's
figures. Power was 85.67 mW, setup +28.1 ps, hold +17.3 ps at SS and +2.6
ps at FF. The clock check failed on the mean:

.. code-block:: text

   clk      registers  func   SS       8718    275.8    286.6    300.2     24.3  FAIL (mean 19.8 ps from 266.8)
   clk      registers  func   FF       8718    180.1    190.0    201.9     21.9  FAIL (mean 11.0 ps from 179.0)

On the flow's parasitics the same check read 278.9 and 183.2 ps, so the
offset from the flow's extraction to sign-off's was +7.7 and +6.8 ps (3.0:
+2.5 and +2.6 ps). The bench, coverage (100% of lines, 98.7% of branches),
mutants, gate-level runs and every layout check passed.

2. Run 70, the root buffer taken out
====================================

With the root buffer taken out after the tree and its three branches on the
trunk's end, the memory taps stopped the stage:

.. code-block:: text

   cts: root buffer clkbuf_0_clk_trunk_011431 taken out, its 3 loads on clk_trunk_011431
   Error: cts.tcl, 410 cts: the clock of u_msg_mem_n.u_ram comes after its earliest feeder

On a copy of the stage that reported every step of the climb, the north
and west message memories' leads on their branch nets were -10.7 and -6.7
ps at SS, where run 69 had +5.9 and +9.7 ps, while the other memories'
leads were unchanged: the trunk's end, east of the branches, reached the
three branches up to 16 ps apart.

3. Run 71, the trunk's last buffer taken out
============================================

With the trunk's last buffer taken out instead and the root buffer driven
by the trunk's second buffer, the tree below stayed as built. The east
message memory's nearest tree net was then the trunk net itself, next to
the trunk's second buffer, and its clock came 95.1 ps before its feeders',
109.8 ps of skew with the memories (budget 80 ps). The stage was stopped
there. As in 3.0's run 61, the taps then reached the trunk net only by
climbing.

4. Run 72, the layout without trunk swaps
=========================================

Tree stage: insertion 271.6 ps (run 69: 302.7 ps), skew 21.1 ps and 31.6
ps with the memories, every memory's lead as in run 69. The global route
left no edge over capacity and detailed routing no violation; the ECO stage
gave +14.0 ps setup, +15.8 ps hold at SS and +5.9 ps at FF. Sign-off's
extraction alone (``--only parasitics``) and the clock check on it read
the mean at 255.7 ps at SS and 171.9 ps at FF, 11.1 and 7.1 ps before the
reference. On that layout and those parasitics, a copy of the clock check
timed 221 registers with the trunk's two buffers and the root buffer each
given its SLVT, LVT or RVT cell (27 sets). The following table gives the
sets nearest the middle of the window, as the shift of the mean from the
layout without swaps.

=======================================  ============  ============
Cells (trunk 1, trunk 2, root buffer)    SS (ps)       FF (ps)
=======================================  ============  ============
SLVT, LVT, LVT                           +11.81        +4.16
LVT, LVT, SLVT                           +10.07        +3.35
SLVT, SLVT, RVT                          +15.34        +6.07
LVT, LVT, LVT                            +15.89        +5.36
SLVT, RVT, SLVT                          +16.64        +7.21
=======================================  ============  ============

5. Run 73, LVT second trunk buffer and root buffer
==================================================

With the second trunk buffer and the root buffer in LVT (the same
``trunk_cell_swaps`` as 3.0's, the root buffer now counted in the last
buffer's place), the route left no overflow or violation, and the ECO stage
gave +16.2 ps setup, +13.3 ps hold at SS and +5.5 ps at FF.
``signoff run signoff/mvr_1250.toml --record`` on it ended in SIGNOFF FAIL
with 29 passed, failing only ``slack``:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.001331 ns (at least 0), s_axis_tdata[0] to
           u_stream_in.g_slice[0].half[0]$_DFF_P_/D; 3 of 18876 endpoints miss,
           by 0.002691 ns in all

The flow's extraction had left that path at +5.5 ps with the ECO stage's
hold margin of 5 ps. Sign-off's capture clock came 4.4 ps later (184.9
against 180.5 ps at FF) and its reference register 0.9 ps earlier. The mean
read 265.9 ps at SS and 174.7 ps at FF, 1.6 and 1.4 ps under the forecast
of run 72 and 0.7 ps inside the window at FF. Power was 85.63 mW, setup
+26.4 ps; every other check passed, gate-level runs and mutants with the
new tests among them.

6. Run 74, RVT root buffer and a hold margin of 10 ps, record
=============================================================

The root buffer took its RVT cell instead (forecast on run 72's parasitics
+15.34 and +6.07 ps), and the ECO stage aimed at 10 ps of hold slack
(``eco_hold_margin``), since sign-off had read that port path 6.8 ps under
the flow's extraction. Tree stage and route as in run 73, no overflow or
violation; the ECO stage gave +14.8 ps setup, +29.0 ps hold at SS and +10.4
ps at FF. After the settings' and the tree script's comments were edited,
the flow ran again from the floorplan and gave the same final DEF (SHA-256
``76ffd107...``). ``signoff run signoff/mvr_1250.toml --record``:

.. code-block:: text

   figures: bench_tile_cycles=3328 bench_overrides_lambda_0=0 bench_overrides_lambda_255=215
     synth_cells=46503 die_area_um2=30311 core_area_um2=28796 cell_area_um2=8434.5
     wire_length_um=5.1696e+05 power_mw=85.677 period_ns=0.8 setup_slack_ns=0.025621
     hold_slack_ns=0.007182 timed_endpoints=37992 exceptions=20 excepted_endpoints=1294
     max_delays_ns=5.8
   SIGNOFF PASS mvr-1250: 30 passed; not applicable: antenna, levels, faults, record

It wrote the ``mvr-1250`` rows of ``runs/signoff.csv`` over 3.0's. Setup at
SS was +25.6 ps (``u_cost.g_target[1].capture[17]`` to ``g_lane[3]``),
hold +21.9 ps at SS and +7.2 ps at FF (``s_axis_tdata[4]`` into the
loader's first slice). Coverage was 100% of lines and 98.7% of branches,
mutants 100% and 95% (``u_seq.is_decision`` survives, as in every
release), the bench with the new tests and the 24 gate-level runs passed,
``rtl`` left 915 compare points to 20,000 random cycles, ``crossings``
took the 22 listed crossings of the mend on their reason, and IR drop was
1.21% on VDD and 1.53% on VSS. The project's checks on its parasitics
(``make signoff-checks-3.1``):

.. code-block:: text

   clk      registers  func   SS       8718    260.1    270.2    285.1     25.1  pass
   clk      memories   func   SS          7    246.0    251.3    258.1     39.1  pass
   clk      registers  func   FF       8718    167.5    176.9    189.1     21.6  pass
   clk      tree       func   SS      11056     66.0      100  clkbuf_leaf_2__009753_/A                 pass
   slvt share 21.38% of 56922 cells, limit 35.0%  pass
   utilization  54.40%, ceiling 54.6%  pass
   scan_shift: PASS (16 chains)
   same_source: PASS (50 files compared, 6 patched, 0 faults, build/mvr_1250/src against build/mvr_lp/src)
   g1250-bench-unmended: PASS (the tests of the mend failed without it)
   port_reference: PASS func SS worst setup 30.59 ps at m_axis_tdata[16], worst hold 18.51 ps at s_axis_tdata[4], 241 ports timed, reference 266.8 ps
   port_reference: PASS func FF worst setup 159.52 ps at m_axis_tready, worst hold 9.26 ps at s_axis_tdata[4], 241 ports timed, reference 179.0 ps
     miss: apb_rst_n setup rise: model slack 4588.36 ps, block 4551.10 ps (+37.26)
   handoff-liberty ss: FAIL, 2 misses
     miss: apb_rst_n setup rise: model slack 4807.23 ps, block 4782.61 ps (+24.62)
   handoff-liberty ff: FAIL, 2 misses

Every check passed but the hand-off Liberty check, which holds each port's
slack through the model within 5 ps of the block's. The model gives the
setup from ``apb_rst_n`` 37.26 ps (SS) and 24.62 ps (FF) more slack than
the block, on some 4.55 ns. Before the mend that pin reached only the reset
synchronizers and the port handshakes. Its paths now reach the APB write
enables, and their bound of one ``apb_clk`` period counts without the
capture clock's latency (``-ignore_clock_latency``), which a setup arc of
the model, relative to its clock pin, cannot carry; the miss is about that
latency (39.2 to 44.3 ps at SS in the check's timing). This cause is
reasoned, not traced pin by pin. The miss stands in ``signoff/pending``, and
``make signoff-checks-3.1`` stops at it; the checks after it (hand-off top
level, four-state on the netlist and its cut copy, port slack, path
reports, Liberty arcs) were run one by one and passed.

The following table gives the figures before and after the changes of
runs 70 to 74, on sign-off's parasitics.

===========================  ==============  ==============  ==============
Figure                       Run 69          Run 73          Run 74
===========================  ==============  ==============  ==============
Trunk and root buffers       3 and 1         2 and 1         2 and 1
Mean at SS, FF (ps)          286.6, 190.0    265.9, 174.7    270.2, 176.9
Against the reference (ps)   +19.8, +11.0    -0.9, -4.3      +3.4, -2.1
Setup at SS (ps)             +28.1           +26.4           +25.6
Hold at FF (ps)              +2.6            -1.3            +7.2
Power (mW)                   85.67           85.63           85.68
===========================  ==============  ==============  ==============

7. Run 75, release
==================

Commit ``9e74d52`` is the release commit. ``signoff run
signoff/mvr_1250.toml --release`` ran on it in a clone of that commit,
whose ``build/`` led to the working checkout's build folder, with an
``--out`` of its own (``-j 8``, beside the project's checks at 4 threads):

.. code-block:: text

   figures: bench_tile_cycles=3328 bench_overrides_lambda_0=0 bench_overrides_lambda_255=215
     synth_cells=46503 die_area_um2=30311 core_area_um2=28796 cell_area_um2=8434.5
     wire_length_um=5.1696e+05 power_mw=85.677 period_ns=0.8 setup_slack_ns=0.025621
     hold_slack_ns=0.007182 timed_endpoints=37992 exceptions=20 excepted_endpoints=1294
     max_delays_ns=5.8
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mvr-1250: 31 passed; not applicable: antenna, levels, faults

The figures equal run 74's, and nothing was open.

8. Run 76, the release's sign-off from a fresh clone
====================================================

``make signoff-3.1`` ran in a fresh clone of ``20ad527``, in an empty
environment but for the kit and tool locations that ``.ci/run`` also sets,
with ``build/`` a link to an empty folder, beside the project's other runs.
It rebuilt the 3.1 and 2.1 layouts from the RTL, and both final DEFs
equalled their SHA-256 (3.1: ``76ffd107...``). Its sign-off run then failed
the bench, the gate-level runs, coverage, mutants and power: the copy's
bench reads its cases from the 1.2 copy (``build/mvr_metal/src``), which
only ``make signoff``'s shared step and CI had built. ``d17384c`` makes the
sign-off run and ``g1250-bench`` build that copy. ``make signoff-3.1`` in
the same clone on ``d17384c``, with the layouts as built, took about 1,700 s:

.. code-block:: text

   build/mvr_1250/final/mvr.def: OK
   SIGNOFF PASS mvr-1250: 31 passed; not applicable: antenna, levels, faults

The project's checks after it (byte check, the tests of the mend without
it, clock tree, SLVT, utilization, scan shift, four-state, the hand-off
views) passed until the hand-off Liberty check, which failed with the
listed misses (``signoff/pending``), so ``make signoff-3.1`` ended with exit
2 after 2,194 s. The checks after that one ran in the working checkout
(run 74).

9. Not run
==========

- ``make signoff`` for all seven releases from a fresh clone. The other
  six layouts were rebuilt in the working checkout with the final scripts
  and each final DEF equalled its released SHA-256 (``make
  check-released``); their sign-off runs stand from run 68.
- The route headroom on 3.1's tree database, the tree-stage path classes
  and the power by group.
