.. ===========================================================================
.. specification.rst  Junebug-MVR block specification
.. ===========================================================================

=============================
Junebug-MVR specification
=============================

1. Design
=========

Junebug-MVR (top module and sign-off level ``mvr``) is the motion-vector
regularizer of an 8K television frame-rate converter. It takes the motion
estimator's candidate vectors for every 8x8-pixel block, smooths them by
min-sum belief propagation, and sends one chosen vector per block to the
frame-buffer writer. It is one flat ASAP7 hard macro with seven SRAM macros,
closed at 1.125 GHz (0.889 ns) at SS, 0.63 V, 100 C.

The block works on one tile of 32 x 8 blocks at a time. The block index
within a tile is ``b = row x 32 + column``. The frame is cut into strips 32
blocks wide, and the tiles of a strip arrive top to bottom. An 8K picture
(7,680 x 4,320) gives 30 strips of 67.5 tiles, so the last tile of a strip
holds four picture rows (0 to 3) and four padding rows (4 to 7).

The port list, stream formats, register map and resets are in
``doc/interface.rst``. The reference model ``model/mvr_model.py`` implements
sections 2 to 4 bit for bit, and the testbench compares the RTL's output
stream with it.

1.1 Parameters
--------------

The following table lists the design parameters.

=================  =======  ===================================================
Parameter          Value    Meaning
=================  =======  ===================================================
``CANDIDATES``     8        candidates used per block (K), accepted 6 to 8
Tile               32 x 8   blocks, 256 in all
Iterations         3        each one right, left, down and up pass
Message            8 bits   one value per target candidate
Belief             12 bits  saturating at 4,095
=================  =======  ===================================================

The input stream always carries eight candidate slots per block. With
``CANDIDATES`` below 8, slots ``K`` to 7 are stored but not used, and the
chosen index is below ``K``.

2. Arithmetic
=============

2.1 Candidate word
------------------

Each candidate is a 32-bit word, laid out as the following table shows.

========  =======  ==========================================================
Bits      Field    Meaning
========  =======  ==========================================================
8:0       ``x``    horizontal vector, two's complement, -256 to 255
16:9      ``y``    vertical vector, two's complement, -128 to 127
26:17     ``e``    match error, 0 to 1,023
31:27     ``a``    ambiguity score, 0 to 31
========  =======  ==========================================================

2.2 Definitions
---------------

The weights ``w_amb`` (5 bits), ``lambda`` (8 bits) and ``trunc`` (8 bits)
come from the APB registers and are fixed for a whole tile (section 5.5).
For candidates ``k`` and ``l`` of blocks ``s`` and ``t`` the block computes
the terms of the following table. All arithmetic is on unsigned integers
unless stated, and ``>>`` is a logical right shift.

====================  =====================================================  ======
Term                  Definition                                             Width
====================  =====================================================  ======
Data cost D(k)        min(e(k) + w_amb x a(k), 1023)                         10
Distance              abs(x_s(k) - x_t(l)) + abs(y_s(k) - y_t(l))            10
Penalty V(k,l)        min((lambda x distance) >> 4, trunc)                   8
Belief h(k)           min(D(k) + three incoming messages, 4095)              12
Lane value L(l)       min over k of (h(k) + V(k,l))                          13
Message m(l)          min(L(l) - min over l of L(l), 255)                    8
Decision sum T(k)     min(D(k) + all four incoming messages, 4095)           12
Decision              lowest k with the smallest T(k)                        3
====================  =====================================================  ======

The three incoming messages of a belief are those of the source block from
every direction except the target's (section 3.2).

2.3 Bounds
----------

The clip of a message and the saturation of a belief and a decision sum are
required, but no input reaches them.

- Let ``L(j)`` be the smallest lane value, reached at candidate ``i``, so that
  ``L(j) = h(i) + V(i,j)``. Every lane ``l`` then has
  ``L(l) <= h(i) + V(i,l) <= L(j) + trunc``. A message is therefore at most
  ``trunc``, which is at most 255, and the clip to 255 never acts.
- A belief is at most 1,023 + 3 x 255 = 1,788, below 4,095.
- A lane value is at most 1,788 + 255 = 2,043.
- A decision sum is at most 1,023 + 4 x 255 = 2,043, below 4,095.

