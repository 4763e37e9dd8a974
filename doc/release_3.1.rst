.. ===========================================================================
.. release_3.1.rst  Release note of mvr 3.1, the 1.25 GHz grade mended
.. ===========================================================================

==========================
Junebug-MVR release 3.1
==========================

Release 3.1 is the 1.25 GHz grade with the APB reset mended at the clock
crossing. Its RTL is release 3.0's with ``eco/apb_reset.patch``
(specification, section 15): the first status word after an APB reset now
describes the core after the reset, and an APPLY whose access phase meets
the fall of ``apb_rst_n`` has no effect. It is built again from RTL at 800
ps (SS, 0.63 V, 100 C) with 3.0's flow and settings (``flow/mvr_1250.mk``)
and replaces release 3.0, which keeps both faults, as do releases 1.0 to
2.1 (``doc/open_items.rst``). It takes 85.68 mW on the workload at TT (3.0:
85.18 mW) and is a drop-in for releases 3.0 and 2.1: the same outline,
abstract and pin order byte for byte, the same constraints, and a mean
clock arrival at the registers within 5 ps of release 1.2's (+3.4 ps at
SS, -2.1 ps at FF). Sign-off run 74 recorded its figures (SIGNOFF PASS, 30
passed) on the layout that the release commit ``8613d1c`` rebuilds with
the same final DEF. Run 77 (``--release``) on ``8613d1c`` ended in SIGNOFF
PASS with nothing open (31 passed), and ``make signoff`` passed on all
seven releases from a fresh clone of ``8613d1c`` (run 78). The runs are
recorded in ``runs/017_release_3.1.rst`` and
``runs/018_release_3.1_models.rst``.

1. Deliverables
===============

The deliverables are those of release 3.0 (``doc/release_3.0.rst``,
section 1) in ``handoff/release_3.1/``, made by ``make g1250-handoff`` and
committed by ``make g1250-handoff-commit``. The LEF and the pin order equal
3.0's byte for byte. The SDC differs from 3.0's only in the registers named
by ``-reference_pin``, and the Liberty models are new; their setup tables
of ``rst_n`` and ``apb_rst_n`` are computed from the pins' bounds
(specification, section 15.5). The picture is
``doc/mvr_layout_3.1.png`` (``make g1250-picture-final``). The GDS,
netlist and SPEF files are not committed; ``make signoff`` rebuilds them
and holds the final DEF to its SHA-256 in ``signoff/released.sha256``.

2. What changed against release 3.0
===================================

- RTL: ``eco/apb_reset.patch`` on the 1.3 copy (``mvr_cdc.v``,
  ``mvr_apb.v``, ``mvr.v``, a wrong comment taken out of
  ``mvr_stream_in.v``, and the comment of ``mvr_reset_sync.v`` on what
  ``port_reset`` reaches), one flop more in the APB domain. Every other
  file of the copy equals 1.3's (``make g1250-same-source``).
- Bench: ``eco/apb_reset_bench.patch`` adds the tests of both faults and of
  the core side's reset window to the ``apb_reset`` run. ``make
  g1250-bench-unmended`` runs them on the copy without the mend, where the
  stale first word, its old counts and the refused APPLY fail.
- Clock tree: the trunk's last buffer is taken out behind the builder's lone
  root buffer, and the root buffer takes its RVT cell in its place
  (specification, section 15.4).
- Repair on the routed design: a hold margin of 10 ps, against 5 ps, after
  sign-off read a port hold path at FF 6.8 ps under the flow's extraction.
- Hand-off views: the setup tables of the reset pins are computed from
  their bounds (``model_latency_free_bounds``, ``flow/handoff_views.tcl``).
- Sign-off configuration: the pin's paths to the APB write enables are a
  listed crossing (scheme ``other``, taken on its reason), and the views are
  held to ``handoff/release_3.1/``.
- Documents: interface sections 2.3, 2.4, 3, 4.3 and 5, specification
  sections 5.5, 7 and 15, integration sections 4.3, 8 and 15.

3. Figures
==========

The following table gives 3.1's figures from sign-off run 74 and the
project's checks on its parasitics (``make signoff-checks-3.1``), beside
3.0's (runs 66 and 67).

