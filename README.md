# Junebug-MVR

Junebug-MVR (`mvr`) is the motion-vector regularizer of an 8K TV frame-rate
converter. It smooths the motion estimator's eight candidate vectors per
8x8-pixel block by min-sum belief propagation over tiles of 32 x 8 blocks,
one message per cycle, 3,328 cycles a tile. It is one flat ASAP7 hard macro
of 212.22 x 142.83 um with seven SRAM macros. Five products share its
function at the ports bit for bit (release 3.1 differs from the others only
at an APB reset), its outline, its abstract and its pin order, so a top can
take any of them; all are signed off at SS, 0.63 V, 100 C.

| Product | Release | Commit | Clock | Power on the workload (TT) |
|---|---|---|---|---|
| 1.25 GHz grade, APB reset mended | 3.1 | `8613d1c` | 800 ps | 85.68 mW (stated, no goal) |
| Low-power 1.2 GHz grade | 2.1 | `9d47cdc` | 833 ps | 81.95 mW |
| 1.2 GHz grade | 2.0 | `3556806` | 833 ps | 100.50 mW |
| Low-power build | 1.3 | `ddb195f` | 889 ps | 75.78 mW |
| 1.125 GHz build | 1.2 | `c4cce45` | 889 ps | 93.33 mW |

Release 3.1 replaces release 3.0 (`dcb10ae`, 85.18 mW). Releases 1.0 to
3.0 keep two faults at an APB reset: the first status word after it is
stale, and an APPLY refused at the port can still reach the core
(`doc/open_items.rst`, section 1).

<img src="doc/mvr_layout_3.1.png" alt="Layout of mvr release 3.1" width="480">

Release 3.1's final layout: memories (blue), registers by unit, the clock
trunk (yellow) and tree (red); `make g1250-picture-final`. The other
releases' pictures are `doc/mvr_layout_*.png`.

## Release 3.1 against release 3.0

Release 3.1 is the 3.0 RTL with the APB reset mended at the clock crossing
(`eco/apb_reset.patch`), built again at 800 ps with 3.0's flow, its clock
tree edited after the tree builder (`flow/mvr_1250.mk`), and its hand-off
models' reset tables computed from the pins' bounds. The table gives its
sign-off run 74 (`signoff run signoff/mvr_1250.toml --record`, SIGNOFF
PASS, 30 passed) on the layout that the release commit `8613d1c` rebuilds
with the same final DEF, its release run 77 (`--release` on `8613d1c`,
SIGNOFF PASS, 31 passed, nothing open, the figures of run 74), and the
project's checks on its parasitics (run 77), beside release 3.0's runs 66
and 67. The limits are 3.0's.

| Target | Limit | Release 3.1 | Release 3.0 |
|---|---|---|---|
| Clock `clk` | 800 ps | 800 ps | 800 ps |
| Power on the workload at TT | stated | 85.68 mW | 85.18 mW |
| Setup at SS, 5% OCV, 27 ps uncertainty | slack 0 or more | +25.6 ps | +28.4 ps |
| Hold at SS and FF, 8 ps uncertainty | slack 0 or more | +21.9, +7.2 ps | +27.9, +9.3 ps |
| Port slack, neighbours at the reference | 0 or more, setup and hold | +30.6 ps setup, +9.3 ps hold | +44.4 ps setup, +10.4 ps hold |
| Mean clock arrival against 1.2 | within 5 ps at SS and FF | +3.4 ps (270.2), -2.1 ps (176.9) | +1.2, -2.3 ps |
| Clock insertion, latest register at SS | at most 350 ps | 285.1 ps | 284.8 ps |
| Clock skew, with the memories | at most 80 ps | 25.1, 39.1 ps | 28.0, 62.1 ps |
| Clock slew at every tree pin | at most 100 ps, SS and FF, both modes | 66.0, 59.2 ps | 88.7, 57.8 ps |
| SLVT share of cells | at most 35% | 21.38% | 20.85% |
| Static IR drop per rail | at most 3% | 1.21%, 1.53% | 1.40%, 1.28% |
| Throughput | at most 3,400 cycles a tile | 3,328 (3,344 with stalls) | the same |
| Outline, pins, pin order | equal to the rebuilt previous grade | equal to 2.1; LEF and pin order equal 3.0's byte for byte | equal to 2.1 |
| Starting utilization | at most 54.6% | 54.40% | 54.49% |
| Coverage, mutants | 90%; 85% and 70% | 100%, 98.7%; 100%, 95% | the same |
| Scan shift, four-state outputs | 16 chains; no X or Z | 16 chains; none on RTL and netlist | the same |
| Hand-off Liberty against the block | within 5 ps | within; reset pins -0.36 to +0.02 ps (SS), -0.19 to +0.01 ps (FF) | within |

