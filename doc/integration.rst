.. ===========================================================================
.. integration.rst  Integration notes for the mvr hard macro
.. ===========================================================================

==============================
Junebug-MVR integration notes
==============================

Junebug-MVR (``mvr``) is the motion-vector regularizer of the frame-rate
converter, delivered as one flat ASAP7 hard macro of 212.22 x 142.83 um
with seven SRAM macros inside. It runs its core clock ``clk`` at 1.125 GHz
(889 ps) at SS, 0.63 V, 100 C, and its APB registers on ``apb_clk`` at
200 MHz, asynchronous to ``clk``. The input stream and APB enter on the
west edge, the output stream leaves on the east edge, and ``clk`` enters at
the southwest corner. Signals route on M2 to M7 inside the block, and the
supply pins are M8 straps. Ports, streams, registers and resets are
specified in ``doc/interface.rst``, and the function in
``doc/specification.rst``.

Sign-off run 21 ended in SIGNOFF PASS on the layout that the flow rebuilds
from release 1.0. Every figure below that names a run comes from that run's
report or from its final layout.

1. Views
========

The views of the following table are written by ``make handoff`` into
``build/mvr/handoff/``. Those marked as committed are also kept in
``handoff/``, so that the top can be planned from a checkout without a
rebuild.

================  ====================  ===========  ==========================================
View              File                  Committed    Use at the top
================  ====================  ===========  ==========================================
Layout            ``mvr.gds``           no           GDS merge of the chip
Abstract          ``mvr.lef``           yes          floorplan, pin access, supply and routing
Timing, slow      ``mvr_ss.lib``        yes          setup at SS, 0.63 V, 100 C
Timing, fast      ``mvr_ff.lib``        yes          hold at FF, 0.77 V, 0 C
Pin order         ``mvr_pins.txt``      yes          side, layer and place of every signal pin
Constraints       ``mvr.sdc``           yes          block constraints, functional mode
Netlist           ``mvr.v``             no           flat timing and gate-level simulation
Parasitics        ``mvr_ss.spef``,      no           flat timing with the netlist
                  ``mvr_ff.spef``
================  ====================  ===========  ==========================================

The Liberty views are extracted timing models of the routed block, each
written with only its own corner's cell libraries loaded, from the
functional constraints without their driving cells, on parasitics
extracted as sign-off extracts them. Their arcs include
the block's own clock insertion, so the top times paths to and from the
block from the clock edge at the ``clk`` and ``apb_clk`` pins. Scan shift
is not modelled in them (section 6). The kit has one set of extraction
rules, so both parasitics files hold the same RC. The netlist leaves out
taps, fillers and decaps.

The hand-off SDC is ``constraints/mvr_func.sdc`` as the timer reads it on
the routed tree. Every port budget counts from the mean clock arrival at
the block's registers, which the file expresses as a ``-reference_pin`` at
a register whose arrival is nearest that mean.

2. Ports
========

The following table gives every signal port, generated from the pin order,
the abstract, the SS Liberty view and the hand-off SDC of run 21. Buses
with the same side, clock and budget share a row. The position is the pin
centre in um along its edge, measured from the south for the west and east
edges. The delay is the SDC's input or output delay, max over min, where
"max delay" is a port bound by ``set_max_delay`` and "case 0" a port held
at 0 in functional mode. The capacitance is that of the SS Liberty pin, and
the slew is the worst output transition of the SS Liberty view at the
SDC's 10 fF load.

.. include:: ports.rst

Every input is taken to be driven by BUFx4_ASAP7_75t_R. Every signal
port has its own buffer next to its pin, and repair never places a cell on
the net between them. Every output leaves through a BUFx2 output buffer of
the kit, except ``m_axis_tvalid`` (BUFx3_ASAP7_75t_SL). Bits 5 to 7 and 24 to 31 of ``apb_pwdata`` are
unread and reach no cell, which is why their capacitance is near 0. The
pins are at the die edge on M4 and M6, and ``scan_en``, ``test_mode`` and
``scan_in`` must be 0 in functional use.

3. Supply and blockages
=======================

``VDD`` and ``VSS`` are the block's only supply pins. Each is seven M8
straps, running east and west across the core from x = 2.16 to 210.06 um,
as the following table gives.

=========  ======  ==========  ==========  ==========================
Pin        Layer   Width (um)  Pitch (um)  Strap centres, y (um)
=========  ======  ==========  ==========  ==========================
``VDD``    M8      1.6         21.6        8.76 to 138.36
``VSS``    M8      1.6         21.6        6.16 to 135.76
=========  ======  ==========  ==========  ==========================