The testbench asserts these bounds on the RTL, and the weight-extremes run
reaches a message equal to ``trunc`` at 255 and a belief of 1,788. Coverage
exclusions for the clip and the saturations cite this section.

3. Schedule
===========

3.1 Passes and slots
--------------------

Each tile runs three iterations of four passes (right, left, down, up) and
one decision pass, 13 passes in all. A pass has 256 slots, and each slot
takes one block as the source. The following table gives the block of each
slot ``p`` (0 to 255), with ``g`` the column group and ``j`` the column
within it (``c = 8g + j``).

=========  ==================================  =================  ============
Pass       Slot of source (r, c)               Target             No message
=========  ==================================  =================  ============
Right      p = 8c + r                          (r, c + 1)         c = 31
Left       p = 8(31 - c) + r                   (r, c - 1)         c = 0
Down       p = 64g + 8r + j                    (r + 1, c)         see 3.4
Up         p = 64g + 8(7 - r) + j              (r - 1, c)         r = 0
Decision   p = 32r + c                         none               all
=========  ==================================  =================  ============

In each message pass a block's message feeds the next block of its row or
column exactly 8 slots later. That bounds the recurrence of section 6.2 at 8
cycles.

3.2 Messages and beliefs
------------------------

Every block holds four incoming messages, named after the side they come
from: W (from the west neighbour), E, N and S. A pass writes the message
from source ``s`` into the target's message of the side facing ``s``, and
the source's belief leaves out the message that came from the target.

=========  =========================  ==========
Pass       Belief h(k) of the source  Writes
=========  =========================  ==========
Right      D + W + N + S              W(target)
Left       D + E + N + S              E(target)
Down       D + N + W + E              N(target)
Up         D + S + W + E              S(target)
=========  =========================  ==========

Slots are processed in order, and a message written in one slot is seen by
every later slot. The model does exactly this. Within a pass only the
recurrence (W in the right pass, E in the left, N in the down and S in the
up pass) reads a message written in the same pass.

3.3 Forced zeros
----------------

Messages are never cleared in memory. A message read for a belief or a
decision sum is replaced by zero as the following list states, and by the
edge message where that is stated.

- W at column 0, E at column 31 and S at row 7, in every pass.
- N at row 0 is the edge message of section 3.4, or zero in a tile that runs
  as a strip's first tile (section 5.3).
- N at rows 1 to 7 and S at every row, in the right and left passes of
  iteration 0, which no pass of this tile has written yet.
- S at row 3 in every pass of a strip's last tile, whose rows 4 to 7 are
  padding below the picture.

With these rules no message from an earlier tile or from power-up is ever
used.

3.4 Edge messages
-----------------

The messages that cross a tile's south edge become the next tile's north
messages at row 0. In the down pass of iteration ``i``, each source at row 7
sends its message to the block at row 0 of the same column in the next tile.
Its target candidates are that block's, read from the other candidate
memory. The message is stored as edge message ``(i, c)``.

A tile uses the edge messages of iteration ``i`` from the tile before it as N
at row 0 in the right, left and down passes of its own iteration ``i``, and
those of iteration 2 in its decision pass.

A strip's last tile makes no edge messages and does not read the next tile,
so its row-7 slots of the down passes make no message.

The edge memory holds four slots of 32 messages. A tile with slot base
``q`` reads slots ``q``, ``q + 1`` and ``q + 2`` (modulo 4) in iterations 0,
1 and 2, and writes iteration 0 into slot ``q + 3``, iteration 1 into ``q``
and iteration 2 into ``q + 1``, which its own earlier iterations have
finished with. The base advances by 3 each tile. A core reset sets it to 0.

3.5 Decision
------------

The decision pass takes the blocks in raster order. For each block it forms
T(k) from its data cost and all four incoming messages (with the zeros of
section 3.3 and the iteration-2 edge message at row 0), and sends one output
beat with the lowest ``k`` of the smallest sum (``doc/interface.rst``,
section 3).

4. Tile order
=============

A tile runs as a strip's first tile (N at row 0 is zero) when any of the
following holds. Otherwise it uses the edge messages of the tile before it.

