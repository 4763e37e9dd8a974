.. ===========================================================================
.. releases.rst  The releases before 3.0, as the README gave them
.. ===========================================================================

===========================
Junebug-MVR release history
===========================

The following sections are the README's account of releases 2.1, 1.3,
2.0, 1.2, 1.1 and 1.0 at release 2.1 (commit ``d5722a5``), moved here when
the README was shortened for release 3.0. Release 3.0 is in
``doc/release_3.0.rst`` and release 3.1, which replaces it, in
``doc/release_3.1.rst``; each release has its own note in ``doc/``.

1. Release 2.1, the low-power 1.2 GHz grade
===========================================

Release 2.1 is commit ``9d47cdc``. It takes 81.95 mW on the workload
at TT, against 100.50 mW for release 2.0 and the goal of at most 84.0 mW,
and meets every target of the 1.2 GHz grade at 833 ps. Its RTL is release
1.3's (the 1.2 RTL with ``lp/power.patch``), byte for byte, built again from
synthesis to routing at 833 ps on the 2.0 floorplan (``flow/fast_lp.mk``),
with its own constraint files that add a clock-path slew limit of 100 ps
on ``clk`` (``constraints/fast_lp/``). It is a drop-in for release 2.0: the
outline, the abstract and the pin order equal those of 2.0 byte for byte,
and the mean clock arrival at the registers lies within 5 ps of release
1.2's (+4.9 ps at SS, +1.9 ps at FF). On its layout, sign-off run 57
(``signoff run signoff/mvr_fast_lp.toml --record``) ended in SIGNOFF PASS
and wrote the ``mvr-fast-lp`` rows of ``runs/signoff.csv``, and run 58
(``--release``) on the release commit ended in SIGNOFF PASS with nothing
open. ``make signoff`` from a fresh clone of the release commit, with an empty
environment and ``build/`` a link to an empty folder (run 59), rebuilt and
signed off releases 1.0, 1.1, 1.2, 2.0, 1.3 and 2.1, each SIGNOFF PASS,
with every project check passing and every final DEF equal to its
committed SHA-256, in 2 hours 42 minutes, with the chains side by side
(run 50 took 170 minutes for five releases one after another). The release note, with the power by group of
2.0, 1.3 and 2.1 against the forecast and the path classes of 2.0 and 2.1,
is ``doc/release_2.1.rst``, and the runs are recorded in
``runs/015_release_2.1.rst``.

2. Release 1.3, the low-power build
===================================

Release 1.3 is commit ``ddb195f``. It takes 75.8 mW on the workload
at TT, against 93.3 mW for release 1.2 and the goal of at most 84.0 mW.
It is the 1.2 RTL with a power patch (``lp/power.patch``), built again from
synthesis to routing at 889 ps on the 1.2 floorplan (``flow/lp.mk``): each
memory is clocked through its own clock gate only in a cycle with an
access, six words of the source delay line form a ring clocked once in six
advances, and the output buffer and the decision unit clock their
registers only when they load. ``make lp-proofs`` proves the patched RTL
equal to release 1.2's at the ports, with the equivalence checker and, for
the ring and the decision unit, by induction. It is a drop-in for release
1.2 in the same way. Sign-off runs 48 and 49 ended in SIGNOFF PASS,
``make signoff`` from a fresh clone of ``2f99ca7`` signed off releases 1.0 to
1.3 (run 50), and the proofs passed in a fresh clone of ``ddb195f`` (run
51). The release note is ``doc/release_1.3.rst``, and the runs are recorded
in ``runs/014_release_1.3.rst``.

3. Release 2.0, the 1.2 GHz grade
=================================

Release 2.0 is commit ``3556806``. It is the 1.2 RTL built again from
synthesis to routing at 833 ps (``flow/fast.mk``), with no RTL change, for
SoCs that run the converter's core clock at 1.2 GHz. It is a drop-in for
release 1.2 in the same way. On its layout, sign-off run 37 recorded its
figures and run 38 (``--release``) ended in SIGNOFF PASS with nothing open,
and ``make signoff`` from a fresh clone of the same commit (run 39) ended in
SIGNOFF PASS on releases 1.0 to 2.0 in 136 minutes. The release note is
``doc/release_2.0.rst``, and the runs are recorded in
``runs/013_release_2.0.rst``.

4. Release 1.2, the 1.125 GHz grade
===================================

Release 1.2 is commit ``c4cce45``. It makes the framing-error count in
STATUS (bits 23:16) saturate at 255 instead of wrapping. It is a
metal-only ECO on the routed database of release 1.1, which eleven of the
1.1 spare cells take, wired on M1 to M4 and V1 to V3. No cell is added,
removed, moved or resized, M5 to M9 keep every shape, and the abstract,
pin order and hand-off constraints equal those of 1.1 byte for byte. On
its layout, sign-off run 31 (``signoff run signoff/mvr_metal.toml --record``)
ended in SIGNOFF PASS and wrote the ``mvr-metal`` rows of
``runs/signoff.csv``, and run 32 (``--release``) ended in SIGNOFF PASS with
nothing open. ``make signoff`` from a fresh clone of the same commit, with an
empty environment and ``build/`` a link to an empty folder (run 33), rebuilt
1.0 from the RTL, applied the 1.1 ECO and then the 1.2 ECO, and ended in
SIGNOFF PASS on all three releases with every project check passing, in
96 minutes; its three final DEFs and the 1.2 views are byte for byte those
of the working build (``runs/012_release_1.2.rst``). The release note, with the mapping onto the
spares, the ECO's figures and timing before and after, is
``doc/release_1.2.rst``.

Release 1.1 is commit ``71f9da9``. It added the override count (register
OVERRIDES at 0x014) and 440 spare cells as an ECO on the routed database
of release 1.0, signed off by runs 27 to 29 (``runs/011_release_1.1.rst``,
``doc/release_1.1.rst``). Release 1.0 is commit ``6363b29``, signed off by
runs 21 to 23 (``runs/010_release.rst``, ``doc/release_1.0.rst``). ``make
signoff`` still rebuilds both and signs them off as released before release
1.2, and their views stay in ``handoff/release_1.1/`` and
``handoff/release_1.0/``.
