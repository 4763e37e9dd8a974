# Junebug-MVR

Junebug-MVR (`mvr`) is the motion-vector regularizer of an 8K TV frame-rate
converter. It smooths the motion estimator's eight candidate vectors per
8x8-pixel block by min-sum belief propagation over tiles of 32 x 8 blocks,
three iterations of four sweeps and a decision pass, one message per cycle.
It is one flat ASAP7 hard macro of 212.22 x 142.83 um with seven SRAM
macros, in four products built from the same function: release 2.1, the
low-power build at 1.2 GHz (0.833 ns), release 2.0 at 1.2 GHz, release
1.3, the low-power build at 1.125 GHz (0.889 ns), and release 1.2 at
1.125 GHz, all at SS, 0.63 V, 100 C. All four have the same outline,
abstract and pin order, so a top can take any of them.

| Product | Release | Commit | Clock | Power on the workload |
|---|---|---|---|---|
| Low-power 1.2 GHz grade | 2.1 | `9d47cdc` | 833 ps | 81.95 mW |
| 1.2 GHz grade | 2.0 | `3556806` | 833 ps | 100.50 mW |
| Low-power build | 1.3 | `ddb195f` | 889 ps | 75.78 mW |
| 1.125 GHz build | 1.2 | `c4cce45` | 889 ps | 93.33 mW |

![Layout of mvr release 2.1](doc/mvr_layout_2.1.png)

The picture shows the final layout of release 2.1: the seven memories by
name (blue), the standard-cell rows (grey), the registers of each unit in
its colour, the clock trunk from the `clk` pin at the southwest corner to
the tree's root (yellow) and the clock tree down to the leaf buffers
(red). Other signal routing is left out. It is made by `make
fast-lp-picture-final`. The pictures of releases 1.3, 2.0, 1.2, 1.1 and
1.0 are `doc/mvr_layout_1.3.png`, `doc/mvr_layout_2.0.png`,
`doc/mvr_layout_1.2.png` (with `doc/mvr_layout_1.2_detail.png`),
`doc/mvr_layout_1.1.png` and `doc/mvr_layout.png`.

## Release 2.1, the low-power 1.2 GHz grade

Release 2.1 is commit `9d47cdc`. It takes 81.95 mW on the workload
at TT, against 100.50 mW for release 2.0 and the goal of at most 84.0 mW,
and meets every target of the 1.2 GHz grade at 833 ps. Its RTL is release
1.3's (the 1.2 RTL with `lp/power.patch`), byte for byte, built again from
synthesis to routing at 833 ps on the 2.0 floorplan (`flow/fast_lp.mk`),
with its own constraint files that add a clock-path slew limit of 100 ps
on `clk` (`constraints/fast_lp/`). It is a drop-in for release 2.0: the
outline, the abstract and the pin order equal those of 2.0 byte for byte,
and the mean clock arrival at the registers lies within 5 ps of release
1.2's (+4.9 ps at SS, +1.9 ps at FF). On its layout, sign-off run 57
(`signoff run signoff/mvr_fast_lp.toml --record`) ended in SIGNOFF PASS
and wrote the `mvr-fast-lp` rows of `runs/signoff.csv`, and run 58
(`--release`) on the release commit ended in SIGNOFF PASS with nothing
open. `make signoff` from a fresh clone of the release commit, with an empty
environment and `build/` a link to an empty folder (run 59), rebuilt and
signed off releases 1.0, 1.1, 1.2, 2.0, 1.3 and 2.1, each SIGNOFF PASS,
with every project check passing and every final DEF equal to its
committed SHA-256, in 2 hours 42 minutes, with the chains side by side
(run 50 took 170 minutes for five releases one after another). The release note, with the power by group of
2.0, 1.3 and 2.1 against the forecast and the path classes of 2.0 and 2.1,
is `doc/release_2.1.rst`, and the runs are recorded in
`runs/015_release_2.1.rst`.

## Release 1.3, the low-power build

Release 1.3 is commit `ddb195f`. It takes 75.8 mW on the workload
at TT, against 93.3 mW for release 1.2 and the goal of at most 84.0 mW.
It is the 1.2 RTL with a power patch (`lp/power.patch`), built again from
synthesis to routing at 889 ps on the 1.2 floorplan (`flow/lp.mk`): each
memory is clocked through its own clock gate only in a cycle with an
access, six words of the source delay line form a ring clocked once in six
advances, and the output buffer and the decision unit clock their
registers only when they load. `make lp-proofs` proves the patched RTL
equal to release 1.2's at the ports, with the equivalence checker and, for
the ring and the decision unit, by induction. It is a drop-in for release
1.2 in the same way. Sign-off runs 48 and 49 ended in SIGNOFF PASS,
`make signoff` from a fresh clone of `2f99ca7` signed off releases 1.0 to
1.3 (run 50), and the proofs passed in a fresh clone of `ddb195f` (run
51). The release note is `doc/release_1.3.rst`, and the runs are recorded
in `runs/014_release_1.3.rst`.

