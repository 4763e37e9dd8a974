.. ===========================================================================
.. 018_release_3.1_models.rst  Runs of release 3.1's reset tables
.. ===========================================================================

======================================================
Runs 77 and 78: release 3.1, the reset pins' tables
======================================================

Release 3.1 as signed off in runs 74 and 75 failed the project's hand-off
Liberty check at ``apb_rst_n`` setup, so ``make signoff-checks-3.1``, and
with it ``make signoff``, stopped there:

.. code-block:: text

   handoff-liberty ss: FAIL   apb_rst_n setup rise: model slack 4588.36 ps, block 4551.10 ps (+37.26)
   handoff-liberty ff: FAIL   apb_rst_n setup rise: model slack 4807.23 ps, block 4782.61 ps (+24.62)

These runs trace the cause, mend the views, and sign 3.1 and the other six
releases off again.

1. The cause, pin by pin
========================

Diagnostic sessions on 3.1's routed layout, none of them committed: the
block in the static timer with sign-off's netlist and SS parasitics of run
74 and the check's own derived SDC, and the model writer's session of
``flow/handoff_views.tcl`` with its propagated clocks and extraction,
printing the worst paths from each reset pin and the clock pins' arrivals.

- ``apb_rst_n``: the block's worst path to a register ends at
  ``u_apb.weights[10]$_DFFE_PP_/D``, through the new write-enable logic:
  data arrival 416.18 ps, setup 32.72 ps, bound 5000 ps without the clock's
  latency, slack 4551.10 ps. The written setup arc was 411.64 ps at the
  first table point, and the early clock arrival at that register's clock
  pin in the model's session was 37.30 ps: 411.64 + 37.30 = 448.94 ps
  against 448.90. A setup arc counts from the block's clock pin, so the
  model takes the capture clock's latency as slack, which the block's bound
  does not give.
- ``rst_n``: the same at its synchronizer's first flop,
  ``u_core_reset_sync.release_first``: the block's path is 101.95 ps of data
  and 39.98 ps of setup, the written arc -96.23 ps, the early clock arrival
  238.21 ps. The model was 238.2 ps optimistic there. The check did not see
  it, since ``rst_n``'s port slack is set by its paths to
  ``s_axis_tready`` (569.78 ps) and ``m_axis_tvalid``, which the model's
  arcs through the block give within 0.4 ps.
- Written with the clocks ideal and a clock transition of the registers'
  own (27.0 ps, the slew at ``u_apb.weights[10]``), the arcs were 446.62
  ps and 140.64 ps: 2.3 ps and 1.3 ps from the block, from the setup times
  at an ideal clock's slew. Not used.
- The model's constraints sourced the shared SDC, whose set_driving_cell
  the script's filter did not reach. Written from the same constraints
  with the shared file inlined and every drive taken out, 3.1's models
  equalled the committed ones byte for byte, so the drive had not entered
  them; release 1.0's SS model, written with the drive kept, equalled its
  committed one too. The drive does set the pin's slew in the timer's own
  paths: with it in place, ``set_input_transition`` of 0 or 80 ps on
  ``apb_rst_n`` left the worst arrival at 423.11 ps, against 416.20 and
  442.44 ps without it.

2. Run 77, the tables from the bounds, release
==============================================

``flow/handoff_views.tcl`` (``8613d1c``): for a release that sets
``model_latency_free_bounds``, each pin bounded by ``set_max_delay
-ignore_clock_latency -from [get_ports NAME]`` gets its setup tables from
the bound: at each point, with the point's pin and clock-port transitions
(``set_input_transition``), the latest of data arrival less required time
plus the bound over the pin's paths on that edge, output ports left out.
The model's constraints inline a release's sourced SDC files. Release 2.1's
views written so equal its committed ones byte for byte. The RTL patch
also corrects the comment of ``mvr_reset_sync.v`` in 3.1's copy
(``ceba631``), on lines of their own count.

``make g1250-layout`` from synthesis to the hand-off views at 8 threads
(about 8 minutes): final DEF SHA-256 ``76ffd107...``, equal to the released
one. The views' log gives at the tables' first point:

.. code-block:: text

   handoff: apb_rst_n setup to apb_clk from its bound, at the first point rise 448.91 ps, fall 418.55 ps
   handoff: rst_n setup to clk from its bound, at the first point rise 141.97 ps, fall 128.07 ps
   (FF) apb_rst_n rise 217.38 ps, fall 204.19 ps; rst_n rise 82.62 ps, fall 79.76 ps

The new ``mvr_ss.lib`` and ``mvr_ff.lib`` differ from the committed ones
only in those four tables; LEF, SDC and pin order are equal byte for byte.

