.. ===========================================================================
.. ci.rst  The CI run: its chains, steps, threads and times
.. ===========================================================================

===================
Junebug-MVR CI runs
===================

The test command, which CI runs (``.ci/run``), is ``make ci``.

1. Release 3.1
==============

Release 3.1 has an RTL patch of its own, so its RTL checks with coverage
and mutants run on its copy at 800 ps in a chain of their own
(``ci-sim-1250``). Its other chain runs the check that its copy equals
1.3's but for the files of its own patches and that check on a changed
copy (``g1250-same-source``, ``g1250-same-source-mutant``), the bench's
tests of the mend on the copy without it (``g1250-bench-unmended``), then
its flow through placement with its checks, the equivalence check of the
placed netlist and the early sign-off (``ci-flow-1250``, ``g1250-equiv``,
``g1250-early``). The other chains are those of section 3.

The following table gives the thread count and time of each step in a
fresh clone of ``20ad527``, run as ``.ci/run`` in an empty environment with
``build/`` a link to an empty folder, on a machine with no other job. All
29 steps passed in 1,221 s (20 minutes 21 seconds), the proofs of release
1.3 the longest chain (1,186 s). A first run on ``dd0136f`` failed
``ci-flow-1250``: the floorplan and scan check ended chain 1 at a clock
inverter cell that placement's repair had put on it, and ``20ad527`` lets
the check follow that cell.

.. list-table::
   :header-rows: 1

   * - Chain
     - Step
     - Threads
     - Time (s)
   * - 1.0
     - ``ci-sim``
     - 3
     - 524
   * - 1.0
     - ``ci-flow``
     - 3
     - 95
   * - 1.0
     - ``equiv``
     - 3
     - 34
   * - 1.0
     - ``early``
     - 3
     - 383
   * - 1.1
     - ``ci-sim-eco``
     - 2
     - 755
   * - 1.2
     - ``ci-sim-metal``
     - 2
     - 712
   * - 2.0
     - ``ci-sim-fast``
     - 2
     - 91
   * - 2.0
     - ``ci-flow-fast``
     - 2
     - 100
   * - 2.0
     - ``fast-equiv``
     - 2
     - 48
   * - 2.0
     - ``fast-early``
     - 2
     - 535
   * - 1.3
     - ``ci-sim-lp``
     - 2
     - 749
   * - 1.3
     - ``ci-flow-lp``
     - 2
     - 112
   * - 1.3
     - ``lp-equiv``
     - 2
     - 41
   * - 1.3
     - ``lp-early``
     - 2
     - 593
   * - 1.3
     - ``lp-proofs``
     - 4
     - 1186
   * - 2.1
     - ``ci-sim-fast-lp``
     - 2
     - 70
   * - 2.1
     - ``fast-lp-same-source``
     - 2
     - 1
   * - 2.1
     - ``fast-lp-same-source-mutant``
     - 2
     - 2
   * - 2.1
     - ``ci-flow-fast-lp``
     - 2
     - 101
   * - 2.1
     - ``fast-lp-equiv``
     - 2
     - 43
   * - 2.1
     - ``fast-lp-early``
     - 2
     - 574
   * - 3.1
     - ``ci-sim-1250``
     - 2
     - 770
   * - 3.1
     - ``g1250-same-source``
     - 2
     - 1
   * - 3.1
     - ``g1250-same-source-mutant``
     - 2
     - 1
   * - 3.1
     - ``g1250-bench-unmended``
     - 2
     - 142
   * - 3.1
     - ``ci-flow-1250``
     - 2
     - 101
   * - 3.1
     - ``g1250-equiv``
     - 2
     - 49
   * - 3.1
     - ``g1250-early``
     - 2
     - 544
   * - before the chains
     - the 1.2, 1.3, 2.1 and 3.1 copies
     - 4
     - 35

On ``8e97939``, after 3.1's reset tables and the comment in its RTL
patch, only 3.1's two chains ran (``make ci CI_CHAINS="3.1_SIM 3.1"``), in
a fresh clone with an empty environment but for the kit and tool
locations, at the lowest priority beside ``make signoff`` (run 78): 8
passed, 0 failed, in 784 s (``ci-sim-1250`` 682 s, ``g1250-early`` 478 s).
The other chains were not run at this commit.

