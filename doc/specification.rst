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

Release 1.1 adds one function to release 1.0, a count of the decisions in
which the messages override the data cost (section 3.6), readable over APB.
It also adds spare cells for later metal fixes, and is made as an ECO on
the routed 1.0 layout (section 10.1). Release 1.2 makes the framing-error
count saturate at 255 instead of wrapping (section 4.1), and is made as a
metal-only ECO with the spare cells of release 1.1 (section 10.2). What this
document marks as from release 1.1 also holds for release 1.2, and whatever
it does not mark holds for all three releases. Release 2.0 is a second
grade of release 1.2, built again from the same RTL and closed at 1.2 GHz
(0.833 ns), and section 11 gives what differs for it. Release 1.3 is a
low-power build of release 1.2 at 1.125 GHz, built again from the 1.2 RTL
with a power patch, and section 12 gives what differs for it.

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
Data-cost choice      lowest k with the smallest D(k)                        3
====================  =====================================================  ======

The three incoming messages of a belief are those of the source block from
every direction except the target's (section 3.2). The decision and the
data-cost choice take ``k`` over the ``K`` candidates in use. The data-cost
choice is used only by the override count of release 1.1.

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

3.6 Override count
------------------

From release 1.1 the block counts overrides, so that the converter's
firmware can set ``lambda`` per scene. A decision is an override when its
chosen index differs from the block's data-cost choice (section 2.2). Every
output beat is one decision, and the padding rows of a strip's last tile
are counted like the others.

The count is 24 bits wide and sits in the ``clk`` domain. It rises by one
for each output beat that carries an override, in the cycle in which the
decision unit passes that beat to the output buffer. A beat that a stall
holds in the decision unit is counted once. The count wraps from 16,777,215
to 0. A field of 2,040 tiles sends 522,240 beats, so 32 fields give at most
16,711,680 overrides, fewer than the count's 16,777,216 values. The count is
read in register OVERRIDES (``doc/interface.rst``, section 4).

The reference model computes the count for every run, and the testbench
compares OVERRIDES with it at the end of each run. No run reaches the
wrap, which needs 16,777,216 overrides.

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

4.1 Framing-error count
-----------------------

The input stream unit counts the framing errors of ``doc/interface.rst``,
section 2.3, and STATUS shows the count in bits 23:16. The count is 8 bits
wide, sits in the ``clk`` domain, and a core reset clears it. One beat
counts at most two errors (a start marker inside a tile with
``s_axis_tlast`` at 1), so the count rises by 0, 1 or 2 in a cycle, and
never by more.

In releases 1.0 and 1.1 the count wraps from 255 to 0, so after exactly 256
errors it reads 0 and a broken input link can go unseen. From release 1.2
the count saturates. It adds each cycle's increment and stops at 255, so 254
plus 1 or 2 gives 255, and 255 plus any increment stays 255 until a core
reset. The tile count in STATUS and the override count still wrap.

From release 1.2 the reference model saturates the count in every run. The
malformed-input run of the testbench takes it to 254 and on with a double
increment at 254 and single and double increments at 255, and reads STATUS
exactly at each step.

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
effect from the second tile after it when the next tile started before the
core captured them, as it has whenever the next tile's last input beat
arrived before that output beat left, and from the next tile otherwise.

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

From release 1.1 ``mvr_decide`` also holds the override count (section
6.4).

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

6.4 Override count
------------------

From release 1.1 the decision unit forms the data-cost choice from its own
stage-1 data-cost registers, the D(k) that also feed the decision sums. It
takes the decision's own form: candidate ``k`` is the choice when its cost
is below that of every lower candidate and at most that of every higher
one, which gives the lowest ``k`` on a tie. Every pair of the ``K``
candidates is compared side by side, so the choice takes the depth of one
compare. A tree of pairwise compares, the first form of the patch, missed
setup at SS by 25 to 35 ps on placement estimates, since its three compares
in series do not fit in the cycle after the 1.0 D(k) registers.

The choice is registered beside the decision sums and again beside the
output word register, under their clock gates, so it always belongs to
the block whose chosen index is in bits 2:0 of that register. An override
is a difference between the two. The chosen index is taken from the output
word and not from inside the argmin of T(k), to avoid a second copy of that
argmin. The latency of the output beats and every output bit are those of
release 1.0.

The counter is one plain 24-bit incrementer, enabled by the override and by
the unit's beat valid (its registered output valid and the advance). It is
not pipelined, because the status word can load the count in any cycle and
must never take a value with a carry still in flight.

6.5 Framing-error count
-----------------------

The input stream unit registers each beat's increment (0 to 2) and adds it
to the count in the next cycle, off the input path. From release 1.2 the
adder takes a gated increment. With P the AND of count bits 7:1, increment
bit 1 is gated off when P is 1. Increment bit 0 passes when P is 0, is 0 at
255, and is the OR of both increment bits at 254.

The RTL states the saturation in exactly this form, and not as
``min(count + increment, 255)``. The two agree for every increment that
the loader makes, but sign-off's equivalence and RTL checks start from free
register states, in which the 2-bit increment register can hold 3. At
count 253 with increment 3 the minimum gives 255 and the gated form gives 0.
The ECO maps the gated form onto spare cells, so only RTL in that form can
be proved equal to the layout for all four values. Gating the two increment
bits changes two nets of the 1.0 adder, where forcing the eight count
inputs would change eight.

7. Clocks, resets and modes
===========================

The following table lists the clocks.

=============  ===========  ===========  =====================================
Clock          func         shift        Domain
=============  ===========  ===========  =====================================
``clk``        0.889 ns     5.0 ns       everything but the APB registers
``apb_clk``    5.0 ns       5.0 ns       APB registers, asynchronous to clk
=============  ===========  ===========  =====================================

The resets ``rst_n`` (core) and ``apb_rst_n`` (APB) are active low. Each
pin passes a two-flop reset synchronizer in its own domain, so the registers
enter and leave reset two edges of their own clock after the pin. The port
handshakes follow the pin at once (``s_axis_tready`` and ``m_axis_tvalid``
from ``rst_n``, ``apb_pready`` from ``apb_rst_n``, and from release 3.1 the
APB write enables too), so no transfer is taken or acted on after the pin
falls. Flops behind the synchronizers use synchronous reset, because ASAP7
has no scan flop with an asynchronous reset. Only control state is reset. In
``test_mode`` the synchronizers are bypassed. What each reset does alone and
each reset's minimum length are given in ``doc/interface.rst``, section 5.

The modes are ``func`` (``scan_en`` and ``test_mode`` 0) and ``shift`` (both
1, both clocks at 5.0 ns). Scan uses 16 chains, each within one clock
domain, with chain 15 for ``apb_clk``. Of the 8,785 flops at K = 8, the
8,654 of the core's domain fill chains 0 to 14 with at most 600 flops each,
and chain 15 holds the 131 of the APB domain. ASAP7's scan flop has only an inverted output, so a chain
inverts once for each of its flops. Clock-gate test
enables are tied to ``scan_en``.

The RTL of release 1.1 adds 54 flops to the core's domain (30 in the
decision unit and 24 in the held status word) and 24 to the APB domain (the
status copy). They are scan flops and join the nearest chain of their own domain.
Release 1.2 adds no flop.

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

The measured figures of sections 9.4 to 9.7 come from run 19
(commit ba02337), which passed sign-off in run 20.

9.2 Macros and pins
-------------------

Data flows west to east. The following table gives the lower left corner of
each macro.

=========================  ================  ============  ==========
Instance                   Origin (um)       Orientation   Pins face
=========================  ================  ============  ==========
``u_cand_mem0``            2.16, 29.42       MY            east
``u_cand_mem1``            62.42, 29.42      R0            west
``u_msg_mem_n``            115.67, 93.70     R0            west
``u_msg_mem_s``            152.39, 93.70     R0            west
``u_edge_mem``             189.11, 113.95    R0            west
``u_msg_mem_w``            115.67, 7.27      MX            west
``u_msg_mem_e``            152.39, 7.27      MX            west
=========================  ================  ============  ==========

The candidate memories are centred on the west edge and face their pins
into one shared channel. The message memories stand in two columns east of
them, north and south of the lanes, and the edge memory forms a third
column in the north row. Each macro keeps a halo of 5 um, and 10 um on its
pin edge. The message memories stand one halo off the core edge, and every
macro is moved by less than half a pitch so that its M4 pins lie on M4
tracks.

The following table gives the macro pins from the kit's LEF views. Every
signal pin is an M4 stub on the macro's left edge in R0, with read data
lowest, then write data, then address and control. An obstruction covers
M1 to M4 over the whole macro, so only M5 to M7 cross it.

==================  ==============  ===========  =========
Macro               Size (um)       Signal pins  Pitch
==================  ==============  ===========  =========
fakeram7_256x256    33.25 x 84.0    523          0.144 um
fakeram_256x64      16.72 x 42.0    139          0.288 um
fakeram7_128x64     16.72 x 21.6    138          0.144 um
==================  ==============  ===========  =========

