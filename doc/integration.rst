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

Release 1.2 is the current release at 1.125 GHz, and release 2.0 its
grade at 1.2 GHz (833 ps), built again from the same RTL with the same
outline, pins and abstract (section 11). Release 1.2 makes the framing-error count in
STATUS saturate at 255 instead of wrapping (section 8), and is a metal-only
ECO on the routed layout of release 1.1 that uses 11 of its spare cells
(section 9). No cell is added, removed, moved or resized, and only the
wiring of M1 to M4 and V1 to V3 changes, so the GDS, the netlist, the
parasitics and the timing models change and every other view stays
(``doc/specification.rst``, section 10.2). Release 1.1 added the override
count, read in register OVERRIDES (section 8), and 440 spare cells, as an
ECO on the routed layout of release 1.0 (section 10.1 of the
specification). The outline, the pins, the pin order and the abstract of
all three releases are the same.

The figures of release 1.2 come from sign-off run 31 of the metal-only
layout, which ended in SIGNOFF PASS and recorded them, and from the
project's checks on the same layout, which read the parasitics of run 30.
Runs 30 and 31 gave the same figures. The release run on that layout,
sign-off run 32, ended in SIGNOFF PASS with nothing open and the same
figures. A figure that still comes from release 1.1
or 1.0 names its sign-off run (27 for release 1.1, 21 for release 1.0).
The notes of release 1.1 are this file at commit ``fdf5cd1``, written after
the release commit ``71f9da9``, and those of release 1.0 are this file at
commit ``6363b29``.

1. Views
========

The views of release 1.2 in the following table are written by ``make
metal-handoff`` into ``build/mvr_metal/handoff/``. Those marked as
committed are also kept in ``handoff/`` (``make metal-handoff-commit``), so
that the top can be planned from a checkout without a rebuild. The
committed views of release 1.1 are kept in ``handoff/release_1.1/`` and
those of release 1.0 in ``handoff/release_1.0/``. ``make eco-handoff`` and
``make handoff`` still write every view of those releases into
``build/mvr_eco/handoff/`` and ``build/mvr/handoff/``.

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
Spare cells       ``mvr_spares.txt``    yes          place and use of each spare (section 9)
================  ====================  ===========  ==========================================

The Liberty views are extracted timing models of the routed block, each
written with only its own corner's cell libraries loaded, from the
functional constraints without their driving cells, on parasitics
extracted as sign-off extracts them. Their arcs include
the block's own clock insertion, so the top times paths to and from the
block from the clock edge at the ``clk`` and ``apb_clk`` pins. Scan shift
is not modelled in them (section 6). The kit has one set of extraction
rules, so both parasitics files hold the same RC. The netlist leaves out
taps, fillers and decaps, and it contains the spare cells.

The hand-off SDC is ``constraints/mvr_func.sdc`` as the timer reads it on
the routed tree. Every port budget counts from the mean clock arrival at
the block's registers, which the file expresses as a ``-reference_pin`` at
a register whose arrival is nearest that mean.

The following table compares each committed view of release 1.2 with
those of releases 1.1 and 1.0, as ``cmp``, ``diff`` and
``checks/liberty_arcs.py`` read them.

==================  ================================  ==================================
View                Against release 1.1               Against release 1.0
==================  ================================  ==================================
``mvr.lef``         equal byte for byte               equal byte for byte
``mvr_pins.txt``    equal byte for byte               equal byte for byte
``mvr.sdc``         equal byte for byte               differs only in the
                                                      ``-reference_pin`` of the ``clk``
                                                      port budgets
``mvr_ss.lib``,     no table moved by more than       differ, with the arcs below
``mvr_ff.lib``      1 ps, the largest by 0.12 ps
``mvr_spares.txt``  gains the column ``use``          new in release 1.1
==================  ================================  ==================================

The largest move from release 1.1 is the minimum period of ``clk`` in the
SS view, 0.12 ps longer (``doc/release_1.2.rst``, section 4). No table of
the FF view moved by more than 0.05 ps.

The ``clk`` budgets of release 1.0 name
``u_cost.g_source[6].g_stage[5].word[29]$_DFF_P_/CLK`` and those of release
1.1 name ``g_lane[1].u_lane.g_pair[0].value[6]$_DFF_P_/CLK``, because
another register is nearest the mean arrival of the ECO's tree. Release
1.2 names the same register. Every delay value is unchanged, and the
``apb_clk`` budgets keep ``u_apb.apply_write_allowed$_SDFF_PP0_/CLK``.

The following table gives the Liberty tables that moved by more than 1 ps
from release 1.0 to release 1.1, 13 at SS and 14 at FF, as ``make
report-liberty-arcs`` lists them under ``make signoff``
(``build/checks_eco/liberty_arcs/ss.rpt`` and ``ff.rpt``). Each change is
the largest difference over the table's values, with the largest value of
the 1.0 table in parentheses. Release 1.2 moved no table by more than
0.12 ps from release 1.1.

==================  ===========  ===================  ===============  ==============  ==============
Pin                 Related pin  Timing type          Table            SS (ps)         FF (ps)
==================  ===========  ===================  ===============  ==============  ==============
``apb_clk``                      max_clock_tree_path  cell_fall        +3.36 (90.7)    +2.10 (64.5)
``apb_clk``                      max_clock_tree_path  cell_rise        +4.22 (65.6)    +2.24 (40.0)
``apb_clk``                      min_clock_tree_path  cell_fall        +2.27 (86.5)    +1.30 (61.5)
``apb_clk``                      min_clock_tree_path  cell_rise        +2.74 (61.3)    +1.38 (37.1)
``apb_clk``         ``apb_clk``  min_pulse_width      fall_constraint  at most 1       +3.36 (55.6)
``apb_clk``         ``apb_clk``  min_pulse_width      rise_constraint  +2.19 (61.5)    +2.09 (31.5)
``apb_clk``         ``apb_clk``  minimum_period       fall_constraint  +18.43 (592.4)  +10.18 (299.4)
``apb_clk``         ``apb_clk``  minimum_period       rise_constraint  +18.43 (592.4)  +10.18 (299.4)
``apb_prdata[19]``  ``apb_clk``  rising_edge          fall_transition  +1.83 (510.0)   +1.91 (257.2)
``apb_prdata[19]``  ``apb_clk``  rising_edge          rise_transition  +1.61 (703.8)   +1.71 (301.2)
``clk``                          max_clock_tree_path  cell_fall        at most 1       +3.67 (237.8)
``clk``                          max_clock_tree_path  cell_rise        at most 1       +3.90 (201.5)
``clk``             ``clk``      min_pulse_width      fall_constraint  +19.28 (135.3)  +16.18 (94.9)
``clk``             ``clk``      min_pulse_width      rise_constraint  +6.15 (94.1)    +8.23 (50.4)
``clk``             ``clk``      minimum_period       fall_constraint  +4.46 (858.7)   at most 1
``clk``             ``clk``      minimum_period       rise_constraint  +4.46 (858.7)   at most 1
==================  ===========  ===================  ===============  ==============  ==============

