.. ===========================================================================
.. open_items.rst  What is closed and what is open, release by release
.. ===========================================================================

==================================
Junebug-MVR closed and open items
==================================

The README keeps a few lines on each; this file keeps the whole list.
Each item names the run or the release note that gives its figure.

1. Release 3.1
==============

Release 3.1 mends two faults of releases 1.0 to 3.0 where an APB reset
meets the transfers between the clocks (``doc/release_3.1.rst``). The
other products are not built again and keep both, as the following table
gives.

======================================  =================  ==================================
Fault                                   Releases           Effect
======================================  =================  ==================================
First status word after an APB reset    1.0 to 3.0         CORE_WEIGHTS, STATUS and
loaded before the release                                  OVERRIDES of that word can be as
                                                           old as the reset, and the word
                                                           after it is current
APPLY whose access phase meets the      1.0 to 3.0         the transfer can still reach the
fall of ``apb_rst_n`` takes effect                         core, though the access never
                                                           completed
======================================  =================  ==================================

On those products, software that needs to know which weights the core
holds after an APB reset takes CORE_WEIGHTS from the second status word, in
a read that completes 10 or more ``apb_clk`` edges after the first edge at
which ``apb_pready`` is 1.

Open, from release 3.1 on:

- Release 3.1's setup tables of ``rst_n`` and ``apb_rst_n`` are computed
  by the flow from the timer's paths (specification, section 15.5). The
  hand-off check compares each port's worst slack at the tables' first
  point; ``rst_n``'s worst is its path to ``s_axis_tready``, so its
  register table was compared with the block only by hand, at the first
  point (run 77), and no check compares the other points.
- In releases 1.0 to 2.1 the models' setup arcs of ``rst_n`` and
  ``apb_rst_n`` to their synchronizers are the data delay and setup less
  the capture clock's early arrival at the first flop, so a top with the
  block's bounds reads that latency as slack (on 3.1's layout, before its
  tables were computed: 238.2 ps at ``rst_n`` and 37.3 ps at
  ``apb_rst_n``, SS; by reasoning for the other releases, whose views were
  not written again). Each pin's port slack through the model stays right,
  since its paths to the gated ports are the worst and the models' arcs
  through the block give them, so their hand-off checks pass.
- Release 3.1's mean clock arrival rests on a tree edited after the
  builder (the trunk's last buffer taken out behind the builder's lone root
  buffer) and on the root buffer's RVT cell, chosen on the routed layout.
- Release 3.1's first status word after an APB reset comes from edge 10,
  a bound from simulation with every synchronizer at its two edges.
- The mend's paths from ``apb_rst_n`` to the APB write enables are a
  crossing that sign-off takes on its reason, and only the bound of one
  ``apb_clk`` period constrains them. On 3.1's layout a fall 124 to 156 ps
  before an edge refuses an APPLY at the port and still takes it (design
  review, R3); no bound ties them to the ``apb_pready`` path.
- In every release, reads up to 22 ns after ``rst_n`` rises can return a
  status word loaded before the core reset (design review, R2), the core
  side's twin of the mended fault; interface 4.3 counts its bound from 5
  ``apb_clk`` cycles after the rise. The project's bench does not test it.
- The mend sets aside the first status word after every APB reset, also
  the core's first after its own reset where ``rst_n`` rises later
  (design review, R1); interface 5.2 states the bound for that case.
- Every item of section 2 holds for 3.1 too, but those on 3.0's tree and
  route margin, which 3.1 replaces with its own.

2. Release 3.0
==============

Closed: release 3.0, the 1.25 GHz grade, at 800 ps: sign-off runs 66
(``--record``) and 67 (``--release`` on ``dcb10ae``, SIGNOFF PASS, 31
passed, nothing open), the project's checks on its parasitics (clock tree
with the mean at the reference, port slack against the reference, SLVT,
utilization, scan shift through 16 chains, four-state outputs on the RTL
and the final netlist, every hand-off view) and ``make signoff`` from a
fresh clone (run 68, ``doc/release_3.0.rst``). The port-slack check
against the reference now runs on 1.3, 2.0, 2.1 and 3.0.