Each ``VSS`` strap lies 1.0 um below its ``VDD`` strap. Inside the block the
grid has M1 and M2 rails on every row, M5 and M6 straps at 5.4 um, M7 at
10.8 um and the M8 straps above, and the memories join it through their
M4 supply stripes.

The LEF obstructs M1 to M8 and every threshold-voltage layer over the whole
die, including the M8 pin straps. M9 is not obstructed, and the block has no
wire on M8 or M9 apart from its supply straps. The top can therefore route
over the block on M9 only, and must join the supply from vertical M9 straps
through V8 vias onto the M8 pins.

4. Clocks and resets
====================

4.1 Clock pins
--------------

The SDC drives every input, clocks included, from BUFx4_ASAP7_75t_R with
no input slew, and loads every output with 10 fF. With sign-off's
parasitics of run 21, the timer then gives the slews at the clock pins of
the following table (``make report-paths``, worst path reports).

===========  ===========  ===========  ============
Pin          SS (ps)      FF (ps)      Cap SS (fF)
===========  ===========  ===========  ============
``clk``      20.1         9.4          2.68
``apb_clk``  18.8         9.8          2.89
===========  ===========  ===========  ============

Each clock pin drives one BUFx16f_ASAP7_75t_SL. The top should deliver a
slew of this order. For other slews the Liberty views give the insertion
delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the
clock pins.

4.2 Insertion delay and skew
----------------------------

The following table gives the clock arrival at the register and memory
clock pins from the clock pin, as the project's clock check measured it on
sign-off's parasitics of run 21 (``make check-clock`` under ``make
signoff``), with the mean arrival that sign-off gives. The functional and
shift modes give the same figures.

===========  =========  ======  ========  =========  ========
Clock        Sinks      Corner  Min (ps)  Mean (ps)  Max (ps)
===========  =========  ======  ========  =========  ========
``clk``      registers  SS      256.6     266.0      288.2
``clk``      registers  FF      169.4     178.6      190.4
``clk``      memories   SS      215.3                250.7
``clk``      memories   FF      139.4                170.0
``apb_clk``  registers  SS      49.4      50.1       50.6
``apb_clk``  registers  FF      30.4      31.0       31.8
===========  =========  ======  ========  =========  ========

The block's limits are 350 ps of insertion delay and 80 ps of skew. Run 21
gives 31.6 ps of skew at the registers and 72.9 ps with the memories, and
the registers on port paths lie within 7.1 ps of the mean at SS. The top
balances the block against its neighbours by the mean arrival, because the
stream budgets of section 2 count from it. The motion estimator's and the
frame-buffer writer's registers should therefore see the converter's clock
266 ps (SS) or 178.6 ps (FF) after the ``clk`` pin.
``apb_clk`` carries only APB and scan chain 15, with a budget of 2.0 ns, so
its 50 ps needs no balancing.

4.3 Resets
----------

``rst_n`` (core) and ``apb_rst_n`` (APB) are active low and asynchronous.
Each asserts at once and is released through a two-flop synchronizer in its
own domain, and its port path is bounded to one period of that domain's
clock with no hold relation. Each reset must stay low for at least 40 ns
(45 ``clk`` cycles and 8 ``apb_clk`` cycles) with both clocks running
(``doc/interface.rst``, section 5.3). A shorter reset can leave a transfer
between the clocks waiting.

5. Power and IR drop
====================

The sign-off power analysis ran at TT only, with the activity of the
sustained workload (bench run ``test=workload``, 19,114.8 ns at 889 ps,
mode func). The following table gives its figures from run 21.

================================================  ==========
Figure                                            Value (mW)
================================================  ==========
Total on the workload                             92.78
Clock network                                     9.17
Registers                                         14.38
Combinational cells                               15.89
Memories, from the kit's views                    22.35
Memories, stated figure (8 mW and 3 mW a macro)   31.00
Leakage, all cells and memories                   1.02
Leakage, memories                                 0.90
================================================  ==========

The total is the sum of the five lines below it, which contain the
leakage. The memories' share is their Liberty power plus the stated 8 mW
for each 256x256 macro and 3 mW for each smaller one, 31 mW in all. Leakage was
computed at TT only. No SS or FF power or leakage was run.

The static IR drop was computed with ideal supplies at the seven M8 pin
straps of each rail, at 0.70 V, as the following table gives.

=========  ==========  ========  ==========  ===========================
Rail       Drop (mV)   Drop      Limit       Worst place
=========  ==========  ========  ==========  ===========================
``VDD``    11.75       1.68%     3%          ``u_msg_mem_e`` clock pin (142, 8)
``VSS``    9.64        1.38%     3%          ``u_edge_mem`` (197, 124)
=========  ==========  ========  ==========  ===========================