No arc of a data port moved by more than 1 ps except the output transition
of ``apb_prdata[19]``. The insertion of the clock pins moved by at most
4.2 ps, and the minimum period of ``apb_clk`` grew by 18.4 ps at SS against
its 5.0 ns period.

2. Ports
========

The following table gives every signal port, generated by
``doc/port_table.py`` from the pin order, the abstract, the SS Liberty view
and the hand-off SDC of release 1.2 in ``handoff/``. Buses
with the same side, clock and budget share a row. The position is the pin
centre in um along its edge, measured from the south for the west and east
edges. The delay is the SDC's input or output delay, max over min, where
"max delay" is a port bound by ``set_max_delay`` and "case 0" a port held
at 0 in functional mode. The capacitance is that of the SS Liberty pin, and
the slew is the worst output transition of the SS Liberty view at the
SDC's 10 fF load.

.. include:: ports.rst

The views of release 1.1 give the same table. Against the table of
release 1.0, capacitances changed on seven rows and slews on two, by at
most 0.07 fF (the upper end of ``apb_pwdata``) and 0.2 ps
(``s_axis_tready``). Every side, layer, position, clock and delay is that
of release 1.0.

Every input is taken to be driven by BUFx4_ASAP7_75t_R. Every signal
port has its own buffer next to its pin, and repair never places a cell on
the net between them. Every output leaves through a BUFx2 output buffer of
the kit, except ``m_axis_tvalid`` (BUFx3_ASAP7_75t_SL). Bits 5 to 7 and 24 to 31 of ``apb_pwdata`` are
unread and reach no cell, which is why their capacitance is near 0. The
pins are at the die edge on M4 and M6, and ``scan_en``, ``test_mode`` and
``scan_in`` must be 0 in functional use.

3. Supply and blockages
=======================

The abstract of releases 1.1 and 1.2 is that of release 1.0, so this
section holds for all three. ``VDD`` and ``VSS`` are the block's only supply pins. Each is
seven M8 straps, running east and west across the core from x = 2.16 to
210.06 um, as the following table gives.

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
parasitics of run 30, the timer then gives the slews at the clock pins of
the following table (``make report-paths-metal``, worst path reports in
``build/checks_metal/paths/``). Each pin has a range, because the timer takes
the low end of the input buffer's capacitance range on early paths and the
high end on late paths.

===========  ============  ============  ============
Pin          SS (ps)       FF (ps)       Cap SS (fF)
===========  ============  ============  ============
``clk``      18.0 to 20.1  9.4 to 10.3   2.09 to 2.68
``apb_clk``  19.0 to 21.2  9.9 to 10.9   2.36 to 2.96
===========  ============  ============  ============

The same reports of release 1.1 give the same figures. Against those of
release 1.0, the ``clk`` figures are unchanged and those of ``apb_clk`` rose
by at most 0.2 ps and 0.06 fF.

Each clock pin drives one BUFx16f_ASAP7_75t_SL. The top should deliver a
slew of this order. For other slews the Liberty views give the insertion
delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the
clock pins.

4.2 Insertion delay and skew
----------------------------