## Closed and open

Closed: release 3.1 at the sign-off command and the project's checks
(runs 69 to 78, `doc/release_3.1.rst`), with releases 2.1, 2.0, 1.3, 1.2,
1.1 and 1.0, all seven signed off again by `make signoff` from a fresh
clone of `8613d1c`, which rebuilds each layout from committed files and
compares it with its released DEF's SHA-256 (run 78, `doc/releases.rst`
and each release note in `doc/`). The README's figures come from runs 74
and 77 on the layout of `8613d1c`.

Open, in a few lines (the whole list is `doc/open_items.rst`):

- In releases 1.0 to 2.1 the models' setup arcs of `rst_n` and
  `apb_rst_n` to their synchronizers take the capture clock's latency as
  slack (238 ps at `rst_n` at SS on 3.1's layout before its mend); each
  port's worst slack through the models is right. Release 3.1's reset
  tables are compared with the block by a check only at their first point.
- Release 2.1 misses port hold against the reference by 1.03 ps at FF at
  `scan_in[13]`: a top must give that port 1.1 ps of minimum delay
  (`signoff/pending`, `doc/integration.rst` section 14.4).
- Release 3.1's mean arrival rests on a clock tree edited after the
  builder and an RVT root buffer, read on the routed layout.
- Releases 1.0 to 3.0 keep the two APB reset faults; every memory figure
  rests on the kit's typical-only memory views.
- A control mutant (`u_seq.is_decision`) survives in all releases; the
  RTL's assertion catches it.

## Test and sign-off

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs 29 steps in ten chains side by side, each step in a make of its
own, and ends with `ci: N passed, N failed` (29 passed in 1,221 s from a
fresh clone of `20ad527`; at `8e97939` only release 3.1's two chains ran,
8 passed in 784 s; steps and times in `runs/ci.rst`).

`make signoff` rebuilds all seven releases from the committed files:
1.0 from the RTL and its ECOs 1.1 and 1.2 in one lane at 4 threads, the
builds from RTL (2.0, 1.3, 2.1, 3.1) in another at 8, then signs each off
with `signoff run` one at a time beside the previous release's project
checks (clock tree, port slack against the reference, SLVT, utilization,
scan, four-state, hand-off views, path reports), at most 12 threads on 15
cores. From a fresh clone of the release commit `8613d1c` it passed on
every release in 17,290 s (run 78): each rebuilt final DEF equalled its
released SHA-256, each sign-off run ended in SIGNOFF PASS, and each
release's project checks passed (`doc/build.rst`).

The project needs the sign-off command `signoff`, the tools named in
`tools/README.rst` (with which tool runs each step), Verilator, OpenROAD,
KLayout and Python 3, and the ASAP7 platform in `$FLOW_HOME`. `build/`
should be a link to a folder outside the checkout.

## Where things are

- `doc/`: specification (sections 14 and 15 for the 1.25 GHz grade),
  design review, interface, integration notes (sections 14 and 15),
  release notes, `build.rst`, `open_items.rst`.
- `runs/`: the run records (`runs/runs.rst` holds the table,
  `runs/017_release_3.1.rst` the 3.1 runs), `runs/signoff.csv`,
  `runs/ci.rst`.
- `eco/`: the patches of releases 1.1, 1.2 and 3.1, applied to copies.
- `tools/`: tool versions, notes and scripts; `tb/`: the locked bench and its runs.
- `handoff/release_3.1/`: LEF, Liberty (SS, FF), SDC and pin order of 3.1;
  the GDS, netlist and SPEF are rebuilt by `make g1250-handoff`.
