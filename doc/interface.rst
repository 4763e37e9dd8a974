.. ===========================================================================
.. interface.rst  Junebug-MVR ports, streams, registers and resets
.. ===========================================================================

=============================
Junebug-MVR interface
=============================

1. Ports
========

The block ``mvr`` has the ports of the following table. Stream ports follow
AXI4-Stream and the APB ports follow APB3. A transfer on a stream takes
place in a cycle of ``clk`` in which ``tvalid`` and ``tready`` are both 1.

======================  ====  ======  =====================================  ======
Port                    Dir   Width   Function                               Side
======================  ====  ======  =====================================  ======
``clk``                 in    1       core clock                             SW
``rst_n``               in    1       core reset, active low                 west
``s_axis_tvalid``       in    1       input beat valid                       west
``s_axis_tready``       out   1       input beat accepted                    west
``s_axis_tdata``        in    64      two candidate words                    west
``s_axis_tlast``        in    1       last beat of a tile                    west
``s_axis_tuser``        in    3       tile flags, see 2.2                    west
``m_axis_tvalid``       out   1       output beat valid                      east
``m_axis_tready``       in    1       output beat accepted                   east
``m_axis_tdata``        out   64      decision word                          east
``m_axis_tlast``        out   1       last beat of a tile                    east
``apb_clk``             in    1       APB clock                              west
``apb_rst_n``           in    1       APB reset, active low                  west
``apb_psel``            in    1       select                                 west
``apb_penable``         in    1       access phase                           west
``apb_pwrite``          in    1       write                                  west
``apb_paddr``           in    12      byte address                           west
``apb_pwdata``          in    32      write data                             west
``apb_prdata``          out   32      read data                              west
``apb_pready``          out   1       access complete                        west
``apb_pslverr``         out   1       access refused                         west
``scan_en``             in    1       scan shift enable                      west
``test_mode``           in    1       test mode, bypasses reset sync         west
``scan_in``             in    16      scan chain inputs                      west
``scan_out``            out   16      scan chain outputs                     east
======================  ====  ======  =====================================  ======

``scan_en``, ``test_mode`` and ``scan_in`` must be 0 in functional use.
Releases 1.1 and 1.2 keep these ports, their sides and their timing.

2. Input stream
===============

2.1 Tile format
---------------

An input tile is 1,024 beats: the 256 blocks in raster order (``b = row x
32 + column``), four beats a block. Beat ``4b + j`` carries candidate ``2j``
in bits 31:0 and candidate ``2j + 1`` in bits 63:32. The candidate word is
given in the specification, section 2.1.

2.2 Tile flags
--------------

``s_axis_tuser`` is read on a tile's first beat only, and must be 0 on the
other beats, as the following table gives.

=====  ===========================================================
Bit    Meaning on the first beat
=====  ===========================================================
0      first tile of a strip (north messages are zero)
1      last tile of a strip (rows 4 to 7 are padding)
2      tile start: 1 on the first beat of every tile, 0 elsewhere
=====  ===========================================================

2.3 Framing
-----------

The loader frames tiles by ``s_axis_tuser[2]`` and by count.

- After a core reset the loader discards every beat until one with
  ``s_axis_tuser[2]`` at 1, which is taken as beat 0 of a tile.
- Beat 1,023 completes a tile. The next beat must have ``s_axis_tuser[2]``
  at 1. Beats without it are discarded until one has it.
- A beat with ``s_axis_tuser[2]`` at 1 in the middle of a tile abandons the
  partial tile and starts a new one at beat 0. The abandoned tile is never
  processed.
- ``s_axis_tlast`` must be 1 on beat 1,023 and 0 on every other beat. It
  does not frame tiles.

Each of the following counts one framing error: a beat discarded after a
completed tile (once for each run of discarded beats, which only a beat with
``s_axis_tuser[2]`` at 1 or a core reset ends), an abandoned partial
tile, a beat 1,023 without ``s_axis_tlast``, and a beat other than 1,023
with ``s_axis_tlast``. ``s_axis_tlast`` is judged only on beats taken into
a tile, and a tile with an error on its own beats, its completing beat
included, runs as a strip's first tile, as does the next tile to complete
after any other framing error (specification, section 4). Beats discarded
after a core reset are not counted.

One beat counts at most two errors. A start marker inside a tile with
``s_axis_tlast`` at 1 abandons the partial tile and is also a beat other
than 1,023 with ``s_axis_tlast``. STATUS gives the count (section 4.1).

2.4 Flow control
----------------

