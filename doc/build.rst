.. ===========================================================================
.. build.rst  make signoff, the make targets and what the project needs
.. ===========================================================================

========================
Junebug-MVR build guide
========================

1. make signoff at release 3.1
==============================

``make signoff`` rebuilds every release from the committed files and signs
each off. It builds the patched copies once and holds them as they are in
every step (``make -o``), then the layouts in two lanes side by side, each
flow at its released thread count, on which its DEF depends: release 1.0
from the RTL to the hand-off views, the ECO of 1.1 (``flow/patch.mk``) and
the metal-only ECO of 1.2 (``flow/metal.mk``) at 4 threads in one lane;
2.0 (``flow/fast.mk``), 1.3 (``flow/lp.mk``), 2.1 (``flow/fast_lp.mk``) and
3.1 (``flow/mvr_1250.mk``) at 8 threads in the other. The seven sign-off
runs follow one at a time at 8 threads, each release's project checks at 4
threads beside the next run, so at most 12 threads run on the 15 cores.
Before each release is signed off, its rebuilt final DEF is compared with
its SHA-256 in ``signoff/released.sha256`` (``make check-released``), and a
difference or a missing DEF fails the run. Each step logs to
``build/signoff_log/STEP.log`` and prints its time; the run ends with the
count of steps passed and fails if any failed.

Release 3.1 takes release 3.0's place in ``build/mvr_1250``, so the 3.0
layout is rebuilt only from its own commit (``dcb10ae``). The checks of
each release are those of its release (section 2), with for 3.1 the byte
check of its copy against 1.3's but for the files of its own patches
(``g1250-same-source``) and the bench's tests of the mend, which must fail
on the copy without it (``g1250-bench-unmended``). ``make signoff-R`` signs
off release R alone, and ``make signoff-run-R`` and ``make
signoff-checks-R`` run its two halves (R is 1.0, 1.1, 1.2, 2.0, 1.3, 2.1
or 3.1).

From a fresh clone of the release commit ``8613d1c``, with an empty
environment but for the kit and tool locations (``env -i PATH=... HOME=
FLOW_HOME=... PDK_ROOT=... PYTHON_EXE=...``) and ``build/`` a link to an
empty folder, ``make signoff`` ended with exit 0 in 17,290 s (4 hours 48 minutes)
(run 78, ``runs/018_release_3.1_models.rst``). Every rebuilt final DEF
equalled its SHA-256, every sign-off run ended in SIGNOFF PASS, and every
release's checks passed, 3.1's hand-off Liberty check among them. Its
sign-off runs took about 1,500 s each, against 1,065 to 1,205 s in run
68 (section 2); the cause was not looked into.

2. make signoff at release 3.0
==============================

``make signoff`` rebuilds every release from the committed files and signs
each off. It builds the patched copies once and holds them as they are in
every step (``make -o``), then the layouts in two lanes side by side, each
flow at its released thread count, on which its DEF depends: release 1.0
from the RTL to the hand-off views, the ECO of 1.1 (``flow/patch.mk``) and
the metal-only ECO of 1.2 (``flow/metal.mk``) at 4 threads in one lane;
2.0 (``flow/fast.mk``), 1.3 (``flow/lp.mk``), 2.1 (``flow/fast_lp.mk``) and
3.0 (``flow/mvr_1250.mk``) at 8 threads in the other. The seven sign-off
runs follow one at a time at 8 threads, each release's project checks at 4
threads beside the next run, so at most 12 threads run on the 15 cores.
Before each release is signed off, its rebuilt final DEF is compared with
its SHA-256 in ``signoff/released.sha256`` (``make check-released``), and a
difference or a missing DEF fails the run. Each step logs to
``build/signoff_log/STEP.log`` and prints its time; the run ends with the
count of steps passed and fails if any failed.

The checks of each release are those of its release (clock tree on
sign-off's parasitics, SLVT share, utilization, scan shift through 16
chains, four-state outputs, every hand-off view, path reports equal to
sign-off, the Liberty arcs that moved), with at release 3.0:

- ``make port-reference-2.0``, ``-1.3`` and ``check-port-reference`` for
  3.0: the port-slack check against the reference arrival, which must pass;
  ``make port-reference-2.1`` passes only while 2.1 fails it exactly at the
  listed ``scan_in[13]`` hold at FF (``signoff/pending``);
- for 3.0: the byte check of its copy against 1.3's, the clock check with
  3.0's constraint files (slew limit, mean arrival within 5 ps of the
  reference), and the four-state check on the RTL and the final netlist
  with the run on a cut netlist that must fail.

