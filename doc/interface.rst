=====================
Dunlin FHC Interface
=====================

Dunlin FHC takes eCPRI frames on an ingress AXI4-Stream, sends them on an
egress AXI4-Stream, and is configured over APB3. The core logic and both
streams run on ``clk``, and the register interface on ``pclk``, which is
asynchronous to it. The frame rules, formats and arithmetic are given in the
Dunlin FHC Specification. This document gives what is seen at the ports and
registers, and the outcome wherever two requests meet on one address or
resource.

Ports
=====

.. list-table:: Ports
   :header-rows: 1
   :widths: 26 6 8 8 14 38

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Use
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     -
     - APB reset, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - ``clk``
     -
     - ingress beat, byte 0 in bits 7 to 0
   * - ``s_axis_tkeep``
     - in
     - 32
     - ``clk``
     -
     - ingress byte enables
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     -
     - last beat of a frame
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     -
     - ingress beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - 0
     - ingress flow control
   * - ``m_axis_tdata``
     - out
     - 256
     - ``clk``
     -
     - egress beat
   * - ``m_axis_tkeep``
     - out
     - 32
     - ``clk``
     -
     - egress byte enables
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     -
     - last beat of a frame
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - 0
     - egress beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     -
     - egress flow control
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     -
     - APB3 control
   * - ``apb_paddr``
     - in
     - 14
     - ``pclk``
     -
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     -
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     -
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - 0
     - end of the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - 0
     - error response
   * - ``scan_en``
     - in
     - 1
     -
     -
     - scan shift enable and clock-gate test enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``pclk``
     -
     - ``scan_in[i]`` feeds chain i, chain 15 on ``pclk``
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``pclk``
     -
     - ``scan_out[i]`` carries chain i, 0 in the RTL

Every output is driven straight from a register. Every input goes to a
register through at most two gate levels. The "In reset" column gives the
value that an output takes within 5 ``clk`` cycles (core outputs) or 4
``pclk`` cycles (APB outputs) of its reset being asserted, and holds until
the reset ends. Data outputs (``m_axis_tdata``, ``m_axis_tkeep``,
``m_axis_tlast`` and ``apb_prdata``) may be unknown while their qualifier is
low.

Ingress stream
==============

The ingress follows AXI4-Stream. A beat is taken in a cycle in which
``s_axis_tvalid`` and ``s_axis_tready`` are both high. A frame is the beats
from the first after a ``tlast`` beat (or after a core reset) up to and
including the next ``tlast`` beat. A frame must start on a beat boundary,
every beat but the last must have ``tkeep`` all ones, and the last must have
``tkeep`` equal to 2^n - 1 for n bytes. A frame that breaks this is
discarded as MALFORMED, and the next frame starts after its ``tlast`` beat.

``s_axis_tready`` may fall in any cycle, for example when the ingress FIFO
cannot take two more beats. It is low during a core reset and during the
table clear that follows it. The input frame length has no limit, but frames
whose output would exceed 8,192 bytes are discarded.

Egress stream
=============

The egress follows AXI4-Stream. Once ``m_axis_tvalid`` is high it stays
high, with the beat unchanged, until the beat is taken, except when a core
reset cuts the frame. ``m_axis_tkeep`` is all ones on every beat but the
last, which has 2^n - 1 for n bytes. ``m_axis_tvalid`` may be low between
beats of a frame. Frames leave in arrival order, and only after they have
been stored whole, so no frame is ever cut other than by a core reset.
Transformed frames are at least 60 bytes long. Pass-through frames keep
their input length.

APB register interface
======================

The interface is an APB3 slave with a 14-bit byte address and 32-bit data.
Each access crosses into the core by a four-phase handshake. The bridge
raises a request with the address, data and direction held, the core
performs the access and raises an acknowledge with the read data and error
held, the bridge ends the APB access and lowers its request, and the core
lowers the acknowledge. ``apb_pready`` stays low in the access phase until
the acknowledge has returned. The bridge starts no new request while the
acknowledge of the last one is still high.

Outside the table clear, ``apb_pready`` is high at the latest in the eighth
``pclk`` cycle after the setup cycle. An access answered with
``apb_pslverr`` returns read data 0 and writes nothing. The error is given
for these accesses:

- an address that the map below does not name, or one with ``apb_paddr``
  bits 1 and 0 not zero
- a write to a read-only register
- any access while the bridge sees the core in reset, answered without a
  request to the core, with ``apb_pready`` and ``apb_pslverr`` high in the
  third ``pclk`` cycle after the setup cycle (two wait states)

Registers
=========

