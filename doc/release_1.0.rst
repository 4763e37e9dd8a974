.. ===========================================================================
.. release_1.0.rst  Release note of mvr 1.0
.. ===========================================================================

==========================
Junebug-MVR release 1.0
==========================

Release 1.0 is the first release of the ``mvr`` hard macro, the
motion-vector regularizer of the frame-rate converter, at full size
(eight candidates per block, 45,247 synthesized cells, seven SRAM macros)
on a die of 212.22 x 142.83 um. It is signed off at 1.125 GHz at SS by
sign-off run 22, made with ``--release`` after run 21 had recorded its
figures, and ``make signoff`` from a fresh clone of the release commit
rebuilt it and passed again (run 23). The runs are recorded in
``runs/010_release.rst``.

1. Deliverables
===============

The following table lists what release 1.0 delivers to the converter's
integration owner and where each item comes from.

========================  ================================  ==========================
Item                      Where                             Made by
========================  ================================  ==========================
Abstract (LEF)            ``handoff/mvr.lef``               ``make handoff``
Timing, SS and FF         ``handoff/mvr_ss.lib``,           ``make handoff``
                          ``handoff/mvr_ff.lib``
Pin order                 ``handoff/mvr_pins.txt``          ``make handoff``
Hand-off constraints      ``handoff/mvr.sdc``               ``make handoff``
GDS                       ``build/mvr/handoff/mvr.gds``     ``make handoff``
Netlist                   ``build/mvr/handoff/mvr.v``       ``make handoff``
Parasitics, SS and FF     ``build/mvr/handoff/mvr_*.spef``  ``make handoff``
Integration notes         ``doc/integration.rst``           written
Specification, interface  ``doc/specification.rst``,        written
                          ``doc/interface.rst``
RTL, testbench, model     ``rtl/``, ``tb/``, ``model/``     written
Constraints by mode       ``constraints/``                  written
Flow and checks           ``flow/``, ``checks/``, ``tools/``  written
========================  ================================  ==========================

The committed views are generated files. Sign-off holds each of them equal
to the view that ``make handoff`` rebuilds (``[[rebuilt]]``), and
``make check-handoff`` checks every view against the signed-off layout.

2. Known weaknesses
===================

- One control mutant survives (``u_seq.is_decision`` stuck at 0 in the
  right-pass decode). It makes the decision pass write W at the word that
  it reads in the same cycle, which changes no output, so no test at the
  ports can catch it. The RTL's assertion of one access per memory per
  cycle flags it.
- The SRAM macros have typical timing and power views only and no layout.
  Every path through a memory is timed with a 10% derate instead of SS and
  FF views, power and IR drop take the stated 8 mW and 3 mW a macro, the
  GDS holds the memories as empty cells, and DRC and LVS take them as
  their LEF pins. The figures that rest on them are estimates
  (``doc/integration.rst``, section 8).
- The memory write hold class has +18.5 ps at FF against the typical
  view's flat 50 ps hold time, an estimate (``runs/009_ports_and_path_classes.rst``).
- The skew with the memories' clock pins is 72.9 ps at SS against 80 ps,
  because those pins are hung early on purpose.
- The router's timer reads setup about 10 ps worse than sign-off, gives a
  net held by case analysis no driver transition, and times inputs of one
  gate that carry the same signal as switching together. The flow covers
  the first two by repairing slew with the held inputs freed and by a slew
  and capacitance check in OpenROAD's timer before finishing
  (``runs/008_flow_correlation.rst``), and the timing models are written
  with each input timed on its own. The place, clock tree and ECO stages
  keep the tool's default, which is pessimistic.
- The hand-off Liberty views and SDC are functional only. Scan shift is
  timed by sign-off in its own mode, but no capture mode was timed.

3. Not run
==========

- Power and leakage at SS and FF. Sign-off's power analysis ran at TT only.
- A top-level check with a real converter top. The hand-off check times
  the Liberty models in a wrapper with the block's own budgets.
- The M9 vias of a top onto the block's M8 supply pins.
- ATPG and fault coverage of the scan chains. The chains are checked by a
  shift simulation only.
- DRC beyond the 66 of the die's 330 windows that sign-off's deck ran on.