``s_axis_tready`` is 0 while the core is in reset and in the first cycle
after the synchronized reset is released, while a word that the loader has
completed is not yet written and a core read of the same memory is due in
the next cycle (around the row-7 slots of a down pass in a tile that is not
a strip's last, specification, section 5.2), while both candidate memories
hold tiles that the core has not released (it releases a memory in slot
247 of the tile's 256-slot decision pass), and from a tile's last beat
until the loader has written that tile's last word, which takes at least
one cycle. It is 1 otherwise. Outside these cases a beat that is being
discarded is accepted.

3. Output stream
================

An output tile is 256 beats, one per block in raster order, and
``m_axis_tlast`` is 1 on block 255. The following table gives the decision
word.

========  ===================================================================
Bits      Field
========  ===================================================================
2:0       chosen candidate index k
11:3      chosen vector x (two's complement)
19:12     chosen vector y (two's complement)
31:20     decision sum T(k), 12 bits
39:32     block index b
47:40     tile number: tiles started since the core reset, from 0, modulo
          256 (an abandoned tile takes no number)
57:48     chosen candidate's match error
62:58     chosen candidate's ambiguity score
63        1 if the tile ran as a strip's first tile
========  ===================================================================

Once ``m_axis_tvalid`` is 1 the beat and its ``m_axis_tlast`` stay unchanged
until accepted. ``m_axis_tvalid`` is 0 while the core is in reset.

4. Registers
============

4.1 Map
-------

The registers sit in the ``apb_clk`` domain. The following table gives the
map. An access to any other address, a write to a read-only register, and a
write to WEIGHTS or APPLY while a transfer is pending, are refused:
``apb_pslverr`` is 1, nothing changes, and a read returns 0.

=======  ============  ====  ==================================================
Offset   Name          Type  Content
=======  ============  ====  ==================================================
0x000    ID            RO    0x4D565231
0x004    WEIGHTS       RW    w_amb (4:0), lambda (15:8), trunc (23:16)
0x008    APPLY         RW    write 1 to bit 0 to transfer WEIGHTS to the core;
                             bit 0 reads 1 while a transfer is pending
0x00C    STATUS        RO    tiles finished (15:0), framing errors (23:16),
                             the errors saturating from release 1.2
0x010    CORE_WEIGHTS  RO    last set transferred to the core, fields as WEIGHTS
0x014    OVERRIDES     RO    override count (23:0), from release 1.1
=======  ============  ====  ==================================================

Unused bits read 0 and are ignored on writes. WEIGHTS resets to w_amb 4,
lambda 16 and trunc 128, and the core's weights reset to the same values.
The core takes the set that CORE_WEIGHTS shows into use at its next tile
start (specification, section 5.5).

The tile count in STATUS counts the tiles whose last output beat has left
the block, and the error count counts framing errors. The tile count wraps.
From release 1.2 the error count saturates. It adds the 0, 1 or 2 errors of
each cycle and stops at 255, so 254 plus 1 or 2 gives 255, and 255 plus any
number of errors stays 255. In releases 1.0 and 1.1 the error count wraps
from 255 to 0 as the tile count does, so exactly 256 errors read as 0. Both
counts restart from 0 after a core reset.

From release 1.1 OVERRIDES holds the override count of the specification,
section 3.6, which counts the output beats whose chosen index differs from
the data-cost choice. In release 1.0 the offset 0x014 is not mapped, and an
access to it is refused.

4.2 Access
----------

Every access completes in its first access-phase cycle (``apb_pready`` 1)
once the APB side is out of reset. ``apb_pready`` is 0 while ``apb_rst_n``
or its synchronized copy is low, and an access then waits.

4.3 Transfers between the clocks
--------------------------------

A write of 1 to APPLY copies WEIGHTS into a held transfer register and
raises a request, which crosses to ``clk`` through a two-flop synchronizer.
The core captures the held word and acknowledges, and the request and
acknowledge then return to 0 (four-phase handshake). APPLY reads 1 from the
write until the acknowledge has returned to 0 on the APB side. A transfer
ends within 10 ``apb_clk`` cycles of the APPLY write while both clocks run
and the core is out of reset. The new weights apply from the next tile
start (specification, section 5.5).

At the ports, a tile starts after its own last input beat and after the
first output beat of the tile before it has been accepted, and at the
latest 4 ``clk`` cycles after its own last input beat or when the last
output beat of the tile before has left, whichever is later. The core takes
a transfer after the APPLY write completes and before APPLY reads 0.

STATUS and CORE_WEIGHTS are sent from the core by the same handshake in the
other direction, repeated continuously. Each field is taken from one held
word, so a read returns the old word or the new one, never a mix. A read
returns a word that the core loaded at most 12 ``apb_clk`` cycles before
the read completes, while both clocks run and neither side is in reset,
and from 5 ``apb_clk`` cycles after ``rst_n`` rises. Until then a read can
return a word that the core loaded before its reset (section 5.1).
The cycle counts of this section and of section 5.2 take each two-flop
synchronizer at two edges of its clock, and one that resolves late adds an
edge.

From release 1.1 the held word also carries the override count in bits
68:45, which widens it from 45 to 69 bits, and OVERRIDES is read from it in
the same way. The core loads all fields of a held word in one cycle. The
override count takes a beat as it enters the output buffer, and the tile
count takes a tile only when its last beat has left the block. The output
buffer holds up to 10 beats, the one offered at the port included, so
OVERRIDES can count up to 10 beats that have not yet been accepted. Once
no tile is in flight and the handshake has run once after that, OVERRIDES
and the STATUS tile count describe the same tiles. Before that, OVERRIDES
can include decisions of tiles that the tile count does not yet include.

4.4 Requests that meet
----------------------

The following table gives the outcome where two requests meet on one
register or resource. The last three rows apply from release 1.1.

==================================================  ==========================================
Case                                                Outcome
==================================================  ==========================================
WEIGHTS or APPLY write while a transfer is pending  refused with ``apb_pslverr``, no change
APPLY write of 1 with bit 0 already pending         refused with ``apb_pslverr``
STATUS read while a new status word arrives         old or new word whole, order free
Core read and loader write on one candidate memory  core read first, loader word waits
Output stall and input stall in the same cycle      one stall, same outcome as either
Weight transfer completing in a tile's first cycle  applies from the tile after
Two framing errors on one beat                      count rises by 2, from release 1.2 at
                                                    most to 255
OVERRIDES read while a new status word arrives      old or new word whole, order free
Override counted as the held word is loaded         in the next word, not in this one
STATUS and OVERRIDES read one after the other       may come from two words while tiles run
==================================================  ==========================================

5. Resets
=========

Each reset pin reaches the registers of its domain through a two-flop
synchronizer, so the registers enter and leave reset two edges of their own
clock after the pin falls or rises. The port handshakes follow the pin at
once: ``s_axis_tready`` and ``m_axis_tvalid`` fall with ``rst_n``, and
``apb_pready`` with ``apb_rst_n``. From release 3.1 the APB write enables
follow ``apb_rst_n`` at once too, so no transfer is taken or acted on after
a pin falls.

5.1 Core reset alone
--------------------

``rst_n`` low returns every control register of the ``clk`` domain to its
reset value. In flight tiles and output beats are lost. ``s_axis_tready``
and ``m_axis_tvalid`` are 0 from the fall of ``rst_n`` until the
synchronized reset has been released, and ``s_axis_tready`` for one cycle
more (section 2.4). Afterwards the loader discards input
until a beat with ``s_axis_tuser[2]`` at 1, the first tile runs as a strip's
first tile, the edge-memory slot base is 0, the tile number and the status
counts restart from 0 (from release 1.1 the override count too), and the
core uses the reset weights until the next transfer. The APB registers keep
their values. A weight transfer in flight completes, and the core may or
may not have taken its word. A transfer still pending when the core reset
ends, an APPLY written during the reset included, is taken once the reset
ends.

5.2 APB reset alone
-------------------

``apb_rst_n`` low returns the APB registers to their reset values and drops
a pending request. ``apb_pready`` is 0 from the fall of ``apb_rst_n`` until
the synchronized reset has been released. The core keeps its weights and
goes on working. A transfer in flight either completes before the reset or
is dropped, so the core ends with either its old weights or the new ones.
An access whose access phase meets the fall of ``apb_rst_n`` does not
complete and, from release 3.1, has no effect. The APB master must be in
reset at the same time, as it is when both share ``apb_rst_n``. A fall
within the setup and hold window of an ``apb_clk`` edge can leave the master
and the block judging the access at that edge differently.

STATUS and CORE_WEIGHTS read their reset values (0 and the reset weights)
until the first status word after the reset arrives. In release 3.1 the
core loads that word after the release, and a read that completes 10 or
more ``apb_clk`` edges after the first edge at which ``apb_pready`` is 1
returns it or a later word. Where ``rst_n`` rises after ``apb_rst_n``, the
word that the APB side sets aside can be the core's first after its own
reset, and the read must then also complete at least 11 ``apb_clk``
cycles after ``rst_n`` rises. CORE_WEIGHTS then tells which weights the core holds. From release
1.1 OVERRIDES also reads 0 until that word arrives. The APB reset does not
clear the count in the core, and that word brings it back.

Releases 1.0 to 3.0 differ in two ways. Their first word after an APB reset
was loaded before the release and can be as old as the reset, and a read
that completes 4 or more edges after the first edge with ``apb_pready`` at
1 returns it. Only the word after it, which a read that completes 10 or
more edges after that edge returns, tells which weights the core holds. Their APB write enables follow the synchronized reset, so a
write of APPLY whose access phase meets the fall of ``apb_rst_n`` can still
start a transfer that the core takes.

5.3 Minimum length
------------------

Both clocks must run while a reset is asserted. Each reset must stay low for
at least 40 ns (8 ``apb_clk`` cycles, and 45, 49 or 50 ``clk`` cycles at
889, 833 or 800 ps). That covers the two synchronizer stages and one
register of each handshake in the other domain, so that the other side has
seen a request or acknowledge return to 0 before the reset ends. A shorter
reset can leave a handshake waiting, and in release 3.1 a low pulse on
``apb_rst_n`` that no synchronizer flop sees, a glitch included, can drop a
write that completed at the port, so ``apb_rst_n`` must be free of such
pulses.

Either clock may stop outside a reset. A transfer between the clocks then
waits and completes once both run.

An access may start in the first cycle after a reset ends. It waits (APB)
or is not accepted (streams) until the synchronized reset has been released.