===========================================  ==================  ==================
Figure                                       Release 3.1         Release 3.0
===========================================  ==================  ==================
Power on the workload at TT                  85.68 mW            85.18 mW
Leakage at TT                                1.05 mW             1.05 mW
Setup at SS, worst                           +25.6 ps            +28.4 ps
Hold at SS and FF, worst                     +21.9, +7.2 ps      +27.9, +9.3 ps
Mean ``clk`` arrival at the registers        270.2, 176.9 ps     268.0, 176.7 ps
Register arrival at SS                       260.1 to 285.1 ps   256.8 to 284.8 ps
Skew, with the memories, SS                  25.1, 39.1 ps       28.0, 62.1 ps
Worst slew on the ``clk`` tree, SS and FF    66.0, 59.2 ps       88.7, 57.8 ps
Port slack against the reference             +30.6, +9.3 ps      +44.4, +10.4 ps
SLVT share of cells                          21.38%              20.85%
Static IR drop                               1.21%, 1.53%        1.40%, 1.28%
Starting utilization                         54.40%              54.49%
Synthesized cells, registers                 46,510, 8,874       46,941, 8,873
Coverage, mutants                            100%, 98.7%;        the same
                                             100%, 95%
===========================================  ==================  ==================

Setup is worst from the cost unit into the lanes
(``u_cost.g_target[1].capture[17]`` to ``g_lane[3]``), as in 3.0. Hold at
FF is worst from ``s_axis_tdata[4]`` into the loader's first slice, the
port path that the hold margin of the routed design was raised for.
``rtl`` proved every register but left 915 compare points to 20,000
random cycles (3.0: 911), and ``equiv`` proved the final netlist against
the synthesized one.

4. Known weaknesses
===================

- The setup tables of ``rst_n`` and ``apb_rst_n`` are computed by the
  flow from the timer's paths, not written by the model writer. The
  hand-off check compares each port's worst slack at the tables' first
  point; ``rst_n``'s worst is its path to ``s_axis_tready``, so its
  register table was compared with the block by hand at the first point
  (within 0.04 ps, run 77), and no check compares the other points.
- The mean clock arrival rests on a tree edited after the builder (its
  lone root buffer kept, the trunk buffer before it taken out) and on the
  root buffer's RVT cell, chosen on the routed layout's sign-off
  parasitics. The builder gives no reason for the lone root buffer, which
  3.0's netlist did not get with the same settings.
- The first status word after an APB reset arrives one handshake round
  later than in 3.0 (from edge 10 after the first edge with ``apb_pready``
  at 1, against 4). The bound of 10 comes from simulation with each
  synchronizer taking its two edges, and a synchronizer that resolves late
  adds an edge.
- The mend's paths from ``apb_rst_n`` to the APB write enables are a
  crossing that sign-off takes on its reason, without a structural test. A
  fall of the pin within an edge's setup and hold window can leave the
  block and the master judging the access at that edge differently.
- The mend discards the first word after every APB reset, also the
  core's first after its own reset where ``rst_n`` rises later, which
  costs one round for nothing (design review, R1).
- A review of the mend (design review, section 10) found no wrong data or
  lost transfer within the stated rules. It found the two bounds of R1 and
  R2 stated too tightly, now corrected in the interface, the window of R3
  on the pin's new paths, and that a glitch on ``apb_rst_n`` can now drop
  a completed write (R4).
- The proofs of 1.3 against 1.2 do not cover the five files of the mend;
  the bench, coverage, mutants and the netlist's equivalence to the RTL do.
- The control mutant ``u_seq.is_decision`` survives, as in every release;
  every memory figure rests on the kit's typical-only memory views.

5. Not run
==========

- The whole CI at ``8613d1c`` or later; its two 3.1 chains passed on
  ``8e97939`` (``runs/ci.rst``).
- Power at SS and FF, and flat timing of a top with 3.1's views.
- The bench on the simulator in four states beyond the four-state check of
  the control outputs, and the new tests on netlists beyond sign-off's
  ``gatesim`` (24 items, passed).
