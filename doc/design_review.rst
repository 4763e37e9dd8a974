.. ===========================================================================
.. design_review.rst  Review findings of the plan and their tests
.. ===========================================================================

=============================
Junebug-MVR design review
=============================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it,
each working concrete cases through it. The plan was then fixed. The
following table lists every finding with its failing case, its severity, the
fix, and the bench run or flow run that covers it. Bench runs are named by
their plusargs (``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The kit's SRAM models merge a write into the old word, so a message
       rewritten with fewer ones (0x05, then 0x02) reads back 0x07.
     - high
     - Own behavioural model of all three macros: a write replaces the word,
       read data unknown after ``ce_in`` low.
     - ``test=workload`` (six tiles over both candidate memories, three
       iterations over the message memories), ``test=weights``
   * - R2
     - W at column 0 and E at column 31 are never written, so power-up
       contents enter column 0's recurrence in the first down pass.
     - medium
     - Forced zeros by position and by iteration (specification 3.3).
     - every run in four-state simulation from unknown memories, with no
       unknown output bit; ``test=workload`` over stale memories
   * - R3
     - The left and up passes read the message that the target sent.
     - medium
     - Access table corrected, the belief leaves out the target's side.
     - every matched run (model and RTL agree on distinct messages in every
       direction)
   * - R4
     - A message written at slot plus 6 meets the next pass's first read at
       a 7-stage recurrence.
     - medium
     - Write in the cycle after the message register, and one idle cycle
       for each stage beyond 6 at each reading boundary.
     - RTL assertion of one access per memory per cycle, ``FIGURE
       tile_cycles`` of ``test=workload``
   * - R5
     - The decision pass's last slots need two data costs in one cycle.
     - medium
     - The decision unit has its own data-cost logic.
     - ``test=workload`` (back-to-back tiles with no gap)
   * - R6
     - The input stall also stopped the loader, so a tile that was short of
       its last beats could never complete.
     - high
     - The loader and ``s_axis_tready`` are off the stall, and a core read
       takes the memory port ahead of the loader.
     - ``test=stalls,seed=2`` (gaps at the last beats of a tile and during
       row-7 slots)
   * - R7
     - The next tile's column 0 was read before it had arrived.
     - high
     - Core reads of the next tile are guarded, and a tile starts only once
       loaded in full (specification 5.3).
     - ``test=stalls,seed=2``, ``test=strip``
   * - R8
     - A stall lost the two SRAM reads in flight.
     - medium
     - A hold register per read port catches ``rd_out`` in the first stall
       cycle.
     - ``test=stalls,seed=2`` (single-cycle backpressure at every cycle
       position of a pass)
   * - R9
     - A core reset in mid-strip left the loader out of step and the edge
       memory stale.
     - medium
     - After a core reset the loader discards up to the next start marker,
       and the first tile runs as a strip's first.
     - ``test=core_reset``
   * - R10
     - The message clip and the belief saturation can never act.
     - medium
     - Both kept, bounds derived (specification 2.3), asserted in the RTL,
       excluded from coverage with that reason.
     - ``test=extremes`` (message 255 and belief 1,788 reached)
   * - R11
     - The cross-lane minimum as a three-level tree takes about 1,080 ps.
     - high
     - All-pairs compares with a one-hot select, or two stages.
     - placed timing at SS (``runs/004_repair_order.rst``) and sign-off
       ``slack`` on the routed design
   * - R12
     - The channel between the candidate memories was all halo.
     - medium
     - A channel of about 27 um, or 2-um halos inside it.
     - ``make check-floorplan`` (keep-outs, orientation) and sign-off
       ``placement``
   * - R13
     - The lanes were underestimated, and the edge write buffer was missing.
     - medium
     - Estimates corrected, ``CANDIDATES`` set at the first synthesis.
     - cell counts at K = 6, 7 and 8 (``runs/runs.rst``, section 2)
   * - R14
     - The SRAM hold budget had its sign reversed.
     - medium
     - One hold buffer a pin with a balanced SRAM clock, and the SRAM clock
       no later than the registers that feed it.
     - hold at FF on the routed design (sign-off ``slack``) and the hold
       buffers at memory inputs (``runs/005_first_route.rst``)

2. Second review
================

A second review of the plan worked five more cases through it. The
following table lists them in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The field's last tile waits in its decision pass for the next field's
       first tile, because the prefetch of the next tile's column 0 raised
       the input stall.
     - high
     - The decision prefetch never stalls. If the next tile is not loaded,
       the decision pass finishes and drains first (specification 5.3).
     - ``test=strip`` (last tile with nothing after it)
   * - S2
     - A tile whose row 7 is not yet loaded starts, and its right pass reads
       an older tile's candidates at block 225.
     - high
     - A tile starts only once all 256 blocks are written.
     - ``test=strip`` (next tile held just short of blocks 224 and 255)
   * - S3
     - In a strip's last tile the padding rows 4 to 7 send messages into the
       picture's bottom row 3.
     - medium
     - S at row 3 is zero in a strip's last tile, in the specification and
       the model.
     - ``test=strip`` (padding contents changed, rows 0 to 3 unchanged)
   * - S4
     - New weights taken at the tile switch mix two weights in one tile,
       because the next tile's first data costs are made during the
       decision pass.
     - medium
     - Weights are taken just before the next tile's first source read, and
       the decision unit keeps its own copy of ``w_amb`` (specification
       5.5).
     - ``test=weights``
   * - S5
     - After a reset the loader cannot tell a tile's first beat, so it
       either loses the first tile or misframes one.
     - medium
     - ``s_axis_tuser[2]`` marks every tile's first beat, and the loader
       discards beats until it after every core reset.
     - ``test=core_reset``, ``test=malformed``

3. Release 1.1 review
=====================

The plan of release 1.1, the override count made as a functional ECO on the
routed 1.0 layout (specification, sections 3.6 and 10.1), had five findings
before its design work. The following table lists them in the same form. ECO sign-off names the checks and goals of
``signoff/mvr_eco.toml``, run by ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - A counter enabled by the last decision stage counts a decision again
       in every cycle that a full output buffer stalls the core. Only
       unstalled runs read the count, and equivalence proves the layout
       equal to the same wrong RTL.
     - high
     - Count on the decision unit's registered beat valid, which the
       advance qualifies (specification 6.4), and check the count in every
       run.
     - OVERRIDES read against the model at the end of all twelve runs,
       ``test=stalls,seed=1``, ``test=stalls,seed=2`` and ``test=corners``
       included
   * - E2
     - The planned ``[frozen]`` exceptions for 1.0 cells resized at their
       origin and for new clock leaves match no change that the check
       reports, so the check fails.
     - medium
     - Exceptions only for what the check reports (removed 1.0 cells, and
       the new and spare flops under the clock tree), and a 1.0 cell is
       resized only where the larger cell fits at its origin.
     - ECO sign-off ``frozen``, and the goal ``cells_moved`` at 0
   * - E3
     - Incremental routing moves neighbouring nets and the clock trunk even
       where they are fixed, so more nets are rerouted than the patch has,
       and the skew with the memories (72.9 ps of 80 ps) can change. Spare
       clusters on a regular grid land in the candidate channel's fullest
       rows.
     - medium
     - The patch's nets are routed with every other net held as special
       wiring and copied into the patched layout; the rule repair that
       follows holds the clock tree's wiring FIXED; spares stay out of the
       channel (specification 10.1).
     - ECO sign-off goal ``nets_rerouted`` within its bound, the route
       stage's list of changed nets by class with no 1.0 clock net among
       them (``build/mvr_eco/patch_wiring.rpt``), and ``make check-clock``
       on the ECO layout
   * - E4
     - Taking the chosen index from inside the decision stage copies the
       whole argmin of T(k) into the patch, and the new argmin loads the
       D(k) flops on the decision-sum path, which failed by 63 ps in run 5.
       The plan also took the starting utilization of 53.55%, where the
       routed layout is at about 58.7%.
     - medium
     - Chosen index from the output word register with the data-cost choice
       delayed to match, each D(k) bit buffered into the new argmin, and the
       patch's area compared with the free sites near the decision unit.
     - slack of the decision-sum and argmin paths before and after the ECO
       (ECO sign-off ``slack``), and the patch's cell count against its
       bound (ECO sign-off goals)
   * - E5
     - A counter split with a registered carry holds a false value for one
       cycle at each carry, and the held status word can load it in any
       cycle.
     - medium
     - One plain 24-bit incrementer (specification 6.4).
     - ECO sign-off ``equiv`` against the patched RTL, and placed timing of
       the counter path (ECO sign-off ``slack``)

Each test of the table passed on the release 1.1 layout: the twelve bench
runs with OVERRIDES against the model, ``frozen`` and the goals, ``equiv``
and ``slack`` in sign-off runs 27 and 28; the route stage's list with no
1.0 clock net changed and ``make check-clock`` on the same layout
(``runs/011_release_1.1.rst``); the slack of the decision-sum and argmin
paths before and after in ``doc/release_1.1.rst``, section 3. For E4, the
first form of the data-cost choice, a tree of compares, missed setup on
placement estimates and was replaced by the all-pairs form before the first
sign-off run.

4. Release 1.2 review
=====================

The plan of release 1.2, the saturating framing-error count made as a
metal-only ECO with the spare cells of release 1.1 (specification, sections
4.1, 6.5 and 10.2), had five findings before its design work. The following
table lists them in the same form. Metal sign-off names the checks and
goals of ``signoff/mvr_metal.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - The equivalence and RTL checks start from free register states, so
       the 2-bit increment register can hold 3. At count 253 with
       increment 3, RTL written as ``min(count + increment, 255)`` gives
       255, while the gated increment mapped onto the spares gives 0.
     - high
     - The RTL states the saturation as the gated increment itself, and
       the specification gives the increment as at most 2 a cycle
       (specification 4.1 and 6.5).
     - metal sign-off ``equiv`` and ``rtl``
   * - M2
     - The 1.1 route stage routes on M2 to M7, its rule repair moved 31
       held 1.0 nets, and it routes a tapped net again whole. The change's
       nets would move their neighbours on any layer, beyond the bound on
       rerouted nets and the layer freeze.
     - high
     - A route stage of its own: tapped nets keep their wiring and gain a
       branch, new connections on M2 to M4, tie wires trimmed, and the rule
       repair with only the change's nets free (specification 10.2).
     - the 1.2 route stage's own wiring comparison, which fails if the
       wiring of any other net differs from 1.1, and metal sign-off
       ``frozen`` with the goal ``nets_rerouted`` at most 23
   * - M3
     - The QN net of ``errors[4]`` and the true net of ``errors[7]`` carry
       M5 wiring, and every spare pin connection is a VIA12 with an M1 pad,
       so a freeze of every layer above M4 and below M2 fails at the first
       spare input or rerouted count net.
     - medium
     - The change's masks are M1 to M4 and V1 to V3, a tapped net keeps
       its wiring, and M5 to M9 with V4 to V9 are frozen.
     - metal sign-off ``frozen`` with the layers V4 to V9 and M5 to M9 kept
   * - M4
     - The spares are dont_touch, and the router refuses to connect or
       disconnect a pin of such a cell, so the first spare input taken off
       its tie net stops the stage.
     - low
     - dont_touch cleared on the used spares only, which the spare-cell
       table records.
     - the ECO stage's run log, and the spare-cell table
       (``handoff/mvr_spares.txt``), which marks the used spares
   * - M5
     - A bench run of its own for the saturation would take the bench past
       its twelve runs.
     - low
     - The malformed-input run is extended. A start marker inside a tile
       with ``s_axis_tlast`` at 1 counts two errors, so about 130 beats
       reach 254, then 254 plus 2, 255 plus 1 and 255 plus 2.
     - ``test=malformed``, with STATUS checked exactly at each step

Each test of the table passed on the release 1.2 layout, in metal sign-off
runs 30 and 31 and in the ECO stage that built the layout
(``runs/012_release_1.2.rst``).

- M1: ``equiv`` proved the next state of all 8,863 registers of the ECO
  netlist equal to the 1.2 synthesis, and ``rtl`` proved the count's
  registers equal to the 1.2 RTL. The 157 registers that ``rtl`` left to
  random cycles lie outside the count (``u_belief`` among them).
- M2: the route stage's comparison with release 1.1 found the 23 nets of
  the change and no other net changed (``build/mvr_metal/metal_wiring.rpt``),
  and ``frozen`` counted 23 nets rerouted against the bound of 23.
- M3: ``frozen`` found 0 changes on each of V4 to V9 and M5 to M9, and the
  stage's comparison lists M1 to M4 and V1 to V3 as the only layers
  changed.
- M4: the stage's log lists the 11 spares on which it cleared dont_touch,
  the stage found no other cell whose flag changed, and
  ``handoff/mvr_spares.txt`` marks those 11 with the use 1.2.
- M5: the extended ``test=malformed`` passed in sign-off's ``bench``. It
  read STATUS with 6 framing errors, 254 after 125 more beats, 255 after
  the double increment at 254, 255 after a single and a double increment
  at 255, and 255 after two more good tiles among further framing errors,
  each equal to the model's value.

The route stage's comparison was also seen to fail once on a bad input,
one other net's M3 wire lengthened by 45 nm, and the router was seen to
refuse to disconnect a pin of a dont_touch spare.

5. Release 2.0 review
=====================

The plan of release 2.0, the 1.2 GHz grade built again from the 1.2 RTL at
833 ps (specification, section 11), had five findings before its design
work. The following table lists them in the same form. Grade sign-off
names the checks of ``signoff/mvr_fast.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The plan scaled the stream delays with the period (333 ps in,
       417 ps out). The neighbours' delays and the wire across the
       converter do not shrink with the clock, so at the top the output
       path would have 416 + 445 = 861 ps in an 833 ps period and the input
       path 355 + 500 = 855 ps. The plan also gave the ports' change the
       wrong sign.
     - high
     - The grade keeps 355 ps in and 445 ps out, and the port class
       (+25.9 ps at 889 ps in 1.2, about -30 ps at 833 ps on the 1.2
       layout) is counted with the worst classes.
     - grade sign-off ``sdc`` and ``slack`` against the locked grade
       limits
   * - G2
     - The cost unit's internal stage, the broadcast into the lane pair
       sums and the lanes from those flops come to about -26, -30 and
       -25 ps at 833 ps on the 1.2 layout, in a row. Skewing the pair-sum
       flops by X gives -30.3 + X and -25.1 - X, at best -27.7 ps each.
     - medium
     - The three are budgeted together. A stage off the recurrence, with
       the read lead, the delay-line taps and the next-tile guard moved
       one cycle earlier together, and SLVT on those classes, are the
       levers, each taken only where a placed path report of the grade
       shows the need (specification 11.2).
     - placed slack of the three classes at SS in the grade's first placed
       run, and the stalled runs of the locked bench at 833 ps
   * - G3
     - The floorplan check's 54% +- 1 point would fail a grade that adds
       registers. The 1.2 synthesis is at 53.80%, so 346 um2 remain before
       55%.
     - medium
     - The grade keeps the 1.2 outline and has its own utilization
       ceiling, derived from the global route's capacity margin
       (specification 11.4), in the project's floorplan check.
     - the grade's floorplan check in CI, seen to fail once on a bad
       input
   * - G4
     - Sign-off adds ``+period_ns`` from the first clock of
       ``design.json``, and a copy's ``design.json`` would keep 0.889 ns,
       so bench, gate simulation, reset sweeps and power would run at the
       old clock, and a new RTL file would be missing from the list.
     - medium
     - The build writes the copy's ``design.json`` with ``clk`` at
       0.833 ns and every RTL file of the copy (``flow/copy_design.py``).
     - the period of the bench and power runs in the grade's sign-off
       report
   * - G5
     - Pins, pin order and outline cannot see a new clock tree. The
       integration notes tell the top to clock the neighbours at the
       block's mean arrival (266.8 ps at SS, 179.0 ps at FF), so a grade
       at 250 ps would cost every input path at the top 16.8 ps of setup
       and the output stream 14 ps of hold.
     - medium
     - The grade's mean arrival at the registers at SS and FF within 5 ps
       of 1.2's, held by the project's clock check.
     - ``make check-clock`` on the grade's final layout with sign-off's
       parasitics (``make checks-fast``)

Each test of the table passed on the release 2.0 layout, in grade sign-off
runs 37 and 38 and the project's checks on the layout of run 36, whose
figures equal run 37's, and again in ``make signoff`` from a fresh clone
(run 39, ``runs/013_release_2.0.rst``).

- G1: ``sdc`` held the input and output delays of every port to the
  locked grade limits (355 ps and 445 ps on the streams, 2.0 ns on APB)
  at all three corners, with ``clk`` at 0.833 ns, and ``slack`` passed,
  the port class at SS with +38.4 ps (+25.9 ps in 1.2 at 889 ps).
- G2: the first placed run of the grade (run 34) gave +38.9, +30.9 and
  +31.8 ps to the three classes at SS, and no class failed, so no stage
  was added. The stalled runs of the locked bench passed at 833 ps in
  sign-off's ``bench``.
- G3: the grade's floorplan check passed at 54.38% against the ceiling of
  55.0%, and it and the utilization check failed on a copy of the
  settings with a ceiling of 54.0%.
- G4: sign-off's ``bench`` read ``clk`` period_ns 0.833 and found that the
  runs applied 0.833 ns, and ``power`` found the workload running ``clk``
  at 0.833 ns.
- G5: ``make check-clock`` read a mean arrival of 269.3 ps at SS and
  181.8 ps at FF on the registers, 2.5 and 2.8 ps after release 1.2's, on
  the parasitics of run 36. The first layout (run 35) read 254.0 and
  171.1 ps, 12.8 and 7.9 ps early, and the trunk buffer at the root
  followed. The check failed on references set 10 ps below the measured
  means.

6. Compact derivative review
============================

A compact derivative was planned first: the function of release 1.2 at
1.125 GHz in at most 85% of the 1.2 die. Two reviews worked it through,
one against the budgets and one through the build and the project's
operation. Its two high findings on the outline ended it, and the plan was
set aside. Findings C4 to C6 hold for any copy built from patched RTL, so
they carry over to release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - At 85% of the die the core is about 24,360 um2, so the 1.2 cells
       (6,736 um2) and macros (8,756 um2) start at 63.6% against the
       requirements' 54%. The plan replaced the figure with a ceiling
       derived from the derivative's own route, which any layout that
       routes meets.
     - high
     - None in the plan. The derivative is set aside, and every release
       keeps the outline of release 1.0.
     - none
   * - C2
     - The plan removed about 4,430 um2 of halo and kept every cell, so the
       routable area on M2 to M4 fell from about 20,040 to 15,610 um2 and
       demand there rose 28%. The worst global-route edge, at 0.78 of its
       tracks on the 2.0 layout (specification 11.4), would reach 0.92 to
       1.00, and a narrowed candidate channel 53 to 94% on its cuts.
     - high
     - Set aside with C1.
     - none
   * - C3
     - Flush macros and a column of 42 + 21.6 + 42 um went against a
       measured overflow: a message memory flush with the core edge
       overflowed the global route at its outer pin corner, and the column
       leaves 7 to 26 um of passage at an aspect of 1.4 to 1.6.
     - medium
     - Set aside with C1.
     - none
   * - C4
     - Nothing proved that a patched copy keeps the function of release
       1.2. The bench never sets OVERRIDES bits 11 to 23, and sign-off's
       ``equiv`` and ``rtl`` compare the layout only with the patched copy,
       so a patch that dropped one of those bits, or wrote the saturation
       as a minimum, would pass every check.
     - high
     - Carried to release 1.3: the equivalence checker proves the patched
       copy equal to the 1.2 copy, in CI and in ``make signoff``.
     - ``make lp-proofs``, seen to fail once on a copy with one count bit
       changed (``make lp-proof-mutant``)
   * - C5
     - CI would not check a patched copy's RTL. The grade's CI steps skip
       coverage and mutants because its RTL is that of 1.2, a reason that
       ends with the first patch, and the added flow steps would take CI to
       about 23 minutes.
     - high
     - Carried to release 1.3: CI runs lock, design, bench, coverage and
       mutants on the patched copy, independent steps run side by side at
       pinned thread counts, and each step's time is stated.
     - the CI log
   * - C6
     - The byte-for-byte rebuild of the released layouts was checked by
       hand. A change to a shared floorplan script or setting would move
       1.0 to 2.0 without a failing check, since ``rebuilt`` compares views
       within tolerances and the 1.1 ``frozen`` check starts from the
       rebuilt 1.0.
     - medium
     - Carried to release 1.3: ``make signoff`` compares each released
       final DEF with a committed SHA-256 and fails on a difference.
     - that comparison, seen to fail once on an edited DEF
   * - C7
     - The derivative's views kept the cell name of 1.2 with another
       abstract.
     - medium
     - None needed once set aside, since release 1.3 is a drop-in with the
       1.2 abstract.
     - none
   * - C8
     - The cell-area lever was already spent: 1.2 was synthesized at
       889 ps, so the same script returns the same mapping.
     - low
     - Set aside with C1.
     - none

7. Release 1.3 review
=====================

The plan of release 1.3, the low-power build of release 1.2 (specification,
section 12), had five findings before its design work. The following table
lists them in the same form. LP sign-off names the checks of
``signoff/mvr_lp.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The copy-to-copy proof could not pass with the memories as black
       boxes. In a left pass the W message memory has no access in any
       slot, and the edge memory is idle in 2,912 of 3,328 cycles a tile.
       The 1.2 box gets a clock edge and the patched box does not, so the
       boxes' pins differ, and the memory model gives X after an edge
       without an access.
     - high
     - The memory wrappers are the boxes, so the new memory clock gates
       sit inside them. Each wrapper is proved on the memory models with
       that X taken as free, and the ring's unit is proved sequentially
       from reset.
     - ``make lp-proofs`` in CI and in ``make signoff``, and the copy
       proof seen to fail on a changed count bit (C4)
   * - P2
     - A select after the ring would not fit the source path at SS. The
       taps ``line[7]`` to ``line[9]`` hold 648 bits that are read, and
       the kit has no 8-input multiplexer, so a one-hot select takes an
       AO222 and an OR3, about 80 to 100 ps at SS, against +29.9 ps on the
       cost unit's internal class and +59.0 ps into the decision unit's
       data cost in 1.2.
     - high
     - The taps stay plain registers, the ring stands ahead of them, and
       its select is registered into ``line[7]``. The saving falls from
       about 5 mW to about 2.4 mW.
     - the first placed run's slack of the cost classes at SS
   * - P3
     - An 8-entry ring could not serve the decision tap. The decision word
       is read at ``line[9]``, and an 8-entry ring would overwrite block
       b with block b + 8 one cycle before that read, so every beat would
       carry b's index with b + 8's vector.
     - medium
     - The taps stay registers (P2), and the ring has six entries.
     - the locked bench's workload and decision checks on the patched
       copy
   * - P4
     - The stall argument was false for the candidate memories. The loader
       is not on the stall, so a down pass's row-7 read of the next tile's
       block at cycle t, a stall at t + 1 and a loader write in that cycle
       change ``rd_out``, and a hold register that waited for resume would
       take the wrong word.
     - medium
     - The candidate memories' clock enable is the core's read or the
       loader's write, and the hold register takes ``rd_out`` in the first
       stall cycle as in 1.2.
     - the locked bench's stalled runs on the patched copy
   * - P5
     - Gating the decision unit by pass would cut off a tile's last
       decisions. Blocks 253 to 255 leave up to four cycles after the
       decision pass, and after a strip's last tile the core stops, so
       their beats would never leave.
     - medium
     - The unit's gates follow its own pipeline stages
       (``decision_1`` to ``decision_3`` with ``advance``), never the pass.
     - the locked bench's strip and workload runs on the patched copy

Each test of the two tables passed on the release 1.3 layout, in LP
sign-off runs 48 and 49, the project's checks on the parasitics of run
48, ``make signoff`` from a fresh clone (run 50) and the proofs in a fresh
clone (run 51, ``runs/014_release_1.3.rst``).

- C4 and P1: ``make lp-proofs`` passed in a fresh clone (run 51): the top
  register by register with the changed units and the memory wrappers
  boxed, the output buffer, the decision unit and the ring by induction
  from reset, and each wrapper on the memory model with the model's X
  after an idle edge taken as free. ``make lp-proof-mutant`` passed because
  the copy proof failed on a copy with bit 15 of the override count tied
  low: the decision unit's induction failed its assertion on
  ``overrides``.
- C5: CI runs lock, design, bench, coverage and mutants on the patched copy
  (``ci-sim-lp``), the 1.3 flow through placement with the equivalence
  check and the early sign-off, and the proofs, in chains side by side at
  pinned thread counts, and prints each step's time. The fifteen steps
  without the proofs passed in 496 s in a fresh clone of ``9a39944``, and
  the proofs took 245 and 508 s at 4 threads in run 51.
- C6: ``make check-released`` passed on the five rebuilt final DEFs, and
  failed on a copy of the 1.0 DEF with one coordinate changed
  (``PLACED ( 2700`` made ``PLACED ( 1700``): ``FAILED``, ``1 computed
  checksum did NOT match``.
- P2: the first placed run (run 40) gave the cost unit's internal class
  +45.3 ps and the path into the decision unit's data cost +77.1 ps at SS
  with ideal clocks, and sign-off run 48 +37.1 and +58.9 ps (1.2: +29.9
  and +59.0 ps).
- P3: the locked bench's workload and decision checks passed on the
  patched copy in sign-off's ``bench``, at 3,328 cycles a tile.
- P4: the stalled runs of the locked bench (``stalls_seed1``,
  ``stalls_seed2``) passed on the patched copy, at 3,319 and 3,344 cycles.
- P5: the strip and workload runs of the locked bench passed on the
  patched copy.

8. Release 2.1 review
=====================

The plan of release 2.1, the low-power 1.2 GHz grade (specification,
section 13), had seven findings before its design work. The following
table lists them in the same form. 2.1 sign-off names the checks of
``signoff/mvr_fast_lp.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The arrival window was centred on 2.0, not on the integration
       reference. Within 5 ps of 2.0's 269.3 and 181.8 ps, a 2.1 at
       274.0 ps SS and 186.5 ps FF would pass yet sit 7.2 and 7.5 ps from
       1.2's 266.8 and 179.0 ps, which the integration notes give the top
       for every release, and the stream budgets count from that mean.
     - high
     - 2.1 is held within 5 ps of 1.2's reference, as 2.0 and 1.3 are
       (``clock_mean_reference`` in the settings that 2.1's read).
     - the project's clock check on sign-off's SS and FF parasitics
   * - L2
     - The clock slew limit would pass in the flow, fail at sign-off, and
       go unseen in shift. The flow's extraction reads the trunk about
       8 ps faster than sign-off's, sign-off's shift session holds
       ``scan_en`` at 1 and passes no edge through the gates, and the
       clock check read only the shared constraint files, where 2.0
       (104.7 ps) would fail the limit.
     - high
     - The limit of 100 ps stands in 2.1's own func and shift files, the
       tree is aimed at about 90 ps on the flow's figures, and ``make
       signoff`` runs the clock check on 2.1's files and sign-off
       parasitics with ``scan_en`` free in shift, failing on any tree pin
       above 100 ps.
     - that check, seen to fail on 2.0's parasitics
       (``make fast-lp-clock-limit-mutant``)
   * - L3
     - The decision unit's isolation sits on 2.0's worst path.
       ``u_cost`` to ``u_decide`` is +25.67 ps at SS in 2.0, and the patch
       ANDs exactly those operands, while the plan budgeted from 1.3's
       +58.9 ps. The fallback, isolation behind a register, would add a
       register with no partner in 1.3 and fail a register-by-register
       proof.
     - high
     - Budget from 2.0's slack; any timing patch is proved at the ports,
       by induction where a register has no partner; the fallback leaves
       the AND off that path.
     - the first placed run at 833 ps with this class's worst slack
   * - L4
     - The 55.0% utilization ceiling was 2.0's, not 2.1's. It rests on
       2.0's 2.6% global-route margin and assumes that added cells spread
       like 2.0's, while the ring's gates and the memory gates land at the
       memory pin edges, where 1.3's run 44 overflowed.
     - medium
     - 2.1's ceiling derived from its own global route by 2.0's headroom
       method, capped at 55.0%.
     - that derivation in 2.1's run record
   * - L5
     - The side-by-side ``make signoff`` chains were not independent: each
       patched copy is rewritten whole, 1.3's proofs read the 1.2 copy,
       and the released DEFs depend on their thread counts.
     - medium
     - Shared copies built once and held before the chains, flows at
       their released thread counts, chains side by side only without
       oversubscribing, and the time measured.
     - ``make signoff`` from a fresh clone, with every released DEF equal
       to its SHA-256 and its time recorded
   * - L6
     - CI would drop coverage and mutants once 2.1's RTL differs from
       1.3's.
     - medium
     - With a timing patch, coverage, mutants and the proof against 1.3
       run in CI in chains of their own; without one, CI holds the copy
       equal to 1.3's byte for byte.
     - the CI log
   * - L7
     - The first power lever named was already spent: 1.3's tree trials
       rejected fewer leaf buffers and a tree-wide slew limit.
     - low
     - The trunk stage and any isolation change come out of the margin
       first, and further levers are sized from 1.3's power report,
       leaving out what those runs rejected.
     - the release note's power by group against the forecast

Each test of the table was run on the release 2.1 layout, in 2.1 sign-off
runs 57 and 58, the project's checks on their parasitics and ``make
signoff`` from a fresh clone (run 59, ``runs/015_release_2.1.rst``).

- L1: the clock check on sign-off's parasitics gave a mean arrival at the
  registers of 271.7 ps at SS and 180.9 ps at FF, +4.9 and +1.9 ps from
  release 1.2's 266.8 and 179.0 ps, within the 5 ps.
- L2: the clock check with 2.1's files judged every pin of ``clk``'s tree
  in both modes, ``scan_en`` free in shift: 76.9 ps at SS and 59.6 ps at FF
  at the worst, against 100 ps (the flow's extraction: 77.1 and 48.7 ps).
  ``make fast-lp-clock-limit-mutant`` ran the same check with 2.1's files
  on release 2.0's layout and sign-off parasitics, and it failed on one
  pin in each mode and corner: 104.7 ps at SS and 102.6 ps at FF at
  ``clk_trunk_111476/A``. ``make signoff`` runs both.
- L3: the first placed run at 833 ps (run 52) gave the class into the
  decision unit's data cost +56.77 ps with ideal clocks (2.0's first
  placement: +64.51 ps), and sign-off's parasitics +63.41 ps (2.0:
  +25.67 ps). No timing patch was made, and ``make fast-lp-same-source``
  holds the copy equal to 1.3's.
- L4: ``make fast-lp-route-headroom`` on 2.1's clock-tree database found
  the first overflow at 0.21 of the tracks taken away, a margin of 1.27%
  and a ceiling of 54.6% (specification, section 13.4); the starting
  utilization is 54.30%, and the floorplan and utilization checks hold it.
  Before that, three placements overflowed the route stage itself by one
  track (runs 52 to 54), at the memories' pin edges and among the lanes.
- L5: ``make signoff`` builds the shared copies once and holds them,
  builds the layouts in two lanes (4 and 8 threads), runs the sign-off runs
  one at a time at 8 threads with each release's checks at 4 beside the
  next, and prints each step's time. From a fresh clone of the release
  commit it signed off all six releases with every released DEF equal to
  its SHA-256 in 2 hours 42 minutes (run 59), against 170 minutes for five
  releases one after another in run 50.
- L6: no timing patch, so CI runs the byte check against the 1.3 copy
  (``fast-lp-same-source``) and sees it fail on a changed copy
  (``fast-lp-same-source-mutant``), beside 1.3's coverage, mutants and
  proofs.
- L7: power by group came to 81.95 mW against the forecast's 81.66 mW
  (``doc/release_2.1.rst``, section 3), so no further lever was sized.

9. Release 3.0 review
=====================

The plan of release 3.0, the 1.25 GHz grade (specification, section 14),
had four findings before its design work. The following table lists them
in the same form. 3.0 sign-off names the checks of
``signoff/mvr_1250.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Synthesis at 800 ps would overrun 2.1's routing margin, and a
       ceiling from 3.0's own route could not catch it. On the 2.1
       floorplan the cells may grow only from 6,881.0 to 6,968.1 um2
       (54.6%), and each earlier 56 ps step grew them by about 2.5%, so
       33.3 ps pro rata gives 54.65 to 54.67%, with the growth in the
       lanes, where run 54 overflowed by one track.
     - high
     - The starting utilization at most 2.1's 54.6% and at most 3.0's
       own headroom ceiling, whichever is lower, with area recovered at
       synthesis and repair on classes with slack, and a timing patch's
       registers counted in the same margin.
     - ``make check-utilization`` and the headroom run in 3.0's run record
   * - S2
     - The power goal changed its basis: 2.1 was held to 1.3's 84.0 mW,
       the draft gave 3.0 87.5 mW as the same energy a tile, and its
       forecast scaled by frequency only.
     - medium
     - 3.0 is a speed grade like 2.0 and carries no power goal; its power
       is stated for the top with the forecast by the measured 1.3-to-2.1
       ratios (86.2 mW).
     - the release note's power by group against that forecast
   * - S3
     - Port hold was judged against the layout's own mean arrival, not the
       reference that the top uses. 2.1's FF mean is 180.9 ps and its
       ``scan_in[13]`` hold +0.87 ps, so at the top that path has about
       -1.0 ps, while the integration notes gave 0.9 ps to spare.
     - medium
     - A top-level port-slack check times every port with the neighbours
       at the reference and fails on a negative slack; hold repair on port
       paths leaves the arrival offset plus the extraction gap; the check
       runs on 1.3, 2.0 and 2.1 too, and 2.1's note is corrected.
     - that check, seen to fail on 2.1's views at ``scan_in[13]``
   * - S4
     - Judging the levers at placement misreads the thin classes: at 2.1
       placement read the cost unit into the lanes 7.8 ps and the lanes
       10.2 ps worse than sign-off, and the memory clock-gate enables
       137 ps better, and moving the lane broadcast moved the tree's root.
     - medium
     - Classes and any timing patch are judged at the tree stage with
       propagated clocks and the memory taps hung, with each class's
       offset between 2.1's tree-stage and sign-off figures applied, and
       the mean arrival is read again after any placement lever.
     - the tree-stage class table in 3.0's run record beside sign-off's

Each test of the table was run on the release 3.0 layout, in 3.0 sign-off
runs 66 and 67, the project's checks on their parasitics and ``make
signoff`` from a fresh clone (run 68, ``runs/016_release_3.0.rst``).

- S1: synthesis at 800 ps gave 6,933.6 um2 of cells, 0.76% over 2.1's, a
  starting utilization of 54.49%. ``make g1250-route-headroom`` on 3.0's
  clock-tree database found the first overflow at 0.23 of the tracks taken
  away, a margin of 3.9% and a ceiling of 55.4%, so 2.1's 54.6% stays the
  ceiling, and ``make check-utilization`` passed (54.49% against 54.6%).
  The route stage itself overflowed by one track on five edges over the
  west message memory until the memory channels were closed to placement's
  repair (runs 60 to 63), and once more on one edge among the lanes when
  a trunk cell was changed before the tree (run 64). No area was recovered
  and no timing patch made.
- S2: 3.0 carries no power goal. Power by group came to 85.18 mW against
  the forecast's 86.2 mW (``doc/release_3.0.rst``, section 3), the lanes'
  logic 1.0 mW under it.
- S3: ``make check-port-reference`` passed on 3.0 (+44.38 ps setup at SS,
  +10.37 ps hold at FF at the worst), on 1.3 and on 2.0, and failed on 2.1
  at ``scan_in[13]`` with -1.03 ps at FF, which ``make port-reference-2.1``
  requires and ``signoff/pending`` lists; ``doc/integration.rst`` section
  13.2 is corrected and section 14.4 gives all four. The flow's hold
  margin of 10 ps covers the arrival offset (at most 2.3 ps at 3.0) and the
  extraction gap, which ``make report-extraction-gap`` traced: 1.82 ps on
  3.0's worst core-clock port path and 2.48 ps on 2.1's ``scan_in[13]``,
  where the data path's nets are faster and the capture clock slightly
  later on sign-off's extraction; of 2.1's 5.4 ps, 2.95 ps lie between the
  flow's timer and OpenROAD's on the same extraction.
- S4: every layout of 3.0 was judged at the tree stage with 2.1's offsets
  (runs 60 to 65); the table of the kept layout stands beside sign-off's
  in ``doc/release_3.0.rst``, section 4. The worst class was judged at
  +27.99 ps and signed off at +28.36 ps. The mean arrival was read again
  after each placement and tree lever, and the tree stage's estimate of it
  proved 8.9 ps off sign-off's at run 63, so the trunk cells were chosen on
  the routed layout's sign-off parasitics.

10. Release 3.1 review
======================

The mend of release 3.1 (specification, section 15) was reviewed after its
RTL, bench and layout had been made, from the requirements, the patch, the
specification, the interface and the constraints alone. The review worked
seven cases (each reset alone and both together in both orders, resets
below the minimum length, a stopped clock, APPLY and WEIGHTS writes against
the pin's fall, scan and the constraints) in simulation of the APB side and
the crossing and with timing of the 3.1 layout, and found no wrong data or
lost transfer within the stated rules. The following table lists the findings
in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Both resets fall together, ``apb_rst_n`` rises 60 ns before
       ``rst_n``, and an APPLY completes before the core leaves reset.
       The APB side sets aside the core's first word after its own reset,
       which is fresh, and CORE_WEIGHTS reads the reset set up to edge 20
       after the first edge with ``apb_pready`` at 1, against the
       interface's bound of 10.
     - medium
     - Interface 5.2 states the bound also from the rise of ``rst_n``
       (11 ``apb_clk`` cycles after it). The design is not changed.
     - the review's simulation of 400 resets, core released 0 to 100
       ns after the APB side; not in the project's bench
   * - R2
     - A core reset alone during the status handshake: reads up to 22 ns
       after ``rst_n`` rises return a word loaded before the core reset,
       30 cycles old, against interface 4.3's 12 cycles. The same in
       every release, mended or not.
     - medium
     - Interface 4.3 counts its bound from 5 ``apb_clk`` cycles after
       ``rst_n`` rises. The design is not changed (``doc/open_items.rst``).
     - the review's simulation of 400 core resets; not in the
       project's bench
   * - R3
     - Only the bound of one ``apb_clk`` period constrains the pin's new
       paths to ``u_apb.apply_reg`` and ``u_apb.weights``. On the 3.1
       layout the pin reaches ``apb_pready`` in 118 to 124 ps and
       ``apply_reg`` in 141 to 173 ps at SS, so a fall 124 to 156 ps
       before an edge refuses the APPLY at the port and still sets
       ``apply_reg``. A later layout could widen that window.
     - low
     - None in 3.1: the window is about a flop's setup and hold window,
       which interface 5.2 names. A bound from the pin to those D pins
       tied to the ``apb_pready`` path is listed as open.
     - the review's timing of the hand-off netlist and parasitics
   * - R4
     - A low pulse on ``apb_rst_n`` shorter than a synchronizer flop can
       see, arriving just before an edge at which the master sees
       ``apb_pready`` at 1, drops that edge's completed write; before the
       mend the write enables followed the synchronized reset only.
     - low
     - Interface 5.3 requires ``apb_rst_n`` free of such pulses.
     - reasoned from the layout's timing, not simulated