.. list-table:: Register map
   :header-rows: 1
   :widths: 18 20 10 12 40

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000 + 8i
     - flow entry i, low word
     - RW
     - 0
     - bits 31 to 0 of entry i (i = 0 to 255)
   * - 0x0004 + 8i
     - flow entry i, high word
     - RW
     - 0
     - bits 63 to 32 of entry i
   * - 0x1000 + 8j
     - section entry j, low word
     - RW
     - 0
     - bits 31 to 0 of entry j (j = 0 to 511)
   * - 0x1004 + 8j
     - section entry j, high word
     - RW
     - 0
     - bits 63 to 32 of entry j
   * - 0x2000
     - ID
     - RO
     - 0x46484308
     - bits 7 to 0 ``LANES`` (0x08 at 8 lanes, 0x0C at 12 lanes), bits 31
       to 8 0x464843
   * - 0x2004
     - STATUS
     - RO
     - 1
     - bit 0 is high when no frame is being written into the output buffer
       and every committed frame has left the egress port, its last beat
       taken
   * - 0x2008
     - CONTROL
     - W
     - 0
     - writing 1 to bit 0 clears every counter, and reads return 0
   * - 0x2010
     - frames_in
     - RO
     - 0
     - frames whose last beat was accepted
   * - 0x2014
     - frames_out
     - RO
     - 0
     - frames committed to the output buffer
   * - 0x2018
     - frames_passed
     - RO
     - 0
     - committed pass-through frames
   * - 0x201C
     - sections
     - RO
     - 0
     - sections of committed transformed frames
   * - 0x2020
     - prbs
     - RO
     - 0
     - PRBs of committed transformed frames
   * - 0x2024
     - saturated
     - RO
     - 0
     - saturated values of committed transformed frames
   * - 0x2030 + 4(k - 1)
     - discards, cause k
     - RO
     - 0
     - frames discarded with cause code k (1 to 8)

The discard counters lie at 0x2030 (MALFORMED), 0x2034 (TRUNCATED), 0x2038
(NO_FLOW), 0x203C (CONCATENATED), 0x2040 (OVERRUN), 0x2044
(SECTION_INVALID), 0x2048 (METHOD) and 0x204C (OVERSIZE). The counter
meanings are defined in the Dunlin FHC Specification, section Counters.
Counters are 32 bits wide and wrap. Every register and table entry is reset
by the core reset only. The reset value of a table entry is the value that
the clear engine writes.

Table access
------------

Writing a low word stores the data in one staging register, which both
tables share, and writes nothing to a table. Writing a high word writes
the high word and the staging register together as one 64-bit entry at the
high word's address, and leaves the staging register as it is. So a pair of
writes to one entry, low word first, changes the entry in one step, and a
high word written with no low word since the last core reset writes a low
word of zero. A read returns the addressed half of the entry as it is
stored, and leaves the staging register alone.

.. list-table:: Flow entry
   :header-rows: 1
   :widths: 16 24 60

   * - Bits
     - Field
     - Meaning
   * - 0
     - valid
     - entry in use
   * - 2 to 1
     - action
     - 0 pass-through, 1 expand to 16 bits, 2 recompress, 3 pass-through
   * - 7 to 4
     - output width
     - width code for recompression, 0 meaning 16
   * - 8
     - dynamic
     - sections carry udCompHdr and a reserved byte
   * - 24 to 16
     - section base
     - added to sectionId, modulo 512, to index the section table
   * - 40 to 32
     - carrier PRB count
     - PRB count of a section whose numPrb is 0

.. list-table:: Section entry
   :header-rows: 1
   :widths: 16 24 60

   * - Bits
     - Field
     - Meaning
   * - 0
     - valid
     - entry in use
   * - 7 to 4
     - input width
     - static input width code, 0 meaning 16
   * - 11 to 8
     - input method
     - static input method, 0 or 1
   * - 12
     - override enable
     - use the override width for recompression
   * - 19 to 16
     - override width
     - width code, 0 meaning 16

Bits that these tables do not name are stored and read back, and have no
effect. Section entry j lies in bank j mod 2 at word j / 2.

Shared resources
================

The table lists every place where two requests can meet, with the outcome.

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - lookup and register access on one section bank
     - The lookup takes the bank's cycle. The register access waits and is
       granted within 4 cycles. Neither is lost or changed.
   * - lookup and register access on the flow table
     - The register access takes the macro's cycle, and the lookup is made
       in a later cycle. Neither is lost or changed.
   * - table write and a frame that uses the entry
     - A frame uses each entry as it was read at its lookup, and the
       64-bit write is never seen in part. A lookup made after the write
       reached the macro sees the new entry. A frame whose first beat is
       accepted after the write's APB access has ended uses the new entry.
       A frame already in the block may use either, and its flow lookup and
       each of its section lookups are decided on their own.
   * - output buffer writer and reader on one bank
     - Ownership of the two banks alternates every cycle, so they never
       meet. The reader reads committed beats only, and the writer never
       passes the read pointer. The order is free and has no effect at the
       ports.
   * - table clear and register access
     - The access waits with ``apb_pready`` low until the clear has ended,
       and is then performed. A write is therefore kept, and a table read
       returns 0 or what has since been written. This holds for every
       register, not only the tables.
   * - table clear and a frame
     - They cannot meet, because ``s_axis_tready`` is low during the clear.
   * - counter event and counter read
     - The read returns the value before or after the event.
   * - counter event and counter clear (CONTROL bit 0)
     - An event in the cycle of the clear may be counted or lost. Events
       after it are counted.

