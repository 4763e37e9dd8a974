# Junebug-MVR

Junebug-MVR (`mvr`) is the motion-vector regularizer of an 8K TV frame-rate
converter. It smooths the motion estimator's eight candidate vectors per
8x8-pixel block by min-sum belief propagation over tiles of 32 x 8 blocks,
three iterations of four sweeps and a decision pass, one message per cycle.
It is one flat ASAP7 hard macro with seven SRAM macros and about 47,000
synthesized cells, closed at 1.125 GHz (0.889 ns) at SS, 0.63 V, 100 C.

![Routed layout of mvr](doc/mvr_layout.png)

The picture shows the routed block (212 x 143 um): the two candidate
memories at the west end, the message and edge memories along the north
and south edges, and the lanes between them. It is made by
`make picture-final` from the final layout.

## Targets and results

The following table gives every target against its measured figure. The
figures come from the whole sign-off run 15 (`runs/007_reset_crossings.rst`)
on commit `023ca75`. The project's own checks ran on the same layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 27 ps uncertainty | slack 0 or more | +33.3 ps (func, SS) | sign-off `slack` |
| Hold at SS and FF, 8 ps uncertainty | slack 0 or more | +25.4 ps at SS, +9.5 ps at FF | sign-off `slack` |
| Clock insertion delay | at most 350 ps | 270 ps (sign-off); 281 ps at the slowest register (own check, SS) | sign-off `clocks`, `make check-clock` |
| Clock skew | at most 80 ps | 28 ps (sign-off); 24.5 ps registers, 55.9 ps with memories (own check) | sign-off `clocks`, `make check-clock` |
| SLVT share of cells | at most 35% | 16.9% | `make check-vt` |
| Static IR drop per rail | at most 3% | 1.43% | sign-off `ir` |
| Throughput, no backpressure | at most 3,400 cycles a tile | 3,328 | bench `test=workload` |
| Stalled run matches unstalled | bit for bit, 3,400 cycles a tile plus stalls | matched, 3,344 net | bench `test=stalls` |
| Coverage of the RTL | 90% of lines and branches | 100%, 98.7% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | 100%, 95% | sign-off `mutants` |
| Starting utilization | 54% | 53.55% (frozen outline) | `make check-utilization` |
| Size | planned 50,000 cells | 45,247 synthesized (K = 8) | sign-off `size` |

## Status

The block is signed off: the whole sign-off run on commit `023ca75` ends
in SIGNOFF PASS (28 checks passed, none failed), `make signoff` from a
fresh clone of commit `4e2a1d2` rebuilt the layout and ended in SIGNOFF
PASS again (29 checks, the record check included, in 15 minutes), and the
project's own
checks (`make checks`: clock insertion and skew, SLVT share, starting
utilization, scan shift through all 16 chains, four-state control outputs)
pass on the same layout. Power on the workload is 92.6 mW, of which the
memories take 53.3 mW, and every figure that rests on the SRAM macros'
typical-only timing and power views is an estimate.

Known weaknesses, none of them a failing check:

- One control mutant (`u_seq.is_decision` stuck at 0 in the right-pass
  decode) survives. It makes the decision pass write W at the word that it
  reads in the same cycle, which changes no output, so no port test can
  catch it. The RTL's own assertion of one access per memory per cycle
  does, in runs with assertions on.
- The router's timer reads much less slew on long resistive wires than
  the sign-off timer (143 against 586 ps on one branch). The scan_en tree
  is therefore built from x8 drivers, and other long nets rely on the
  sign-off run to show a miss.
- The SRAM macros have no layout in the kit, so the GDS holds them as empty
  cells and DRC and LVS take them as their LEF pins.

Open items stand in `signoff/pending` with their figures. The run records
are in `runs/`, the specification and interface in `doc/`, and the
testbench and its runs in `tb/README.rst`.

RTL freeze: the RTL and the outline are frozen (core 207.90 x 138.51 um,
die 212.22 x 142.83 um, 30,311 um2). Later RTL changes need a reason from a
report, a review or a failing test.

## Build and test

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the RTL (lock, design, bench, mutants), the
flow from synthesis through placement with its checks, the equivalence
check of the placed netlist against the RTL, and the early sign-off on the
placed design, and ends with a line `ci: N passed, N failed`. `make signoff`
rebuilds everything from RTL to the hand-off views and runs the whole
sign-off and the project's own checks. Other targets: `make bench`,
`make place`, `make handoff`, `make checks`.

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, Verilator,
OpenROAD, KLayout and Python 3, with the ASAP7 platform in `$FLOW_HOME`.
Build results go under `build/`, which should be a link to a folder outside
the checkout.