The 3% per rail is the block's share of the chip's drop, and the top's
drop up to the M8 pins adds to it. A top that plans with the measured
figure has 1.68% of ``VDD`` and 1.38% of ``VSS`` taken inside the block.

6. Scan
=======

The block has 16 scan chains, inserted and stitched in the layout flow.
Chain ``n`` runs from ``scan_in[n]`` on the west edge to ``scan_out[n]`` on
the east edge.
The following table gives the chains of run 21's layout, from the stitch
report and the project's scan shift simulation of the final netlist
(``make check-scan``, 16 chains passed).

=================  ===========  ======  ============
Chains             Clock        Flops   Inverted
=================  ===========  ======  ============
0 to 6, 8 to 14    ``clk``      577     yes
7                  ``clk``      576     no
15                 ``apb_clk``  131     yes
=================  ===========  ======  ============

The kit's scan flop (SDFH) has only an inverted output, and each flop's
output feeds the next flop's scan input, so a chain inverts when it holds
an odd number of flops.

Shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks at
5.0 ns (200 MHz). ``scan_en`` selects every scan input and opens every
clock gate, and ``test_mode`` bypasses both reset synchronizers. The
project's shift simulation holds ``rst_n`` and ``apb_rst_n`` high, and the
top should do the same. Sign-off run 21 timed shift mode with a 2.0 ns
budget on every port (``constraints/mvr_shift.sdc``), with 2.339 ns of
setup slack at SS and 27.2 ps and 9.7 ps of hold slack at SS and FF. The hand-off Liberty views
and SDC are functional, with ``scan_en`` and ``test_mode`` held at 0, so
the top times shift from the shift constraints on the netlist and
parasitics. No capture mode was timed.

7. Streams
==========

The motion estimator sends each tile as 1,024 beats, with
``s_axis_tuser[2]`` at 1 on the first beat only, and flags a strip's first
tile with ``s_axis_tuser[0]`` and its last tile with ``s_axis_tuser[1]`` on
that beat (``doc/interface.rst``, sections 2.1 and 2.2). The loader frames
tiles by ``s_axis_tuser[2]`` and by count, and discards and counts beats
that break the framing (section 2.3). One candidate memory loads while the
core runs from the other, so a tile can be sent while the one before it is
processed.

A tile that is not a strip's last reads the next tile's row 0 (its first
128 beats) in its first down pass, and the whole core stalls there until
those beats have been accepted (``doc/specification.rst``, sections 5.3
and 5.4). The estimator must therefore send the next tile of a strip
without waiting for the current tile's output, or the block stalls for
good. A strip's last tile never waits for input and always leaves the block
in full, so a field ends without a flush once its last tile carries
``s_axis_tuser[1]``. The tile after it runs as a strip's first tile.

The output is 256 beats a tile in raster order, held while
``m_axis_tready`` is 0 (``doc/interface.rst``, section 3). Backpressure and
input gaps stall the core and change only timing. Without them a tile takes
3,328 cycles (bench, run 21), within the 3,400 allowed.

Each reset alone is specified in ``doc/interface.rst``, sections 5.1 and
5.2. A core reset loses the tiles and beats in flight, holds
``s_axis_tready`` and ``m_axis_tvalid`` at 0 from its assertion, and then
discards input until a beat with ``s_axis_tuser[2]`` at 1, while the APB
registers keep their values. An APB reset returns the registers to their
reset values and holds ``apb_pready`` at 0, while the core goes on with the
weights it holds. The APB master must be reset with ``apb_rst_n``. New
weights written through APB apply from the next tile start
(``doc/specification.rst``, section 5.5).

8. Estimates and unchecked items
================================

The kit's SRAM macros (fakeram) have a typical timing and power view only
and no layout. The following table lists what rests on them, and what
sign-off did not check.

========================  ===========================================================
Item                      Status
========================  ===========================================================
Timing through memories   typical view with 10% early and late derate instead of SS
                          and FF views, so every path that touches a memory is an
                          estimate, and so is every Liberty arc that rests on one
Power                     the kit's views plus the stated 8 mW and 3 mW a macro,
                          an estimate
Static IR drop            from that power, an estimate
GDS                       the memories are empty cells, because the kit has no
                          layout for them
DRC                       the memories taken as their LEF pins, on 66 of the die's
                          330 windows, with 32,259 markers in 14 rules that stock
                          blocks break too left unjudged
LVS                       the kit has no LVS deck, so metal and vias were traced to
                          the cells' and memories' pins and no device was extracted
Antennas                  not checked, because the kit has no antenna rules
Memory function           the project's model, in which a write replaces the whole
                          word without a mask, as a real SRAM must also do
========================  ===========================================================