The following table gives the clock arrival at the register and memory
clock pins from the clock pin, as the project's clock check measured it on
sign-off's parasitics of the metal-only layout (``make check-clock`` under
``make checks-metal``), with the mean arrival that sign-off run 31 gives.
The check read the extraction of run 30, on the same layout, whose figures
equal run 31's. The functional and shift modes give the same figures, as
they did in releases 1.0 and 1.1. The 1.1 ECO kept the trunk and every 1.0
sink of the tree and added only the leaves of its new registers
(``doc/specification.rst``, section 10.1), and release 1.2 changes no
clock net (sign-off's ``frozen`` check, ``clock_tree`` with 0 changes).

===========  =========  ======  ========  =========  ========
Clock        Sinks      Corner  Min (ps)  Mean (ps)  Max (ps)
===========  =========  ======  ========  =========  ========
``clk``      registers  SS      256.7     266.8      288.2
``clk``      registers  FF      169.5     179.0      194.2
``clk``      memories   SS      215.2                251.3
``clk``      memories   FF      139.4                170.8
``apb_clk``  registers  SS      52.4      53.5       54.8
``apb_clk``  registers  FF      31.9      32.9       34.1
===========  =========  ======  ========  =========  ========

The block's limits are 350 ps of insertion delay and 80 ps of skew. Run 31
gives 31.5 ps of skew at the registers, and the registers on port paths lie
within 7.6 ps of the mean at SS. With the memories the clock check gives
72.9 ps of skew at SS, and 2.3 ps at the ``apb_clk`` registers. Against
release 1.1 every figure is the same but the latest ``apb_clk`` register at
SS, which arrives 0.1 ps later. Release 1.1 had moved the latest ``clk``
register at FF 3.8 ps later than in release 1.0, and the ``apb_clk``
arrivals 1.5 to 4.1 ps later. The top balances the block against its neighbours by the mean
arrival, because the stream budgets of section 2 count from it. The motion
estimator's and the frame-buffer writer's registers should therefore see
the converter's clock 266.8 ps (SS) or 179.0 ps (FF) after the ``clk`` pin.
``apb_clk`` carries only APB and scan chain 15, with a budget of 2.0 ns, so
its insertion delay needs no balancing.

4.3 Resets
----------

``rst_n`` (core) and ``apb_rst_n`` (APB) are active low and asynchronous.
Each passes a two-flop synchronizer in its own domain, so the registers
enter and leave reset two edges of their own clock after the pin. The port
handshakes (and from release 3.1 the APB write enables) follow the pin at
once, so no transfer is taken or acted on after the pin falls. Each pin's
paths are bounded to one period of that domain's clock with no hold
relation. Each reset must stay low for at least 40 ns (8 ``apb_clk``
cycles, and 45, 49 or 50 ``clk`` cycles at 889, 833 or 800 ps) with both
clocks running (``doc/interface.rst``, section 5.3). A shorter reset can leave a transfer
between the clocks waiting. From release 1.1 a core reset also clears the
override count, and from release 1.2 it also clears a framing-error count
that has saturated. An APB reset clears neither (section 8).

5. Power and IR drop
====================

The sign-off power analysis ran at TT only, with the activity of the
sustained workload (bench run ``test=workload``, 19,216.4 ns at 889 ps,
mode func). The following table gives its figures from run 31. The two
lines of the memories' own views are the sums over the seven macros in
sign-off's power by instance, as run 30 wrote it with the same totals
(``power/instances.tsv`` in its folder).

================================================  ==========
Figure                                            Value (mW)
================================================  ==========
Total on the workload                             93.33
Clock network                                     9.28
Registers                                         14.47
Combinational cells                               16.23
Memories, from the kit's views                    22.35
Memories, stated figure (8 mW and 3 mW a macro)   31.00
Leakage, all cells and memories                   1.02
Leakage, memories                                 0.90
================================================  ==========

The total is the sum of the five lines below it, which contain the
leakage. The memories' share is their Liberty power plus the stated 8 mW
for each 256x256 macro and 3 mW for each smaller one, 31 mW in all. Leakage was
computed at TT only. No SS or FF power or leakage was run.

Release 1.2 gives the total of release 1.1 within 0.001 mW. Against
release 1.0 (run 21) the total rose by 0.55 mW, mostly in the
combinational cells, and the leakage is unchanged.

The static IR drop of run 31 was computed with ideal supplies at the seven
M8 pin straps of each rail, at 0.70 V, as the following table gives. The
worst place is an instance with its x and y in um.

=========  ==========  ========  ======  ==============================================
Rail       Drop (mV)   Drop      Limit   Worst place
=========  ==========  ========  ======  ==============================================
``VDD``    11.79       1.68%     3%      ``u_msg_mem_e.u_ram_clk_pin`` (141.75, 7.83)
``VSS``    9.64        1.38%     3%      ``u_edge_mem.u_ram`` (197.47, 124.37)
=========  ==========  ========  ======  ==============================================

The 3% per rail is the block's share of the chip's drop, and the top's
drop up to the M8 pins adds to it. A top that plans with the measured
figure has 1.68% of ``VDD`` and 1.38% of ``VSS`` taken inside the block,
as in releases 1.0 and 1.1.

6. Scan
=======

The block has 16 scan chains, inserted and stitched in the layout flow.
Chain ``n`` runs from ``scan_in[n]`` on the west edge to ``scan_out[n]`` on
the east edge. The following table gives the chains of releases 1.1 and
1.2, from the stitch report of the 1.1 ECO layout, since release 1.2 adds
no flop and uses no spare flop. The project's scan shift simulation of the
1.2 netlist (``make check-scan`` under ``make checks-metal``) shifted
through all 16 chains and passed, with the lengths and inversions of the
table.

=================  ===========  ======  ============
Chains             Clock        Flops   Inverted
=================  ===========  ======  ============
0 to 7             ``clk``      581     yes
8 to 14            ``clk``      580     no
15                 ``apb_clk``  155     yes
=================  ===========  ======  ============

The kit's scan flop (SDFH) has only an inverted output, and each flop's
output feeds the next flop's scan input, so a chain inverts when it holds
an odd number of flops.

The chains differ from those of release 1.0, so a shift sequence written for
release 1.0 does not fit release 1.1. In release 1.0 (run 21) chains 0 to 6
and 8 to 14 held 577 flops, chain 7 held 576 and chain 15 held 131. The ECO
joins each of its 54 new ``clk`` flops and 24 new ``apb_clk`` flops to the
nearest chain of its own domain (``doc/specification.rst``, section 7), so
chain 7 now inverts and chains 8 to 14 no longer do. The 40 spare flops
(section 9) are in no chain.

Shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks at
5.0 ns (200 MHz). ``scan_en`` selects every scan input and opens every clock
gate, and ``test_mode`` bypasses both reset synchronizers. The project's
shift simulation holds ``rst_n`` and ``apb_rst_n`` high, and the top should
do the same. Sign-off run 31 timed shift mode with a 2.0 ns budget on every
port (``constraints/mvr_shift.sdc``), with 2.329 ns of setup slack at SS
and 26.3 ps and 6.8 ps of hold slack at SS and FF, as run 27 did for
release 1.1. In release 1.0 (run 21) these were 2.339 ns, 27.2 ps and
9.7 ps. The hand-off Liberty views and SDC
are functional, with ``scan_en`` and ``test_mode`` held at 0, so the top
times shift from the shift constraints on the netlist and parasitics. No
capture mode was timed.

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

The output is 256 beats a tile in raster order, held while ``m_axis_tready``
is 0 (``doc/interface.rst``, section 3). Backpressure and input gaps stall
the core and change only timing. Without them a tile took 3,328 cycles in
release 1.0 (bench, run 21), within the 3,400 allowed. Release 1.1 keeps the
latency of every output beat (``doc/specification.rst``, section 6.4), and
its bench gives the same 3,328 cycles a tile (``test=workload``, run 27),
as does that of release 1.2 (run 31). In the two bench runs with input gaps and backpressure (``test=stalls``),
the longest interval between tile ends was 3,344 cycles net of its stalled
cycles.

Each reset alone is specified in ``doc/interface.rst``, sections 5.1 and
5.2. A core reset loses the tiles and beats in flight, holds
``s_axis_tready`` and ``m_axis_tvalid`` at 0 from its assertion, and then
discards input until a beat with ``s_axis_tuser[2]`` at 1, while the APB
registers keep their values. An APB reset returns the registers to their
reset values and holds ``apb_pready`` at 0, while the core goes on with the
weights it holds. The APB master must be reset with ``apb_rst_n``. New
weights written through APB apply from the next tile start
(``doc/specification.rst``, section 5.5).

8. Registers changed in releases 1.1 and 1.2
============================================

Release 1.1 adds one register, and release 1.2 changes how one field of
STATUS counts, as the following table gives (``doc/interface.rst``, section
4.1). Every other register keeps its offset, content and reset value, and
ID reads 0x4D565231 in all three releases.

=======  ============  ====  ==================================================
Offset   Name          Type  Content
=======  ============  ====  ==================================================
0x00C    STATUS        RO    tiles finished (15:0), framing errors (23:16),
                             the errors saturating at 255 from release 1.2
0x014    OVERRIDES     RO    override count (23:0), bits 31:24 read 0, from
                             release 1.1
=======  ============  ====  ==================================================

The framing-error count counts the beats that break the framing (section
7), at most two on one beat (``doc/specification.rst``, section 4.1).
Firmware that reads it must allow for the following.

- In releases 1.0 and 1.1 the count wraps from 255 to 0, so exactly 256
  errors read as 0. From release 1.2 it adds each cycle's 0, 1 or 2 errors
  and stops at 255, so a read of 255 means 255 or more errors since the
  last core reset. Below 255 the errors between two reads are their
  difference.
- A core reset clears the count, also once it has saturated. An APB reset
  does not clear it.
- No register tells release 1.2 from release 1.1, since ID is unchanged
  and the count differs only after 255 errors.

The override count of release 1.1 is the number of decisions in which the
regularizer overrides the data-cost choice, that is, output beats whose
chosen index differs from the candidate of lowest data cost
(``doc/specification.rst``, section 3.6). Every output beat is one decision, and the padding rows of a
strip's last tile are counted too. A write to OVERRIDES is refused with
``apb_pslverr``, as for every read-only register. In release 1.0 the offset
0x014 is not mapped and an access to it is refused, so firmware can tell the
two releases apart by a read of 0x014.

Firmware that reads OVERRIDES must allow for the following
(``doc/interface.rst``, sections 4.3, 4.4, 5.1 and 5.2).

- The count is 24 bits wide and wraps from 16,777,215 to 0. The overrides
  between two reads are their difference modulo 2^24. A field of 2,040
  tiles gives at most 522,240 overrides, so that difference is exact for
  reads at most 32 fields apart.
- A core reset clears the count, together with the STATUS counts. An APB
  reset does not clear it. After an APB reset OVERRIDES reads 0 until the
  first status word arrives, and then reads the core's count again. A read
  that completes 10 or more ``apb_clk`` edges after the first edge at
  which ``apb_pready`` is 1 returns that word in release 3.1. In releases
  1.0 to 3.0 a read that completes 4 or more edges after returns it, but
  that word was loaded before the release and can be as old as the reset
  (``doc/interface.rst``, section 5.2).
- OVERRIDES, STATUS and CORE_WEIGHTS are read from one held word, which the
  core loads in one cycle and sends to the APB side by the four-phase
  handshake of section 4.3 of the interface document. One read of OVERRIDES
  returns the old or the new word whole. An override counted in the cycle
  in which the word is loaded is in the next word.
- The count takes a beat as it enters the output buffer, while the STATUS
  tile count takes a tile only when its last beat has left the block. While
  tiles are in flight, OVERRIDES can therefore run ahead of STATUS and
  include decisions of tiles that the tile count does not yet include, and
  a read of STATUS and one of OVERRIDES can come from two words. The two
  describe the same tiles once no tile is in flight and the handshake has
  run once after that.

9. Spare cells
==============

Release 1.1 places 440 spare cells for later fixes that change only metal
and vias, and release 1.2 uses 11 of them. They stand in 40 clusters of 11
cells, one at each point of a 20 um grid over the core, except where the
point falls on a macro or in the candidate channel between the two
candidate memories. Every spare cell is an R-VT cell of the kit
(``_ASAP7_75t_R``). The following table gives the masters as release 1.1
placed them, counted from ``handoff/mvr_spares.txt``.

=======================  ===========  =======
Master                   Per cluster  In all
=======================  ===========  =======
NAND2x1_ASAP7_75t_R      2            80
INVx1_ASAP7_75t_R        2            80
NOR2x1_ASAP7_75t_R       1            40
BUFx2_ASAP7_75t_R        1            40
AOI21x1_ASAP7_75t_R      1            40
OAI21x1_ASAP7_75t_R      1            40
AO22x1_ASAP7_75t_R       1            40
SDFHx1_ASAP7_75t_R       1            40
TIELOx1_ASAP7_75t_R      1            40
All                      11           440
=======================  ===========  =======

Every input of a cluster's cells is tied low to the cluster's own TIELOx1
cell, the spare flop's clock, scan input and scan enable included, and
every output is unloaded. A spare flop therefore takes no clock until a
fix connects one. The cells are marked dont_touch, so the flow's repair
leaves them as they are. Release 1.2 cleared the flag on the 11 cells that
it connected. The outputs of the others drive nothing, so the unknown
state of the spare flops reaches no port in a gate-level simulation. The
kit has no two-input multiplexer, so a fix makes one from the AO22 and one
of the cluster's inverters on the select.

Release 1.2 used eight gates of cluster 32 and three of cluster 33, the
two clusters nearest the framing-error count in the northwest corner
(``doc/release_1.2.rst``, section 2.2). The following table gives the
spare cells left by master and cluster. Every other cluster is complete.

=======================  ================  ==========  ==========  =======
Master                   Each other        Cluster 32  Cluster 33  Left in
                         cluster (38)                              all
=======================  ================  ==========  ==========  =======
NAND2x1_ASAP7_75t_R      2                 0           0           76
INVx1_ASAP7_75t_R        2                 0           2           78
NOR2x1_ASAP7_75t_R       1                 0           0           38
BUFx2_ASAP7_75t_R        1                 1           1           40
AOI21x1_ASAP7_75t_R      1                 0           1           39
OAI21x1_ASAP7_75t_R      1                 0           1           39
AO22x1_ASAP7_75t_R       1                 0           1           39
SDFHx1_ASAP7_75t_R       1                 1           1           40
TIELOx1_ASAP7_75t_R      1                 1           1           40
All                      11                3           8           429
=======================  ================  ==========  ==========  =======

The tie cells of clusters 32 and 33 stay, with 7 and 17 spare inputs still
on them. A fix near the count has the buffer and the flop of cluster 32
left, and the inverters, buffer, AOI21, OAI21, AO22 and flop of cluster 33.
The nearest complete cluster is 34, about 41 um east of cluster 32.

``handoff/mvr_spares.txt`` gives the cluster, name, master, lower-left
corner (x and y in um), orientation and use of every spare cell. The use
reads 1.2 for the 11 cells that release 1.2 connected and ``free`` for the
others. The following
table gives the clusters by row of the grid, numbered from the southwest,
with the place of each cluster's tie cell (``spare_N_tie``). The lower-left
corners of a cluster's other cells lie within 7.2 um of its tie cell's in x
and in y.

========  ==============  ========================================================
Clusters  Tie y (um)      Tie x (um), west to east
========  ==============  ========================================================
0 to 8    11.3 to 13.0    11.2, 31.9, 51.9, 72.1, 91.9, 105.2, 141.9, 174.7, 191.6
9 to 12   31.6 to 32.7    105.0, 141.8, 174.5, 192.5
13 to 17  51.8 to 55.4    112.2, 132.6, 152.2, 174.3, 192.2
18 to 22  71.5 to 72.4    112.1, 132.0, 151.5, 172.5, 192.0
23 to 27  88.0 to 92.1    109.3, 132.8, 150.0, 174.3, 192.4
28 to 31  108.5 to 112.3  105.2, 141.8, 174.3, 189.6
32 to 39  130.7 to 132.6  11.6, 31.6, 52.2, 71.5, 92.9, 105.4, 141.9, 174.3
========  ==============  ========================================================

The spare cells are placed and take their supply from the row rails like
every other cell, so a fix can use them without a change to the base
layers. It disconnects each input that it uses from the cluster's tie net,
routes it to its new driver and connects the cell's output to the new
loads. A spare flop also needs its clock pin moved from the tie net to a
nearby leaf net of the clock tree. Inputs that the fix leaves unused stay
on the tie net. Release 1.2 is such a fix. Its route stage keeps the wiring
of every other net, adds a branch to each net that it taps, and trims the
wire of each input taken off a tie net (``doc/release_1.2.rst``, section
2.4).

10. Estimates and unchecked items
=================================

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
                          330 windows, with 34,078 markers in 14 rules that stock
                          blocks break too left unjudged (run 31)
LVS                       the kit has no LVS deck, so metal and vias were traced to
                          the cells' and memories' pins and no device was extracted
Antennas                  not checked, because the kit has no antenna rules
Memory function           the project's model, in which a write replaces the whole
                          word without a mask, as a real SRAM must also do
Spare cells               11 connected and timed by release 1.2, the other 429
                          placed, tied and routed to their tie cells
========================  ===========================================================

11. The 1.2 GHz grade (release 2.0)
===================================

Release 2.0 is a second grade of the block for SoCs that run ``clk`` at
1.2 GHz (833 ps at SS). It is built again from the 1.2 RTL and is a
drop-in for release 1.2: the top changes nothing but the views it reads,
which stand in ``handoff/release_2.0/``. The release note is
``doc/release_2.0.rst``.

11.1 What equals release 1.2
----------------------------

The following table lists what the top sees of the grade against release
1.2.

==============================  ===============================================================
Item                            Grade against release 1.2
==============================  ===============================================================
Outline                         equal, 212.22 x 142.83 um (sign-off ``frozen``, ``outline``)
Pins                            equal by shape (sign-off ``frozen``, ``pins``)
Pin order                       equal (sign-off ``frozen``, ``pin_order``), and
                                ``mvr_pins.txt`` equal byte for byte
Abstract                        ``mvr.lef`` equal byte for byte, supply straps and
                                blockages included
Ports and registers             equal, bit for bit at the ports (``doc/interface.rst``)
Cycles a tile                   equal, 3,328 without backpressure
Port budgets                    equal: 355 ps in and out on ``s_axis``, 445 ps on ``m_axis``,
                                2.0 ns on APB, counted from the mean clock arrival
Mean clock arrival              within 5 ps at SS and FF (section 11.2)
Hand-off constraints            equal but the ``clk`` period (833 ps), the one-period bounds
                                of the crossings and the core reset, and the registers named
                                by ``-reference_pin``
==============================  ===============================================================

11.2 The grade's own figures
----------------------------

The following table gives the grade's figures from sign-off run 37 and
the project's checks on the same layout (``make checks-fast``, on the
parasitics of run 36, whose figures equal run 37's).

==========================================  ==============================
Figure                                      Grade
==========================================  ==============================
``clk`` period at SS                        833 ps (1.2 GHz)
Mean ``clk`` arrival at the registers, SS   269.3 ps (release 1.2: 266.8)
Mean ``clk`` arrival at the registers, FF   181.8 ps (release 1.2: 179.0)
``clk`` arrival at the registers, SS        259.8 to 284.2 ps
``clk`` arrival at the memories, SS         225.2 to 256.9 ps
``apb_clk`` arrival at the registers, SS    51.2 to 52.5 ps
Power on the workload at TT                 100.5 mW, of it 57.0 mW in the memories
Leakage at TT                               1.03 mW
Static IR drop inside the block             1.54% on VDD, 1.48% on VSS
SLVT share of cells                         18.95% (limit 35%)
Starting utilization                        54.38% (ceiling 55.0%)
==========================================  ==============================

The top that moves from release 1.2 to the grade keeps the neighbours'
clock at 266.8 ps (SS) and 179.0 ps (FF) after the ``clk`` pin. The
grade's registers are then clocked 2.5 ps (SS) and 2.8 ps (FF) later on
average, so its input paths gain that much setup and lose that much hold
against the budgets of section 2, and its output paths the other way
round. Its Liberty models are new: against release 1.2, 215 tables at SS
and 213 at FF moved by more than 1 ps (``make report-liberty-arcs`` under
``make signoff``), so the top is timed again with them. The power for the
top's own IR budget is that of the table, at 1.2 GHz.

12. The low-power build (release 1.3)
=====================================

Release 1.3 is a low-power build of release 1.2 at 1.125 GHz (889 ps at
SS). It is built again from the 1.2 RTL with a power patch and is a
drop-in for release 1.2: the top changes nothing but the views it reads,
which stand in ``handoff/release_1.3/``, and its power budget. The release
note is ``doc/release_1.3.rst``.

12.1 What equals release 1.2
----------------------------

The following table lists what the top sees of release 1.3 against release
1.2.

==============================  ===============================================================
Item                            Release 1.3 against release 1.2
==============================  ===============================================================
Outline                         equal, 212.22 x 142.83 um (sign-off ``frozen``, ``outline``)
Pins                            equal by shape (sign-off ``frozen``, ``pins``)
Pin order                       equal (sign-off ``frozen``, ``pin_order``), and
                                ``mvr_pins.txt`` equal byte for byte
Abstract                        ``mvr.lef`` equal byte for byte, supply straps and
                                blockages included
Ports and registers             equal, bit for bit at the ports (``doc/interface.rst``),
                                proved against the 1.2 RTL (``make lp-proofs``)
Cycles a tile                   equal, 3,328 without backpressure
Clock period and constraints    equal: 889 ps, the same constraint files and exceptions
Port budgets                    equal: 355 ps in and out on ``s_axis``, 445 ps on ``m_axis``,
                                2.0 ns on APB, counted from the mean clock arrival
Mean clock arrival              within 5 ps at SS and FF (section 12.2)
Hand-off constraints            equal but the registers named by ``-reference_pin``
==============================  ===============================================================

12.2 Release 1.3's own figures
------------------------------

The following table gives release 1.3's figures from sign-off run 48 and
the project's checks on its parasitics (``make checks-lp``).

==========================================  ==============================
Figure                                      Release 1.3
==========================================  ==============================
Power on the workload at TT                 75.8 mW (release 1.2: 93.3 mW),
                                            of it 42.6 mW in the memories
Leakage at TT                               1.03 mW (release 1.2: 1.02 mW)
Mean ``clk`` arrival at the registers, SS   265.4 ps (release 1.2: 266.8)
Mean ``clk`` arrival at the registers, FF   176.2 ps (release 1.2: 179.0)
``clk`` arrival at the registers, SS        255.2 to 279.6 ps
``clk`` arrival at the memories, SS         236.9 to 249.5 ps
``apb_clk`` arrival at the registers, SS    50.3 to 52.1 ps
Static IR drop inside the block             1.71% on VDD, 1.82% on VSS
SLVT share of cells                         16.87% (limit 35%)
Starting utilization                        53.69% (54% +- 1 point)
==========================================  ==============================

The top that moves from release 1.2 to release 1.3 keeps the neighbours'
clock at 266.8 ps (SS) and 179.0 ps (FF) after the ``clk`` pin. Release
1.3's registers are then clocked 1.4 ps (SS) and 2.8 ps (FF) earlier on
average, so its input paths lose that much setup and gain that much hold
against the budgets of section 2, and its output paths the other way
round. Its Liberty models are new: against release 1.2, 129 tables at SS
and 143 at FF moved by more than 1 ps (``make report-liberty-arcs`` under
``make signoff``), so the top is timed again with them. The power for the
top's own budget and IR analysis is that of the table.
Its saving rests on the kit's memory view, which charges clock energy on
every edge (``doc/release_1.3.rst``, section 3), so with compiled
memories that gate their own clock the top should budget nearer release
1.2's figure.

13. The low-power 1.2 GHz grade (release 2.1)
=============================================

Release 2.1 is the low-power build of the 1.2 GHz grade: the RTL of
release 1.3 built again at 833 ps on the 2.0 floorplan. It is a drop-in
for release 2.0: the top changes nothing but the views it reads, which
stand in ``handoff/release_2.1/``, and its power budget. A top at
1.125 GHz may take it as well, as it may take 2.0. The release note is
``doc/release_2.1.rst``.

13.1 What equals release 2.0
----------------------------

The following table lists what the top sees of release 2.1 against release
2.0.

==============================  ===============================================================
Item                            Release 2.1 against release 2.0
==============================  ===============================================================
Outline                         equal, 212.22 x 142.83 um (sign-off ``frozen``, ``outline``)
Pins                            equal by shape (sign-off ``frozen``, ``pins``)
Pin order                       equal (sign-off ``frozen``, ``pin_order``), and
                                ``mvr_pins.txt`` equal byte for byte
Abstract                        ``mvr.lef`` equal byte for byte, supply straps and
                                blockages included
Ports and registers             equal, bit for bit at the ports (``doc/interface.rst``); the
                                RTL is release 1.3's, proved against the 1.2 RTL
                                (``make lp-proofs``)
Cycles a tile                   equal, 3,328 without backpressure
Clock period and constraints    equal: 833 ps, 2.0's constraints and exceptions, and a
                                clock-path slew limit of 100 ps on ``clk``
Port budgets                    equal: 355 ps in and out on ``s_axis``, 445 ps on ``m_axis``,
                                2.0 ns on APB, counted from the mean clock arrival
Mean clock arrival              within 5 ps of release 1.2's at SS and FF, as 2.0's
Hand-off constraints            equal but the registers named by ``-reference_pin`` and the
                                line ``set_max_transition -clock_path 100`` on ``clk``
==============================  ===============================================================

13.2 Release 2.1's own figures
------------------------------

The following table gives release 2.1's figures from sign-off runs 57 and
58 and the project's checks on their parasitics (``make checks-fast-lp``).

==========================================  ==============================
Figure                                      Release 2.1
==========================================  ==============================
Power on the workload at TT                 81.95 mW (release 2.0: 100.50 mW),
                                            of it 45.58 mW in the memories
Leakage at TT                               1.05 mW (release 2.0: 1.03 mW)
Mean ``clk`` arrival at the registers, SS   271.7 ps (release 1.2: 266.8, 2.0: 269.3)
Mean ``clk`` arrival at the registers, FF   180.9 ps (release 1.2: 179.0, 2.0: 181.8)
``clk`` arrival at the registers, SS        259.9 to 290.7 ps
``clk`` arrival at the memories, SS         232.4 to 252.0 ps
``apb_clk`` arrival at the registers, SS    51.1 to 52.4 ps
Worst slew on the ``clk`` tree              76.9 ps at SS, 59.6 ps at FF (limit 100 ps;
                                            release 2.0: 104.7 ps at SS)
Static IR drop inside the block             1.86% on VDD, 1.67% on VSS
SLVT share of cells                         20.75% (limit 35%; release 2.0: 18.95%)
Starting utilization                        54.30% (ceiling 54.6%)
Hold at FF, worst                           +0.9 ps, ``scan_in[13]`` to its chain's first flop
==========================================  ==============================

The top that moves from release 2.0 to release 2.1 keeps the neighbours'
clock at 266.8 ps (SS) and 179.0 ps (FF) after the ``clk`` pin. Release
2.1's registers are clocked 2.4 ps later (SS) and 0.9 ps earlier (FF) on
average than 2.0's, and 4.9 and 1.9 ps later than the reference, so its
input paths gain that much setup and lose that much hold against the
budgets of section 2, and its output paths the other way round. The
worst hold in the block is a scan input: from ``scan_in[13]`` to its
chain's first flop at +0.9 ps at FF at sign-off, with the constraints'
minimum input delay of 0 ps after the block's own mean clock arrival.
Counted from the reference instead, as the top clocks the neighbours, that
path has -1.03 ps at FF (``make port-reference-2.1``, section 14.4), so
the top must give ``scan_in[13]`` a minimum delay of at least 1.1 ps after
the neighbours' clock at 179.0 ps at FF; every other port of 2.1 meets the
budgets at the reference (section 14.4). An earlier text of this section
gave 0.9 ps to spare there, counted from 2.1's own mean, which the top
does not see. Its Liberty models are new: against release 2.0, 201
tables at SS and 207 at FF moved by more than 1 ps (``make
report-liberty-arcs`` under ``make signoff``), so the top is timed again
with them. Each model was written in a session of its own corner. The
power for the top's own budget and IR analysis is that of the table. Its
saving rests on the kit's memory view, which charges clock energy on every
edge (``doc/release_2.1.rst``, section 3), so with compiled memories that
gate their own clock the top should budget nearer release 2.0's figure.

14. The 1.25 GHz grade (release 3.0)
====================================

Release 3.0 is the 1.25 GHz grade: the RTL of releases 1.3 and 2.1 built
again at 800 ps on the 2.1 floorplan. Release 3.1 replaces it (section
15). It is a drop-in for release 2.1, and so for 2.0, 1.3 and 1.2: the top changes nothing but the views it reads,
which stand in ``handoff/release_3.0/``, and its power budget. A top at
1.2 or 1.125 GHz may take it as well. The release note is
``doc/release_3.0.rst``.

14.1 What equals release 2.1
----------------------------

==============================  ===============================================================
Item                            Release 3.0 against release 2.1
==============================  ===============================================================
Outline                         equal, 212.22 x 142.83 um (sign-off ``frozen``, ``outline``)
Pins                            equal by shape (sign-off ``frozen``, ``pins``)
Pin order                       equal (sign-off ``frozen``, ``pin_order``), and
                                ``mvr_pins.txt`` equal byte for byte
Abstract                        ``mvr.lef`` equal byte for byte, supply straps and
                                blockages included
Ports and registers             equal, bit for bit at the ports; the RTL is release 1.3's
                                byte for byte (``make g1250-same-source``), proved against
                                the 1.2 RTL (``make lp-proofs``)
Cycles a tile                   equal, 3,328 without backpressure (3,344 at the worst
                                with stalls)
Constraints                     2.1's at 800 ps: the same port budgets (355 ps on
                                ``s_axis``, 445 ps on ``m_axis``, 2.0 ns on APB, counted
                                from the mean clock arrival), exceptions and clock-path
                                slew limit of 100 ps on ``clk``