The input stream and the core reset (y from 20.6 to 24.4 um) sit on the
west edge below the candidate memories, and the APB port, ``apb_clk``,
``apb_rst_n`` and the scan inputs (y from 118.4 to 139.7 um) above them.
The output stream (y from 5.4 to 59.4 um) and the scan outputs sit on the
east edge, and ``clk`` at the southwest corner (y = 2.7 um). Pins are on M4
and M6. Signals route on M2 to M7, and the clock nets above the register
leaves, the trunk among them, on M6 and M7.

9.3 Routing tracks
------------------

The following table gives the routing tracks that the floorplan lays on
the whole die, from the kit's technology view.

=======  ==========  ====================  ==============
Layer    Direction   Pitch                 Tracks per um
=======  ==========  ====================  ==============
M2       horizontal  7 tracks a 0.27 row   25.9
M3       vertical    0.036 um              27.8
M4       horizontal  0.048 um              20.8
M5       vertical    0.048 um              20.8
M6       horizontal  0.064 um              15.6
M7       vertical    0.064 um              15.6
=======  ==========  ====================  ==============

Global routing derates every layer from M2 to M7 by 0.20. The supply
straps take further tracks (M5 and M6 straps every 5.4 um, M7 straps every
10.8 um), and each rail takes one M2 track in seven. The derated tracks
quoted below are counted per 0.57 um gcell with all of these removed.

9.4 Candidate channel
---------------------

The channel between the candidate memories is 27 um wide. It holds the
10 um pin halo of each memory and 7.01 um of rows between them. Its width
is set by the registers that must sit beside the memory pins, not by the
routing tracks.

The rows hold the loader's 256-bit write register, which drives the write
data of both memories, and the capture and hold registers of the read data
(256 and 256 for the source word, 136 and 136 for the target vectors).
These 1,040 registers take 379 um2 as scan flops of 0.3645 um2. At the
placement density of 0.62 they need 611 um2, which over the memories'
height of 84 um is a strip 7.3 um wide, rounded to 7.01 um of whole sites.
A channel that was all halo would push these registers away from the pins.

The 1,046 signal pins of the two memories open into the channel on M4. The
512 write data pins end at the write register inside it. The read data
(512 wires) and the address and control (22 wires) leave it, and even if
all 534 left through one end they would take 43% of its vertical tracks.

The following table gives the wires that cross the channel's boundaries,
against the derated tracks of section 9.3. A wire is one net's route guide
on one layer in one gcell of the cut, read at the gcell boundary nearest to
the cut line.

==========================================  ==========  ======  =======  =====
Cut                                         Layers      Wires   Tracks   Use
==========================================  ==========  ======  =======  =====
South end (y = 29.4 um, 27 um wide)         M3, M5, M7  414     1,251    33%
North end (y = 113.4 um, 27 um wide)        M3, M5, M7  461     1,259    37%
Middle (y = 71 um, 27 um wide)              M3, M5, M7  477     1,251    38%
West to east at the centre (84 um high)     M2, M4, M6  1,046   3,582    29%
West to east over ``u_cand_mem1``           M6          126     858      15%
==========================================  ==========  ======  =======  =====

Every cut stays below 40% of its tracks. The full gcell edges of M3, M5
and M7 gather in the channel's rows (section 9.7), where the registers'
own pins add to the wires. In the placed design the strip of rows (x from
45.41 to 52.42 um, y from 29.42 to 113.42 um) holds 2,245 cells, among them
233 of the 256 write register flops and 188 of the 784 capture and hold
registers. The other 596 capture and hold registers sit north and south of
the candidate memories.

9.5 Message gaps
----------------

The message memory columns stand 20 um apart. The gap holds the 5 um back
halo of the western column, 5 um of rows and the 10 um pin halo of the
eastern column, and the same gap separates ``u_cand_mem1`` from the first
column. A message memory has 3.3 signal pins per um of edge, half the
density of a candidate memory, so the gap needs no register strip of its
own. Its rows take logic of the units around it.

The following table gives the wires that cross the gap between the first
and second column and the memories beside it, counted as in section 9.4.

==========================================  ==========  ======  =======  =====
Cut                                         Layers      Wires   Tracks   Use
==========================================  ==========  ======  =======  =====
Along the gap (y = 115 um, 20 um wide)      M3, M5, M7  171     917      19%
West to east in the gap (y 93.7 to 135.7)   M2, M4, M6  292     1,959    15%
West to east over ``u_msg_mem_n``           M6          332     431      77%
West to east over ``u_msg_mem_w``           M6          343     424      81%
==========================================  ==========  ======  =======  =====

The gaps are lightly used. The limit of this part of the floorplan is M6
across the message memories, the only horizontal layer above their
obstruction. It carries the read data of the message memories, which
leaves their west pins and crosses the memories eastwards to the belief
adder (section 9.6).

9.6 Unit placement
------------------

The floorplan gives the placer no regions, so the units sit where timing
driven placement puts them around the macros and pins. Synthesis keeps
hierarchical names on registers only. The following table gives each
unit's registers in the placed design, with their centroid and the range
that holds the middle 80% of them in each direction. In the final layout
every figure is within 1 um of these.

==================  =========  ===============  ===============  ===============
Unit                Registers  Centroid (um)    x, 80% (um)      y, 80% (um)
==================  =========  ===============  ===============  ===============
``u_stream_in``     319        43.8, 99.7       19.7 to 50.3     76.4 to 134.5
``u_cost``          3,851      57.0, 37.3       12.4 to 138.5    4.6 to 125.8
lanes (8)           1,792      128.7, 91.2      48.1 to 191.6    57.8 to 133.9
``u_belief``        728        180.9, 54.9      174.3 to 192.9   32.4 to 101.5
``u_norm``          380        200.8, 67.8      196.2 to 206.8   44.3 to 93.4
``u_decide``        266        184.9, 27.4      178.6 to 202.1   9.4 to 52.9
``u_stream_out``    664        204.3, 32.8      199.5 to 208.6   7.0 to 64.8
``u_seq``           813        169.5, 112.7     92.0 to 205.8    97.2 to 138.5
``u_apb``           57         3.4, 126.8       2.3 to 4.5       120.4 to 133.4
``u_cdc``           144        7.3, 129.8       4.3 to 10.1      121.0 to 137.4
==================  =========  ===============  ===============  ===============

The placement follows the data flow. The loader's write register sits in
the candidate channel and its framing registers in the northwest corner.
The data-cost unit's capture registers sit around the candidate memories,
and its source delay line spreads east along the south edge. The lanes
take the centre and the north half, where the source broadcast from the
west meets the message memories. The belief adder sits east of the second
message column below the edge memory, with the normalizer beside it at the
east edge. The decision unit and the output skid buffer sit in the
southeast corner, next to the ``m_axis`` pins. The APB registers and their
crossing stay beside the APB pins, and the sequencer spreads along the
north edge.

9.7 Routing congestion
----------------------

The route stage leaves no gcell edge over capacity after global routing.
Its log gives no figures per layer, so its global route was repeated on the
same clock tree database with the same settings. The route guides of the
repeat are identical to the route stage's (SHA-256 ``4d0a7726...``). The
following table gives the router's final congestion report of the repeat.

=======  ==========  ========  =======  ==========
Layer    Resource    Demand    Usage    Overflow
=======  ==========  ========  =======  ==========
M2       583,986     99,705    17.1%    0
M3       767,832     193,414   25.2%    0
M4       569,952     190,257   33.4%    0
M5       754,955     122,749   16.3%    0
M6       540,364     173,773   32.2%    0
M7       557,540     101,207   18.2%    0
Total    3,774,629   881,105   23.3%    0
=======  ==========  ========  =======  ==========

The router puts its tightest area at (120.8, 25.1) to (123.1, 27.4) um,
over ``u_msg_mem_w``, at 105% of what detailed routing can fill, and finds
0.6% of the die above 100%.

The router gives no usage per gcell. The following table gives an estimate
of it from the route guides against the tracks of each gcell edge, less the
macros, the supply shapes and the 0.20 derating. Its demand is within 1% of
the router's on every layer, and its resource within 3.1% on M3 to M7 (19%
above on M2), so a single edge can be off by a track.

=======  ===========  =============  ==============================================
Layer    Worst edge   Edges at 100%  Where the full edges lie
=======  ===========  =============  ==============================================
M2       100%         3              south edge below ``u_cand_mem1``
M3       100%         86             85 in the candidate channel
M4       100%         154            between x = 51.9 and 154.5 um
M5       100%         254            245 in the candidate channel
M6       100%         1,809          1,476 over the message memories
M7       100%         96             90 in the candidate channel
=======  ===========  =============  ==============================================

The estimate counts two edges over capacity on M6, where the router counts
none. The full edges gather where sections 9.4 and 9.5 expect them, in the
channel's rows (x from 44.7 to 52.2 um) and on M6 over the message
memories.

9.8 Power grid
--------------