- ``s_axis_tuser[0]`` was 1 on its first beat.
- It is the first tile loaded completely after a core reset.
- The tile before it was a strip's last tile.
- A framing error (``doc/interface.rst``, section 2.3) was seen after the
  tile before it finished loading and up to and including this tile's
  completing beat.

A tile is a strip's last tile when ``s_axis_tuser[1]`` was 1 on its first
beat.

5. Operation
============

5.1 Data flow
-------------

The input stream unit gathers the four beats of a block into one 256-bit
word and writes it at the block's address into the idle candidate memory.
When a tile has finished loading, that memory becomes the one that the core
runs from, and the loader moves to the other one once the core has finished
with it. The core reads its own memory for sources and targets, and the
other memory for the next tile's row 0 (down passes) and column 0 (the
first sources of the next tile). The message memories hold one word per
block (address ``b``, message for target candidate ``l`` at bits
``8l + 7:8l``). The edge memory holds the edge messages at address
``32 x slot + c``.

The following table gives every memory's accesses in each pass (R read, W
write). The message from the target's side is not read, because the belief
leaves it out, and the recurrence message comes from the pipeline.

=========  ==================  =====  =====  =====  =====  ===================
Pass       Candidates          W      E      N      S      Edge memory
=========  ==================  =====  =====  =====  =====  ===================
Right      R target            W      -      R      R      R at row 0
Left       R target            -      W      R      R      R at row 0
Down       R target (row 7:    R      R      W      -      R at row 0,
           next tile's row 0)                              W at row 7
Up         R target            R      R      -      W      -
Decision   R block             R      R      R      R      R at row 0
=========  ==================  =====  =====  =====  =====  ===================

Every memory is single-port and does at most one access a cycle. The loader
writes the idle candidate memory one word every four beats. A core read of
that memory takes the port, and the loader then holds its word and drops
``s_axis_tready`` until the port is free.

5.2 Slots, sources and prefetch
-------------------------------

In every slot the core reads the block that will be the source 8 slots
later, and the 8-slot source delay line holds its candidate vectors and data
costs. In a message slot that block is also the target. The slots that make
no message (column 31 in the right pass, column 0 in the left, row 0 in the
up pass) read the first sources of the next pass or group. In the row-7
slots of the down pass the target comes from the other memory, and the
core's own memory reads the next group's row 0.

The decision unit has its own data-cost logic. In the last 8 slots of the
decision pass the source path is free, and it reads the next tile's column
0 from the other memory, when that tile has finished loading.

5.3 Starting a tile
-------------------

A tile starts only when all its 256 blocks have been written. If the next
tile has finished loading by the time the decision pass reaches its
prefetch slots, its column 0 is read there and the next tile follows with no
gap. Otherwise the decision pass runs to its end and its output drains; the
core then waits, reads column 0 once the tile has loaded, and starts it.
The decision pass never waits for input, so a strip's last tile always
leaves the block completely. Any other tile waits in its first down pass
for the next tile's row 0 (section 5.4), so the estimator must send the
next tile of a strip.

5.4 Stall
---------

The stall freezes the core: every pipeline register, clock-gate enable and
SRAM enable of the core holds for the cycle. It is the OR of two registered
signals.

- Output stall: the output skid buffer's fill level, registered next to the
  ``m_axis`` ports, has reached the depth less the beats that can still
  arrive while the stall takes effect.
- Input stall: the next cycle's read of the next tile's row 0 in a down pass
  needs a block that the loader has not yet written. It is evaluated early
  enough to cover the read lead and the register. A strip's last tile never
  raises it.

The loader and ``s_axis_tready`` are not on the stall, so the loader always
runs and an input stall always clears. Each SRAM read port has two words in
flight. When the stall holds the capture register, a hold register catches
``rd_out`` in the first stall cycle and the capture register takes it on
resume. A write is issued once, in a cycle without stall, and never
repeated. Stalls change only timing: the output stream is bit for bit that
of an unstalled run.

5.5 Weights
-----------

Software writes new weights into the APB domain and starts a transfer with
the APPLY register (``doc/interface.rst``, section 4). The core keeps the
last transferred set and takes it into use at the start of a tile, just
before that tile's first source read enters the data-cost and penalty
pipelines. The decision unit keeps its own copy of ``w_amb``, which it takes
after the last block of the previous tile's decision. So every tile uses one
set of weights in all of its passes. A transfer that completes after a
tile's first source read applies from the following tile.

Weights applied after a tile's last output beat has left the block take
effect from the second tile after it, because the next tile has already
started by then.

6. Micro-architecture
=====================

6.1 Units
---------

The following table lists the units, one module per file in ``rtl/``.

======================  ======================================================
Module                  Function
======================  ======================================================
``mvr``                 top level, memories and unit wiring
``mvr_stream_in``       input beats to 256-bit words, framing, tile flags
``mvr_seq``             passes, slots, addresses, enables, guards, stall
``mvr_cost``            D(k) and the 8-slot source delay line
``mvr_belief``          h(k) and its broadcast to the lanes
``mvr_lane``            penalties, lane sums and the lane minimum (one a lane)
``mvr_norm``            cross-lane minimum, subtract and clip
``mvr_decide``          decision sums, argmin and the output word
``mvr_stream_out``      output skid buffer and ``m_axis``
``mvr_apb``             APB registers in the ``apb_clk`` domain
``mvr_cdc``             weight and status transfer between the clocks
``mvr_cand_ram``        candidate memory wrapper (fakeram7_256x256)
``mvr_msg_ram``         message memory wrapper (fakeram_256x64)
``mvr_edge_ram``        edge memory wrapper (fakeram7_128x64)
``mvr_clock_gate``      clock gate wrapper (ICG cell)
``mvr_sync``            two-flop synchronizer
``mvr_reset_sync``      reset synchronizer with test bypass
======================  ======================================================

6.2 Recurrence
--------------

The recurrence runs from the belief add through the lanes' sums and minimum
trees, the cross-lane minimum, the broadcast back and the subtract and clip,
into the belief add of the block 8 slots later. It has at most 8 register
stages. The RTL uses five logic stages (belief add; clip, lane sum and
first minimum; the lane minimum; the all-pairs cross-lane compare; select,
subtract and clip into the message register) and three delay registers,
the last of which feeds the belief add. Everything that does not depend on
the last message (target read, penalties, stored messages, data cost) is
computed ahead of the slot. A pass's last message write lands one cycle
before the next pass's first read, so no pass boundary needs an idle cycle
and a tile takes 13 x 256 = 3,328 cycles.

6.3 Memories
------------

The seven macros are the kit's fakeram views, single-port, with read data
registered one cycle after the address. The following table lists them.

==================================  ==================  ============  ===============
Instance                            Macro               Words x bits  Size (um)
==================================  ==================  ============  ===============
``u_cand_mem0``, ``u_cand_mem1``    fakeram7_256x256    256 x 256     33.25 x 84.0
``u_msg_mem_w``, ``_e``, ``_n``,    fakeram_256x64      256 x 64      16.72 x 42.0
``_s``
``u_edge_mem``                      fakeram7_128x64     128 x 64      16.72 x 21.6
==================================  ==================  ============  ===============

The project's behavioural model of each macro (``rtl/model/``) replaces the
kit's, which merges a write into the old word. In the project's model a
write replaces the word, there is no write mask, and read data is unknown
in the cycle after ``ce_in`` was low. The kit ships a typical timing view
only, so every figure that rests on SRAM timing is an estimate.

7. Clocks, resets and modes
===========================

The following table lists the clocks.

=============  ===========  ===========  =====================================
Clock          func         shift        Domain
=============  ===========  ===========  =====================================
``clk``        0.889 ns     5.0 ns       everything but the APB registers
``apb_clk``    5.0 ns       5.0 ns       APB registers, asynchronous to clk
=============  ===========  ===========  =====================================

The resets ``rst_n`` (core) and ``apb_rst_n`` (APB) are active low, asserted
asynchronously and released through a reset synchronizer in their own
domain. Flops behind the synchronizers use synchronous reset, because ASAP7
has no scan flop with an asynchronous reset. Only control state is reset. In
``test_mode`` the synchronizers are bypassed. What each reset does alone and
each reset's minimum length are given in ``doc/interface.rst``, section 5.

The modes are ``func`` (``scan_en`` and ``test_mode`` 0) and ``shift`` (both
1, both clocks at 5.0 ns). Scan uses 16 chains, each within one clock
domain, with chain 15 for ``apb_clk``. The core's 8,785 flops at K = 8 fill
chains 0 to 14 with at most 600 flops each, and chain 15 holds the APB
domain's flops. ASAP7's scan flop has only an inverted output, so a chain
inverts once for each of its flops. Clock-gate test
enables are tied to ``scan_en``.

8. Targets
==========

The following table gives the targets that the block is closed against.

==============================  =========================================
Item                            Target
==============================  =========================================
Setup                           SS, 0.889 ns, 27 ps uncertainty, 5% OCV
Hold                            SS and FF, 8 ps uncertainty
Insertion delay                 at most 350 ps at every sink
Clock skew                      at most 80 ps
SLVT share                      at most 35% of cells
Static IR drop                  at most 3% per rail
Throughput                      at most 3,400 cycles a tile, no backpressure
Size                            planned 50,000 cells
==============================  =========================================

8.1 Throughput
--------------

A tile needs 13 x 256 = 3,328 slot cycles. With a recurrence of 6 stages or
fewer, no pass boundary needs an idle cycle. Fill and drain add about 17
cycles and each recurrence stage beyond 6 adds 6 idle cycles a tile, so a
tile takes at most about 3,357 cycles of the 3,400 allowed. A field of 30
strips of 68 tiles then takes 2,040 x 3,400 / 1.125 GHz = 6.17 ms of the
8.33 ms that 120 fields per second allow.

9. Floorplan and clocking
=========================

9.1 Outline
-----------

The outline was fixed at RTL freeze from the first full synthesis. The
synthesized cells take 6,795.4 um2 and the seven macros 8,756.1 um2, so a
starting utilization of 54% needs a core of 28,798 um2. At a width of 1.5
times the height, that is 138.56 um high, rounded to 513 rows of 0.27 um
(138.51 um), and 207.90 um wide (3,850 sites of 0.054 um). A margin of
2.16 um on every side gives a die of 212.22 x 142.83 um (30,311 um2).

9.2 Macros and pins
-------------------

Data flows west to east. The following table gives the macro placement.

=========================  =============================  ============  ==========
Instance                   Place                          Orientation   Pins face
=========================  =============================  ============  ==========
``u_cand_mem0``            west edge, centred             MY            east
``u_cand_mem1``            east of a 27 um channel        R0            west
``u_msg_mem_n``, ``_s``,   north row, east of the         R0            west
``u_edge_mem``             candidate memories
``u_msg_mem_w``, ``_e``    south row, below N and S       MX            west
=========================  =============================  ============  ==========

The candidate memories face their pins into one channel, which holds the
loader's write register, the capture and hold registers of about 530 pins.
Each macro keeps a halo of 5 um, and 10 um on its pin edge. The message
memories stand 20 um apart and one halo off the core edge, and every macro
is moved by less than half a pitch so that its M4 pins lie on M4 tracks.
The lanes fill the centre between the two rows of message memories.

The input stream, the APB port, the resets and the scan inputs sit on the
west edge, the output stream and the scan outputs on the east edge, and
``clk`` at the southwest corner. Signals and clocks route on M2 to M7.

9.3 Power grid
--------------

The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch over the
logic and the macros (whose supply pins are M4 stripes), and M7 and M8
straps at 10.8 and 21.6 um. The M8 straps are the block's supply pins. For
the static drop each 256x256 memory is taken at 8 mW and each smaller one
at 3 mW.

9.4 Clock tree
--------------

The core clock enters at the southwest corner. A trunk of SLVT buffers at
most 150 um apart, on M6 and M7 with double spacing, carries it to the
tree's root at the centre of the lane registers. The tree below is built
with a skew bound of 40 ps. The SRAM clock pins are taken off the clock
before the tree is built and hung on it afterwards, each at a point no
later than the registers that feed the memory, so that its input hold
needs about one buffer a pin and its read stage is not shortened.
``apb_clk`` has its own small tree. The budget is 350 ps of insertion
delay and 80 ps of skew at every sink, at SS.

10. RTL freeze
==============

The RTL and the outline of section 9.1 are frozen. A later RTL change needs
a reason from a report, a review or a failing test, and is recorded in
``runs/``.