Resets and register accesses
============================

An access passes four phases: request raised, acknowledge raised, request
lowered, acknowledge lowered. Every access cut by a reset is done whole or
not at all. The table gives the outcome for each reset in each phase.

.. list-table:: Access cut by a reset
   :header-rows: 1
   :widths: 14 26 60

   * - Reset
     - Phase when it arrives
     - Outcome
   * - ``rst_n``
     - idle
     - No access is cut. Accesses that start while the bridge sees the
       core in reset are answered with ``apb_pslverr`` in the third
       ``pclk`` cycle after the setup cycle (two wait states), and no
       request goes to the core.
   * - ``rst_n``
     - request raised
     - The access is answered with ``apb_pslverr`` and the request is
       withdrawn. A write that the core had begun is undone by the reset,
       which clears every register and table word.
   * - ``rst_n``
     - acknowledge raised
     - The access ends normally if the bridge sees the acknowledge first,
       and with ``apb_pslverr`` otherwise. A write that ended normally is
       then cleared by the reset like every other.
   * - ``rst_n``
     - request lowered
     - The access has ended. The reset lowers the acknowledge.
   * - ``presetn``
     - idle
     - No access is cut.
   * - ``presetn``
     - request raised
     - The APB access is abandoned and the request falls. An access that
       the core had not begun (waiting for its grant or for the clear) is
       dropped. One that it had begun is completed whole, and its
       acknowledge rises and falls. Software learns neither outcome and
       must read back what it needs.
   * - ``presetn``
     - acknowledge raised
     - The access is complete in the core. The core lowers the acknowledge
       when it sees the request fall.
   * - ``presetn``
     - request lowered
     - The access has ended. The acknowledge falls before the bridge leaves
       reset.
   * - both
     - any
     - The access is lost and the tables are cleared.

The bridge sees the core in reset from at most 4 ``pclk`` cycles after
``rst_n`` falls until at most 4 ``pclk`` cycles after it rises. An access
that starts in either of those windows may be answered with
``apb_pslverr`` or be performed. After the window it waits for the table
clear, if that is still running, and is then performed. An access in the
first cycle after an APB reset ends is performed normally, unless the core
is in reset.

Integration notes
=================

Resets
------

Each reset must be held low for at least 32 ``pclk`` cycles (320 ns) with
both ``clk`` and ``pclk`` running. The resets may be asserted and released
at any time, alone or together, and are synchronized inside the block.
After a core reset the block accepts no beat until the table clear has
ended, and ``s_axis_tready`` rises at most 261 ``clk`` cycles after
``rst_n`` rises. Every table entry is then invalid, so software must reload
the tables after each core reset. Until then IQ frames are discarded and
other frames are passed through.

Stream sources and receivers
----------------------------

A core reset drops every frame in the block and cuts the egress frame being
sent without ``tlast``. The egress receiver must drop an open frame when
the block's core reset is asserted, or the next frame would be merged into
it. The first beat sent after the reset starts a new frame.

The ingress source must abandon its open frame when the block's core reset
is asserted, and must start again with the first beat of a new frame. The
block cannot tell the rest of an old frame from a new one, so resumed beats
would be taken as a frame of their own. The source may lower
``s_axis_tvalid`` during the reset, because no beat is taken then.

Clock arrival at the port registers
-----------------------------------

The stream port budgets (400 ps input delay and 445 ps output delay on
``clk``) and the APB budgets (4 ns each way on ``pclk``) hold relative to the
mean arrival of the clock at the block's port registers, not to the clock
pin. The Dunlin FHC Integration Notes give that arrival at each corner
(table Clock arrival). At chip level, either the fabric's registers on the
two streams are clocked with the same arrival, or the ports are timed from
the block's Liberty models, whose arcs include the arrival (Integration
Notes, section Timing models).

Pins and supplies
-----------------

Ingress pins are on the west edge and egress pins on the east edge.
``clk``, ``pclk``, the resets, the APB and the scan ports are on the south
edge within 70 um of the south-west corner. The block is fed over its M9
supply pins. The 3% static drop of each rail is shared between the block and
the chip's grid up to those pins, since the two drops add; the Dunlin FHC
Integration Notes give the block's own drop and the share left to the chip.

Test
----

``scan_en`` must be held low in functional mode. In shift mode both clocks
run at 200 MHz and ``scan_en`` is high. The netlist holds sixteen chains,
and chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold
the core domain's flops on ``clk``, and chain 15 holds the APB domain's flops
on ``pclk``. Data is inverted at every stage, so ``scan_out[i]`` gives
``scan_in[i]`` of L shift cycles before, inverted when the chain length L is
odd. The chain definitions (ports, clock, length and the flops in shift
order) are handed over with the netlist in ``scan_chains.txt``, whose format
is given in the Dunlin FHC Specification, section Chain file. In
the RTL ``scan_in`` is left open and ``scan_out`` is held at 0, because the
chains are stitched only after placement.