The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch over the
logic and the macros (whose supply pins are M4 stripes), and M7 and M8
straps at 10.8 and 21.6 um. The M8 straps are the block's supply pins. For
the static drop each 256x256 memory is taken at 8 mW and each smaller one
at 3 mW.

9.9 Clock tree
--------------

The core clock enters at the southwest corner. A trunk of three SLVT
buffers at most 150 um apart, on M6 and M7 with double spacing, carries it
216.5 um to the tree's root at the centre of the lane registers
(127.8, 91.4 um). The tree below is built with a skew bound of 40 ps. The
SRAM clock pins are taken off the clock before the tree is built and hung
on it afterwards, each at a point no later than the registers that feed the
memory, so that its input hold needs about one buffer a pin and its read
stage is not shortened. ``apb_clk`` has its own small tree. The budget is
350 ps of insertion delay and 80 ps of skew at every sink, at SS.

10. RTL freeze
==============

The RTL and the outline of section 9.1 are frozen. A later RTL change needs
a reason from a report, a review or a failing test, and is recorded in
``runs/``.

10.1 Release 1.1
----------------

Release 1.0 stays frozen. Its RTL and flow scripts are unchanged, so that
``make`` rebuilds its routed database exactly. Release 1.1 is a functional
ECO on that database. Its RTL, model and testbench changes are a patch in
``eco/`` that make applies to a copy of the sources, and it has its own
sign-off configuration (``signoff/mvr_eco.toml``) with the same limits, a
``[frozen]`` table and goals of its own. The figures of section 9 are those
of the release 1.0 layout.

The patched RTL is synthesized with the script of release 1.0, and this
patch netlist gives the new logic. The fan-in cones of the registers whose
logic changed are copied from it into the routed database, under the
register names of the new synthesis, and gates left dead are removed. Each
D(k) bit enters the new argmin through one buffer, so the decision-sum path
of release 1.0 gains no load.

Every cell of release 1.0 keeps its place. New cells take free sites near
their cone by incremental legal placement, and a 1.0 cell is resized only
where the larger cell fits at the same origin. Spare cells are placed in
the same step, in clusters spread over the standard-cell area outside the
candidate channel's rows (sections 9.4 and 9.7). A cluster holds two NAND2, a NOR2,
two inverters, a buffer, an AOI21, an OAI21, an AO22 and one scan flop, with
inputs tied low by the cluster's own tie cell and outputs unloaded. The kit
has no two-input multiplexer, so the AO22 with the cluster's inverters
stands in for one. A spare flop takes no clock until a fix connects it.
New flops and spare cells keep clear of the 1.0 clock tree's M2 wiring.

The clock tree gains only the leaves of the new registers, taken from the
nearest existing buffer, and keeps its trunk and every 1.0 sink. The
router moves neighbouring nets and clock trunks even where their wires are
fixed. The patch's nets are therefore routed in a separate session in which
every other net is held as special wiring, and their wiring is copied into
the patched layout, with the 1.0 nets whose M1 and M2 wiring crosses a new
cell's pins routed again beside them. The router does not judge every
end-of-line and corner rule against special wiring, so a second session
mends the rule violations of the spliced layout with every net ordinary
again and the clock tree's wiring FIXED, which it keeps. No wire of the
clock tree changes but on the leaf nets that the new flops join, and the
nets that the ECO reroutes are listed by class. Timing repair sizes and
buffers new cells only and moves no 1.0 cell. The equivalence check compares the ECO netlist with the
synthesis of the patched RTL.

10.2 Release 1.2
----------------

Release 1.1 stays frozen as release 1.0 does. ``make`` rebuilds its routed
database from the 1.0 RTL, the 1.1 patch and the 1.1 ECO stage. Release 1.2
is a metal-only ECO on that database. No cell is added, removed, moved or
resized, and the fill stays. Its RTL, model and testbench changes are a
second patch in ``eco/``, applied to a copy after the 1.1 patch, and it has
its own sign-off configuration (``signoff/mvr_metal.toml``) with the same
limits, a ``[frozen]`` table and goals of its own.

The patched RTL is synthesized with the same script, and the equivalence
check compares the ECO netlist with that synthesis. The ECO netlist is the
1.1 netlist with the change mapped onto named spare cells. Spare inputs are
taken off their tie cell, the cut 1.1 nets are reconnected, and nothing
else changes. The spares are used as placed, with their own drive, from the
clusters nearest the count registers in the northwest corner. No spare flop
is used, because its clock pin would join a leaf net of the frozen clock
tree. The spares are dont_touch in the 1.1 database, and the router will
not connect a pin of such a cell, so the stage clears it on the spares that
it uses. The three 1.0 adder gates whose inputs move to the gated nets are
dont_touch too. Each loses the flag only while its input moves and keeps it
in the edited database, and the stage checks that no cell but the used
spares ends without it.

The 1.1 route stage is not reused, because its rule repair moves held nets
and it routes a tapped net again whole. Release 1.2 has its own route
stage. A tapped net keeps its wiring and gains a branch, the new
connections are routed on M2 to M4, the wire of each spare input taken off
its tie net is trimmed, and the rule repair runs with only the change's
nets free. The stage fails if the wiring of any other net differs from
release 1.1.

Every pin connection is a VIA12 with an M1 pad, so the change's masks are
M1 to M4 and V1 to V3. M5 to M9 and V4 to V9 keep every shape. Two count
nets already carry M5 wiring, and a branch leaves it as it is. The
``[frozen]`` table holds the base layers, pins, pin order, outline, clock
tree and those upper layers, with no exception. Timing repair may not size
or buffer, so a failing path is fixed by another choice of spares or of
routing. The abstract and pin order stay those of release 1.1 byte for
byte, and the spare-cell table marks the cells used.

11. Release 2.0, the 1.2 GHz grade
==================================

Some SoCs of the line run the converter's core clock at 1.2 GHz. Release
2.0 is a second speed grade of ``mvr`` for them, closed at 833 ps at SS,
0.63 V and 100 C. A field then takes 2,040 x 3,400 cycles / 1.2 GHz =
5.8 ms of the 8.3 ms. The grade is built again from RTL (synthesis,
placement, clock tree, routing) with the function of release 1.2, and it
is a drop-in for release 1.2: the same outline, the same pins by shape and
order, and the same mean clock arrival at the registers. Releases 1.0, 1.1
and 1.2 stay as released.

11.1 Targets
------------

The grade's limits are ``signoff/mvr_fast.limits.toml``. The following
table gives what changes against release 1.2. Every other target of
section 8 stays, the stream and APB port delays among them, because the
neighbours' delays and the wire across the converter do not shrink with
the clock.

=====================================  ========================  ============================
Item                                   Release 1.2               Grade
=====================================  ========================  ============================
``clk`` in mode ``func``               0.889 ns                  0.833 ns
Memory power for the IR-drop analysis  8 mW and 3 mW a macro     8.6 mW and 3.2 mW a macro
Mean clock arrival at the registers    266.8 ps SS, 179.0 ps FF  within 5 ps of release 1.2's
Utilization                            54% +- 1 point            at most 55.0% (section 11.4)
=====================================  ========================  ============================

11.2 Stage budget
-----------------

The following table derives the logic and wire that one register-to-register
stage may hold at SS, from the kit's scan flop (``SDFHx1``, RVT, SS,
20 ps clock and data slew, 2.9 fF load) and the clock targets. The clock
allowance covers the skew between launch and capture registers and the 5%
early derate on the capture clock's own branch.

======================================  ========  ========
Item (ps)                               889 ps    833 ps
======================================  ========  ========
Period                                  889       833
Setup uncertainty                       27        27
Clock to QN, with the 5% late derate    102       102
Setup time of D                         36        36
Skew and capture-clock allowance        25        25
Logic and wire, derated                 699       643
Logic and wire, before the 5% derate    666       612
======================================  ========  ========

Every stage loses 53 ps of logic. On the 1.2 layout nine path classes had
less than 56 ps of setup slack, and the cost unit's internal stage, the
broadcast into the lane pair sums and the lanes from those flops would miss
by 25 to 30 ps in a row. Synthesis at 833 ps maps each of them for the
smaller budget. The grade's first placed layout (run 34) gives these
classes +38.9, +30.9 and +31.8 ps of setup slack at SS with ideal clocks,
no worse than release 1.0's placed layout at 889 ps (+40.5 ps overall), so
no stage takes another register. A stage off the recurrence (the data
costs, penalties and stored messages summed a cycle earlier, with the
memory read lead, the delay-line taps and the next-tile guard moved one
cycle earlier together) stays the next lever, should a later change need
it.

11.3 Sources and flow
---------------------

The grade's sources are a copy of the 1.2 sources in ``build/mvr_fast/src``,
made by applying the 1.1 and 1.2 patches in order and then any patch in
``fast/``. The grade needs none, so its RTL is that of release 1.2. The
build writes the copy's ``design.json`` with ``clk`` at 0.833 ns and every
RTL file of the copy, so that the bench, the gate-level simulation and the
power run use the grade's period. The locked bench runs unchanged on the
copy.