## Release 2.0, the 1.2 GHz grade

Release 2.0 is commit `3556806`. It is the 1.2 RTL built again from
synthesis to routing at 833 ps (`flow/fast.mk`), with no RTL change, for
SoCs that run the converter's core clock at 1.2 GHz. It is a drop-in for
release 1.2 in the same way. On its layout, sign-off run 37 recorded its
figures and run 38 (`--release`) ended in SIGNOFF PASS with nothing open,
and `make signoff` from a fresh clone of the same commit (run 39) ended in
SIGNOFF PASS on releases 1.0 to 2.0 in 136 minutes. The release note is
`doc/release_2.0.rst`, and the runs are recorded in
`runs/013_release_2.0.rst`.

## Release 1.2, the 1.125 GHz grade

Release 1.2 is commit `c4cce45`. It makes the framing-error count in
STATUS (bits 23:16) saturate at 255 instead of wrapping. It is a
metal-only ECO on the routed database of release 1.1, which eleven of the
1.1 spare cells take, wired on M1 to M4 and V1 to V3. No cell is added,
removed, moved or resized, M5 to M9 keep every shape, and the abstract,
pin order and hand-off constraints equal those of 1.1 byte for byte. On
its layout, sign-off run 31 (`signoff run signoff/mvr_metal.toml --record`)
ended in SIGNOFF PASS and wrote the `mvr-metal` rows of
`runs/signoff.csv`, and run 32 (`--release`) ended in SIGNOFF PASS with
nothing open. `make signoff` from a fresh clone of the same commit, with an
empty environment and `build/` a link to an empty folder (run 33), rebuilt
1.0 from the RTL, applied the 1.1 ECO and then the 1.2 ECO, and ended in
SIGNOFF PASS on all three releases with every project check passing, in
96 minutes; its three final DEFs and the 1.2 views are byte for byte those
of the working build (`runs/012_release_1.2.rst`). The release note, with the mapping onto the
spares, the ECO's figures and timing before and after, is
`doc/release_1.2.rst`.

Release 1.1 is commit `71f9da9`. It added the override count (register
OVERRIDES at 0x014) and 440 spare cells as an ECO on the routed database
of release 1.0, signed off by runs 27 to 29 (`runs/011_release_1.1.rst`,
`doc/release_1.1.rst`). Release 1.0 is commit `6363b29`, signed off by
runs 21 to 23 (`runs/010_release.rst`, `doc/release_1.0.rst`). `make
signoff` still rebuilds both and signs them off as released before release
1.2, and their views stay in `handoff/release_1.1/` and
`handoff/release_1.0/`.

## Targets and results

The following table gives every target of release 2.1 against its
measured figure, from the release run 58 on commit `9d47cdc` (the
same figures as the recorded run 57) and the project's checks on the
parasitics of runs 56 and 59, which gave the same figures (`make
checks-fast-lp`), with release 2.0's figure (runs 36 and
37, commit `3556806`) beside it. The limits of both are the same but the
power goal, the clock-path slew limit and the utilization ceiling. The
tables of releases 1.3 and 1.2 are in `doc/release_1.3.rst` and
`doc/release_1.2.rst`.

