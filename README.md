# Junebug-MVR

Junebug-MVR (`mvr`) is the motion-vector regularizer of an 8K TV frame-rate
converter. It smooths the motion estimator's eight candidate vectors per
8x8-pixel block by min-sum belief propagation over tiles of 32 x 8 blocks,
three iterations of four sweeps and a decision pass, one message per cycle.
It is one flat ASAP7 hard macro of 212.22 x 142.83 um with seven SRAM
macros and 45,543 synthesized cells (release 1.1), closed at 1.125 GHz
(0.889 ns) at SS, 0.63 V, 100 C.

![Layout of mvr release 1.1](doc/mvr_layout_1.1.png)

The picture shows the final layout of release 1.1: the seven memories by
name (blue), the standard-cell rows (grey), the registers of each unit in
its colour, the cells that the release 1.1 ECO added, spare cells among
them (magenta), the clock trunk from the `clk` pin at the southwest corner
to the tree's root (yellow) and the clock tree down to the leaf buffers
(red). Signal routing is left out. It is made by `make eco-layout`; the
picture of release 1.0 is `doc/mvr_layout.png` (`make picture-final`).

## Release 1.1

Release 1.1 is commit `71f9da9`. It adds the override count (register
OVERRIDES at 0x014) and 440 spare cells, as an ECO on the routed database
of release 1.0, which the flow rebuilds from the 1.0 RTL byte for byte; the
outline, pins, pin order and abstract are those of 1.0. On its layout,
sign-off run 27 (`signoff run signoff/mvr_eco.toml --record`) ended in
SIGNOFF PASS and wrote the `mvr-eco` rows of `runs/signoff.csv`, and run 28
(`--release`) ended in SIGNOFF PASS with nothing open. `make signoff` from a fresh clone of the same commit,
with an empty environment and `build/` a link to an empty folder (run 29),
rebuilt 1.0 from the RTL, applied the ECO, and ended in SIGNOFF PASS on
both levels with every project check passing, in 87 minutes
(`runs/011_release_1.1.rst`).
The release note, with the ECO's figures and timing before and after, is
`doc/release_1.1.rst`.

Release 1.0 is commit `6363b29`, signed off by runs 21 to 23
(`runs/010_release.rst`, `doc/release_1.0.rst`). `make signoff` still
rebuilds it and signs it off as released before the ECO; its views stay in
`handoff/release_1.0/`.

## Targets and results

The following table gives every target against its measured figure for
release 1.1, from the recorded run 27 on commit `71f9da9` and the
project's checks on the same layout (`make checks-eco`), with release 1.0's
figure (run 22) beside it.

| Target | Limit | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | slack 0 or more | +25.9 ps (func, SS) | +29.2 ps | sign-off `slack` |
| Hold at SS and FF, 8 ps uncertainty | slack 0 or more | +26.3 ps at SS, +6.8 ps at FF | +27.2, +9.7 ps | sign-off `slack` |
| Clock insertion delay | at most 350 ps | 267 ps mean (sign-off); 288 ps at the latest register (own check, SS) | 266, 288 ps | sign-off `clocks`, `make check-clock` |
| Clock skew | at most 80 ps | 31.5 ps at the registers, 72.9 ps with the memories (own check, SS) | 31.6, 72.9 ps | `make check-clock` |
| SLVT share of cells | at most 35% | 16.7% | 17.0% | `make check-vt` |
| Static IR drop per rail | at most 3% | 1.68% (VDD), 1.38% (VSS) | 1.68%, 1.38% | sign-off `ir` |
| Throughput, no backpressure | at most 3,400 cycles a tile | 3,328 | 3,328 | bench `test=workload` |
| Stalled run matches unstalled | bit for bit, 3,400 cycles a tile plus stalls | matched, 3,344 net | matched, 3,344 | bench `test=stalls` |
| Override count | exact against the model in all 12 runs | matched; 0 at lambda 0, 215 at lambda 255 | none | bench, all runs |
| Outline | die at most 30,312 um2 | 30,311 um2 (212.22 x 142.83 um) | 30,311 um2 | sign-off `goals` |
| Starting utilization | 54% | 53.60% (patched synthesis on the 1.0 floorplan) | 53.55% | `make check-utilization` |
| Coverage of the RTL | 90% of lines and branches | 100%, 98.7% | 100%, 98.7% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | 100%, 95% | 100%, 95% | sign-off `mutants` |
| Size | planned 50,000 cells | 45,543 synthesized (K = 8) | 45,247 | sign-off `size` |
| ECO: 1.0 cells moved | at most 0 | 0 | none | sign-off `frozen`, `goals` |
| ECO: cells added | at most 2,200 | 1,400 | none | sign-off `frozen`, `goals` |
| ECO: nets rerouted | at most 3,000 | 2,507 | none | sign-off `frozen`, `goals` |

