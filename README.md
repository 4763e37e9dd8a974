# Junebug-MVR

Junebug-MVR (`mvr`) is the motion-vector regularizer of an 8K TV frame-rate
converter. It smooths the motion estimator's eight candidate vectors per
8x8-pixel block by min-sum belief propagation over tiles of 32 x 8 blocks,
three iterations of four sweeps and a decision pass, one message per cycle.
It is one flat ASAP7 hard macro of 212.22 x 142.83 um with seven SRAM
macros, in two grades of the same RTL: release 2.0 closed at 1.2 GHz
(0.833 ns) and release 1.2 at 1.125 GHz (0.889 ns), both at SS, 0.63 V,
100 C.

![Layout of mvr release 2.0](doc/mvr_layout_2.0.png)

The picture shows the final layout of release 2.0: the seven memories by
name (blue), the standard-cell rows (grey), the registers of each unit in
its colour, the clock trunk from the `clk` pin at the southwest corner to
the tree's root (yellow) and the clock tree down to the leaf buffers
(red). Other signal routing is left out. It is made by `make
fast-picture-final`. The pictures of releases 1.2, 1.1 and 1.0 are
`doc/mvr_layout_1.2.png` (with `doc/mvr_layout_1.2_detail.png`),
`doc/mvr_layout_1.1.png` and `doc/mvr_layout.png`.

## Release 2.0, the 1.2 GHz grade

Release 2.0 is commit `3556806`. It is the 1.2 RTL built again from
synthesis to routing at 833 ps (`flow/fast.mk`), with no RTL change, for
SoCs that run the converter's core clock at 1.2 GHz. It is a drop-in for
release 1.2: the outline, the abstract and the pin order equal those of
1.2 byte for byte, and the mean clock arrival at the registers lies
within 2.8 ps of 1.2's (the limit is 5 ps). On its layout, sign-off run 37
(`signoff run signoff/mvr_fast.toml --record`) ended in SIGNOFF PASS and
wrote the `mvr-fast` rows of `runs/signoff.csv`, and run 38 (`--release`)
ended in SIGNOFF PASS with nothing open. `make signoff` from a fresh clone
of the same commit, with an empty environment and `build/` a link to an
empty folder (run 39), rebuilt releases 1.0, 1.1 and 1.2 and then the
grade, and ended in SIGNOFF PASS on all four with every project check
passing, in 136 minutes; its four final DEFs and the grade's views are
byte for byte those of the working build. The release note, with the path
classes of both grades, is `doc/release_2.0.rst`, and the runs are
recorded in `runs/013_release_2.0.rst`.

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

The following table gives every target of the 1.2 GHz grade against its
measured figure, from the recorded run 37 on commit `3556806` and the
project's checks on the same layout (`make checks-fast`, on the
parasitics of run 36, whose figures equal run 37's), with release 1.2's
figure (run 31, commit `c4cce45`) beside it. The limits are those of
both grades but the period. The release run 38 gave the same figures.

| Target | Limit | Release 2.0 (833 ps) | Release 1.2 (889 ps) | Source |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | slack 0 or more | +25.7 ps (func, SS) | +25.7 ps | sign-off `slack` |
| Hold at SS and FF, 8 ps uncertainty | slack 0 or more | +21.7 ps at SS, +9.4 ps at FF | +26.3, +6.8 ps | sign-off `slack` |
| Clock insertion delay | at most 350 ps | 269 ps mean (sign-off), 284 ps at the latest register (own check, SS) | 267, 288 ps | sign-off `clocks`, `make check-clock` |
| Mean clock arrival against 1.2 | within 5 ps at SS and FF | +2.5 ps at SS (269.3 ps), +2.8 ps at FF (181.8 ps) | 266.8, 179.0 ps | `make check-clock` |
| Clock skew | at most 80 ps | 24.4 ps at the registers, 59.0 ps with the memories (own check, SS) | 31.5, 72.9 ps | `make check-clock` |
| Clock slew at the register clock pins | at most 60 ps at TT | 28.1 ps | 51.1 ps | sign-off `clocks` |
| SLVT share of cells | at most 35% | 18.95% | 16.7% | `make check-vt` |
| Static IR drop per rail | at most 3% | 1.54% (VDD), 1.48% (VSS) | 1.68%, 1.38% | sign-off `ir` |
| Throughput, no backpressure | at most 3,400 cycles a tile | 3,328 | 3,328 | bench `test=workload` |
| Stalled run matches unstalled | bit for bit, 3,400 cycles a tile plus stalls | matched, 3,344 net | matched, 3,344 | bench `test=stalls` |
| Override count | exact against the model in all 12 runs | matched, 0 at lambda 0 and 215 at lambda 255 | matched, 0 and 215 | bench, all runs |
| Framing-error count | saturates at 255, exact against the model | matched at 6, 254 and four reads of 255 | matched | bench `test=malformed` |
| Outline | die at most 30,312 um2 | 30,311 um2 (212.22 x 142.83 um) | 30,311 um2 | sign-off `goals` |
| Pins, pin order, outline against 1.2 | unchanged | unchanged; LEF and pin order equal byte for byte | | sign-off `frozen` |
| Starting utilization | 2.0: at most 55.0%; 1.2: 54% +- 1 | 54.38% | 53.80% | `make check-utilization` |
| Coverage of the RTL | 90% of lines and branches | 100%, 98.7% | 100%, 98.7% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | 100%, 95% | 100%, 95% | sign-off `mutants` |
| Size | planned 50,000 cells | 47,384 synthesized (K = 8) | 45,917 | sign-off `size` |
| Scan shift | all 16 chains | 16 chains pass | 16 chains pass | `make check-scan` |