The flow is that of release 1.0, run in the grade's own build folder by
``flow/fast.mk`` at a pinned 8 threads, with ``flow/fast_settings.tcl``
over the settings. The constraints are those of release 1.2 in the same
files. ``constraints/mvr_func.sdc`` takes the ``clk`` period from
``MVR_CLK_PERIOD`` (833) where the grade's flow and sign-off set it, and
889 ps otherwise, and the one-period bounds of the crossings and the core
reset follow it. The floorplan is that of release 1.2 (macros, candidate
channel, rows), since no path class shows a placement cause. The pins are
not placed again: each takes its layer and rectangle from the 1.2
abstract (``handoff/mvr.lef``).

11.4 Utilization ceiling
------------------------

The grade's synthesis gives 6,904.3 um2 of cells against 8,756.1 um2 of
macros on the 1.2 core of 207.90 x 138.51 um, a starting utilization of
54.38%. The ceiling comes from the capacity margin of the global route on
the grade's clock-tree database. The route stage takes 0.20 of every
layer's tracks away. ``make fast-route-headroom`` repeats the global route
(``flow/route_headroom.tcl``), one session for each share, with a larger
share taken away. The following table gives its result on the layout of
run 36.

============  ===========================
Share         Gcell edges over capacity
============  ===========================
0.20          0 (the route stage)
0.21          0
0.22          0
0.23          8
0.24          8
0.25          10
0.26          9
============  ===========================

The worst edge's demand therefore lies near 0.78 of its tracks, against
the 0.80 that the route stage offers, a margin of 2.6%. The demand grows
with the standard-cell area, while the macros add none, so the cells may
grow by 2.6% to 7,081 um2 before the route stage overflows. That is a
utilization of (7,081 + 8,756.1) / 28,796.2 = 55.0%, the grade's ceiling.
The floorplan check in CI (``flow/check_floorplan.tcl``) and the
utilization check (``checks/utilization.tcl``) hold the synthesized design
to it. The counts above 0.22 need not rise with the share, because each
global route finds its own detours, so the first overflow gives the
margin. The estimate assumes that added cells spread like the present
ones. Cells added where the edges are already full (the candidate channel,
M6 over the message memories, section 9.7) would overflow sooner.

11.5 Clock tree
---------------

The tree is built as in section 9.9, with the root at the centre of the
lane registers. The grade's lane registers centre at (156.1, 50.2) um, so
its trunk runs 203.6 um with two buffers, against 216.5 um and three
buffers in release 1.0, and its first tree reached the registers 12.8 ps
(SS) and 7.9 ps (FF) earlier on average than release 1.2's (run 35). The top clocks the
neighbours at the block's mean arrival, so an earlier tree would cost every
input path at the top setup and the output stream hold. One trunk buffer
more, in series at the root, makes up the difference. The project's clock
check holds the mean arrival at the registers to 266.8 ps (SS) and
179.0 ps (FF) within 5 ps, on sign-off's parasitics.

11.6 What the integrator sees
-----------------------------

The grade is a drop-in for release 1.2. Its outline, pin shapes and pin
order equal those of the rebuilt 1.2 layout (sign-off's ``frozen`` check,
with ``pins``, ``pin_order`` and ``outline``), its abstract equals the 1.2
abstract, and its mean clock arrival is held to 1.2's. Its ports behave as
those of release 1.2 bit for bit, with the same cycles a tile. Its timing
views, power and SLVT share are its own (``doc/integration.rst``,
section 8).

12. Release 1.3, the low-power build of 1.2
===========================================

Release 1.3 cuts the power of release 1.2 on the workload at 1.125 GHz
(889 ps) from 93.33 mW to at most 84.0 mW, 90% of it, and is a drop-in for
release 1.2: the function of release 1.2 at the ports bit for bit, the same
cycles a tile, the same outline, pins and pin order, and the same mean
clock arrival at the registers. It is a new implementation from RTL: a
power patch on the 1.2 sources, then synthesis, placement, clock tree and
routing on the 1.2 floorplan. Releases 1.0, 1.1, 1.2 and 2.0 stay as
released.

12.1 Targets
------------

The limits of release 1.3 are ``signoff/mvr_lp.limits.toml``: every limit
of release 1.2 and a goal on ``power_mw``. The following table gives what
changes against release 1.2.

=====================================  ========================  ============================
Item                                   Release 1.2               Release 1.3
=====================================  ========================  ============================
Power on the workload at TT            93.33 mW (run 31)         at most 84.0 mW
Mean clock arrival at the registers    266.8 ps SS, 179.0 ps FF  within 5 ps of release 1.2's
Outline, pins and pin order            section 9                 those of the rebuilt 1.2
=====================================  ========================  ============================

Power is sign-off's ``power_mw``: the final netlist with its parasitics, at
TT, on the activity of the bench's workload run over the whole run, plus
the power stated for each memory (8 mW for a candidate memory and 3 mW for
each other). The stated part, 31.0 mW, does not change.

12.2 Where the power goes
-------------------------

``checks/power_groups.py`` sorts sign-off's power report by instance
(``power/instances.tsv``) into groups: the memories' own views, registers by
the unit in their name, combinational cells by the unit of the registers,
memory pins and ports that they reach, and the clock buffers and gates on
the clock nets. The groups add up to ``power_mw`` within 0.01 mW, or the
script fails. The following table gives release 1.2 on the workload (the
sign-off layout of run 31, ``make report-power-groups``).

==============================  =======  ==========================================
Group                           mW       Note
==============================  =======  ==========================================
Stated memory power             31.00    fixed
Memory views, clock pin         21.18    7 x 3.03 mW, 1.345 pJ on every edge
Memory views, other pins        1.17     leakage 0.90 mW
Registers, ``u_cost``           7.29     3,736 flops, 2,304 of them the delay line
Registers, lanes                3.36     1,744 flops
Registers, other units          3.82     ``u_stream_out`` 0.88, ``u_decide`` 0.63
Logic, lanes                    10.40
Logic, ``u_cost``               2.66
Logic, ``u_decide``             0.83     the decision unit's data cost and sums
Logic, other                    2.35
Clock buffers                   8.77     827 cells
Clock gates                     0.51     233 ICGs
Total                           93.33    leakage 1.02 mW
==============================  =======  ==========================================

The 9.3 mW to find are 15% of the 62.3 mW that the design can change. The
memory clock pins are a third of that, because the memory view charges its
clock energy on every edge, with or without an access.

12.3 Levers
-----------

Each lever was sized from the 1.2 power report by instance before it was
made (``checks/power_levers.py``, ``make report-power-levers``), and its
saving was measured on the release 1.3 layout by the same groups. The
following table gives both. The estimate counts the lever's own registers
and memory pins and the clock buffers behind its gates.

=====================================  ============  ==============================================
Lever                                  Estimate      Measured (groups that moved)
=====================================  ============  ==============================================
Memory clock gates                     10.74 mW      10.66 mW on the memory clock pins
Source delay line as a ring            4.01 mW       1.84 mW on ``u_cost`` registers and logic
Output buffer gated by entry           0.84 mW       0.78 mW on ``u_stream_out``
Decision unit gated by stage,          1.36 mW       1.21 mW on ``u_decide``
operand isolation
Clock tree (all of the above)                        2.30 mW on clock buffers, 0.08 mW on gates
=====================================  ============  ==============================================

The measured savings come to 17.55 mW, from 93.33 to 75.78 mW
(``runs/014_release_1.3.rst``). The ring saves less than its estimate in
its own groups, because its select adds 0.44 mW of logic, while the clock
buffers that it frees count in the clock row.

12.4 Memory clock gates
-----------------------

Each memory wrapper clocks its macro through its own clock gate
(``mvr_clock_gate``), enabled by the memory's ``ce``, so the macro gets an
edge only in a cycle with an access. The gate's test enable is ``scan_en``,
so every memory is clocked in shift mode. On the workload the memories are
enabled in these shares of the cycles: W and E 0.69, N 0.50, S 0.49, the
candidate memories 0.51 each and the edge memory 0.10 (sign-off's activity
of run 31).

The stall holds every core enable (section 5.4), the message and edge
memories' ``ce`` among them, so in a stalled cycle those memories get no
edge and keep ``rd_out``. The loader is not on the stall, and a candidate
memory's ``ce`` is the core's read or the loader's write. A down pass's
row-7 read of the next tile's block, a stall in the next cycle and a loader
write in that cycle therefore change ``rd_out`` during the stall. The hold
register takes ``rd_out`` in the first stall cycle, before that write's
edge, as in release 1.2, so the capture takes the right word on resume.

The layout keeps each memory's clock pin buffer after the gate: the tree
drives a tap buffer, the tap buffer the gate, and the gate the pin buffer
beside the clock pin (section 12.7). The gate's enable comes from the
sequencer's and the loader's registers, and meets its setup at SS with the
slack given in the release note.

12.5 Source delay line
----------------------