Power on the workload is 93.3 mW at TT (92.8 mW in 1.0), of which the
memories take 53.3 mW. Every figure that rests on the SRAM macros'
typical-only timing and power views is an estimate.

## Status

Closed: release 1.1, the whole block at full size with the override count
and 440 spare cells, signed off as an ECO on release 1.0 (runs 27 to 29),
and release 1.0, which `make signoff` still rebuilds and signs off as
released (run 29). On the 1.1 layout the project's own checks pass (`make
checks-eco`, run 29): clock insertion, skew and tree slew on sign-off's
parasitics, SLVT share, starting utilization, scan shift through all 16
chains, four-state control outputs, and the hand-off views against the
signed-off layout (LEF, pin order, netlist, SPEF, SDC, both Liberty models
per port and transition, and a top-level port-slack check). The 1.1
abstract and pin order equal those of 1.0 byte for byte; the Liberty arcs
that moved by more than 1 ps are listed in `doc/release_1.1.rst`. The RTL
of 1.0 and the outline are frozen (specification, section 10); release
1.1's change is the patch `eco/overrides.patch`, applied to a copy.

Open, none of them a failing check:

- The ECO reroutes 1.0 nets beside the patch's own: 1,124 whose M1 and M2
  wiring crossed a new cell's pins and 31 that the router's rule repair
  touched (the clock tree and every 1.0 net of more than 16 pins keep
  their wiring). Through them the 1.0 class from the cost unit to the lanes
  lost 10.6 ps of setup at SS and is now the worst path (+25.9 ps), and
  hold at FF fell from +9.7 to +6.8 ps on a 1.0 APB port path.
- The clock slew at the registers rose from 28.0 to 51.1 ps at TT (limit
  60 ps), at the new flops, whose 1.0 leaf nets were routed again whole.
- No metal-only fix with the spare cells was built or timed.
- The count's bits 11 to 23 are never 1 in the bench; its wrap is shown by
  the model's arithmetic only.
- One control mutant (`u_seq.is_decision` stuck at 0 in the right-pass
  decode) survives, in both releases. It makes the decision pass write W
  at the word that it reads in the same cycle, which changes no output, so
  no port test can catch it. The RTL's assertion of one access per memory
  per cycle does.
- The SRAM macros have no layout in the kit, so the GDS holds them as empty
  cells and DRC and LVS take them as their LEF pins. Their timing is a
  typical view with a 10% derate.
- The router's timer is kept for the place, clock tree and ECO stages. It
  reads setup about 10 ps worse than sign-off and gives nets held by case
  analysis no driver transition, so both ECO stages repair slew with those
  inputs freed and OpenROAD's timer checks every slew and capacitance
  limit before the 1.0 layout is finished (`runs/008_flow_correlation.rst`).

The run records are in `runs/` (`runs/runs.rst` holds the table), the
specification, interface and review in `doc/`, and the testbench and its
runs in `tb/README.rst`. The integration owner works from
`doc/integration.rst`, with the views of the current release in `handoff/`
and those of release 1.0 in `handoff/release_1.0/`.

## Build and test

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the RTL of release 1.0 and on the patched
RTL of release 1.1 (lock, design, bench, coverage, mutants), the flow from
synthesis through placement with its checks, the equivalence check of the
placed netlist against the RTL, and the early sign-off on the placed
design, and ends with a line `ci: N passed, N failed`. `make signoff`
rebuilds release 1.0 from the RTL to the hand-off views, runs its whole
sign-off, the project's checks and the path report, then applies the ECO of
release 1.1 (`flow/patch.mk`), and runs the same on its layout, with the
reports of the Liberty arcs that moved and of the free area near the
patched units. Other targets: `make bench`,
`make place`, `make handoff`, `make handoff-commit`, `make eco-layout`,
`make eco-handoff-commit`, `make checks`, `make checks-eco`,
`make report-paths`, `make report-paths-eco`, `make report-free-area`,
`make port-table`.

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` (which also
says which tool runs each step), Verilator, OpenROAD, KLayout and Python 3,
with the ASAP7 platform in `$FLOW_HOME`. Build results go under `build/`,
which should be a link to a folder outside the checkout.