Power on the workload is 100.5 mW at TT at 1.2 GHz (release 1.2: 93.3 mW
at 1.125 GHz), of which the memories take 57.0 mW. Every figure that rests
on the SRAM macros' typical-only timing and power views is an estimate.
Release 1.2's ECO figures (no cell added, removed, moved or resized, 23
nets rerouted, M5 to M9 unchanged) are in `doc/release_1.2.rst`.

## Status

Closed: release 2.0, the 1.2 GHz grade (runs 37 to 39), and release 1.2,
the saturating framing-error count as a metal-only ECO on release 1.1
(runs 31 to 33), with releases 1.1 and 1.0, which `make signoff` still
rebuilds and signs off as released. On the 2.0 layout and on the 1.2
layout the project's own checks pass (`make checks-fast`, `make
checks-metal`): clock insertion, skew and tree slew on sign-off's
parasitics, the grade's mean clock arrival against 1.2's, SLVT share,
utilization, scan shift through all 16 chains, four-state control
outputs, and the hand-off views against the signed-off layout (LEF, pin
order, netlist, SPEF, SDC, both Liberty models and a top-level port-slack
check). The RTL of 1.0, the 1.1 stage and the outline are frozen
(specification, section 10). The changes of releases 1.1 and 1.2 are the
patches `eco/overrides.patch` and `eco/saturate.patch`, applied to
copies. The grade applies both and needs no RTL change of its own
(specification, section 11.2).

Open, none of them a failing check:

- The grade's worst setup slack is +25.7 ps at SS, from the cost unit's
  delay line into the decision unit's own data cost, so a later RTL change
  there starts with the same margin as in release 1.2.
- The grade's mean clock arrival rests on one trunk buffer added at the
  root to match release 1.2's (+2.5 ps at SS, +2.8 ps at FF). The worst
  slew on its tree at SS is 104.7 ps at that trunk's buffer input, above
  1.2's 88.1 ps; the constraints set no clock-path slew limit.
- The grade's utilization ceiling of 55.0% rests on one capacity margin of
  the global route (2.6%) and assumes that added cells spread like the
  present ones.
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
  decode) survives in all four releases. It makes the decision pass write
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
those of the 1.2 GHz grade in `handoff/release_2.0/`, and those of
releases 1.1 and 1.0 in `handoff/release_1.1/` and `handoff/release_1.0/`. Of the 440 spare cells, 429 are left for later
fixes, the 40 tie cells among them (`doc/integration.rst`, section 9).

## Build and test

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks three times, each with its own output folder: on the RTL of release
1.0 (`ci-sim`), on the patched copy of release 1.1 (`ci-sim-eco`) and on
that of release 1.2 (`ci-sim-metal`), and the lock, design and bench
checks on the grade's copy at 833 ps (`ci-sim-fast`). It then runs the 1.0
flow from synthesis through placement with its checks (`ci-flow`), the
equivalence check of the placed netlist against the RTL (`equiv`) and the
early sign-off on the placed design (`early`), and the same three on the
grade's flow at 833 ps (`ci-flow-fast`, `fast-equiv`, `fast-early`), and
ends with a line `ci: N passed, N failed`. In a clean clone of `3556806`
with an empty environment it passed all ten steps in 17 minutes 41
seconds. `make signoff`
rebuilds release 1.0 from the RTL to the hand-off views, runs its whole
sign-off, the project's checks and the path report, then applies the ECO
of release 1.1 (`flow/patch.mk`) and the metal-only ECO of release 1.2
(`flow/metal.mk`) in turn, builds the 1.2 GHz grade from its RTL
(`flow/fast.mk`), and runs the same on each layout, with the reports of
the Liberty arcs that moved. Other targets: `make bench`, `make place`,
`make handoff`, `make handoff-commit`, `make eco-layout`, `make
eco-handoff-commit`, `make metal-layout`, `make metal-handoff-commit`,
`make metal-bench`, `make fast-layout` (and `make fast-STAGE` for each
stage of the grade), `make fast-bench`, `make fast-handoff-commit`, `make
fast-route-headroom`, `make checks`, `make checks-eco`, `make
checks-metal`, `make checks-fast`, `make report-paths`, `make
report-paths-eco`, `make report-paths-metal`, `make report-paths-fast`,
`make report-free-area`, `make port-table`.

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` (which also
says which tool runs each step), Verilator, OpenROAD, KLayout and Python 3,
with the ASAP7 platform in `$FLOW_HOME`. Build results go under `build/`,
which should be a link to a folder outside the checkout.