2. Release 3.0
==============

The chain of release 3.0 runs the lock, design and bench checks on its copy
at 800 ps (``ci-sim-1250``), the check that its copy equals 1.3's byte for
byte and that check on a changed copy (``g1250-same-source``,
``g1250-same-source-mutant``), which stand in for coverage, mutants and
proofs while 3.0 has no RTL change of its own, then its flow through
placement with its checks, the equivalence check of the placed netlist
and the early sign-off (``ci-flow-1250``, ``g1250-equiv``,
``g1250-early``). The other chains are those of section 3, and the 3.0 copy
joins the copies made once before the chains.

The following table gives the thread count and time of each step in a
fresh clone of ``dcb10ae`` (the release commit of 3.0), run as
``.ci/run`` in an empty environment with ``build/`` a link to an empty
folder, on a machine with no other job. All 28 steps passed in 1,157 s (19
minutes 17 seconds), the proofs of release 1.3 the longest chain (1,126
s); the 3.0 chain took 654 s. The flow and equivalence steps keep their
release's pinned 8 threads, so the sum of threads is 21 on 15 cores, more
while a flow step runs, and every step ran longer than at 2.1 (861 s in
all with 22 steps).

.. list-table::
   :header-rows: 1

   * - Chain
     - Step
     - Threads
     - Time (s)
   * - 1.0
     - ``ci-sim``
     - 3
     - 409
   * - 1.0
     - ``ci-flow``
     - 3
     - 68
   * - 1.0
     - ``equiv``
     - 3
     - 31
   * - 1.0
     - ``early``
     - 3
     - 361
   * - 1.1
     - ``ci-sim-eco``
     - 2
     - 610
   * - 1.2
     - ``ci-sim-metal``
     - 2
     - 623
   * - 2.0
     - ``ci-sim-fast``
     - 2
     - 59
   * - 2.0
     - ``ci-flow-fast``
     - 8 (``FAST_THREADS``)
     - 77
   * - 2.0
     - ``fast-equiv``
     - 8 (``FAST_THREADS``)
     - 27
   * - 2.0
     - ``fast-early``
     - 2
     - 478
   * - 1.3
     - ``ci-sim-lp``
     - 2
     - 644
   * - 1.3
     - ``ci-flow-lp``
     - 8 (``LP_THREADS``)
     - 74
   * - 1.3
     - ``lp-equiv``
     - 8 (``LP_THREADS``)
     - 34
   * - 1.3
     - ``lp-early``
     - 2
     - 524
   * - 1.3
     - ``lp-proofs``
     - 4
     - 1126
   * - 2.1
     - ``ci-sim-fast-lp``
     - 2
     - 50
   * - 2.1
     - ``fast-lp-same-source``
     - 2
     - 1
   * - 2.1
     - ``fast-lp-same-source-mutant``
     - 2
     - 2
   * - 2.1
     - ``ci-flow-fast-lp``
     - 8 (``FAST_LP_THREADS``)
     - 75
   * - 2.1
     - ``fast-lp-equiv``
     - 8 (``FAST_LP_THREADS``)
     - 31
   * - 2.1
     - ``fast-lp-early``
     - 2
     - 504
   * - 3.0
     - ``ci-sim-1250``
     - 2
     - 52
   * - 3.0
     - ``g1250-same-source``
     - 2
     - 1
   * - 3.0
     - ``g1250-same-source-mutant``
     - 2
     - 2
   * - 3.0
     - ``ci-flow-1250``
     - 8 (``G1250_THREADS``)
     - 81
   * - 3.0
     - ``g1250-equiv``
     - 8 (``G1250_THREADS``)
     - 28
   * - 3.0
     - ``g1250-early``
     - 2
     - 490
   * - before the chains
     - the 1.2, 1.3, 2.1 and 3.0 copies
     - 4
     - 31

3. Release 2.1
==============

The following text is the CI section of the README at release 2.1 (commit
``d5722a5``), moved here when the README was shortened for release 3.0.