| Target | Limit | Release 2.1 | Release 2.0 | Source |
|---|---|---|---|---|
| Power on the workload at TT | 2.1: at most 84.0 mW | 81.95 mW | 100.50 mW | sign-off `power`, `goals` |
| Setup at SS, 5% OCV, 27 ps uncertainty | slack 0 or more | +37.3 ps | +25.7 ps | sign-off `slack` |
| Hold at SS and FF, 8 ps uncertainty | slack 0 or more | +26.3 ps at SS, +0.9 ps at FF | +21.7, +9.4 ps | sign-off `slack` |
| Clock insertion delay | at most 350 ps | 272 ps mean (sign-off), 291 ps at the latest register (own check, SS) | 269, 284 ps | sign-off `clocks`, `make check-clock` |
| Mean clock arrival against 1.2 | within 5 ps at SS and FF | +4.9 ps at SS (271.7 ps), +1.9 ps at FF (180.9 ps) | +2.5, +2.8 ps | `make check-clock` |
| Clock skew | at most 80 ps | 30.9 ps at the registers, 58.3 ps with the memories (own check, SS) | 24.4, 59.0 ps | `make check-clock` |
| Clock slew at the register clock pins | at most 60 ps at TT | 31.1 ps | 28.1 ps | sign-off `clocks` |
| Clock slew at every tree pin | 2.1: at most 100 ps at SS and FF in both modes | 76.9 ps at SS, 59.6 ps at FF | 104.7 ps at SS (no limit) | `make check-clock` with 2.1's files |
| SLVT share of cells | at most 35% | 20.75% | 18.95% | `make check-vt` |
| Static IR drop per rail | at most 3% | 1.86% (VDD), 1.67% (VSS) | 1.54%, 1.48% | sign-off `ir` |
| Throughput, no backpressure | at most 3,400 cycles a tile | 3,328 | 3,328 | bench `test=workload` |
| Stalled run matches unstalled | bit for bit, 3,400 cycles a tile plus stalls | matched, 3,344 net | matched, 3,344 | bench `test=stalls` |
| Function against 1.2 | equal at the ports | 1.3's sources byte for byte, proved against 1.2 | 1.2's sources | `make fast-lp-same-source`, `make lp-proofs` |
| Override count | exact against the model in all 12 runs | matched, 0 at lambda 0 and 215 at lambda 255 | matched, 0 and 215 | bench, all runs |
| Framing-error count | saturates at 255, exact against the model | matched | matched | bench `test=malformed` |
| Outline | die at most 30,312 um2 | 30,311 um2 (212.22 x 142.83 um) | 30,311 um2 | sign-off `goals` |
| Pins, pin order, outline | 2.1: unchanged against 2.0 | unchanged; LEF and pin order equal byte for byte | unchanged against 1.2 | sign-off `frozen` |
| Starting utilization | 2.1: at most 54.6% (own global route), 2.0: 55.0% | 54.30% | 54.38% | `make check-utilization` |
| Coverage of the RTL | 90% of lines and branches | 100%, 98.7% | 100%, 98.7% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | 100%, 95% | 100%, 95% | sign-off `mutants` |
| Size | planned 50,000 cells | 46,324 synthesized (K = 8) | 47,384 | sign-off `size` |
| Scan shift | all 16 chains | 16 chains pass | 16 chains pass | `make check-scan` |
| Control outputs four-state | no X or Z after reset | none on the RTL and on the final netlist | none on the RTL | `make check-x`, `make check-x-netlist-fast-lp` |

Of release 2.1's 81.95 mW, the memories take 45.6 mW, 33.2 mW of it the
power stated for them. The memory clock gates save 11.4 mW against 2.0
because the kit's memory view charges clock energy on every edge, enabled
or not, so that saving and every figure that rests on the SRAM macros'
typical-only timing and power views are estimates.

## Status

Closed: release 2.1, the low-power 1.2 GHz grade (runs 56 to 59),
release 1.3, the low-power build (runs 48 to 51), release 2.0, the
1.2 GHz grade (runs 37 to 39), and release 1.2, the saturating
framing-error count as a metal-only ECO on release 1.1 (runs 31 to 33),
with releases 1.1 and 1.0, which `make signoff` still rebuilds and signs
off as released. On the 2.1, 1.3, 2.0 and 1.2 layouts the project's own
checks pass (`make checks-fast-lp`, `make checks-lp`, `make checks-fast`,
`make checks-metal`): clock insertion, skew and tree slew on sign-off's
parasitics, the mean clock arrival against 1.2's, SLVT share,
utilization, scan shift through all 16 chains, four-state control outputs,
and the hand-off views against the signed-off layout (LEF, pin order,
netlist, SPEF, SDC, both Liberty models and a top-level port-slack
check). For 2.1 the clock check reads 2.1's own constraint files and fails
on any tree pin above 100 ps, and the four-state check also runs on the
final netlist. `make signoff` compares each released final DEF with its
SHA-256 in `signoff/released.sha256`. The RTL of 1.0, the 1.1 stage and
the outline are frozen (specification, section 10). The changes of
releases 1.1, 1.2 and 1.3 are the patches `eco/overrides.patch`,
`eco/saturate.patch` and `lp/power.patch`, applied to copies. The 1.2 GHz
grades apply the same patches as 1.2 (2.0) and 1.3 (2.1) and need no RTL
change of their own (specification, sections 11.2 and 13.3).

Open, none of them a failing check:

- Release 2.1's hold at FF is +0.9 ps, on the path from the port
  `scan_in[13]` to its chain's first flop (2.0: +9.4 ps). The flow's ECO
  stage read +6.3 ps there, and sign-off 5.4 ps less.