``signoff run signoff/mvr_1250.toml --release -j 8`` on ``8613d1c`` in the
working checkout (clean tree), with an ``--out`` of its own, beside ``make
signoff-checks-3.1`` at 4 threads on run 74's sign-off folder:

.. code-block:: text

   figures: bench_tile_cycles=3328 bench_overrides_lambda_0=0 bench_overrides_lambda_255=215
     synth_cells=46503 die_area_um2=30311 core_area_um2=28796 cell_area_um2=8434.5
     wire_length_um=5.1696e+05 power_mw=85.677 period_ns=0.8 setup_slack_ns=0.025621
     hold_slack_ns=0.007182 timed_endpoints=37992 exceptions=20 excepted_endpoints=1294
     max_delays_ns=5.8
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mvr-1250: 31 passed; not applicable: antenna, levels, faults

The figures equal run 74's. The project's checks all passed (byte check,
the mend's tests failing without it, clock tree, SLVT, utilization, scan
shift, four-state, every hand-off view, port slack against the reference,
path reports equal to sign-off). The hand-off Liberty check's reset group,
model less block:

.. code-block:: text

     reset       input  setup      2     4       0    -0.36     0.02     (ss)
   handoff-liberty ss: PASS
     reset       input  setup      2     4       0    -0.19     0.01     (ff)
   handoff-liberty ff: PASS

``apb_rst_n`` setup rise: model 4551.09 ps, block 4551.10 ps at SS;
4782.62 and 4782.61 ps at FF. ``rst_n``'s register path, compared by hand
at the first point against the block's worst path to a register (the
check compares the port's worst, its path to ``s_axis_tready``):

=========  ===========  ==============  ==============  ==============
Corner     Edge         Block (ps)      Model (ps)      Old model (ps)
=========  ===========  ==============  ==============  ==============
SS         rise         658.07          658.03          896.23
SS         fall         671.94          671.93          910.14
FF         rise         717.36          717.38          877.21
FF         fall         720.22          720.24          880.07
=========  ===========  ==============  ==============  ==============

3. Run 78, make signoff from a fresh clone
==========================================

``make signoff`` ran in a fresh clone of ``8613d1c``, in an empty
environment but for the kit and tool locations that ``.ci/run`` also sets
(``env -i PATH=... HOME= FLOW_HOME=... PDK_ROOT=... PYTHON_EXE=...``), with
``build/`` a link to an empty folder. The working checkout's project
checks (run 77) ran beside its first 6 minutes, and the two 3.1 CI
chains beside its sign-off runs of 1.1 and 1.2 at the lowest priority
(``runs/ci.rst``). Its sign-off runs took about 1,500 s each, against
1,065 to 1,205 s in run 68, also where nothing else ran; the cause was not
looked into. It ended with exit 0 in 17,290 s (4 hours 48 minutes):

.. code-block:: text

   signoff step shared passed in 70 s
   signoff step layouts-a passed in 1574 s
   signoff step layouts-b passed in 2293 s
   signoff step run-1.0 passed in 1574 s
   signoff step checks-1.0 passed in 1418 s
   signoff step run-1.1 passed in 1588 s
   signoff step checks-1.1 passed in 1370 s
   signoff step run-1.2 passed in 1577 s
   signoff step checks-1.2 passed in 1322 s
   signoff step run-2.0 passed in 1496 s
   signoff step run-1.3 passed in 1497 s
   signoff step checks-2.0 passed in 1953 s
   signoff step run-2.1 passed in 1457 s
   signoff step checks-1.3 passed in 2639 s
   signoff step run-3.1 passed in 1547 s
   signoff step checks-2.1 passed in 2223 s
   signoff step checks-3.1 passed in 1877 s
   signoff: 17290 s in all
   signoff: 17 of 17 steps passed, 7 releases

Every rebuilt final DEF equalled its SHA-256 in ``signoff/released.sha256``
(``make check-released`` before each sign-off run), and each run ended in
SIGNOFF PASS: ``mvr`` 30 passed, ``mvr-eco``, ``mvr-metal``, ``mvr-fast``,
``mvr-lp``, ``mvr-fast-lp`` and ``mvr-1250`` 31 passed each. Release 3.1's
project checks passed, its hand-off Liberty check among them:

.. code-block:: text

     reset       input  setup      2     4       0    -0.36     0.02     (ss)
   handoff-liberty ss: PASS
     reset       input  setup      2     4       0    -0.19     0.01     (ff)
   handoff-liberty ff: PASS
   handoff-toplevel: PASS