It runs twenty-two steps in eight chains, one for each release and three
for release 1.3, and the chains run side by side. The steps of a chain run
one after the other, each in a make of its own at the chain's thread
count, and every step runs even after an earlier one has failed. The chain
of release 1.0 runs the sign-off command's lock, design, bench, coverage
and mutant checks on the RTL (``ci-sim``), the flow from synthesis through
placement with its checks (``ci-flow``), the equivalence check of the placed
netlist against the RTL (``equiv``) and the early sign-off on the placed
design (``early``). The chains of releases 1.1 and 1.2 run the same RTL
checks on their patched copies (``ci-sim-eco``, ``ci-sim-metal``). The chain
of the 1.2 GHz grade runs the lock, design and bench checks on its copy at
833 ps (``ci-sim-fast``), then its own flow, equivalence check and early
sign-off (``ci-flow-fast``, ``fast-equiv``, ``fast-early``). Release 1.3 runs
the RTL checks with coverage and mutants on its patched copy in one chain
(``ci-sim-lp``), its flow, equivalence check and early sign-off in another
(``ci-flow-lp``, ``lp-equiv``, ``lp-early``), and its proofs against release 1.2
in the third (``lp-proofs``). Release 2.1's chain runs the lock, design and
bench checks on its copy at 833 ps (``ci-sim-fast-lp``), the check that its
copy equals 1.3's byte for byte and that check on a changed copy
(``fast-lp-same-source``, ``fast-lp-same-source-mutant``), which stand in for
coverage, mutants and proofs while 2.1 has no RTL change of its own, then
its flow, equivalence check and early sign-off (``ci-flow-fast-lp``,
``fast-lp-equiv``, ``fast-lp-early``). The patched copies that several chains
read are made once before the chains. Each step writes its log to
``build/ci/STEP.log`` and prints its wall time when it ends. The run then
prints its whole time and a last line ``ci: N passed, N failed``, and fails
if any step failed.

The following table gives the thread count and time of each step in a
fresh clone of ``fb6ddeb`` (the release commit ``9d47cdc`` with documents
only on top), run as ``.ci/run`` in an empty environment with ``build/`` a
link to an empty folder, on a machine with no other job. All twenty-two
steps passed in 861 s (14 minutes 21 seconds), the proofs of release 1.3
the longest chain. A run of the same steps on ``03cc2d9`` at the lowest
priority beside sign-off runs 58 and 59 took 1,330 s.

.. list-table::
   :header-rows: 1

   * - Chain
     - Step
     - Threads
     - Time (s)
   * - 1.0
     - ``ci-sim``
     - 3
     - 325
   * - 1.0
     - ``ci-flow``
     - 3
     - 46
   * - 1.0
     - ``equiv``
     - 3
     - 21
   * - 1.0
     - ``early``
     - 3
     - 276
   * - 1.1
     - ``ci-sim-eco``
     - 2
     - 470
   * - 1.2
     - ``ci-sim-metal``
     - 2
     - 475
   * - 2.0
     - ``ci-sim-fast``
     - 2
     - 50
   * - 2.0
     - ``ci-flow-fast``
     - 8 (``FAST_THREADS``)
     - 59
   * - 2.0
     - ``fast-equiv``
     - 8 (``FAST_THREADS``)
     - 27
   * - 2.0
     - ``fast-early``
     - 2
     - 354
   * - 1.3
     - ``ci-sim-lp``
     - 2
     - 494
   * - 1.3
     - ``ci-flow-lp``
     - 8 (``LP_THREADS``)
     - 57
   * - 1.3
     - ``lp-equiv``
     - 8 (``LP_THREADS``)
     - 31
   * - 1.3
     - ``lp-early``
     - 2
     - 383
   * - 1.3
     - ``lp-proofs``
     - 4
     - 836
   * - 2.1
     - ``ci-sim-fast-lp``
     - 2
     - 45
   * - 2.1
     - ``fast-lp-same-source``
     - 2
     - 1
   * - 2.1
     - ``fast-lp-same-source-mutant``
     - 2
     - 1
   * - 2.1
     - ``ci-flow-fast-lp``
     - 8 (``FAST_LP_THREADS``)
     - 59
   * - 2.1
     - ``fast-lp-equiv``
     - 8 (``FAST_LP_THREADS``)
     - 26
   * - 2.1
     - ``fast-lp-early``
     - 2
     - 386
   * - before the chains
     - the 1.2, 1.3 and 2.1 copies
     - 4
     - 25