In release 1.2 the source delay line shifted nine words of 256 bits on
every advance. Its taps are ``line[7]`` (the data cost and the decision
unit's fields), ``line[8]`` (the source products) and ``line[9]`` (the
decision word). In release 1.3 the taps stay plain registers, and the six
words ahead of them form a ring. A one-hot pointer, reset with the core,
names the entry that passes its word to ``line[7]`` and takes the
capture's in the same advance, so each entry is clocked once in six
advances, through a clock gate of its own for each candidate. The select is
an AND-OR of the six entries in front of ``line[7]``, so no select enters
the paths from the taps. An 8-entry ring could not serve ``line[9]``
(design review, P3). In the first placed run of release 1.3 the cost unit's
internal class had +45.3 ps of setup slack at SS and the path into the
decision unit's data cost +77.1 ps, against +29.9 and +59.0 ps in release
1.2.

12.6 Registers that load without use
------------------------------------

The output buffer (``u_stream_out``) clocks each of its eight entries only
in the cycle that writes it, and its skid word only on a pop, since the
skid word is read only after a pop sets ``skid_valid``. The decision unit
clocks its data cost, its sums and its output word only while a decision
block is in that stage (``decision_1`` to ``decision_3`` with
``advance``), and the inputs of its data cost are held at zero outside
decision slots by four copies of ``decision_1``, one a pair of candidates.
The gates follow the unit's own pipeline, never the pass, because a tile's
last blocks leave up to four cycles after its decision pass (design review,
P5). A stall holds every stage as in release 1.2, so a beat not yet taken
stays. The port values, the override count and the cycles a tile do not
change.

12.7 Clock tree
---------------

The tree is built as in section 9.9 with the same settings. The memory
clock pins come off the tree before it is built, as in release 1.2, and
each memory's clock gate comes off with them. Once the tree stands, each
memory gets a tap buffer on the tree, which drives its clock gate, and the
gate drives the pin buffer beside the clock pin. The tap climbs towards the
root until the memory's clock comes no later than that of the earliest
register that feeds it. The tree's power was reviewed as a lever. A leaf
slew aim of 48 ps in place of 37.5 ps took the tree from 817 to 715
buffers, but the global route then overflowed on three gcell edges at the
south message memory's pin edge, and holding the slew at every tree pin to
60 ps at SS took 1,180 buffers and 334 ps of insertion. Neither was taken
(``runs/014_release_1.3.rst``).

12.8 Sources and proofs
-----------------------

The power patch is ``lp/power.patch``. It touches ``rtl/`` only and is
applied to a copy of the sources in ``build/mvr_lp/src`` after the 1.1 and
1.2 patches (``flow/lp.mk``). The build writes the copy's ``design.json``
at 889 ps with every file of the patched RTL, and the locked bench runs
unchanged on the copy. ``make lp-proofs`` proves the patched copy equal to
the 1.2 copy at the ports of ``mvr``, with ``scan_en`` held at 0: the top
register by register with the changed units and the memory wrappers as
black boxes, so that the new memory clock gates sit inside the boxes, the
output buffer from reset, and the ring against the 1.2 delay line and the
gated decision unit against 1.2's by induction from reset. Each memory
wrapper is proved on the memory models, with the model's X after an edge
without an access taken as free. Registers whose value differs from
release 1.2 when they are not read are listed with their conditions and
the reason that no output sees them (``tools/eqcheck/lp_unread.txt``).
The proofs leave out the first nine advances after a core reset, in which
the ring's words are not 1.2's, and the data cost and products of the cost
unit, which are 1.2's text on registers that the ring proof holds equal
(``tools/README.rst``, section 3.8).

12.9 What the integrator sees
-----------------------------

Release 1.3 is a drop-in for release 1.2. Its outline, pin shapes and pin
order equal those of the rebuilt 1.2 layout (sign-off's ``frozen`` check
with ``pins``, ``pin_order`` and ``outline``), its abstract and pin order
equal the 1.2 views byte for byte, and its mean clock arrival is held to
1.2's. Its timing views, power and SLVT share are its own
(``doc/integration.rst``, section 12).

13. Release 2.1, the low-power 1.2 GHz grade
============================================

Release 2.1 brings the power patch of release 1.3 to the 1.2 GHz grade, so
that an SoC that runs the converter's core clock at 1.2 GHz (833 ps) keeps
the block within the 84.0 mW that release 1.3 met at 1.125 GHz. It is a
drop-in for release 2.0, and for releases 1.2 and 1.3: the function of
release 1.2 at the ports bit for bit, the same cycles a tile, the same
outline, pins and pin order, and the mean clock arrival at the registers
within 5 ps of release 1.2's. It is a new implementation from RTL: the
sources of release 1.3 (the 1.2 sources with ``lp/power.patch``), then
synthesis, placement, clock tree and routing at 833 ps on the 2.0
floorplan. Releases 1.0, 1.1, 1.2, 2.0 and 1.3 stay as released.

13.1 Targets
------------

The limits of release 2.1 are ``signoff/mvr_fast_lp.limits.toml``: every
limit of release 2.0 (section 11.1) and the goal on ``power_mw``, measured
as for release 1.3 (section 12.1) over the whole workload run. The
following table gives what changes against releases 2.0 and 1.3.

=====================================  ========================  ========================  ============================
Item                                   Release 2.0               Release 1.3               Release 2.1
=====================================  ========================  ========================  ============================
``clk`` in mode ``func``               0.833 ns                  0.889 ns                  0.833 ns
Power on the workload at TT            100.50 mW (run 37)        75.78 mW (run 48)         at most 84.0 mW
Stated memory power                    33.2 mW                   31.0 mW                   33.2 mW
Clock-path slew on ``clk``             no limit                  no limit                  at most 100 ps (13.5)
Mean clock arrival at the registers    266.8 ps SS, 179.0 ps FF  the same                  the same, within 5 ps
Utilization                            at most 55.0%             54% +- 1 point            at most 54.6% (13.4)
Outline, pins and pin order            those of rebuilt 1.2      those of rebuilt 1.2      those of rebuilt 2.0
=====================================  ========================  ========================  ============================

The mean arrival is held to release 1.2's, the integration notes'
reference for every release, and not to 2.0's own (269.3 and 181.8 ps),
since the top clocks the neighbours at that mean and the stream budgets
count from it (design review, L1).

13.2 Power forecast
-------------------

The forecast scales each group of release 1.3 (section 12.2, run 48) by
the ratio of that group in release 2.0 (run 37) to the same group in
release 1.2 (run 31), all three sorted by ``make report-power-groups``.
The stated memory power is the locked 33.2 mW.

===============================  =======  =======  =======  ==============
Group (mW)                       1.2      2.0      1.3      2.1 forecast
===============================  =======  =======  =======  ==============
Stated memory power              31.000   33.200   31.000   33.200
Memory views, clock pin          21.181   22.605   10.522   11.229
Memory views, other pins         1.169    1.164    1.116    1.111
Registers, ``u_cost``            7.289    7.845    5.010    5.392
Registers, ``u_stream_out``      0.880    0.958    0.127    0.138
Registers, ``u_decide``          0.626    0.644    0.121    0.124
Registers, other units           5.675    6.032    5.693    6.051
Logic, ``u_cost``                2.655    2.815    3.093    3.279
Logic, ``u_decide``              0.826    0.863    0.119    0.124
Logic, ``u_stream_out``          0.038    0.046    0.009    0.011
Logic, lanes                     10.400   11.664   10.150   11.384
Logic, other                     2.313    2.327    1.916    1.928
Clock buffers                    8.769    9.788    6.472    7.224
Clock gates                      0.509    0.545    0.432    0.463
Total                            93.33    100.50   75.78    81.66
===============================  =======  =======  =======  ==============

The margin is 2.3 mW (2.8%). The trunk stage that the slew limit needs and
any change to the decision unit's isolation come out of it first. The
clock tree is not a lever: release 1.3's tree trials (runs 43 to 47) found
that fewer leaf buffers overflowed the global route at a memory's pin
edge, and 1.3's gates already stop the idle branches (design review, L7).

13.3 Sources and proofs
-----------------------

The copy in ``build/mvr_fast_lp/src`` is the 1.2 sources with the 1.1 and
1.2 patches, ``lp/power.patch`` and any patch in ``fast_lp/``, and its
``design.json`` names every file of the copy with ``clk`` at 0.833 ns, so
that the bench, the gate-level simulation and the power run at 833 ps
(``flow/fast_lp.mk``). Release 2.1 needs no timing patch: the first placed
layout at 833 ps met every path class (13.6), so ``fast_lp/`` holds none,
and its RTL is that of release 1.3. ``make fast-lp-same-source``
(``checks/same_source.py``) holds every file of the copy equal to the 1.3
copy's byte for byte, and its ``design.json`` equal to 1.3's but for the
folder its paths lead into and the period of ``clk``. It runs in CI and
in ``make signoff``, and ``make fast-lp-same-source-mutant`` shows it
failing on a copy with bit 15 of the override count tied low. The proofs
of release 1.3 against release 1.2 (section 12.8) therefore hold for 2.1's
RTL unchanged.