Open, from release 3.0 on:

- Release 2.1's port hold against the reference is -1.03 ps at FF, from
  ``scan_in[13]`` to its chain's first flop (sign-off: +0.87 ps against
  2.1's own mean). It stands in ``signoff/pending``; a top that takes 2.1
  must give that port 1.1 ps of minimum delay (``doc/integration.rst``,
  section 14.4). This replaces the item below that gave 2.1's hold as
  +0.9 ps, and the integration note's "0.9 ps to spare" is corrected.
- Release 3.0's mean clock arrival rests on two LVT trunk buffers chosen
  on the routed layout's sign-off parasitics, and on its LVT clock gates,
  with which the tree builder left out the lone root buffer that it put in
  with the RVT gates; the tree stage's estimate of the mean was 8.9 ps off
  sign-off's (run 63).
- Release 3.0's route margin (3.9%) rests on the memory channels closed to
  placement's repair.
- Release 3.0's ``rtl`` check left 911 compare points to random runs.
- The gap between the flow's and sign-off's hold slack on a port path is
  in ``doc/release_3.0.rst``, section 4, with its cause.
- Every item of section 3 that names all releases (the surviving control
  mutant, the memories' views, the router's timer) holds for 3.0 too.

3. Releases 1.0 to 2.1
======================

The following text is the status of the README at release 2.1 (commit
``d5722a5``), moved here when the README was shortened for release 3.0.
Where release 3.0 corrected an item, section 2 says so.

3.1 Closed
----------

Closed: release 2.1, the low-power 1.2 GHz grade (runs 56 to 59),
release 1.3, the low-power build (runs 48 to 51), release 2.0, the
1.2 GHz grade (runs 37 to 39), and release 1.2, the saturating
framing-error count as a metal-only ECO on release 1.1 (runs 31 to 33),
with releases 1.1 and 1.0, which ``make signoff`` still rebuilds and signs
off as released. On the 2.1, 1.3, 2.0 and 1.2 layouts the project's own
checks pass (``make checks-fast-lp``, ``make checks-lp``, ``make checks-fast``,
``make checks-metal``): clock insertion, skew and tree slew on sign-off's
parasitics, the mean clock arrival against 1.2's, SLVT share,
utilization, scan shift through all 16 chains, four-state control outputs,
and the hand-off views against the signed-off layout (LEF, pin order,
netlist, SPEF, SDC, both Liberty models and a top-level port-slack
check). For 2.1 the clock check reads 2.1's own constraint files and fails
on any tree pin above 100 ps, and the four-state check also runs on the
final netlist. ``make signoff`` compares each released final DEF with its
SHA-256 in ``signoff/released.sha256``. The RTL of 1.0, the 1.1 stage and
the outline are frozen (specification, section 10). The changes of
releases 1.1, 1.2 and 1.3 are the patches ``eco/overrides.patch``,
``eco/saturate.patch`` and ``lp/power.patch``, applied to copies. The 1.2 GHz
grades apply the same patches as 1.2 (2.0) and 1.3 (2.1) and need no RTL
change of their own (specification, sections 11.2 and 13.3).

3.2 Open
--------

None of them is a failing check.

- Release 2.1's hold at FF is +0.9 ps, on the path from the port
  ``scan_in[13]`` to its chain's first flop (2.0: +9.4 ps). The flow's ECO
  stage read +6.3 ps there, and sign-off 5.4 ps less.
- Release 2.1's mean clock arrival at SS lies +4.9 ps from release 1.2's,
  0.1 ps inside the 5 ps window; sign-off's extraction reads the mean
  5.6 ps later than the flow's.
- Release 2.1's utilization ceiling, 54.6%, rests on a global-route margin
  of 1.27%, and its route stage met the capacity only with the channels
  between the message memories kept free in global placement and the
  placer placing for routes (``runs/015_release_2.1.rst``).