Mean clock arrival              within 5 ps of release 1.2's at SS and FF, as 2.1's
Hand-off constraints            equal but the period of ``clk`` (800 ps) and the registers
                                named by ``-reference_pin``
==============================  ===============================================================

14.2 Release 3.0's own figures
------------------------------

The following table gives release 3.0's figures from sign-off runs 66 and
67 (equal) and the project's checks on their parasitics (``make
checks-1250``, ``make check-port-reference``).

==========================================  ==============================
Figure                                      Release 3.0
==========================================  ==============================
Power on the workload at TT                 85.18 mW (release 2.1: 81.95 mW),
                                            of it 47.66 mW in the memories
Leakage at TT                               1.05 mW (release 2.1: 1.05 mW)
Mean ``clk`` arrival at the registers, SS   268.0 ps (release 1.2: 266.8, 2.1: 271.7)
Mean ``clk`` arrival at the registers, FF   176.7 ps (release 1.2: 179.0, 2.1: 180.9)
``clk`` arrival at the registers, SS        256.8 to 284.8 ps
``clk`` arrival at the memories, SS         222.7 to 255.8 ps
``apb_clk`` arrival at the registers, SS    51.2 to 53.3 ps
Worst slew on the ``clk`` tree              88.7 ps at SS, 57.8 ps at FF (limit 100 ps)
Static IR drop inside the block             1.40% on VDD, 1.28% on VSS
SLVT share of cells                         20.85% (limit 35%; release 2.1: 20.75%)
Starting utilization                        54.49% (ceiling 54.6%)
Setup at SS, worst                          +28.4 ps, the cost unit into the lanes
Hold at FF, worst                           +9.3 ps, a scan input inside the block
Port slack against the reference            +44.4 ps setup at SS (``m_axis_tdata[18]``),
                                            +10.4 ps hold at FF (``apb_pwdata[1]``,
                                            at ``apb_clk``'s own mean), +14.6 ps hold at
                                            FF on the other ports
==========================================  ==============================

The top that moves from release 2.1 to release 3.0 keeps the neighbours'
clock at 266.8 ps (SS) and 179.0 ps (FF) after the ``clk`` pin. Release
3.0's registers are clocked 3.7 ps earlier (SS) and 4.2 ps earlier (FF)
on average than 2.1's, and +1.2 and -2.3 ps from the reference. Every port
of 3.0 meets its budget with the neighbours at the reference, in both
modes at SS and FF (section 14.4); no port needs a minimum delay beyond
the budgets of section 2. Its Liberty models are new (``make
report-liberty-arcs`` against 2.1's under ``make signoff``), so the top is
timed again with them; each was written in a session of its own corner.
Its power is stated for the top's budget and IR analysis and carries no
goal. Like 2.1's, the memories' share rests on the kit's memory view,
which charges clock energy on every edge, so with compiled memories that
gate their own clock the top should budget nearer release 2.0's figure
scaled to 1.25 GHz. The layout and its pictures are
``doc/mvr_layout_3.0.png``.

14.3 Clock gates and trunk
--------------------------

Release 3.0's 249 RTL clock gates are the LVT cell ``ICGx1_ASAP7_75t_L``
of the same function as the RVT cell of the other releases, and its
trunk's second and third buffers the LVT ``BUFx16f_ASAP7_75t_L``
(specification, section 14.5). The gates' enables, test enables and
registers are unchanged, and sign-off proves the netlist against the RTL
as for every release.

14.4 Port slack against the reference, every release
----------------------------------------------------

``make check-port-reference`` times every port on the routed layout and
sign-off's parasitics with the neighbours of ``clk`` clocked at the
reference (266.8 ps at SS, 179.0 ps at FF), keeping the early and late
spread that sign-off gives the block's own reference register, and the
APB ports at ``apb_clk``'s own mean. The following table gives the worst
slack over all ports in mode ``func`` (``shift`` gives the same hold and
only larger setup), from the checks under ``make signoff``.

=========  ==============  =================================  ==============================  ========
Release    Mean at SS, FF  Worst setup at SS                  Worst hold at FF                Verdict
=========  ==============  =================================  ==============================  ========
1.3        265.4, 176.2    +71.44 ps, ``s_axis_tuser[2]``     +6.28 ps, ``scan_in[10]``       pass
2.0        269.3, 181.8    +40.89 ps, ``s_axis_tuser[2]``     +9.42 ps, ``apb_pwrite``        pass
2.1        271.7, 180.9    +43.67 ps, ``m_axis_tdata[6]``     -1.03 ps, ``scan_in[13]``       fail
3.0        268.0, 176.7    +44.38 ps, ``m_axis_tdata[18]``    +10.37 ps, ``apb_pwdata[1]``    pass
3.1        270.2, 176.9    +30.59 ps, ``m_axis_tdata[16]``    +9.26 ps, ``s_axis_tdata[4]``   pass
=========  ==============  =================================  ==============================  ========

Release 2.1's miss is the hold from ``scan_in[13]`` to the scan input of
its chain's first flop (``u_cost.g_source[0].g_stage[7].word[30]``): +0.87
ps at sign-off against 2.1's own mean, -1.03 ps against the reference,
since 2.1's FF mean lies 1.9 ps after it. A top that takes 2.1 must give
``scan_in[13]`` at least 1.1 ps of minimum delay after the neighbours'
clock at FF; the miss stands in ``signoff/pending``, and ``make
port-reference-2.1`` fails ``make signoff`` if 2.1's figures change in any
other way. Section 13.2 is corrected accordingly. Releases 1.0 to 1.2 were
not run through this check (1.2's mean is the reference itself).

15. The 1.25 GHz grade mended (release 3.1)
===========================================

Release 3.1 replaces release 3.0 as the 1.25 GHz grade. Its RTL is 3.0's
with the APB reset mended at the clock crossing (``doc/specification.rst``,
section 15), built again at 800 ps. It is a drop-in for releases 3.0 and
2.1: the top changes nothing but the views it reads, which stand in
``handoff/release_3.1/``. The release note is ``doc/release_3.1.rst``.

15.1 What differs from release 3.0
----------------------------------

The following table gives what a top sees differ from release 3.0.

==============================  ===============================================================
Item                            Release 3.1 against release 3.0
==============================  ===============================================================
Outline, pins, pin order        equal (sign-off ``frozen`` against the rebuilt 2.1 DEF), and
                                ``mvr_pins.txt`` equal byte for byte
Abstract                        ``mvr.lef`` equal byte for byte
Constraints                     equal, at 800 ps
Hand-off constraints            equal but the registers named by ``-reference_pin``
Ports at an APB reset           the first status word describes the core after the reset,
                                read from 10 ``apb_clk`` edges after the first edge with
                                ``apb_pready`` at 1 (3.0: 4, and stale); an APPLY whose access
                                phase meets the fall of ``apb_rst_n`` has no effect
Ports otherwise                 equal, bit for bit, with the same cycles a tile
Timing models                   new (``make report-liberty-arcs`` against 2.1's); the setup
                                tables of ``rst_n`` and ``apb_rst_n`` carry their bounds
==============================  ===============================================================

15.2 Release 3.1's own figures
------------------------------

The following table gives release 3.1's figures from sign-off run 74 and
the project's checks on its parasitics.

==========================================  ==============================
Figure                                      Release 3.1
==========================================  ==============================
Power on the workload at TT                 85.68 mW (3.0: 85.18 mW), of it
                                            47.66 mW in the memories
Leakage at TT                               1.05 mW
Mean ``clk`` arrival at the registers, SS   270.2 ps (release 1.2: 266.8)
Mean ``clk`` arrival at the registers, FF   176.9 ps (release 1.2: 179.0)
``clk`` arrival at the registers, SS        260.1 to 285.1 ps
``clk`` arrival at the memories, SS         246.0 to 258.1 ps
``apb_clk`` arrival at the registers, SS    51.9 to 53.6 ps
Worst slew on the ``clk`` tree              66.0 ps at SS, 59.2 ps at FF (limit 100 ps)
Static IR drop inside the block             1.21% on VDD, 1.53% on VSS
SLVT share of cells                         21.38% (limit 35%; release 3.0: 20.85%)
Setup at SS, worst                          +25.6 ps, the cost unit into the lanes
Hold at FF, worst                           +7.2 ps, ``s_axis_tdata[4]`` into the loader
Port slack against the reference            +30.59 ps setup at SS (``m_axis_tdata[16]``),
                                            +9.26 ps hold at FF (``s_axis_tdata[4]``)
==========================================  ==============================

The neighbours' clock stays at 266.8 ps (SS) and 179.0 ps (FF) after the
``clk`` pin, and release 3.1's registers are clocked +3.4 and -2.1 ps from
it. Every port of 3.1 meets its budget with the neighbours at the
reference, in both modes at SS and FF (``make check-port-reference``). Its
Liberty models are new, so the top is timed again with them. Their setup
tables of ``rst_n`` and ``apb_rst_n`` give the latest arrival plus setup
from the pin to a register without the capture clock's latency
(``doc/specification.rst``, section 15.5), so a top that bounds each reset
from its source with ``set_max_delay -ignore_clock_latency`` and no hold
relation, as the block does, reads the block's slack (within 0.4 ps in
the hand-off check, run 77). Software that resets the APB side alone takes CORE_WEIGHTS,
STATUS and OVERRIDES from a read that completes 10 or more ``apb_clk``
edges after the first edge at which ``apb_pready`` is 1 (section 8).
