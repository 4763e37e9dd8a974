# Junebug-MVR

Junebug-MVR (`mvr`) is the motion-vector regularizer of an 8K TV frame-rate
converter. It smooths the motion estimator's eight candidate vectors per
8x8-pixel block by min-sum belief propagation over tiles of 32 x 8 blocks,
one message per cycle, 3,328 cycles a tile. It is one flat ASAP7 hard macro
of 212.22 x 142.83 um with seven SRAM macros. Five products share its
function at the ports bit for bit, its outline, its abstract and its pin
order, so a top can take any of them; all are signed off at SS, 0.63 V,
100 C.

| Product | Release | Commit | Clock | Power on the workload (TT) |
|---|---|---|---|---|
| 1.25 GHz grade | 3.0 | `dcb10ae` | 800 ps | 85.18 mW (stated, no goal) |
| Low-power 1.2 GHz grade | 2.1 | `9d47cdc` | 833 ps | 81.95 mW |
| 1.2 GHz grade | 2.0 | `3556806` | 833 ps | 100.50 mW |
| Low-power build | 1.3 | `ddb195f` | 889 ps | 75.78 mW |
| 1.125 GHz build | 1.2 | `c4cce45` | 889 ps | 93.33 mW |

<img src="doc/mvr_layout_3.0.png" alt="Layout of mvr release 3.0" width="480">

Release 3.0's final layout: memories (blue), registers by unit, the clock
trunk (yellow) and tree (red); `make g1250-picture-final`. The other
releases' pictures are `doc/mvr_layout_*.png`.

## Release 3.0 against release 2.1

Release 3.0 is the 1.3 RTL byte for byte, built again at 800 ps on the
2.1 floorplan (`flow/mvr_1250.mk`). The table gives its release run 67
(`signoff run signoff/mvr_1250.toml --release` on `dcb10ae`, SIGNOFF PASS,
31 passed, nothing open) and the project's checks on its parasitics,
beside release 2.1's runs 57 and 58. The limits are the same but the clock,
the power goal and the memory power for IR.

| Target | Limit | Release 3.0 | Release 2.1 |
|---|---|---|---|
| Clock `clk` | 3.0: 800 ps, 2.1: 833 ps | 800 ps | 833 ps |
| Power on the workload at TT | 2.1: at most 84.0 mW; 3.0: stated | 85.18 mW (forecast 86.2) | 81.95 mW |
| Setup at SS, 5% OCV, 27 ps uncertainty | slack 0 or more | +28.4 ps | +37.3 ps |
| Hold at SS and FF, 8 ps uncertainty | slack 0 or more | +27.9, +9.3 ps | +26.3, +0.9 ps |
| Port slack, neighbours at the reference | 0 or more, setup and hold | +44.4 ps setup, +10.4 ps hold | -1.03 ps hold at `scan_in[13]` (listed) |
| Mean clock arrival against 1.2 | within 5 ps at SS and FF | +1.2 ps (268.0), -2.3 ps (176.7) | +4.9, +1.9 ps |
| Clock insertion, latest register at SS | at most 350 ps | 284.8 ps | 290.7 ps |
| Clock skew, with the memories | at most 80 ps | 28.0, 62.1 ps | 30.9, 58.3 ps |
| Clock slew at every tree pin | at most 100 ps, SS and FF, both modes | 88.7, 57.8 ps | 76.9, 59.6 ps |
| SLVT share of cells | at most 35% | 20.85% | 20.75% |
| Static IR drop per rail | at most 3% | 1.40%, 1.28% | 1.86%, 1.67% |
| Throughput | at most 3,400 cycles a tile | 3,328 (3,344 with stalls) | 3,328 (3,344) |
| Outline, pins, pin order | equal to the rebuilt previous grade | equal to 2.1; LEF and pin order byte for byte | equal to 2.0 |
| Starting utilization | at most 54.6% and the own ceiling | 54.49% (own ceiling 55.4%) | 54.30% |
| Coverage, mutants | 90%; 85% and 70% | 100%, 98.7%; 100%, 95% | the same |
| Scan shift, four-state outputs | 16 chains; no X or Z | 16 chains; none on RTL and netlist | the same |

## Closed and open

Closed: release 3.0 (runs 60 to 68, `doc/release_3.0.rst`), with releases
2.1, 2.0, 1.3, 1.2, 1.1 and 1.0, which `make signoff` still rebuilds from
committed files, compares with their released DEFs' SHA-256 and signs off
(`doc/releases.rst` and each release note in `doc/`).

Open, in a few lines (the whole list is `doc/open_items.rst`):

- Release 2.1 misses port hold against the reference by 1.03 ps at FF at
  `scan_in[13]`: a top must give that port 1.1 ps of minimum delay
  (`signoff/pending`, `doc/integration.rst` section 14.4).
- Release 3.0's mean arrival rests on two trunk buffers in LVT and its
  clock gates in LVT, read on the routed layout; a new placement moves it.
- Every memory figure rests on the kit's typical-only memory views.
- A control mutant (`u_seq.is_decision`) survives in all releases; the
  RTL's assertion catches it.

## Test and sign-off

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs 28 steps in nine chains side by side, one a release and three for
1.3, each step in a make of its own, and ends with `ci: N passed, N failed`
(28 passed in 1,157 s from a fresh clone of `dcb10ae`; steps and times in `runs/ci.rst`).

`make signoff` rebuilds all seven releases from the committed files:
1.0 from the RTL and its ECOs 1.1 and 1.2 in one lane at 4 threads, the
builds from RTL (2.0, 1.3, 2.1, 3.0) in another at 8, then signs each off
with `signoff run` one at a time beside the previous release's project
checks (clock tree, port slack against the reference, SLVT, utilization,
scan, four-state, hand-off views, path reports), at most 12 threads on 15
cores. From a fresh clone of `dcb10ae` it passed on every release in
13,525 s (3 hours 45 minutes; run 68, `doc/build.rst`).

The project needs the sign-off command `signoff`, the tools named in
`tools/README.rst` (with which tool runs each step), Verilator, OpenROAD,
KLayout and Python 3, and the ASAP7 platform in `$FLOW_HOME`. `build/`
should be a link to a folder outside the checkout.

## Where things are

- `doc/`: specification (section 14 for 3.0), design review, interface,
  integration notes (section 14), release notes, `build.rst`, `open_items.rst`.
- `runs/`: the run records (`runs/runs.rst` holds the table, `runs/016_release_3.0.rst` the 3.0 runs), `runs/signoff.csv`, `runs/ci.rst`.
- `tools/`: tool versions, notes and scripts; `tb/`: the locked bench and its runs.
- `handoff/release_3.0/`: LEF, Liberty (SS, FF), SDC and pin order of 3.0; the
  GDS, netlist and SPEF are rebuilt by `make g1250-handoff`.