``make signoff-R`` signs off release R alone, and ``make signoff-run-R``
and ``make signoff-checks-R`` run its two halves (R is 1.0, 1.1, 1.2, 2.0,
1.3, 2.1 or 3.0). Release 3.0's targets are ``make g1250-layout`` (and
``make g1250-STAGE`` for each stage), ``g1250-bench``,
``g1250-handoff-commit``, ``g1250-route-headroom``, ``checks-1250``,
``report-paths-1250``, ``check-x-netlist-1250``, ``g1250-same-source``
and ``g1250-same-source-mutant``; every release's checks take ``make
report-paths-tree``, ``check-port-reference`` and
``report-extraction-gap`` with its variables.

From a fresh clone of the release commit ``dcb10ae``, with an empty
environment (``env -i PATH=... HOME=``) and ``build/`` a link to an empty
folder, on a machine with no other job, ``make signoff`` ended with exit 0
in 13,525 s (3 hours 45 minutes) (run 68). The steps and their times
(``build/signoff_log``):

===============  ========  ======================================
Step             Time (s)  Result
===============  ========  ======================================
shared copies    48        passed
layouts, lane A  1,072     1.0 at 4 threads, the 1.1 and 1.2 ECOs
layouts, lane B  1,580     2.0, 1.3, 2.1 and 3.0 at 8 threads
run-1.0          1,205     SIGNOFF PASS mvr: 30 passed
checks-1.0       1,032     passed
run-1.1          1,146     SIGNOFF PASS mvr-eco: 31 passed
checks-1.1       1,003     passed
run-1.2          1,065     SIGNOFF PASS mvr-metal: 31 passed
checks-1.2       988       passed
run-2.0          1,067     SIGNOFF PASS mvr-fast: 31 passed
run-1.3          1,071     SIGNOFF PASS mvr-lp: 31 passed
checks-2.0       1,513     passed
run-2.1          1,133     SIGNOFF PASS mvr-fast-lp: 31 passed
checks-1.3       2,357     passed
run-3.0          1,194     SIGNOFF PASS mvr-1250: 31 passed
checks-2.1       1,841     passed
checks-3.0       1,702     passed
===============  ========  ======================================

Every rebuilt final DEF equalled its committed SHA-256.

3. make signoff at release 2.1
==============================

The following text is the build section of the README at release 2.1
(commit ``d5722a5``), moved here when the README was shortened for
release 3.0.

``make signoff`` rebuilds release 1.0 from the RTL to the hand-off views,
applies the ECO of release 1.1 (``flow/patch.mk``) and the metal-only ECO of
release 1.2 (``flow/metal.mk``) in turn, builds the 1.2 GHz grade from its
RTL (``flow/fast.mk``), release 1.3 from its patched RTL (``flow/lp.mk``) and
release 2.1 from the 1.3 RTL at 833 ps (``flow/fast_lp.mk``), and signs off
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
``build/signoff_log/STEP.log`` and prints its time. Before each release is
signed off, its rebuilt final DEF is compared with the SHA-256 sum in
``signoff/released.sha256`` (``make check-released``), and a difference or a
missing DEF fails the run. ``make signoff-R`` signs off release R alone,
and ``make signoff-run-R`` and ``make signoff-checks-R`` run its two halves.
Other targets: ``make bench``, ``make place``, ``make handoff``, ``make
handoff-commit``, ``make eco-layout``, ``make eco-handoff-commit``, ``make
metal-layout``, ``make metal-handoff-commit``, ``make metal-bench``, ``make
fast-layout`` (and ``make fast-STAGE`` for each stage of the grade), ``make
fast-bench``, ``make fast-handoff-commit``, ``make fast-route-headroom``,
``make checks``, ``make checks-eco``, ``make checks-metal``, ``make
checks-fast``, ``make report-paths``, ``make report-paths-eco``, ``make
report-paths-metal``, ``make report-paths-fast``, ``make report-free-area``,
``make port-table``, ``make check-released``, ``make lp-layout`` (and ``make
lp-STAGE`` for each stage of release 1.3), ``make lp-bench``, ``make
lp-proofs``, ``make lp-handoff-commit``, ``make checks-lp``, ``make
report-paths-lp``, ``make fast-lp-layout`` (and ``make fast-lp-STAGE`` for
each stage of release 2.1), ``make fast-lp-bench``, ``make
fast-lp-handoff-commit``, ``make fast-lp-route-headroom``, ``make
checks-fast-lp``, ``make report-paths-fast-lp``, ``make
fast-lp-clock-limit-mutant``, ``make check-x-netlist-fast-lp``, ``make
report-power-groups``, ``make report-power-levers``, ``make
report-gated-share``.

The project needs the sign-off command ``signoff``, the synthesis, layout,
simulation and equivalence tools named in ``tools/README.rst`` (which also
says which tool runs each step), Verilator, OpenROAD, KLayout and Python 3,
with the ASAP7 platform in ``$FLOW_HOME``. Build results go under ``build/``,
which should be a link to a folder outside the checkout.