- Releases 2.1 and 1.3 save 11.4 and 10.7 mW on the memory clock gates
  because the kit's memory view charges clock energy on every edge. A
  compiled memory that gates its own clock would make the saving smaller.
- Release 2.1's ``rtl`` check left 924 compare points to random runs (1.3:
  157), with no difference in 64 runs; ``equiv`` proved every register.
- Release 1.3's hold at FF is +3.5 ps on a scan path (1.2: +6.8 ps), and
  its worst tree slew at SS is 79.9 ps at a trunk buffer's input, with no
  limit in its constraints (``runs/014_release_1.3.rst``).
- Release 2.0's worst setup slack is +25.7 ps at SS, from the cost unit's
  delay line into the decision unit's own data cost, and its worst tree
  slew at SS 104.7 ps at its second trunk buffer's input; its constraints
  set no clock-path slew limit, and 2.1's limit of 100 ps would fail it.
- Release 2.0's mean clock arrival rests on one trunk buffer added at the
  root to match release 1.2's (+2.5 ps at SS, +2.8 ps at FF), and its
  utilization ceiling of 55.0% on one capacity margin of the global route
  (2.6%).
- The count's setup slack at SS fell from +329.5 to +59.3 ps in release
  1.2. The saturation flag runs through x1 spares, three of them 20 um away
  in cluster 33, and a metal-only change may not size or buffer.
- In release 1.2 the class from the cost unit to the lanes lost 0.12 ps
  and the class from the sequencer to the lanes 0.6 ps of setup at SS,
  although no cell or net of the change lies in them. The cause was not
  traced.
- The 1.2 bench was not run gate-level or four-state with the project's
  own simulators on the ECO netlist (sign-off's ``gatesim`` passed on it).
  An increment of 3 cannot be reached from the ports, so the mapping rests
  on the equivalence and RTL checks for it, which passed.
- The 1.1 ECO reroutes 1.0 nets beside the patch's own: 1,124 whose M1 and
  M2 wiring crossed a new cell's pins and 31 that the router's rule repair
  touched. Through them the 1.0 class from the cost unit to the lanes lost
  10.6 ps of setup at SS and is the worst path (+25.7 ps in 1.2), and hold
  at FF fell from +9.7 to +6.8 ps on a 1.0 APB port path.
- The clock slew at the registers rose from 28.0 to 51.1 ps at TT in
  release 1.1 (limit 60 ps), at its new flops.
- The override count's bits 11 to 23 are never 1 in the bench, and its
  wrap is shown by the model's arithmetic only.
- One control mutant (``u_seq.is_decision`` stuck at 0 in the right-pass
  decode) survives in all six releases. It makes the decision pass write
  W at the word that it reads in the same cycle, which changes no output,
  so no port test can catch it. The RTL's assertion of one access per
  memory per cycle does.
- The SRAM macros have no layout in the kit, so the GDS holds them as empty
  cells and DRC and LVS take them as their LEF pins. Their timing is a
  typical view with a 10% derate.
- The router's timer is kept for the place, clock tree and ECO stages. It
  reads setup about 10 ps worse than sign-off and gives nets held by case
  analysis no driver transition, so both ECO stages of 1.1 repair slew with
  those inputs freed and OpenROAD's timer checks every slew and capacitance
  limit before the 1.0 layout is finished (``runs/008_flow_correlation.rst``).

3.3 Where things are
--------------------

The run records are in ``runs/`` (``runs/runs.rst`` holds the table), the
specification, interface and review in ``doc/``, and the testbench and its
runs in ``tb/README.rst``. The integration owner works from
``doc/integration.rst``, with the views of release 1.2 in ``handoff/``,
those of the low-power 1.2 GHz grade in ``handoff/release_2.1/``, those of
the 1.2 GHz grade in ``handoff/release_2.0/``, those of the low-power
release 1.3 in ``handoff/release_1.3/``, and those of releases 1.1 and 1.0
in ``handoff/release_1.1/`` and ``handoff/release_1.0/``. Of the 440 spare
cells, 429 are left for later
fixes, the 40 tie cells among them (``doc/integration.rst``, section 9).
