# Junebug-MVR

Junebug-MVR (`mvr`) is the motion-vector regularizer of an 8K TV frame-rate
converter. It smooths the motion estimator's eight candidate vectors per
8x8-pixel block by min-sum belief propagation over tiles of 32 x 8 blocks,
three iterations of four sweeps and a decision pass, one message per cycle.
It is one flat ASAP7 hard macro of 212.22 x 142.83 um with seven SRAM
macros and 45,247 synthesized cells, closed at 1.125 GHz (0.889 ns) at SS,
0.63 V, 100 C.

![Layout of mvr](doc/mvr_layout.png)

The picture shows the final layout: the seven memories by name (blue), the
standard-cell rows (grey), the registers of each unit in its colour, the
clock trunk from the `clk` pin at the southwest corner to the tree's root
(yellow) and the clock tree down to the leaf buffers (red). Signal routing
is left out. It is made by `make picture-final`.

## Release 1.0

Release 1.0 is commit `6363b29`. On its layout, sign-off run 21
(`--record`) ended in SIGNOFF PASS and wrote `runs/signoff.csv`, and run 22
(`--release`) ended in SIGNOFF PASS with nothing open. `make signoff` from a
fresh clone of the same commit, with an empty environment (run 23), rebuilt
everything from the RTL and ended in SIGNOFF PASS with the project's checks
passing, in 32 minutes (`runs/010_release.rst`). The release note is
`doc/release_1.0.rst`.

## Targets and results

The following table gives every target against its measured figure, from
the release run 22 on commit `6363b29` (whose figures equal run 21's) and
the project's checks on the same layout in run 23.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | slack 0 or more | +29.2 ps (func, SS) | sign-off `slack` |
| Hold at SS and FF, 8 ps uncertainty | slack 0 or more | +27.2 ps at SS, +9.7 ps at FF | sign-off `slack` |
| Clock insertion delay | at most 350 ps | 266 ps mean (sign-off); 288 ps at the latest register (own check, SS) | sign-off `clocks`, `make check-clock` |
| Clock skew | at most 80 ps | 31.6 ps at the registers, 72.9 ps with the memories (own check, SS) | `make check-clock` |
| SLVT share of cells | at most 35% | 17.0% | `make check-vt` |
| Static IR drop per rail | at most 3% | 1.68% (VDD), 1.38% (VSS) | sign-off `ir` |
| Throughput, no backpressure | at most 3,400 cycles a tile | 3,328 | bench `test=workload` |
| Stalled run matches unstalled | bit for bit, 3,400 cycles a tile plus stalls | matched, 3,344 net | bench `test=stalls` |
| Outline | die at most 30,312 um2 | 30,311 um2 (212.22 x 142.83 um) | sign-off `goals` |
| Starting utilization | 54% | 53.55% | `make check-utilization` |
| Coverage of the RTL | 90% of lines and branches | 100%, 98.7% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | 100%, 95% | sign-off `mutants` |
| Size | planned 50,000 cells | 45,247 synthesized (K = 8) | sign-off `size` |

Power on the workload is 92.8 mW at TT, of which the memories take 53.3 mW.
Every figure that rests on the SRAM macros' typical-only timing and power
views is an estimate.

## Status

Closed: the whole block at full size, signed off (runs 21 to 23), with the
hand-off views checked against the signed-off layout (`make
check-handoff`: LEF, pin order, netlist, SPEF, SDC, both Liberty models
per port and transition, and a top-level port-slack check). The project's
own checks pass on the same layout: clock insertion, skew and tree slew on
sign-off's parasitics, SLVT share, starting utilization, scan shift through
all 16 chains, four-state control outputs. The RTL and the outline are
frozen (specification, section 10).

Open, none of them a failing check:

- One control mutant (`u_seq.is_decision` stuck at 0 in the right-pass
  decode) survives. It makes the decision pass write W at the word that it
  reads in the same cycle, which changes no output, so no port test can
  catch it. The RTL's assertion of one access per memory per cycle does.
- The SRAM macros have no layout in the kit, so the GDS holds them as empty
  cells and DRC and LVS take them as their LEF pins. Their timing is a
  typical view with a 10% derate.
- The router's timer is kept for the place, clock tree and ECO stages. It
  reads setup about 10 ps worse than sign-off and gives nets held by case
  analysis no driver transition, so the ECO stage repairs slew with those
  inputs freed and OpenROAD's timer checks every slew and capacitance
  limit before the layout is finished (`runs/008_flow_correlation.rst`).

The run records are in `runs/` (`runs/runs.rst` holds the table), the
specification, interface and review in `doc/`, and the testbench and its
runs in `tb/README.rst`. The integration owner works from
`doc/integration.rst`, with the committed views in `handoff/`.

## Build and test

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the RTL (lock, design, bench, coverage,
mutants), the flow from synthesis through placement with its checks, the
equivalence check of the placed netlist against the RTL, and the early
sign-off on the placed design, and ends with a line `ci: N passed, N
failed`. `make signoff` rebuilds everything from the RTL to the hand-off
views, runs the whole sign-off and then the project's own checks and the
path report on sign-off's parasitics. Other targets: `make bench`,
`make place`, `make handoff`, `make handoff-commit`, `make checks`,
`make report-paths`, `make port-table`.

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` (which also
says which tool runs each step), Verilator, OpenROAD, KLayout and Python 3,
with the ASAP7 platform in `$FLOW_HOME`. Build results go under `build/`,
which should be a link to a folder outside the checkout.