- Release 2.1's mean clock arrival at SS lies +4.9 ps from release 1.2's,
  0.1 ps inside the 5 ps window; sign-off's extraction reads the mean
  5.6 ps later than the flow's.
- Release 2.1's utilization ceiling, 54.6%, rests on a global-route margin
  of 1.27%, and its route stage met the capacity only with the channels
  between the message memories kept free in global placement and the
  placer placing for routes (`runs/015_release_2.1.rst`).
- Releases 2.1 and 1.3 save 11.4 and 10.7 mW on the memory clock gates
  because the kit's memory view charges clock energy on every edge. A
  compiled memory that gates its own clock would make the saving smaller.
- Release 2.1's `rtl` check left 924 compare points to random runs (1.3:
  157), with no difference in 64 runs; `equiv` proved every register.
- Release 1.3's hold at FF is +3.5 ps on a scan path (1.2: +6.8 ps), and
  its worst tree slew at SS is 79.9 ps at a trunk buffer's input, with no
  limit in its constraints (`runs/014_release_1.3.rst`).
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
  own simulators on the ECO netlist (sign-off's `gatesim` passed on it).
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
- One control mutant (`u_seq.is_decision` stuck at 0 in the right-pass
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
  limit before the 1.0 layout is finished (`runs/008_flow_correlation.rst`).

The run records are in `runs/` (`runs/runs.rst` holds the table), the
specification, interface and review in `doc/`, and the testbench and its
runs in `tb/README.rst`. The integration owner works from
`doc/integration.rst`, with the views of release 1.2 in `handoff/`,
those of the low-power 1.2 GHz grade in `handoff/release_2.1/`, those of
the 1.2 GHz grade in `handoff/release_2.0/`, those of the low-power
release 1.3 in `handoff/release_1.3/`, and those of releases 1.1 and 1.0
in `handoff/release_1.1/` and `handoff/release_1.0/`. Of the 440 spare
cells, 429 are left for later
fixes, the 40 tie cells among them (`doc/integration.rst`, section 9).


## Build and test

The test command, which CI runs, is:

    make ci

It runs twenty-two steps in eight chains, one for each release and three
for release 1.3, and the chains run side by side. The steps of a chain run
one after the other, each in a make of its own at the chain's thread
count, and every step runs even after an earlier one has failed. The chain
of release 1.0 runs the sign-off command's lock, design, bench, coverage
and mutant checks on the RTL (`ci-sim`), the flow from synthesis through
placement with its checks (`ci-flow`), the equivalence check of the placed
netlist against the RTL (`equiv`) and the early sign-off on the placed
design (`early`). The chains of releases 1.1 and 1.2 run the same RTL
checks on their patched copies (`ci-sim-eco`, `ci-sim-metal`). The chain
of the 1.2 GHz grade runs the lock, design and bench checks on its copy at
833 ps (`ci-sim-fast`), then its own flow, equivalence check and early
sign-off (`ci-flow-fast`, `fast-equiv`, `fast-early`). Release 1.3 runs
the RTL checks with coverage and mutants on its patched copy in one chain
(`ci-sim-lp`), its flow, equivalence check and early sign-off in another
(`ci-flow-lp`, `lp-equiv`, `lp-early`), and its proofs against release 1.2
in the third (`lp-proofs`). Release 2.1's chain runs the lock, design and
bench checks on its copy at 833 ps (`ci-sim-fast-lp`), the check that its
copy equals 1.3's byte for byte and that check on a changed copy
(`fast-lp-same-source`, `fast-lp-same-source-mutant`), which stand in for
coverage, mutants and proofs while 2.1 has no RTL change of its own, then
its flow, equivalence check and early sign-off (`ci-flow-fast-lp`,
`fast-lp-equiv`, `fast-lp-early`). The patched copies that several chains
read are made once before the chains. Each step writes its log to
`build/ci/STEP.log` and prints its wall time when it ends. The run then
prints its whole time and a last line `ci: N passed, N failed`, and fails
if any step failed.

The following table gives the thread count and time of each step in a
fresh clone of `fb6ddeb` (the release commit `9d47cdc` with documents
only on top), run as `.ci/run` in an empty environment with `build/` a
link to an empty folder, on a machine with no other job. All twenty-two
steps passed in 861 s (14 minutes 21 seconds), the proofs of release 1.3
the longest chain. A run of the same steps on `03cc2d9` at the lowest
priority beside sign-off runs 58 and 59 took 1,330 s.

| Chain | Step | Threads | Time (s) |
|---|---|---|---|
| 1.0 | `ci-sim` | 3 | 325 |
| 1.0 | `ci-flow` | 3 | 46 |
| 1.0 | `equiv` | 3 | 21 |
| 1.0 | `early` | 3 | 276 |
| 1.1 | `ci-sim-eco` | 2 | 470 |
| 1.2 | `ci-sim-metal` | 2 | 475 |
| 2.0 | `ci-sim-fast` | 2 | 50 |
| 2.0 | `ci-flow-fast` | 8 (`FAST_THREADS`) | 59 |
| 2.0 | `fast-equiv` | 8 (`FAST_THREADS`) | 27 |
| 2.0 | `fast-early` | 2 | 354 |
| 1.3 | `ci-sim-lp` | 2 | 494 |
| 1.3 | `ci-flow-lp` | 8 (`LP_THREADS`) | 57 |
| 1.3 | `lp-equiv` | 8 (`LP_THREADS`) | 31 |
| 1.3 | `lp-early` | 2 | 383 |
| 1.3 | `lp-proofs` | 4 | 836 |
| 2.1 | `ci-sim-fast-lp` | 2 | 45 |
| 2.1 | `fast-lp-same-source` | 2 | 1 |
| 2.1 | `fast-lp-same-source-mutant` | 2 | 1 |
| 2.1 | `ci-flow-fast-lp` | 8 (`FAST_LP_THREADS`) | 59 |
| 2.1 | `fast-lp-equiv` | 8 (`FAST_LP_THREADS`) | 26 |
| 2.1 | `fast-lp-early` | 2 | 386 |
| before the chains | the 1.2, 1.3 and 2.1 copies | 4 | 25 |

`make signoff` rebuilds release 1.0 from the RTL to the hand-off views,
applies the ECO of release 1.1 (`flow/patch.mk`) and the metal-only ECO of
release 1.2 (`flow/metal.mk`) in turn, builds the 1.2 GHz grade from its
RTL (`flow/fast.mk`), release 1.3 from its patched RTL (`flow/lp.mk`) and
release 2.1 from the 1.3 RTL at 833 ps (`flow/fast_lp.mk`), and signs off
each with the project's checks on its layout, the path reports, the
reports of the Liberty arcs that moved, the proofs of 1.3 against 1.2 and,
for 2.1, the byte check against the 1.3 copy, the clock check with 2.1's
slew limit (and that check failing on 2.0's tree) and the four-state check
on the final netlist. It builds the patched copies once and holds them,
then the layouts in two lanes side by side, 1.0 and its ECOs at 4 threads
and 2.0, 1.3 and 2.1 at 8 threads one after another, each at its released
thread count, on which its DEF depends. The six sign-off runs follow one
at a time at 8 threads, each release's checks at 4 threads beside the next
run, so at most 12 threads run on the 15 cores. Each step logs to
`build/signoff_log/STEP.log` and prints its time. Before each release is
signed off, its rebuilt final DEF is compared with the SHA-256 sum in
`signoff/released.sha256` (`make check-released`), and a difference or a
missing DEF fails the run. `make signoff-R` signs off release R alone,
and `make signoff-run-R` and `make signoff-checks-R` run its two halves.
Other targets: `make bench`, `make place`, `make handoff`, `make
handoff-commit`, `make eco-layout`, `make eco-handoff-commit`, `make
metal-layout`, `make metal-handoff-commit`, `make metal-bench`, `make
fast-layout` (and `make fast-STAGE` for each stage of the grade), `make
fast-bench`, `make fast-handoff-commit`, `make fast-route-headroom`,
`make checks`, `make checks-eco`, `make checks-metal`, `make
checks-fast`, `make report-paths`, `make report-paths-eco`, `make
report-paths-metal`, `make report-paths-fast`, `make report-free-area`,
`make port-table`, `make check-released`, `make lp-layout` (and `make
lp-STAGE` for each stage of release 1.3), `make lp-bench`, `make
lp-proofs`, `make lp-handoff-commit`, `make checks-lp`, `make
report-paths-lp`, `make fast-lp-layout` (and `make fast-lp-STAGE` for
each stage of release 2.1), `make fast-lp-bench`, `make
fast-lp-handoff-commit`, `make fast-lp-route-headroom`, `make
checks-fast-lp`, `make report-paths-fast-lp`, `make
fast-lp-clock-limit-mutant`, `make check-x-netlist-fast-lp`, `make
report-power-groups`, `make report-power-levers`, `make
report-gated-share`.

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` (which also
says which tool runs each step), Verilator, OpenROAD, KLayout and Python 3,
with the ASAP7 platform in `$FLOW_HOME`. Build results go under `build/`,
which should be a link to a folder outside the checkout.