A timing patch, had one been needed, would stand in ``fast_lp/`` after the
power patch, touch ``rtl/`` only, take its reason from a path report, and be
proved equal to the 1.3 copy at the ports, register by register where the
registers pair and by induction where one has no partner. That proof, and
coverage and mutants on the changed copy, would then run in CI in chains
of their own (design review, L6). The fallback for the decision unit's
data cost would leave its AND off that path, never add a register.

13.4 Utilization ceiling
------------------------

2.1's synthesis gives 6,881.0 um2 of cells against 8,756.1 um2 of macros
on the 2.0 core of 207.90 x 138.51 um, a starting utilization of 54.30%.
The ceiling comes from 2.1's own global route by the method of release
2.0 (section 11.4): ``make fast-lp-route-headroom`` repeats the global
route on 2.1's clock-tree database with a larger share of every layer's
tracks taken away, one session a share. The route stage takes 0.20.

============  ===========================
Share         Gcell edges over capacity
============  ===========================
0.20          0 (the route stage)
0.21          2
0.22          0
0.23          4
0.24          7
0.25          3
0.26          6
============  ===========================

The first overflow comes at 0.21, so the worst edge's demand lies near 0.79
of its tracks against the 0.80 that the route stage offers, a margin of
(0.80 - 0.79) / 0.79 = 1.27%, half of 2.0's 2.6%. The cells may grow by
1.27% to 6,968.1 um2 before the route stage overflows, a utilization of
(6,968.1 + 8,756.1) / 28,796.2 = 54.6%, 2.1's ceiling
(``flow/fast_lp_settings.tcl``), below 2.0's 55.0%. The floorplan check in
CI and the utilization check hold 2.1's synthesized design to it. The
ceiling was derived after the placement changes of section 13.6, on the
clock-tree database that the release is built from.

13.5 Clock tree
---------------

2.1's constraint files (``constraints/fast_lp/mvr_func.sdc`` and
``mvr_shift.sdc``) source the shared files and add a clock-path slew limit
of 100 ps on ``clk`` in both modes, 12% of the 833 ps period. The stage
budget of section 11.2 takes the flop's clock-to-QN at 20 ps of clock
slew; at 100 ps the kit's SS table gives ``SDFHx1`` 117.8 ps in place of
96.6 ps (2.88 fF, rising), so a clock pin that slow would eat most of the
25 ps skew allowance. The tree builder aims the registers' leaves at 50 ps
(``tree_sink_slew``), so the
limit binds at the trunk and the memory taps, where a slow edge costs
insertion delay and spread rather than a flop's delay. Release
2.0's worst tree slew, 104.7 ps at SS at the input of its second trunk
buffer, would fail the limit, so it stands only in 2.1's files, and the
project's clock check reads 2.1's files (``CHECK_SDC_DIR``). Sign-off's
shift session holds ``scan_en`` at 1, and the timer passes no edge through
a clock gate whose test enable is held, so the clock check frees
``scan_en`` in shift and judges every tree pin in both modes at SS and FF
on sign-off's parasitics, and fails ``make signoff`` on any pin above the
limit. It failed on 2.0's layout and sign-off parasitics
(``make fast-lp-clock-limit-mutant``; design review, L2).

2.0's first trunk buffer drove 205 um of wire to the root, because the
point 150 um along the trunk fell on the east message memory's halo and
the next row lay at the root. 2.1 places a trunk buffer at most 105 um
from the last, so the middle one stands in the rows west of the west
message memory, and drops 2.0's match buffer at the root, so the trunk
keeps three buffers. The tree below the trunk and at the memories is
1.3's: each memory's clock gate beside its pin buffer and its tap no later
than its earliest feeder. The flow's extraction reads the trunk about 8 ps
faster than sign-off's (design review, L2), so the tree is aimed at about
90 ps on the flow's figures: its worst tree pin was 77.1 ps at SS on the
flow's parasitics. The mean arrival at the registers was 266.1 ps SS and
175.4 ps FF there.

13.6 Placement
--------------

The first placed run at 833 ps (2.0's settings) met every path class at SS
with ideal clocks, the worst +29.5 ps (the cost unit into the lanes,
against +30.9 ps for 2.0's first placement), so no timing patch was made.
Its global route overflowed on two gcell edges at the north message
memory's pin edge: the placer had put the lanes' adders on both sides of
the memory, and six of their nets and two write-data nets crossed it,
where only M6 runs east and west over the macro. Placing for routes as
well (``-routability_driven``) moved the overflow to one edge at the west
memory's pin edge, where the cost unit's source ring filled the 5 um of
rows between the west and east memories and read its data from west of the
west memory. With those channels between the W and E and between the N and
S memories kept free in global placement (soft blockages, which the pin
buffers of the east and south memories may still use), the route
overflowed by one track on one edge among the lanes' adders, where the
cells then stood 2% denser. Both settings together routed with no
overflow (``flow/fast_lp_settings.tcl``). The runs are in
``runs/015_release_2.1.rst``.

13.7 What the integrator sees
-----------------------------

Release 2.1 is a drop-in for release 2.0. Its outline, pin shapes and pin
order equal those of the rebuilt 2.0 layout (sign-off's ``frozen`` check
with ``pins``, ``pin_order`` and ``outline``), its abstract
(``handoff/release_2.1/mvr.lef``) and pin order equal 2.0's byte for byte,
its constraints are 2.0's with the clock-path slew limit, and its mean
clock arrival is held to 1.2's reference, as 2.0's is. Its ports behave as
those of release 1.2 bit for bit with the same cycles a tile. Its timing
views, power, leakage and SLVT share are its own (``doc/integration.rst``,
section 13).

14. Release 3.0, the 1.25 GHz grade
===================================

Some SoCs of the line run the converter's core clock at 1.25 GHz. Release
3.0 is a third speed grade of ``mvr`` for them, closed at 800 ps at SS
(0.63 V, 100 C), so that a field takes 5.6 ms (6.2 ms x 1.125 / 1.25) of
the 8.3 ms. It carries release 2.1's sources, the 1.3 RTL (the 1.2 sources
with ``lp/power.patch``), so it has the function of release 1.2 at the
ports bit for bit at the same 3,328 cycles a tile. It is a new
implementation from RTL: synthesis, placement, clock tree and routing at
800 ps on the 2.1 floorplan (``flow/mvr_1250.mk``). It is a drop-in for
release 2.1, and so for 2.0, 1.3 and 1.2: the same outline, pins and pin
order, and the mean clock arrival at the registers within 5 ps of the
integration reference. Releases 1.0 to 1.3, 2.0 and 2.1 stay as released.

14.1 Targets
------------

The limits of release 3.0 are ``signoff/mvr_1250.limits.toml`` (level
``mvr-1250``): every limit of release 2.1 (section 13.1) but those in the
following table. The stream and APB budgets stay 355 ps in, 445 ps out and
2.0 ns on APB, since the neighbours and the wire across the converter do
not speed up, and so do the uncertainties (27 ps setup, 8 ps hold), 5%
OCV, hold at SS and FF, insertion at most 350 ps, skew at most 80 ps with
and without the memories, SLVT at most 35% of cells, static IR drop at
most 3% a rail, M7 as the top routing layer, scan shift at 200 MHz, the
100,000-cell ceiling, at most 3,400 cycles a tile and a die of at most
30,312 um2.

=====================================  ========================  ============================
Item                                   Release 2.1               Release 3.0
=====================================  ========================  ============================
``clk`` in mode ``func``               0.833 ns                  0.800 ns
Memory power for IR, a macro           8.6 and 3.2 mW            8.9 and 3.4 mW (8 and 3 mW
                                                                 at 1.125 GHz scaled to
                                                                 1.25 GHz, rounded up)
Power on the workload at TT            at most 84.0 mW           no goal, stated (14.8)
Clock-path slew on ``clk``             at most 100 ps (12%)      at most 100 ps (12.5%), in
                                                                 3.0's own files
Mean clock arrival at the registers    266.8 ps SS, 179.0 ps FF  the same, within 5 ps
Utilization                            at most 54.6%             at most 54.6% and 3.0's own
                                                                 ceiling (14.4)
Outline, pins and pin order            those of rebuilt 2.0      those of rebuilt 2.1
=====================================  ========================  ============================

3.0's constraint files (``constraints/mvr_1250/mvr_func.sdc`` and
``mvr_shift.sdc``) source the shared files, whose period the flow and
sign-off set to 800 ps through ``MVR_CLK_PERIOD``, and add 2.1's
clock-path slew limit of 100 ps on ``clk`` (section 13.5). The project's
clock check reads them (``CHECK_SDC_DIR``), and every exception keeps the
reason written beside it in the shared files. Like 2.0, the grade carries
no power goal (design review, S2).

14.2 Where the time goes
------------------------

The following table takes 2.1's worst slack by class at SS on sign-off's
parasitics (run 56) and subtracts the 33.3 ps of period. The port classes
lose all of it, since their budgets are absolute.

==================================================  ===============  ==================
Class                                               2.1 at 833 ps    Same delays, 800 ps
==================================================  ===============  ==================
Cost unit to lanes (``u_cost>g_lane``)              +37.3            +4.0
Lanes                                               +42.0            +8.7
Cost unit internal (the ring's select)              +43.2            +9.9
Decision unit internal, output word                 +44.3            +11.0
Belief adder to decision sum                        +54.7            +21.4
Cost unit to belief adder, sequencer internal       +60.8            +27.5
Cost unit to decision unit (the isolation AND)      +63.4            +30.1
Memory writes                                       +67.9            +34.6
Stream ports                                        +73.6            +40.3
Memory clock-gate enables                           +79.1            +45.8
==================================================  ===============  ==================

No class fails at 2.1's delays, so no RTL change was planned. The three
thin classes that run one after another (the cost unit's ring, the
broadcast into the lanes' pair sums, the lanes) share one budget, so
useful skew only moves time between them. The classes are judged at the
clock-tree stage, with propagated clocks and the memory taps hung, on the
nets' estimates (``make report-paths-tree``), and each class's offset
between 2.1's tree-stage figure and its sign-off figure is added
(``checks/class_table.py``), because placement with ideal clocks misread
exactly these classes at 2.1 (design review, S4). The run record
(``runs/016_release_3.0.rst``) gives the tree-stage table of each layout
beside sign-off's. Every class passed so judged at every tree stage of
3.0, so no timing patch was made and no SLVT lever was spent.

14.3 Sources and proofs
-----------------------

The copy in ``build/mvr_1250/src`` is the 1.2 sources with the 1.1 and 1.2
patches, ``lp/power.patch`` and any patch in ``mvr_1250/``, and its
``design.json`` names every file of the copy with ``clk`` at 0.800 ns, so
that the bench, the gate-level simulation and the power run at 800 ps.
There is no timing patch, so ``mvr_1250/`` holds none and the copy's RTL
is that of releases 1.3 and 2.1. ``make g1250-same-source``
(``checks/same_source.py``) holds every file of the copy equal to the 1.3
copy's byte for byte, and its ``design.json`` equal to 1.3's but for the
folder its paths lead into and the period. It runs in CI and in ``make
signoff``, and ``make g1250-same-source-mutant`` shows it failing on a copy
with ``tests/cases/lp_override_bit.patch``. The proofs of release 1.3
against release 1.2 (section 12.8) therefore hold for 3.0's RTL.

A timing patch, had one been needed, would stand in ``mvr_1250/`` after
the power patch, touch ``rtl/`` only, take its reason from a path report
at the tree stage, be proved equal to the 1.3 copy at the ports (register
by register where the registers pair, by induction where one has no
partner), and run its proof, coverage and mutants in CI in chains of their
own. Its registers would count against the utilization ceiling (14.4).

14.4 Utilization ceiling
------------------------

3.0's synthesis at 800 ps gives 46,941 cells, 8,873 of them registers, and
6,933.6 um2 of cells against 8,756.1 um2 of macros on the 2.1 core of
207.90 x 138.51 um, a starting utilization of 54.49%. That is 52.6 um2
(0.76%) over 2.1's 6,881.0 um2, where each earlier step of 56 ps had grown
the synthesized cells by about 2.5% and the review had feared 54.65 to
54.67% (S1). The ceiling is the lower of 2.1's 54.6% and the ceiling that
3.0's own headroom run gives on its own clock-tree database
(``make g1250-route-headroom``, the method of sections 11.4 and 13.4):

============  ===========================
Share         Gcell edges over capacity
============  ===========================
0.20          0 (the route stage)
0.21          0
0.22          0
0.23          4
0.24          8
0.25          0
0.26          6
============  ===========================

The first overflow comes at 0.23, so the worst edge's demand lies near
0.77 of its tracks against the 0.80 that the route stage offers, a margin
of (0.80 - 0.77) / 0.77 = 3.9%: the cells could grow to 7,204.0 um2, a
ceiling of (7,204.0 + 8,756.1) / 28,796.2 = 55.4%. 2.1's 54.6% is lower
and stays the ceiling (``flow/fast_lp_settings.tcl``, which 3.0's settings
source). The floorplan check in CI and the utilization check in ``make
signoff`` hold 3.0's synthesized design to it. The margin came only after
the channels between the message memories were closed to placement's
repair (14.5); before that, the route stage itself overflowed by one track
on five gcell edges.

14.5 Placement and clock tree
-----------------------------

3.0 keeps 2.1's floorplan, pin shapes, channel blockages in global
placement and routability-driven placement (section 13.6), and 2.1's
trunk: a buffer at most 105 um from the last, three buffers over about
202 um. Three changes were made, each for a cause read at the tree stage
or the global route (runs 60 to 65):

- Channels closed to repair (``place_channels_closed``). At 800 ps the
  global route overflowed by one track on five gcell edges of M6 over the
  west message memory, next to its pin edge, where only M6 runs east and
  west. Placement's repair had put buffers in the 5 um of rows between the
  west and east message memories for nets between the logic west of the
  pair and east of it, so their wires crossed the memory: 116 repair
  buffers stood in that channel at the tree stage (2.1: 74), and 418 nets
  spanned the west memory (2.1: 331). For the rest of the placement stage
  the two channels are hard blockages, so legal placement moves the cells
  that global placement left there out, and repair's buffers stay out; the
  blockages go before the placement check. The tree stage's repair may
  still use the channels (88 repair buffers there at the tree stage), and
  the global route then left no edge over capacity.
- LVT clock gates (``clock_gate_master``). With the RTL's RVT clock gates
  (``ICGx1_ASAP7_75t_R``) the tree builder put a root buffer alone behind
  the trunk's last buffer, one stage more than 2.1's tree, and the
  registers came 22 to 24 ps later (294.0 to 313.0 ps at SS at the tree
  stage, 2.1: 269.1 to 290.0 ps). Taking that stage out again by script
  (the root buffer or the trunk's last buffer) left a memory's clock after
  its earliest feeder's or a memory on the trunk net, 113.7 ps of skew with
  the memories. The 249 clock gates stand on nearly every register's clock
  path; their LVT cell of the same function is faster by some 8 ps at SS.
  Given before the tree is built, the builder drove the first branches
  from the trunk as for 2.1. The gates' function, ports and enables are
  unchanged, the netlist is proved against the RTL as before, and their
  share of the cells is 0.4%.
- Late trunk cells (``trunk_cell_swaps``). The layout so built signed off
  (run 63) with the mean at the registers at 257.6 ps at SS and 173.4 ps at
  FF on sign-off's parasitics, 9.2 and 5.6 ps before the reference and
  outside the window; the flow's own extraction read 255.1 and 170.8 ps, so
  3.0's offset from the flow to sign-off is +2.5 and +2.6 ps, not 2.1's
  +5.6 and +5.5 ps. The trunk lies above the tree's root, so a slower cell
  there moves every sink alike and leaves skew, the memories' leads and
  every path between registers as they are. Swapped on that routed layout
  and timed on its sign-off parasitics, the LVT cell of the trunk's second
  and third buffers gave 268.5 and 177.2 ps, +1.7 and -1.8 ps from the
  reference, the middle of the window for both corners (the first and
  second: +0.5 and -2.5 ps; all three: +5.8 ps at SS). The flow swaps them
  once the tree and its repair stand, so that placement, tree and repair
  stay as in run 63. Given the first trunk buffer before the tree instead,
  the tree stage's repair placed differently and the global route
  overflowed by one track among the lanes (run 64).

Every release but 3.0 leaves the three settings unset, and its layout is
as released (``make signoff`` compares each final DEF with its SHA-256).
The clock check judges 3.0's tree on sign-off's parasitics: every pin of
``clk``'s tree at most 100 ps at SS and FF in both modes with ``scan_en``
free in shift, insertion at most 350 ps, skew at most 80 ps with and
without the memories, and the mean arrival within 5 ps of 266.8 and 179.0
ps.

14.6 Port timing against the reference
--------------------------------------

Sign-off times the port budgets from the layout's own mean arrival (the
register that signoff's ``at_mean_arrival`` picks), but the top clocks the
neighbours at the integration reference, 266.8 ps at SS and 179.0 ps at
FF. An input then loses hold at the top by the amount that the layout's
mean lies after the reference, and an output by the amount that it lies
before (design review, S3). ``make check-port-reference``
(``checks/port_reference.tcl``) times every port of the core clock on the
routed layout, sign-off's parasitics and views, in both modes at SS and
FF, with the budgets counted from a virtual clock at the reference that
keeps the early and late spread of sign-off's reference register, and
fails on a negative setup or hold slack. The APB ports keep the layout's
own mean, since the notes give no reference for ``apb_clk``, and the reset
ports count from their own edge as in the constraints. It gates 3.0 in
``make signoff`` and runs on the layouts of 1.3, 2.0 and 2.1 there too. On
2.1 it fails as the review foresaw, -1.03 ps at FF from ``scan_in[13]`` to
its chain's first flop: that miss stands in ``signoff/pending``, ``make
port-reference-2.1`` requires exactly it, and the integration notes give
the minimum delay that the top must give that port (section 13 there).

The flow repairs hold on every path, the port paths among them, to a
margin of 10 ps on its own extraction. At the top, a port path needs the
arrival offset (at most 5 ps by the window, 1.8 ps at FF for 3.0) and the
gap between the flow's and sign-off's extraction of that path (5.4 ps at
2.1), 7.2 ps in all for 3.0, inside the margin. ``make
report-extraction-gap`` times one port's worst hold path on both
extractions pin by pin; its figures and the gap's cause are in the run
record and the release note.

14.7 Scan
---------

The 16 chains, their swap and stitching are those of 2.1. The shift
simulation runs through every chain on 3.0's final netlist, the four-state
check runs on the RTL and on the final netlist (``make checks-1250``), and
hold is judged at SS and FF.

14.8 Power forecast
-------------------

The forecast scales 2.1's measured groups (run 57) by each group's ratio
between 1.3 and 2.1 (the same RTL, 889 to 833 ps), taken pro rata for the
33.3 ps step, so that the growth of resynthesis is included. The ratios
between 1.2 and 2.0 give 86.0 mW.

================================  ============  ==========================
Group (mW)                        2.1 measured  3.0 forecast
================================  ============  ==========================
Stated memory power               33.20         34.80 (2 x 8.9 + 5 x 3.4)
Memory views                      12.38         12.86
Lanes' logic                      11.70         12.76
Clock buffers and gates           7.71          8.25
Other registers and logic         16.96         17.5
Total                             81.95         about 86.2
================================  ============  ==========================

The figure is stated for the top's power budget and IR analysis and held
to no goal, and no lever may move a port value or a cycle count. Power by
group after the layout stands against it in ``doc/release_3.0.rst``.

14.9 What the integrator sees
-----------------------------

Release 3.0 is a drop-in for release 2.1. Its outline, pin shapes and pin
order equal those of the rebuilt 2.1 layout (sign-off's ``frozen`` check
with ``pins``, ``pin_order`` and ``outline``), its abstract
(``handoff/release_3.0/mvr.lef``) and pin order equal 2.1's byte for byte,
its constraints are 2.1's at 800 ps, and its mean clock arrival is held to
1.2's reference. Its ports behave as those of release 1.2 bit for bit with
the same cycles a tile. Its timing views, power, leakage and SLVT share are
its own (``doc/integration.rst``, section 14).

15. Release 3.1, the 1.25 GHz grade with the APB reset mended
==============================================================

Release 3.1 replaces release 3.0 as the 1.25 GHz grade. Its RTL is that of
3.0 with ``eco/apb_reset.patch``, which mends two faults of every earlier
release where an APB reset meets the transfers between the clocks. It is
built again from RTL with 3.0's flow, settings and constraints at 800 ps
(``flow/mvr_1250.mk``), and it is a drop-in for releases 3.0 and 2.1.

15.1 Faults and mend
--------------------

The following table gives the two faults, their cause and the mend.

=================================  ====================================  ====================================
Fault                              Cause                                 Mend
=================================  ====================================  ====================================
The first status word after an     The core half of the handshake keeps  The APB side acknowledges the first
APB reset describes the core       its request and held word through     word after its own reset without
before the reset, as old as the    the APB reset, and the APB side       copying it, and copies the next one,
reset is long                      copied that word first                which the core loads after the
                                                                         release (``mvr_cdc.v``)
An APPLY whose access phase meets  The write enables used the            The write enables are held off from
the fall of ``apb_rst_n`` is       synchronized reset, which asserts     the pin, as ``apb_pready`` is
refused at the port but reaches    two ``apb_clk`` edges after the pin   (``mvr_apb.v``, ``mvr.v``)
the core
=================================  ====================================  ====================================

The first status word after an APB reset now arrives one handshake round
later. A read that completes 10 or more ``apb_clk`` edges after the first
edge at which ``apb_pready`` is 1 returns it, against 4 before the mend
(``doc/interface.rst``, section 5.2).

The core side has the same window of two ``clk`` edges between the fall of
``rst_n`` and the core's reset, in which the loader can take a beat and the
output buffer can let a beat go that the ports did not transfer. The core
reset clears every register that either changes, and a tile's candidate
words are written again before the tile runs, so nothing taken in that
window outlasts the reset. The bench's ``apb_reset`` run checks this at two
phases of the fall.

15.2 Cost
---------

The mend adds one flop to the APB domain (chain 15 holds 156 flops) and a
few gates. The new paths from ``apb_rst_n`` to ``u_apb.apply_reg`` and
``u_apb.weights`` fall under the APB reset's bound of one ``apb_clk``
period. The sign-off configuration lists them as a crossing of scheme
``other`` with its reason, which the crossings check takes without a
structural test. That bound counts without the capture clock's latency,
and the hand-off models' setup tables of the pin are computed from it
(section 15.5). A fall of ``apb_rst_n`` within the setup and hold window
of an ``apb_clk`` edge can leave the block and the APB master judging the
access at that edge differently, as for ``apb_pready`` in every release.

15.3 Sources and tests
----------------------

The copy in ``build/mvr_1250/src`` is release 3.0's (section 14.3) with
``eco/apb_reset.patch`` and ``eco/apb_reset_bench.patch`` on top. ``make
g1250-same-source`` holds every other file equal to the 1.3 copy's byte for
byte, so the proofs of release 1.3 against release 1.2 hold for the rest of
3.1's RTL. The five files that the mend changes (``mvr.v``, ``mvr_apb.v``,
``mvr_cdc.v``, and comments in ``mvr_reset_sync.v`` and
``mvr_stream_in.v``) are covered by the
bench, coverage and mutants on the copy and by the netlist's equivalence to
the RTL. The bench patch adds the tests of both faults and of the core
side's window to the ``apb_reset`` run (``tb/README.rst`` of the copy), and
``make g1250-bench-unmended`` shows them failing on the copy without the
mend, with the stale first word, its old counts and the refused APPLY each
in the failure lines.

15.4 Clock tree and repair
--------------------------

3.1 keeps 3.0's floorplan, channel blockages, LVT clock gates and trunk
(section 14.5). On 3.1's netlist the tree builder put its root buffer alone
behind the trunk's last buffer again, 52 um west of the trunk's end towards
two of its three branches, one stage more than 3.0's tree: the mean at the
registers came 19.8 ps (SS) and 11.0 ps (FF) after the reference (runs 69
to 74). Two changes bring it back:

- The trunk's last buffer out (``trunk_last_out``). It drove nothing but
  the wire to the root buffer, so the flow takes it out after the tree and
  the trunk's second buffer drives the root buffer. The tree below stays
  as built and balanced. The trunk net is then the root net, and a
  memory's tap reaches it only by climbing, since its pins lie along the
  trunk. Taking the root buffer out instead put its three branches on the
  trunk's end up to 16 ps apart and left the north and west message
  memories' clocks after their feeders'.
- The root buffer, now in the last buffer's place, as the RVT cell
  ``BUFx16f_ASAP7_75t_R`` (``trunk_cell_swaps``). Without a swap the mean
  came 11.1 ps (SS) and 7.1 ps (FF) before the reference. Swaps timed on
  that routed layout's sign-off parasitics chose the cell, and the layout
  so built reads +3.4 and -2.1 ps from the reference.

Sign-off then read hold at FF at -1.3 ps from ``s_axis_tdata[0]`` into the
loader's first slice, which the flow's extraction had left at +5.5 ps, since
sign-off's capture clock came 4.4 ps later. The repair on the routed design
aims at 10 ps of hold slack for 3.1 (``eco_hold_margin``), against 5 ps in
the other releases, and sign-off reads +7.2 ps.

15.5 What the integrator sees
-----------------------------

Release 3.1 is a drop-in for releases 3.0 and 2.1, with the same outline,
abstract, pin order and constraints at 800 ps and its mean clock arrival
held to 1.2's reference. Its ports behave as those of release 3.0 but at an
APB reset (section 15.1). Its timing views, power and SLVT share are its
own (``doc/integration.rst``, section 15).

Both reset pins are bounded by ``set_max_delay -ignore_clock_latency``,
from the pin's ideal edge to each register's data pin without the capture
clock's latency. A Liberty setup arc counts from the block's clock pin, so
the hand-off models' setup tables of ``rst_n`` and ``apb_rst_n`` are
computed from the bounds (``model_latency_free_bounds`` in
``flow/mvr_1250_settings.tcl``, ``flow/handoff_views.tcl``): each entry is
the latest data arrival plus setup over the pin's paths to registers, with
that entry's pin and clock-port transitions. The pins' paths to output
ports are the models' arcs through the block, as for every other port.
