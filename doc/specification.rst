=========================
Dunlin FHC Specification
=========================

Dunlin FHC is the section classifier and block floating-point (BFP)
recompression stage of the fronthaul gateway. One instance serves one
100 Gb/s group of radio-unit ports. Ethernet frames carrying eCPRI U-plane IQ
data enter on a 256-bit AXI4-Stream. The block decodes every section of a
frame, converts the IQ samples of each PRB to the format that its flow table
gives, and sends the frame on a second 256-bit AXI4-Stream with the eCPRI
payload size and the compression headers corrected. Frames that are not IQ
data, or whose flow is set to pass-through, are copied unchanged.

The block is one flat level, ``fhc``, with the top module ``fhc_top``. It is
implemented on ASAP7 at 1.125 GHz with seven single-port SRAM macros, and it
is configured over APB3 on its own 100 MHz clock. The engine is built with
``LANES`` = 8, so a PRB crosses it in PARTS = 3 parts. The plan set about
50,000 placed cells, and the netlist as built is about 1.5 times that
(section Size). The ports, the register map, the table entry layouts and the
outcome of every collision between requests are given in the Dunlin FHC
Interface document. The reference model in ``model/`` implements the function
described here, and RTL results must match it bit for bit.

Function
========

Stream and byte order
---------------------

Byte 0 of a frame is ``tdata[7:0]`` of its first beat, and byte 32k is
``tdata[7:0]`` of beat k. A frame starts on a beat boundary. Every beat but
the last carries 32 bytes, and the last carries n bytes (1 to 32) in its
lowest byte lanes. The stream carries no FCS. Multi-byte header fields are
big-endian. Inside the IQ payload the bit stream is read from the most
significant bit of byte 0 onwards, so a mantissa or a 16-bit value is stored
most significant bit first.

The frame length L counts the bytes of the frame, in a 16-bit counter that
stops at 65,535.

Headers
-------

The eCPRI common header starts at byte h, where h is 14 for an untagged frame
and 18 for a frame with one tag. A frame is tagged when bytes 12 and 13 hold
0x8100 (802.1Q) or, from release 1.4 on, 0x88A8 (802.1ad service tag), and
its EtherType is then at bytes 16 and 17. Release 1.3 and earlier read
0x88A8 as an EtherType, so such a frame is passed through. A second tag of
either kind is not decoded, so such a frame is not eCPRI.

.. list-table:: Header fields
   :header-rows: 1
   :widths: 18 16 66

   * - Bytes
     - Field
     - Meaning
   * - 12, 13
     - EtherType
     - 0xAEFE for eCPRI, or 0x8100 or 0x88A8 for a tag
   * - h
     - revision, C
     - revision in bits 7 to 4, concatenation bit C in bit 0
   * - h+1
     - message type
     - 0 for IQ data
   * - h+2, h+3
     - payload size P
     - bytes after the common header, so the message ends at E = h + 4 + P
   * - h+4, h+5
     - PC_ID (eAxC ID)
     - byte h+5 is the flow table index
   * - h+6, h+7
     - SEQ_ID
     - copied
   * - h+8 to h+11
     - application header
     - U-plane application header, copied
   * - h+12 onwards
     - sections
     - one section after another up to byte E

E is computed with 17 bits.

Sections
--------

A section starts with a 4-byte header. With the flow entry's dynamic flag
set, 2 more bytes follow (udCompHdr and a reserved byte), so the header length
hl is 4 or 6. The PRBs of the section follow its header.

.. list-table:: Section header fields (bytes of the section header)
   :header-rows: 1
   :widths: 22 26 52

   * - Field
     - Position
     - Meaning
   * - sectionId
     - byte 0, bits 7 to 4 of byte 1
     - 12 bits, added to the flow entry's section base
   * - rb, symInc
     - bits 3 and 2 of byte 1
     - copied
   * - startPrb
     - bits 1 and 0 of byte 1, byte 2
     - 10 bits, copied
   * - numPrb
     - byte 3
     - PRB count, where 0 means the flow entry's carrier PRB count
   * - udCompHdr
     - byte 4 (dynamic only)
     - width code in bits 7 to 4 (0 means 16), method in bits 3 to 0
   * - reserved
     - byte 5 (dynamic only)
     - copied

PRB formats
-----------

A PRB holds 24 values, the I and Q parts of 12 subcarriers with I first.

.. list-table:: PRB formats
   :header-rows: 1
   :widths: 22 48 30

   * - Method
     - Layout
     - Size in bytes
   * - 0 (none)
     - 24 values of 16 bits, no parameter byte, width code ignored
     - 48
   * - 1 (BFP)
     - one parameter byte (exponent in bits 3 to 0), then 24 mantissas of
       w bits, w from 1 to 16 with code 0 meaning 16
     - 3w + 1

Bits 7 to 4 of an input parameter byte are ignored, and they are written as
zero on output. Any other method is rejected.

Frame decisions
---------------

Rules 1 to 9 are taken in order, and the first that applies decides the
frame. Rule 10 then discards a frame to be passed through or transformed
whose output is too long. The flow entry is the one at the index in byte
h+5, and the section entry of a section is the one at index (section base +
sectionId) mod 512.

1. A beat other than the last with ``tkeep`` not all ones, or a last beat
   whose ``tkeep`` is not 2^n - 1 for n from 1 to 32, makes the frame
   malformed. It is discarded as MALFORMED.
2. A frame with L < h + 2, with an EtherType other than 0xAEFE, or with a
   message type other than 0 is passed through.
3. An IQ frame with L < h + 6 is discarded as TRUNCATED.
4. A valid flow entry whose action is pass-through passes the frame through.
5. A frame with L < E is discarded as TRUNCATED.
6. An invalid flow entry discards the frame as NO_FLOW.
7. A frame with C = 1 is discarded as CONCATENATED.
8. A frame with E < h + 12 is discarded as OVERRUN.
9. The sections are then decoded in order from offset o = h + 12 while
   o < E, and for each section:

   a. If o + hl > E, the frame is discarded as OVERRUN.
   b. A dynamic section takes its input format from udCompHdr. A static
      section takes it from its section entry, and the frame is discarded
      as SECTION_INVALID when that entry is invalid.
   c. An input method other than 0 or 1 discards the frame as METHOD.
   d. The PRB count n is numPrb, or the carrier PRB count when numPrb is 0.
      If o + hl + n times the input PRB size exceeds E, the frame is
      discarded as OVERRUN. A section of no PRBs is legal.
   e. The output format is method 0 at 16 bits for the expand action. For
      the recompress action it is method 1, at the section entry's override
      width when that entry is valid and its override is enabled, and at
      the flow entry's output width otherwise.
   f. o advances by hl plus n times the input PRB size.

10. A frame whose output before padding exceeds 8,192 bytes is discarded as
    OVERSIZE. For a pass-through frame the output is the input, so this
    applies when L > 8,192.

Any other frame is transformed and sent. Actions 0 and 3 are pass-through,
1 is expand and 2 is recompress. The static input format is held only in
the section entry, and the flow entry has no such field. The input has no
size limit apart from its 16-bit counter, because no unit stores an input
frame whole.

.. list-table:: Discard causes
   :header-rows: 1
   :widths: 8 22 70

   * - Code
     - Cause
     - Failing case
   * - 1
     - MALFORMED
     - ``tkeep`` broken inside or at the end of the frame
   * - 2
     - TRUNCATED
     - an IQ frame too short for its PC_ID, or shorter than E
   * - 3
     - NO_FLOW
     - the flow entry is invalid
   * - 4
     - CONCATENATED
     - the C bit is set on a frame to be transformed
   * - 5
     - OVERRUN
     - no section space, or a section header or its PRBs run past E
   * - 6
     - SECTION_INVALID
     - a static section whose section entry is invalid
   * - 7
     - METHOD
     - an input method other than 0 or 1
   * - 8
     - OVERSIZE
     - an output longer than 8,192 bytes (256 beats)

A discarded frame leaves nothing on the egress stream. Concatenated eCPRI
messages are discarded whole rather than sent half transformed. A flow that
carries them must be set to pass-through.

Output frame
------------

Bytes 0 to h+11 of a transformed frame are copied, except that the payload
size at h+2 and h+3 is replaced by P_out. Each section follows with its
header and its PRBs in the output format. A dynamic header gets udCompHdr
rewritten to the output width code in bits 7 to 4 and the output method in
bits 3 to 0, and its reserved byte is copied. A static header is copied
unchanged, so the receiver must know the output format from its own
configuration. Input bytes from E onwards (Ethernet padding) are dropped.

With B the output length before padding, P_out = B - (h + 4). A frame with
B < 60 is padded with zero bytes to the 60-byte Ethernet minimum, and the
padding is not counted in P_out. Pass-through frames are copied byte for
byte and never padded. Frames leave in the order in which they arrived.

Arithmetic
----------

Each PRB is first decompressed to 24 values v of 16 bits.

- Method 1: v is the mantissa sign-extended from w bits and shifted left by
  the exponent, then saturated to -32,768 to 32,767.
- Method 0: v is the 16-bit value.

The expand action writes the values v as method 0. The recompress action to
width w computes the block exponent and the mantissas as follows.

- nb(v) is the number of significant bits of v including the sign, from 1
  to 16, so 0 and -1 need 1 bit.
- The exponent is e = max(0, m - w), where m is the largest nb(v) of the
  PRB. It is the smallest e at which every v shifted right arithmetically by
  e fits in w bits, and it never exceeds 15.
- For e > 0 the mantissa is (v + 2^(e-1)) shifted right arithmetically by e,
  computed without overflow. For e = 0 it is v.
- The mantissa is saturated to -2^(w-1) to 2^(w-1) - 1, and the parameter
  byte is e.

Saturation in compression comes only from rounding, for example at w = 1.
A value counts once as saturated if it saturated in decompression, in
compression, or in both.

Counters
--------

All counters are 32 bits wide and wrap. Their addresses are given in the
Interface document.

.. list-table:: Counters
   :header-rows: 1
   :widths: 24 76

   * - Counter
     - Counts
   * - frames_in
     - every frame whose last beat was accepted at the ingress, counted 3
       ``clk`` cycles after that beat is accepted
   * - frames_out
     - every frame committed to the output buffer, pass-through frames
       included
   * - frames_passed
     - committed pass-through frames
   * - discards (8)
     - discarded frames, one counter for each cause
   * - sections
     - sections of committed transformed frames
   * - prbs
     - PRBs of committed transformed frames
   * - saturated
     - saturated values of committed transformed frames

When traffic has stopped and every frame has left, frames_in equals
frames_out plus the sum of the discard counters (modulo 2^32).

Units and pipeline
==================

A frame passes the units in the order of the table.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 20 62

   * - Unit
     - Module
     - Function
   * - Ingress
     - ``fhc_ingress``
     - registers ``s_axis_*`` at the west edge, then a FIFO of 8 beats (16
       at 12 lanes), read through register views of two beats (four at 12
       lanes) for the parser and three for the unpacker
   * - Parser
     - ``fhc_parser``
     - decodes the Ethernet, eCPRI, application and section headers ahead
       of the unpacker, requests the lookups, holds the flow entries in one
       slot for each ingress FIFO entry and writes the descriptor FIFO (8
       entries) and the header FIFO (4 frames)
   * - Lookup
     - ``fhc_lookup``
     - flow and section table macros, arbitration between lookups and
       register accesses, and the clear engine
   * - Unpacker
     - ``fhc_unpacker``
     - extraction over a two-beat window into ``LANES`` mantissas and the
       parameter byte
   * - Lanes
     - ``fhc_lane`` times ``LANES``
     - decompression, rounding, shift and saturation
   * - Exponent
     - ``fhc_exponent``
     - block exponent of each PRB, token sideband, saturation count
   * - Packer
     - ``fhc_packer``
     - packs headers, parameter bytes and mantissas into 256-bit beats,
       pads short frames and counts the output bytes
   * - Output buffer
     - ``fhc_outbuf``
     - write FIFO of 8 beats (16 at 12 lanes), ring of 512 beats, record
       FIFO of 32 frames (64 at 12 lanes), commit or discard
   * - Egress
     - ``fhc_egress``
     - reads committed frames, patches the payload size, skid buffer of 5
       beats and ``m_axis_*`` registers at the east edge
   * - Registers
     - ``fhc_apb``, ``fhc_regs``
     - APB3 slave on ``pclk``, handshake into the core, control, status
       and counters

Every macro, clock gate and synchronizer stands behind a wrapper
(``fhc_sram_256x64``, ``fhc_sram_256x128``, ``fhc_clock_gate``, ``fhc_sync``
and ``fhc_reset_sync``).

The parser reads the ingress FIFO ahead of the unpacker and hands each frame
over as descriptors: one for the frame, one for each section (offsets,
widths, PRB count and the table parameters) and one for the frame end. It
ends a frame's descriptors as soon as parsing ends and skips to the frame's
last beat, popping two beats a cycle from the cycle in which it pushes the
end descriptor of a frame whose sections pass, and from one or two cycles
after the end descriptor of a discarded frame. At 12 lanes it sees four beats
and pops up to four a cycle, on the skip and on its way to the next section
header, and when a frame's last section is pushed in its entry's cycle, the
end descriptor follows in the next cycle, from the section's check, one cycle
sooner than at 8 lanes.

Every frame's flow entry is looked up as the frame's first beat lands in the
ingress FIFO, before the frame class is known, in frame order. The flow
index and then the entry wait in a slot, one for each frame whose first beat
is in the FIFO, so the slots never run out, and the head slot is held in
registers. A frame is decided in the cycle in which the parser takes
its entry, or later if the descriptor or header FIFO is full. The first
section header is captured from its fixed place (bytes 26 to 31, or 30 to
35 behind a tag) as the frame starts, or once the second beat is there when
a tagged frame's header reaches into it, and the first section is looked up
in the cycle in which the frame is decided if its header is captured by
then. For every section the size check of each of the
16 width codes, and that of method 0, is prepared from the PRB count and the
bytes left before the section entry arrives, so the entry only selects the
result and the section descriptor is pushed in the entry's cycle. Its
offset moves in the next cycle.

The unpacker takes the bits of one PRB part (``LANES`` values) each cycle, skips
a section header by adding its length to its offset, and loads its window
and offset straight from the descriptor at a frame start. Every field starts
on a 4-bit boundary, so each network is two stages, a nibble shift over the
two-beat window and then the lane split by width. The packer does the
reverse.

The ingress presents its head beats to the parser and the unpacker from
registers, refilled from the FIFO entries on a pop, so that no read pointer
drives the wide multiplexers directly. Every select that reaches hundreds of
multiplexer inputs is held in replicated registers, one copy for each slice
of the network it drives (the ingress views, the offsets of the unpacker and
packer, the packer's first-stage controls and the output buffer's write FIFO
read select).

A PRB crosses the lanes as PARTS = 24 / ``LANES`` parts in consecutive
cycles, 3 at 8 lanes. The block exponent needs the significant bits of every
part, so part 0 is delayed until the last part is known. Rounding, shifting
and saturation take two stages, and the lane latency is PARTS + 5 cycles (8
at 8 lanes). The unpacker marks the last token of a transformed frame
(``frame_end``) when the frame's last beat is already in its window, so the
packer closes the frame in that token's cycle and a frame end costs no
cycle. A separate end token remains for dropped frames, truncated frames and
frames whose padding runs over more beats. The parser pushes a transformed
frame's header into the header FIFO as it decides the frame, and the packer
pops it on the frame's first token. A transformed frame whose first PRB is
cut by its end issues no part, so its end token carries ``frame_start`` and
the packer pops the header on it. Pass-through frames bypass the
lanes at one beat a cycle, and the unpacker starts one only when the lanes
are empty, so that frame order is kept.

Frames are stored whole in the output buffer before they leave, because the
payload size and the discard decision are known only at the end of a frame.
The latency through the block is therefore at least the frame's length in
beats.

Size
----

The plan estimated about 45,000 synthesized cells and 50,000 placed cells.
The first synthesis gave 76,543 cells at 8 lanes and 83,010 at 12 lanes (runs
trial-synth-8 and trial-synth-12, in the run record First synthesis and the
lane count). With the adders left to Yosys and ABC, the netlist at 8 lanes
has 73,465 cells (run place-adders, in the run record First placements:
adders and fan-out). The design is therefore about 1.5 times the planned
50,000 placed cells before placement adds taps, hold cells and buffers, and
the cell count is well above the plan.

The excess is mostly flops, about twice the plan's figure. The ingress FIFO
is read through five 280-bit views of eight entries, the output buffer's
write FIFO holds 8 beats and its record FIFO 32 frames, and the parser's
descriptor and header FIFOs hold 1,744 flops. ASAP7 flops have only an
inverted output, so about one inverter comes with each flop. The FIFOs were
not reduced, because their depths are part of the throughput analysis
(section Throughput). At 12 lanes the deeper ingress, write and record FIFOs
and the parser's view of four beats take the block from 96,714 to 155,774
cells in a generic Yosys synthesis without the cell library, most of it in
the ingress (33,831 to 80,545 cells). The 12-lane block has not been
synthesized for ASAP7.

Memories
========

Every macro is single-port. Its wrapper registers the request, address and
write data beside the macro and registers the read data, so a request in
cycle t gives read data in cycle t+3.

.. list-table:: Memories
   :header-rows: 1
   :widths: 18 18 8 56

   * - Memory
     - Macro
     - Count
     - Organisation
   * - Flow table
     - ``fakeram_256x64``
     - 1
     - 256 entries of 64 bits, indexed by byte h+5
   * - Section table
     - ``fakeram_256x64``
     - 2
     - 512 entries of 64 bits, bank by index bit 0, word by index bits 8
       to 1
   * - Output buffer
     - ``fakeram_256x128``
     - 4
     - 512 beats in one ring. Even beats are in ``u_even_lo`` and
       ``u_even_hi`` (bits 127 to 0 and 255 to 128), odd beats in
       ``u_odd_lo`` and ``u_odd_hi``.

A lookup request in cycle t returns its entry with a valid pulse in cycle
t+3. A section lookup wins its bank's cycle over a register access, and a
waiting register access is granted within 4 cycles. On the flow table a
register access goes first, and the frame's flow lookup waits in its slot,
because flow lookups are made ahead of need and can come every cycle. After a core reset the clear
engine writes zero to every word of the three table macros, one word a
macro a cycle, in 256 cycles (228 ns). No frame is accepted until it has
finished, so no lookup ever reads a word that was not written.

The output buffer keeps write, commit and read pointers on the ring. Each
frame starts at an even beat. At the end of a frame the writer either
commits it, pushing a record (start beat, beat count, last byte count,
payload size, patch and tag flags) into a record FIFO of 32 entries, or
discards it by moving the write pointer back to the frame's start. The
egress reads committed frames in order and replaces the payload size bytes
from the record as beat 0 passes, so no SRAM word is rewritten. Writer and
reader own the two banks in alternate cycles, so each side moves one beat a
cycle. Every frame starts on an even ring beat, so after a frame of an odd
number of beats the writer and the reader each wait a cycle. The write FIFO
takes the packer's beats, up to two a cycle, while the writer waits for its
bank. The egress reads a beat in cycle t and
has it in cycle t+3, and it issues a read only while its skid buffer of 5
beats has room for every beat on its way, so ``m_axis_tready`` can fall in
any cycle without a beat being lost.

The ring holds 512 beats so that a frame of the largest size (256 beats) can
be written while another of that size drains. The record FIFO is sized by
the shortest frames. With sections of at least 4 PRBs, a transformed frame
takes the engine at least 12 cycles at 8 lanes, so at most 22 frames are
written while a 256-beat frame drains at one beat a cycle. At 12 lanes the
figures are 8 cycles and 32 frames. The 5 entries that the engine hold keeps
free (below) come on top, so the record FIFO needs 27 entries at 8 lanes and
37 at 12 lanes, and it has 32 and 64. The writer stops only when the ring or
the record FIFO is full, never because an earlier frame is still draining.

The output buffer holds the engine between PRBs when its write FIFO holds 4
or more beats (8 at 12 lanes), when the ring has fewer than 48 free beats,
or when the record FIFO has fewer than 5 free entries. The hold stops every
PRB start, header token, end token and pass-through beat, but a PRB already
started completes, and its last part can end a frame. The write FIFO is
deeper at 12 lanes because the packer can write a beat in several cycles
running, while the writer waits a cycle whenever a frame starts in the bank
of the last beat of the frame before.

The free entries must take every frame end that is on its way when the hold
comes. A frame end that the unpacker issues in cycle t reaches the output
buffer in cycle t+12 (t+11 at 12 lanes) and holds the engine from cycle t+14
(t+13). For a record pushed from an end issued in cycle t, let u be the last
cycle up to t without a hold. In cycle u-1 the record count was at most the
threshold of 27 (59 at 12 lanes), and every record pushed since belongs to a frame that
ended between cycles u-13 (u-12) and t, where t is u or the last part of a
PRB started by u. When none of these is a pass-through frame, each of them
after the first that pushes a record is a transformed frame whose first
token was issued between cycles u-12 (u-11) and u. A transformed frame's
header is pushed into the header FIFO at least 3 cycles before its first
token and taken by the packer 11 cycles after it (10), so all of these
frames hold a header entry in cycle u-1, and there are at most 4 of them.
The record count thus rises at most 5 above the threshold, one more than the
header FIFO holds (``HEADER_DEPTH`` in ``fhc_pkg``), at either lane count. A
pass-through end is counted 3 cycles after its issue, and a pass-through
frame starts only after the lanes have been empty for 4 cycles, so no end of
an earlier transformed frame is then on its way, and at most the 4 ends
issued in cycles u-3 to u are. Pass-through ends that follow transformed ones
in one window are bounded the same way, since each end needs an unheld
issue cycle of its own within cycles u-3 to u. The backpressure run fills
the record FIFO to exactly 32 entries at 8 lanes behind a stalling egress,
and the assertion ``record_into_full`` fails on any push into a full record FIFO.

Throughput
==========

The engine takes one PRB every 24 / ``LANES`` cycles, 3 cycles at 8 lanes
(2 at 12 lanes), and must sustain it with the egress never stalled. At width
16 a BFP PRB is 49 bytes, so at 8 lanes the engine reads at most 16.3 bytes
a cycle (24.5 at 12 lanes) against 32 that the ingress can bring, and writes
at most as many against 32 that the egress can drain.

Headers and lookups cost the engine no cycles when every section holds at
least 4 PRBs (12 cycles at 8 lanes, 8 at 12 lanes), and a frame boundary
costs no cycle either. This holds for frames whose bytes after E, if any,
are padding to 60 bytes. The parser runs ahead on the ingress FIFO, looks flow
entries up as frames land and checks a section in its entry's cycle (section
Units and pipeline). The last token of a frame carries ``frame_end``, so the
packer closes the frame without a cycle of its own. The last beat of a frame
can hold less than half a PRB and the next frame's header can be longer than
a beat, so the unpacker loads its window for the next frame's first PRB from
any of the first three FIFO beats, and the packer loads the next header while
it flushes the last beat of the frame before, writing two beats in that
cycle.

The tightest case is a run of frames of one section of four 16-bit PRBs (226
bytes, 8 beats). From the landing of a frame's first beat its first section
descriptor is ready 7 cycles later (3 for the flow lookup, 3 for the section
lookup and 1 for the push), and the unpacker takes it in the cycle after.
With an ingress FIFO of 8 beats the next frame's first beat lands only once
the unpacker has taken the first beat of the frame before, which fits within
the 12 engine cycles of a frame at 8 lanes. At 12 lanes such a frame lasts 8
engine cycles, so the FIFO holds 16 beats there and the next frame's first
beat lands while the frame before is still whole. The 12-lane parser pops up
to four beats a cycle and pushes a frame's end descriptor from its last
section's check, so it needs 7 cycles for such a frame and 8 for each
further section of four 16-bit PRBs, against the engine's 8.

The testbench's frame_rate run sends groups of back-to-back frames of one,
two and four sections of four PRBs, sections of 8 and 16 PRBs, static and
dynamic, tagged and untagged, expand and recompress, and judges each group
on its own. At 12 lanes the bench is built by ``tests/lanes/frame_rate_12.sh``
(``make lanes-rate``), which CI runs. The design is built and laid out at
8 lanes.

.. list-table:: Measured cycles a PRB
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - 8 lanes (goal 3.0)
     - 12 lanes (goal 2.0)
   * - frame_rate, every group
     - 3.0000
     - 2.0000
   * - workload
     - 2.9996
     - 2.0000

``LANES`` is 8 or 12, and elaboration stops on any other value. The first
synthesis counted both (section Size), and ``LANES`` was set to 8, which came
nearer the planned 50,000 placed cells. The requirements also admit 24
lanes, but one PRB a cycle at width 16 is 49 bytes, more than the 32 bytes of
a beat on either stream, and its 392 bits overrun the 512-bit window at any
offset beyond 120 bits. So 24 lanes cannot sustain the throughput.

The workload run of the testbench measures ``cycles_per_prb`` at the egress
port over back-to-back frames of mixed sizes (a large frame, then short
ones), with ``m_axis_tready`` held high. It is the number of cycles from the
first beat of the first measured frame to the first beat of the last, divided
by the PRBs of the measured frames after the first. The bank phase at both
ends leaves about two cycles of uncertainty. The goal is
``cycles_per_prb * LANES / 24 <= 1.0``, and the measured figure is kept with
its run in runs/. At 12 lanes the workload meets the goal with no margin,
because its measured PRBs take exactly 2 cycles each, so one lost engine
cycle fails it.

Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 18 18 50

   * - Mode
     - ``clk``
     - ``pclk``
     - Condition
   * - ``func``
     - 888.8 ps (1.125 GHz)
     - 10 ns (100 MHz)
     - ``scan_en`` = 0
   * - ``shift``
     - 5 ns (200 MHz)
     - 5 ns (200 MHz)
     - ``scan_en`` = 1

The two clocks are asynchronous and meet only in the APB bridge. Setup
uncertainty is 27 ps and hold uncertainty 8 ps on every clock in both
modes. Timing is signed off at SS (0.63 V, 100 C) and at FF, with 5% OCV on
cells and nets, early and late. The SRAM macros have only a typical view,
so their delays are derated by a further 10%.

The request, acknowledge and core-in-reset signals cross through two-flop
synchronizers (``fhc_sync``). The address, write data and direction are held
stable in the APB domain while the request is high, and the read data and
error are held stable in the core while the acknowledge is high, so both are
qualified crossings. Every path between the clocks, in both directions, is
bounded by a maximum delay of one core period (888.8 ps) without clock
latency, with no hold check. The bound keeps the skew of the held bus below
the delay of the synchronizer that carries its qualifier. In shift mode the
bound is one shift period (5 ns), because no chain mixes the clocks.

The reset inputs are bounded in the same way up to the first stage of their
synchronizers, by one period of their own clock (888.8 ps for ``rst_n`` and
10 ns for ``presetn``, 5 ns for both in shift mode), with no hold check.

Resets
======

``rst_n`` resets the core (``clk``) domain and ``presetn`` the APB (``pclk``)
domain. Both are asynchronous and active low. Each enters through a
two-flop synchronizer (``fhc_reset_sync``) that asserts and releases it on
its own clock, so each clock must run while its reset is held. The core's
synchronized reset is registered once more for each unit, so the reset tree
times as an ordinary path. Every other register has a synchronous reset or
none, because no ASAP7 scan flop has an asynchronous reset. Datapath
registers that are always written before they are read have no reset.

Core reset alone
----------------

A core reset drops every frame in the block, committed or not, and clears
the counters, the staging register and CONTROL. The egress frame being sent
is cut without ``tlast``, and ``s_axis_tready`` is low for the whole reset,
so an ingress frame whose first beats were accepted is lost. The APB bridge
is told that the core is in reset. It answers every access with an error
and without a request to the core, raising ``apb_pready`` and
``apb_pslverr`` in the third ``pclk`` cycle after the setup cycle (two wait
states). An access already waiting for its acknowledge is answered with an
error and its request is withdrawn.

When the reset ends, the clear engine writes zero to every table word, so
every flow and section entry is invalid. Register accesses wait during the
clear and ``s_axis_tready`` stays low. After the clear the block accepts
traffic and accesses again. Until software has reloaded the tables, IQ frames
are discarded and other frames are passed through.

APB reset alone
---------------

An APB reset clears only the bridge. Traffic, the tables, the counters and
the control state are untouched. The bridge withdraws a request in flight.
The core completes an access that it has already begun, and drops one that
is still waiting to start, so a cut access is done whole or not at all.

Minimum length
--------------

Each reset must clear every register of its domain and every handshake that
crosses to the other domain. The chains that set the length are these.

.. list-table:: Reset chains
   :header-rows: 1
   :widths: 14 60 26

   * - Reset
     - Chain
     - Longest time
   * - ``rst_n``
     - reset synchronizer, unit reset register and core-in-reset register
       (5 ``clk`` cycles), the bridge's synchronizer and its answer (4
       ``pclk`` cycles), and the withdrawn request through the core's
       request synchronizer (3 ``clk`` cycles), all before the core leaves
       reset
     - 47 ns
   * - ``presetn``
     - reset synchronizer, reset register and request register (4 ``pclk``
       cycles), an access under way finishing and its acknowledge falling
       (15 ``clk`` cycles), all before the bridge's acknowledge
       synchronizer leaves reset
     - 54 ns

The core reset must outlast its chain, or the core would take a request
that the bridge has already answered with an error as a new one. The APB
reset must outlast its chain, or the bridge would leave reset while an old
acknowledge is still high and take it as the answer to its next request.
The table clear is not part of either chain, because a request waiting for
the clear is dropped when its line falls. The minimum lengths stated in the
Interface document, section Integration notes, exceed both chains by more
than a factor of five.

Timing budget
=============

Stage budget
------------

.. list-table:: Register-to-register stage at SS
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ps
     - Remaining
   * - period
     -
     - 888.8
   * - setup uncertainty
     - 27
     - 861.8
   * - OCV, 5% of a 750 ps data path and of 2 x 180 ps of unshared clock
     - 55
     - 806.8
   * - clock to output of a scan flop (SDFHx1, RVT)
     - 100
     - 706.8
   * - setup of a scan flop
     - 41
     - 665.8

At about 47 ps for an RVT gate with its wire at SS, 665 ps hold 14 levels.
Stages are planned at 14 RVT levels, and SLVT cells (at most 25% of all
cells) are kept for repair. The flow maps and repairs with RVT and LVT cells only, and SLVT serves
the ``clk`` tree (section Clock tree) and the setup swaps of the ECO after routing (section ECO after
routing). The lane's round, shift and saturate is 16
levels, so it takes two stages. Skew between neighbouring registers on one
leaf is small and is not budgeted apart. At placement the trial target is a
worst slack no worse than -45 ps at SS, read from the placed database with
placement parasitics (``make timing``).

The offset accumulators of the unpacker and packer add each cycle's
consumed or produced nibbles to a 7-bit offset (a nibble position in a beat
and its carry), and must close in one cycle with no timing exception,
because the position of each beat depends on the widths of the one before.
The increments for a section are computed from its descriptor beforehand,
and the sums for every step are formed from registers ahead of the
decision, so the loop is one 6-bit add, a compare and a mux, planned at 13
levels with the select buffering. The offset register is replicated, one
copy with its own adder for the control and one for each of the eight
slices of the network, so no select net has a large fanout.

The flow leaves every adder to Yosys and ABC, which map carries as a
parallel prefix. The platform's adder map built ripple chains of half
adders, and a 32-bit counter took 1.18 ns at SS with it (run trial-place-8,
in the run record First placements: adders and fan-out).

SRAM paths
----------

A macro read takes 218 ps in the typical view, 240 ps after the 10% derate,
into the read register beside the macro. That leaves 806.8 - 240 - 41 =
526 ps for wire and skew. The macro inputs need 50 ps of setup and 50 ps of
hold at every corner, and they are driven from registers beside the macro.

Port budgets
------------

Port delays are counted from the mean clock arrival at the port registers,
and the clock tree keeps every port register within 30 ps of that mean. The
arrival itself is about 300 ps at the planned insertion delay. Counted from
the clock pin instead, it would take 300 ps off the egress budget and add
300 ps of hold delay to each ingress input.

.. list-table:: Port budgets at SS (setup)
   :header-rows: 1
   :widths: 30 12 30 28

   * - Path
     - Outside
     - Inside the block
     - Spent on
   * - ``s_axis_*`` to the ingress registers
     - 400 ps
     - 888.8 - 400 - 27 - 30 = 432 ps
     - input buffer, wire, setup (41 ps)
   * - ``m_axis_tready`` to the skid registers
     - 400 ps
     - 432 ps
     - two gate levels, wire, setup
   * - port registers to ``m_axis_*`` and ``s_axis_tready``
     - 445 ps
     - 888.8 - 445 - 27 - 30 = 387 ps
     - clock to output (100 ps), output buffer, wire
   * - ``apb_*`` inputs and outputs
     - 4 ns
     - 10 - 4 - 0.027 = 5.97 ns
     - bridge logic and wire

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output carries
10 fF. In shift mode ``scan_in`` and ``scan_out`` have 2 ns each way on
``clk``, and the stream and APB ports keep their functional budgets against
the shift clocks.

For hold at FF the minimum port delay is 0. An ingress register clocked
30 ps after the mean needs its data 30 + 8 ps after the mean plus its hold
time of up to 7 ps, so 45 ps. The input buffer gives about 15 ps, and the
rest is made up by two or three hold cells (HB1xp67, about 13 ps each at
FF) on each of the 290 ``s_axis_*`` inputs. An egress register clocked 30 ps
before the mean launches after 35 ps of clock to output and 15 ps of output
buffer, 20 ps after the mean, which meets the 8 ps hold uncertainty without
hold cells.

Floorplan
=========

Core size
---------

The outline is fixed at RTL freeze from the measured cell area of run full-3
at global route, after the tree, hold buffers and timing repair. Its cells,
taps and macros covered 47.98% of a core of 266.60 x 166.32 um, which the
flow had sized at 42.4% of the synthesized area.

.. list-table:: Core area at the cell area of run full-3 at global route
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - um2
     - Status
   * - standard cells and taps
     - 13,550
     - measured
   * - three ``fakeram_256x64`` (16.72 x 42 um, 702 um2 each)
     - 2,107
     - fixed
   * - four ``fakeram_256x128`` (16.72 x 84 um, 1,404 um2 each)
     - 5,618
     - fixed
   * - total after global route
     - 21,275
     -
   * - core, 272.592 x 170.370 um (5,048 sites by 631 rows)
     - 46,441
     - fixed

That core holds the measured area at 45.8%, which leaves 0.2 points for
cells that a larger core adds in wire buffers. It is 1.6 wide to 1 tall, and
its lower left corner lies on the site and row grid at (2.052, 2.160) um in a
die of 276.700 x 174.690 um (``DIE_AREA`` and ``CORE_AREA``). The tree, hold
buffers and repair added 2.5 points after placement in run full-3, so the
floorplan check holds the placed design between 42% and 45%. The 46% itself
is judged on the routed database by the outline check of ``make signoff``.

Macros and channels
-------------------

Every macro has its signal pins on M4 along its west long side, and is
turned MY to face east. Macros are placed in pairs, the west one turned MY
and the east one R0, facing a shared channel, and back to back otherwise.
The flow makes each channel 14 um plus one site (14.054 um), so that the
rows cut beside it are still 14 um wide after snapping. The channel of an
output-buffer pair holds the 532 registers that drive and capture the pins
of both macros and about 1,100 hold cells, about 260 um2 (planned). Over the
84 um of the channel that is 3.1 um of row at full density, and 14 um leaves
room at a low density for the pin escapes and the hold trees. A table pair
needs half of that over half the length, so the same width serves.

Macros are flush with the core edge, the north row within one M4 track of
it. A row narrower than 14 um gets no tap, so every strip between a macro
and the core edge that is narrower than a channel is blocked whole for
placement. Taps are placed at most 25 um apart along every row.

.. list-table:: Macro placement (x from the west core edge, E the core width)
   :header-rows: 1
   :widths: 30 70

   * - Macros
     - Place
   * - Flow and section tables
     - against the north edge. The flow table (MY) at x = 30 um and section
       table 0 (R0) at x = 60.8 um face one channel. Section table 1 (MY) at
       x = 77.5 um is back to back with section table 0 and faces its own
       channel, which ends at x = 108.3 um.
   * - Output buffer
     - against the south edge (y = 0 to 84 um), from x = E - 110.2 um to
       x = E - 15 um, as two pairs. ``u_even_lo`` (MY) and ``u_even_hi``
       (R0) face one channel, ``u_odd_lo`` (MY) is back to back with
       ``u_even_hi``, and ``u_odd_lo`` and ``u_odd_hi`` (R0) face the second
       channel. Each channel holds its pair's read and write registers and
       hold cells.

No region or fence is set for the logic. The placer is left to put each unit
near the pins and macros that it connects to, and the intended positions
follow from the data flow.

.. list-table:: Intended positions of the logic (planned)
   :header-rows: 1
   :widths: 30 70

   * - Units
     - Place
   * - Ingress registers and FIFO
     - x = 0 to 25 um, full height, beside the ingress pins
   * - Parser and lookup
     - x = 25 to 110 um, below the tables
   * - Network (unpacker, lanes, packer)
     - east of the table channel and above the output buffer, and west of
       the output buffer below y = 84 um, with the unpacker west of the
       lanes and the packer east of them
   * - Egress
     - above the output buffer, and in the 15 um strip along the east edge
   * - APB bridge, registers, reset synchronizers
     - the south-west corner

Pins
----

.. list-table:: Pins
   :header-rows: 1
   :widths: 20 12 18 50

   * - Edge
     - Pins
     - Layers
     - Spacing
   * - west (ingress)
     - 291
     - M4, M6
     - about 0.55 um over the full height, against track pitches of 0.048
       and 0.064 um
   * - east (egress)
     - 291
     - M4, M6
     - about 0.55 um over the full height
   * - south, within 70 um of the south-west corner
     - 120
     - M5, M7
     - 0.57 um, with the pin centres within 68 um of the corner so that
       the pin edges stay within 70 um

The south pins are ``clk``, ``pclk``, both resets, the APB and the scan
ports. The ``clk`` pin is placed there because the fabric's clock spine
reaches the block at that corner.

Power grid
==========

Signals use M1 to M7, and the router is given M2 to M7. The grid is made of
vertical M9 straps over the whole core, and the block's supply pins are
those straps. Where an M9 strap crosses the M1 and M2
rails of the standard cells or a macro's M4 supply pins, a via stack
connects them. No supply strap is drawn on M3 to M7. The block is fed over
its M9 pins by the chip's grid, whose own drop is outside the block's
share.

The static drop must stay within 3% of the supply on each rail (18.9 mV at
the SS corner's 0.63 V) at the workload's power. Each ``fakeram_256x64``
is taken at 1.5 mW and each ``fakeram_256x128`` at 3 mW, 16.5 mW in all, and
the standard cells at about 40 mW (planned at the plan's cell count, to be
replaced by the power check's figure).

.. list-table:: Grid
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Plan
   * - M9 straps
     - 1.6 um wide, 2.4 um apart, one VDD and one VSS strap every 8 um. The
       pitch is set below half a macro width (8.36 um), so that every macro
       is crossed by at least two straps of each net.
   * - M8
     - no straps; M8 carries only the via stacks' landing pads
   * - rails
     - M1 and M2 followpins, 0.018 um wide, fed by a via stack from M2 to M9
       at every M9 crossing, two cuts across
   * - macros
     - their M4 supply pins reached by via stacks from M9, two cuts across
       (a stack as wide as the strap breaks M7's 0.64 um width limit)

An M8 mesh was dropped after run full-4. A horizontal M8 strap lies over
the rails of both nets, so the stacks of one net's rails passed through the
other net's M8 straps, which shorted VDD to VSS. Because the M9 straps are
fed along their length, an M8 cross-connection carries no current of its
own. With the M9 straps fed so, the drop lies in the rails and the via
stacks. On the core of section Core size, the 57 mA of
standard-cell current spreads over about 63,000 um of VDD rail (one rail
serves two rows, and the macros take 7,725 um2), 0.9 uA a um. Between two
stacks 8 um apart a rail of 28 ohm a um drops 0.9 uA x 28 x 8^2 / 8 =
0.2 mV, and each stack of about 80 ohm carries 7 uA, so 0.6 mV. A ``fakeram_256x128`` draws 4.3 mA through
at least 218 stacks, for about 1 mV. This estimate gave a few
millivolts. Run full-20 measured 12.1 mV (1.92%) on VDD and 15.5 mV
(2.46%) on VSS at SS, at 65.5 mW, within the 18.9 mV but well above the
estimate, which leaves out the clock tree's local current (Integration
Notes, table Supply drop).

Clock tree
==========

The ``clk`` pin is at the south-west corner. The farthest sinks, the egress
registers in the north-east corner, are about 420 um from it on the core of
section Core size. The ``clk`` tree is built by the flow's own script
(``flow/clock_tree_build.tcl``) in the hook ahead of the clock tree step, so
that every sink sees the same number of cell stages. The tool's tree
builder (TritonCTS) then builds only the small ``pclk`` tree, rooted at its
pin in the south-west corner. Every ``clk`` tree cell is SLVT, and the
``pclk`` tree is LVT. Synthesis and timing repair may not use SLVT cells, so
before the ECO after routing they stay on the clock paths.

Clock gate copies
-----------------

Every clock gate (196 in the current netlist) is split into copies that
each drive at most 12 flops within 20 um of spread (half the perimeter of
their bounding box). The flops of a gate are divided along the longer side
of that box, in proportion to the copies that each part needs, until every
group meets both bounds. Each group
gets an ``ICGx5_ASAP7_75t_SL`` copy at its centre, which shares the
original gate's ``CLK`` and ``ENA`` nets. A gate left whole in front
of hundreds of flops would need a subtree of its own, which would put its
clock pin two or three buffer levels ahead of its flops and take that time
from its enable path.

Each copy takes its ``SE`` from the ``scan_en`` leaf net of the nearest
flop that it clocks, once the script has traced that net back to the
``scan_en`` port through buffers only. On the original gate's leaf, the copies of the large
gates put up to 334 pins on one net.

Tree
----

Every load of the ``clk`` port first gets a driver of one kind. The gate
copies drive their own flops. The ungated flops are grouped in the same way,
and each group gets a ``BUFx3_ASAP7_75t_SL``, whose delay with a dozen flops
is within a few ps of a gate copy's. Each SRAM clock pin (about 25 fF) gets
a ``BUFx12f_ASAP7_75t_SL`` beside it, so the macro is clocked with the flops
around it.

Above the drivers the tree is an H-tree over the core. The top buffer sits
at the centre of the core and drives the centres of its four quarters, each
of those drives the centres of its own four quarters, and so on for three
levels, which gives 64 boxes of 34 x 21 um on the current core. A quarter
that holds no driver gets no buffer (run full-11 had 70 nodes). Where no
macro is in the way, every branch of one level therefore has the same
length (111, 55 and 28 um) however dense the placement below it, and none
needs a repeater.

A node stays at its box centre unless the centre falls on a macro or a
branch from it to one of its children would have to go round a macro row,
that is, macros that abut (the two pairs of abutting output buffer macros
in the south and section table macros in the north, each 33.4 um wide).
Single macros (16.7 um) are not counted as a row, since run full-11's
global route crossed them on M6 with tree branches, while it took the
branch from the south-east quarter's buffer to its eastern children round
the pair ``u_even_hi`` and ``u_odd_lo`` by the north end of the row:
61.2 ps of wire for 67 um between the pins (run record Closure). A moved
node goes to the free point, on a 0.54 um grid over its box and 10 um
round it, that gives the shortest longest path from its parent's box
centre through the node to a child, with the way round a row counted in
the length; ties go to the shortest longest branch. On full-11's
placement 14 nodes move, each because its box centre lies on a macro,
by up to 46 um. The rule shortens the longest path through a node and
does not balance paths: in the south-east quarter the paths from the top
buffer to a box run from 134 to 203 um, against 194 um in the other
quarters, and the skew that follows is measured by the clock tree checks. The south-east quarter's buffer goes
to the north edge of the output buffer macros at (211.0, 86.4) um, midway
between the channels that hold its children, so that its branches run
east and west above the macros and down the channels (93 um to the far
children, against the 55 um of the other quarters' branches at this
level; its own branch from the top is 74 um against 111 um). The buffer
of each box splits the drivers
inside the box into the fewest groups of near-equal load that keep each
under 24 fF (its pins with 1 fF of wire for each pin), halved along the
longer side of the group, and each group gets a leaf buffer at its middle. Every tree buffer is a
``BUFx24_ASAP7_75t_SL``. A trunk of two ``BUFx24`` stages runs from the pin
to the top buffer, the first at the pin, because the port's driving cell is
a BUFx2. Every ``clk`` sink then sees eight stages after the port: two trunk
buffers, the top, the two quarter levels above the boxes, the box buffer,
the leaf buffer and its driver. The script fails the stage if the ``clk`` net reaches any cell
other than a flop, a gate copy or an SRAM.

The H-tree replaced a tree whose buffers sat at the middle of groups of
equal count (4, 8 and 8 branches). There the sparse south-east quarter,
where the logic lies in the channels between the output buffer macros, got
groups spread over up to 75 um, and the tree's buffers detoured north and
back. At SS with extracted parasitics (run full-10) its sinks arrived at
263.7 to 353.5 ps, a skew of 89.7 ps, with the latest in that quarter
(``u_outbuf.allocate_pointer``, ``u_egress.read_pointer``). Splitting the
last groups by load rather than by count keeps the leaves of the ingress
FIFO, where every driver is a gate copy with a 2.2 fF clock pin, from
lagging the sparse boxes. The figures of the H-tree are in the run record
Closure.

.. list-table:: Clock tree settings
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Value
   * - ``clk`` levels
     - top buffer and three quarter levels, the last being the 64 box
       buffers, then leaf buffers of at most 24 fF of load, all
       ``BUFx24_ASAP7_75t_SL``, trunk of two
   * - ``clk`` drivers
     - ``ICGx5_ASAP7_75t_SL`` gate copies, ``BUFx3_ASAP7_75t_SL`` flop
       groups, ``BUFx12f_ASAP7_75t_SL`` at each SRAM
   * - driver groups
     - at most 12 flops within 20 um of half perimeter
   * - ``pclk``
     - TritonCTS, ``BUFx24_ASAP7_75t_L`` root, ``BUFx8``, ``BUFx12f`` and
       ``BUFx16f`` LVT buffers, clusters of 24 within 40 um
   * - clock wire estimate
     - M5 (``set_wire_rc -clock -layer M5``)
   * - clock routing layers
     - M5 to M7 for every clock net above the leaves
       (``set_routing_layers -clock``)
   * - clock wire spacing
     - double spacing on M5 to M7 (rule ``clock_spaced``), default width,
       for every ``clk`` tree net above the leaf buffers

Clock nets above the leaves are routed on M5 to M7, whose resistance the
tree was built for. This departs from the plan, which put the trunk on M6
and M7. Routed from M4 up in a trial, the long branches of the sparse
south-east quarter arrived about 40 ps after the rest.

Every ``clk`` tree net above the leaf buffers, that is the two trunk
nets, the top buffer's net, the nets of both quarter levels and the box
nets (72 nets on full-13's tree: 2, 1, 4, 15 and 50), is routed with
double spacing on M5 to M7 and the default width, by the rule
``clock_spaced`` that the hook ahead of global routing assigns
(``flow/global_route_pre.tcl``). On full-13's extraction at SS the wires
of these nets took 77.8 ps of the latest sink's 351.5 ps (trunk 9.2 and
13.5, top 28.8, first level 12.5, second level 4.5, box 9.3 ps), and
coupling to neighbouring wires was about half of their capacitance (23.3
of 44.6 fF on the top buffer's net). With the rule a neighbour stands at
least one free track away. The width stays the default for two reasons:
the kit's DRC deck flags a wire of twice the width in pieces shorter than
0.481 um and at the vias that land on it (M5.W.3, V4.M5.AUX.2 and the like
on M6 and M7), and the platform's extraction rules hold the default width
only, so a wider wire would be extracted at the default wire's resistance.
The leaf nets stay on the default rule: each drives gate copies, flop
group buffers or an SRAM buffer within its group.

The hook finds the nets from the tree, not by name: from the ``clk`` port
it follows every net whose loads are all tree buffers. It fails the stage
if the trunk or top buffer's nets are not among them, or if it finds other
than four first-level nets, fewer than 12 second-level nets or fewer than
40 box nets. The hook after global routing fails the stage if any of these
nets has lost the rule. The router's estimate and the flow's timing read
no coupling, so the gain shows only in the extracted block. A review of
the rule, on full-13's SPEF with the coupling of the 22 upper nets scaled
for the wider gap, estimated 336.9 ps of insertion at SS (design review,
row 31). Run full-14, the first with the rule, read 339.9 ps and a skew of
51.1 ps at SS, and run full-15 339.0 ps and 50.4 ps (run record Closure).

After the tree
--------------

The constraints are then read again with the tree built
(``::clock_tree_built`` set), so the port budgets count from the measured
mean clock arrival at the port registers. Parasitics are estimated only
after the clocks are propagated, since the nets of an ideal clock get no
wire. Slew and capacitance are repaired first, then setup, then hold at SS
and FF, with a hold margin of 10 ps. The delay cells ``HB1xp67`` to
``HB4xp67``, which the platform bars, are freed for hold repair only,
because plain buffers would take several cells for each SRAM input. Free
during setup repair, they kept it resizing the same cells on the worst gate
enable path without end. The stage fails
if any clock pin that had a net before the tree, SRAM clock pins included,
has lost it.

At global route the flow repairs slew and capacitance, then setup, then
hold, on the router's estimate, and the stock stage stops there. In run
full-11 its database then held a ``scan_en`` leaf net of one BUFx5 with 87
loads (107 fF) at up to 472.7 ps at SS against the 320 ps limit, which
sign-off read at 381.8 ps on 82 pins after the ECO's SLVT swap. The hook
after global routing (``flow/global_route_post.tcl``) therefore repairs
slew once more, with a margin of 20% for the gap between the router's
estimate and extraction, and then hold with the flow's 10 ps margin,
because upsized drivers and split nets make some paths faster. Each
repair is followed by legalization and an incremental global route. The
hook prints the worst setup and hold slack before and after, and the pins
still over a limit, and does not stop the stage. The stage's metrics,
reference SDC and ``route.guide`` are written before the hook, and
detailed routing takes its guides from the database written after it. A
trial session on full-11's global-route database, with the SS libraries
only, no list of barred cells and no route after the repair, counted 259
pins over the limit before this slew repair and none after (74 buffers in
39 nets, 15 cells resized).

Hold at the SRAM inputs
-----------------------

The last hold repair before routing runs at global route, on the global
router's parasitic estimate, which gives short nets up to twice their
extracted capacitance (2.1 times under 2 um of routed length, 1.2 times
from 5 to 10 um, in run full-9). The extra capacitance slows the data path,
so hold looks better than it is. The SRAM inputs need 50 ps of hold, so
their minimum paths are the longest in the block and lose the most: in run
full-9 they lost a median of 2.0 ps and up to 19.5 ps between the estimate
and the extraction, and the worst sign-off hold was +0.6 ps at
``u_lookup.u_section_ram1``'s address against the flow's +10 ps. In run
full-14 the same pins lost a median of 4.0 ps and up to 16.1 ps, and the
same address pin ended at +2.0 ps.

The core scan inputs lose more. Each drives one net from its port buffer
(``BUFx2``) to the first flop of its chain; for ``scan_in[4]`` that flop
lay about 120 um (Manhattan) from the port, and the global route ran on M2
and M3. In run full-14 the router's estimate gave ``scan_in[4]``'s
net 20.8 fF against 11.1 fF extracted, a slew of 148 ps at the ``SI`` pin
against 62 ps and 42.7 ps of wire delay against 16.5 ps, so hold at FF
read +24.2 ps at global route and -7.4 ps on the extraction (-6.7 ps in
sign-off). The fifteen core scan inputs lost 8.2 to 31.6 ps between the two
readings, and every other input at most 9.5 ps.

The implementation constraints (``constraints/fhc_flow.sdc``) therefore
add a margin to these two classes, on top of the flow's 10 ps:

- the core scan inputs have a minimum input delay of -30 ps instead of 0,
  so repair leaves them at least 40 ps on the estimate;
- the SRAM clock pins have a hold uncertainty of 20 ps instead of 8 ps,
  so repair leaves their inputs at least 22 ps on the estimate (a pin's
  own uncertainty replaces the clock's for both checks, so the setup
  uncertainty of 27 ps is given again there).

Sign-off reads the functional and shift constraints, which have neither.
The ECO stage reads the implementation constraints, so its hold figures
carry both margins.

The SRAM margin was tried once before, on full-9's placement with the
H-tree: repair at global route added 1,099 delay cells, and the south-east
quarter's branch of the tree came out of global routing with 38.3 fF of
wire instead of 27.2 fF and 58 ps more delay on the router's estimate. The
margin was taken out on the inference that its cells had congested the
output buffer channels. Run full-11, built without it, then showed that
inference wrong: its repair at global route added 1,171 delay cells and the
same branch took the same detour (run record Closure). On full-14's global
route, 23 SRAM input pins had less than 20 ps of estimated hold slack, so
the margin adds delay cells at about that many pins. A repair that keeps
the whole margin to sign-off would need the extracted parasitics of the
routed block, that is delay cells in the ECO after routing with an
incremental route, which the flow does not have (section ECO after
routing).

Budgets
-------

The tables below are the plan's budgets, at 0.585 ps a um of buffered wire.
They were written for a tree builder's tree and are kept as the plan set
them. The H-tree has eight stages to every sink and no budget of its own:
its latency by level, measured by ``make clock-levels`` on the routed block,
and its insertion and skew are in the run record Closure.

.. list-table:: Insertion delay at SS to the farthest sink (the plan's budget)
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - ps
     - Total
   * - trunk from the pin to the centre, 210 um of buffered wire
     - 123
     - 123
   * - centre to the farthest region, 210 um of buffered wire
     - 123
     - 246
   * - clock gate (LVT)
     - 40
     - 286
   * - leaf buffer and leaf wire
     - 50
     - 336
   * - margin to the 350 ps limit
     - 14
     - 350

The margin is smaller than the plan's 40 ps because the core is larger than
planned.

.. list-table:: Skew budget (the plan's budget)
   :header-rows: 1
   :widths: 70 30

   * - Part
     - ps
   * - balance between gated and free branches after the tree builder
     - 40
   * - SRAM clock pins on their own leaf buffers
     - 15
   * - spread between leaf regions at different distances
     - 15
   * - reserve
     - 10
   * - limit
     - 80

Insertion delay from the ``clk`` pin must be at most 350 ps at SS to every
sink, SRAM clock pins included, and skew at most 80 ps. Both are measured
on the routed block (section Targets measured by the project). Clock-pin
slew is at most 60 ps at the typical corner, as the sign-off command's clock
check requires. The constraints set no slew limit of their own on clock
paths, so no project check measures clock slew.

Hold cells
----------

Each of the 774 SRAM input pins (74 on each ``fakeram_256x64`` and 138 on
each ``fakeram_256x128``) needs 50 ps of hold plus 8 ps of uncertainty. The
register beside it gives about 33 ps of clock to output at FF after the
early derate, so 25 ps remain with no skew and up to 65 ps with 40 ps of
skew between the register's leaf and the macro's. At about 13 ps a cell that
is two to five HB1xp67 cells a pin, about 3,100 at a mean of four. With
about 870 at the ingress inputs and a few at the APB inputs, about 4,000
hold cells (235 um2) are planned. With about 1,000 clock and repair buffers
they add about 5,000 cells to the synthesized count (planned). The 50 ps of
hold comes from the macros' typical-only model, so these counts are
estimates.

ECO after routing
-----------------

The last setup and slew misses are repaired on the routed database, ahead
of fill, by the flow's ECO stage (``flow/eco.tcl``, sourced before filler
placement). It extracts the routed wires with the platform's OpenRCX rules
and via resistances, and reads the result for SS and FF each. On full-4's
routed database this read setup -28.3 ps and hold -6.1 ps, as its sign-off
did (-28.3 and -6.0 ps).

The extraction runs in a session of its own (``flow/eco_extract.tcl``),
because OpenRCX reorders every wire of the database that it extracts into
connected paths, and the reordered wires lose the router's patch rectangles.
Run full-9 extracted in the ECO session and wrote that database back: its GDS
had 29,395 stacked V1 and V2 vias without their M2 patches (38,010
V1.M2.EN.2 markers and new M2, M3 and V1 spacing markers in the sign-off
deck's windows), and 14 wire ends that the GDS drew 6 nm shorter than the
database.

1. Slew: the driver of each net with a pin over its slew limit takes its
   SLVT twin. Extracted wires are larger than the global route's estimate,
   so a few long nets that repair left just under the limit come out over
   it (run full-9: one net of 42 pins, 15 of them at up to 334.8 ps against
   320 ps at SS).
2. Setup at SS: every cell on a path within 5 ps of failing, the endpoint's
   cell and clock gates aside, takes its SLVT twin. The twin has the same
   footprint and pins, so no wire changes. Up to six passes run. A swapped
   cell on a path within 5 ps of failing hold at FF is swapped back.

The stage changes no wire. Hold is repaired before routing with a 10 ps
margin (section After the tree) and more on the scan inputs and the SRAM
inputs (section Hold at the SRAM inputs), and a hold miss that remains
after routing is written to the stage's report and left to sign-off. An earlier
form of the stage also inserted delay cells where hold failed and routed
their nets again by incremental global and detailed routing. No run reached
the end of that route (a trial on full-4's database reached 10% of its first
pass in 5.5 minutes at 4 threads and 26 GB, which a detailed route of the
whole block cannot share with it), so the step was taken out.

``repair_timing`` is not used on the routed database: there it builds its
parasitics from the global routes, and it stopped with RSZ-0074 in a trial.
Setup misses left after the swaps are reported in the stage's report and
not repaired further. The stage writes ``5_3_eco.rpt`` with the slack after
each step and every swap. Its hold figures are read under the implementation
constraints, whose hold margins on the core scan inputs (30 ps) and the SRAM
clock pins (12 ps) sign-off does not have, so the report ends with hold
under the sign-off constraints of ``func`` and ``shift`` at SS and FF. Those
are read in two sessions of their own on the written database
(``flow/eco_hold.tcl``), on the stage's extraction and the flow's Liberty
files.

Service tag ECO
---------------

Release 1.4 accepts the 802.1ad service tag (section Headers) by an ECO on
release 1.3's final database. The sources now carry the tag, and the ECO's
make rules, which this section describes, run at release 1.4's commit
(a018a5e), where the RTL, constraints and flow scripts of release 1.3 stay
frozen, so ``make`` still builds its block. The RTL change
and the test changes are patches in ``eco/`` (``stag_rtl.patch``,
``stag_tests.patch``), which make applies to a copy in ``build/eco/src``
whose bench vectors it generates again from the patched model. The patched
RTL is synthesized with the frozen settings into ``build/eco/flow``, and
sign-off proves the edited layout against that netlist. Synthesis numbers
the cells that have no RTL name, and the patch shifts those numbers, so the
copy of the netlist that sign-off reads gives them a prefix of their own
(``resynth_``). Otherwise 103 unnamed registers of release 1.3's netlist
would be paired by name with other registers of the new synthesis.

The parser compares bytes 12 and 13 with 0x8100 as the AND of two halves,
each an AND gate over some of the 16 bits, and the tag flag (``vlan_q``),
every header field and the flow table address read the two halves. Every
gate that reads a half reads the other on the same AND term (AND2, NAND2 or
the AND pair of an AO21), so each half H is replaced by H | M, where M
compares the bytes with 0x88A8. Every such use of H1 & H2 then gives
(H1 | M) & (H2 | M) = (H1 & H2) | M, which is the patched RTL's tag rule.
That alone is not enough. Synthesis also built logic that the tag selects
on the rule that a tag means bytes 12 and 13 hold 0x8100: release 1.3 forms
bit 7 of the EtherType check as (tag & byte 16 bit 7) | byte 12 bit 7, which
reads 1 behind 0x88A8. So while M is set, every gate outside the comparison
whose registers the comparison also feeds reads bytes 12 and 13 as 0x8100,
and a frame under 0x88A8 is then handled as the same frame under 0x8100,
which is what the new tag rule asks for. Only the bits in which the two
TPIDs differ (11, 8, 7, 5 and 3) need this. Their other loads, the copy of
the header, keep the bits as they are.

The ECO script (``eco/stag.tcl``) finds everything by query:

1. The 16 field bits are the parser's first-beat nets for bytes 12 and 13
   (``parser_beat_data[159:144]``). Every net joined to one of them through
   buffers and inverters carries the bit or its complement.
2. The comparison is the net in the input cone of ``u_parser.vlan_q``
   whose support is the 16 bits and nothing else. Its driver, through
   buffers, is an AND2 whose inputs are the two halves. The script fails
   unless the halves split the 16 bits and every gate that reads a half
   reads the other on one AND term.
3. M reads the literals that the halves read, so it arrives with them. A
   literal that holds at the bit's 0x88A8 value goes to an AND of up to
   four, the others to a NOR of up to three, and one AND joins the groups.
   An OR beside each half's driver takes the driver's output and M and
   drives the half's net with all its loads. The new cells are SLVT.
4. For each load of a differing bit's literal outside the comparison, the
   script follows the gates to the registers and macros that the load
   reaches. A load that reaches only registers that the halves also reach
   reads a forced copy of its literal instead: the literal OR M where the
   literal is 1 under 0x8100, the literal AND NOT M where it is 0 (one
   inverter of M serves them all). One copy serves the loads of one literal
   net. The copies read M through a buffer beside it, so that M itself
   drives only the two ORs and the buffer, and the path through the halves
   keeps its speed. A load that reaches registers of both kinds, or none, stops the
   script. In release 1.3 eight pins of seven gates of the EtherType check
   read such copies of six literal nets, and the 40 other loads are the copy
   of the header.
5. Each new cell takes the nearest run of sites within 20 um where only
   fill and decap cells stand. Those cells are removed and listed, and no
   other cell moves.
6. Global routing is started incrementally before the edits, with the
   release's layer adjustments. The wires of every net with a new pin are
   removed, and so are those of the nets listed in ``eco/stag_reroute.txt``,
   on whose pins the detailed router stopped (DRT-1231) because its new pin
   access no longer holds the point that their old wire reaches. The
   incremental global route is then ended. Old nets keep the guides of
   their old route, whose tracks are free once their wires are removed,
   with a short guide from each new pin to the nearest of them, and the
   new nets take the global router's guides. The detailed router then
   routes every net without wires.
7. The OR adds its delay to every path through the comparison, so the
   gates and buffers that read the halves, and the gates that read a forced
   copy, take their SLVT twins, which have the same footprint and pins. New nets that carry their driver's
   name are renamed, since a SPEF reader takes their inner nodes for pins
   of that cell. Fill goes back into the sites left over (names
   ``ECO_FILLER_*``), and the placement and antenna checks run.
8. The flow's final report and GDS steps write ``6_final.*`` from the
   result, as they did for the release. When the router stops on DRT-1231
   at a pin that the list does not hold, ``make eco`` adds it and runs the
   ECO again, up to four times, and names the pins it added.

The ECO report (``eco_stag.rpt``) lists the halves, the literals, the
loads that read forced copies, every new cell with its place and the cells it replaced, and the routed nets.
``make eco-timing`` adds the setup and hold slack of the paths through the
halves, and of the block, before and after, at SS and FF.

The ECO block has its own sign-off configuration,
``signoff/fhc_stag.toml``. It includes the same locked limits, reads the
patched RTL and bench, and holds the ports, pins, pin order, outline, clock
tree and placement equal to release 1.3's final database. Its own targets
are at most 50 cells added, none moved and at most 100 nets rerouted, and
the scan chains are those of the release.

Scan and clock gating
=====================

Every flop is a scan flop (ASAP7 SDFH, which has only QN). Synthesis maps
the flops to ``DFFHQN``, and after the floorplan the flow swaps each one for
the ``SDFH`` of the same drive and threshold voltage, with its scan enable on
``scan_en`` and its scan input tied low. The flow stops on any other
sequential cell.

Register groups with a common enable (FIFO entries, lane stages, the packer
window, counters and the table staging register) are clocked through
``fhc_clock_gate``, an ICG whose test enable is ``scan_en``. Every copy made
of a gate for the clock tree keeps the original's test enable.

Chains
------

Sixteen chains are stitched by location after global placement, by the
flow's post-placement hook (``flow/scan_stitch.tcl``). The clock pin of each
scan flop is traced through clock gates and buffers to its clock port, and
the flow stops on a flop clocked from anything but ``clk`` or ``pclk``.

.. list-table:: Chains
   :header-rows: 1
   :widths: 14 10 22 54

   * - Chains
     - Clock
     - Flops (current netlist)
     - Order
   * - 0 to 14
     - ``clk``
     - 17,586 in all, 1,172 or 1,173 a chain
     - chain i takes stripe i, counted from the west. It runs up the west
       half of its stripe and back down the east half.
   * - 15
     - ``pclk``
     - 95
     - nearest neighbour, starting from the south-west corner

The ``clk`` flops are sorted by x and cut into 15 vertical stripes of equal
count. Within a stripe, the flops west of its median x are ordered by
rising y and the rest by falling y, so every chain starts and ends on the
south side, near the scan ports. No chain mixes clocks.

If a chain would end on the first stage of a synchronizer, its last two
flops are swapped, so that the unsynchronized stage never drives a scan
port.

Each flop's ``SI`` is connected to the ``QN`` of the flop before it, and the
first to ``scan_in[i]``. Each ``scan_in[i]`` and ``scan_out[i]`` gets a
``BUFx2_ASAP7_75t_R`` placed next to its pin, so the port sees one cell and
the chain end one load. The tie cells that held the scan inputs low are
removed, and so are the tie cells on ``scan_out``. In the RTL ``scan_in`` is
left open and ``scan_out`` is held at 0, and only the stitched netlist
drives ``scan_out[i]`` from chain i.

Shift
-----

Shift runs at 200 MHz on both clocks with ``scan_en`` high. A chain inverts
at every stage, because SDFH has only QN. Counting shift cycles on the
chain's clock, ``scan_out[i]`` in cycle t is ``scan_in[i]`` of cycle t - L,
inverted when the chain length L is odd::

   scan_out[i](t) = scan_in[i](t - L) xor (L mod 2)

Chain file
----------

The flow writes the chain definitions to ``scan_chains.txt`` in its results
directory, and the file is handed over with the netlist. Lines that start
with ``#`` are comments. Each chain is given as a header line, then its
flops by instance name in shift order (the flop fed by ``scan_in`` first),
then a line holding ``end``::

   chain <index> <scan-in port> <scan-out port> <clock port> <length>

Constraints in the flow
-----------------------

The flow reads its own constraints (``constraints/fhc_flow.sdc``), which are
the functional constraints with ``scan_en`` no longer held at 0 by case
analysis and given a zero input delay on ``clk``. The placer's repair
therefore buffers ``scan_en``, and the scan paths get hold repair. Sign-off
times the ``func`` and ``shift`` modes from their own constraint files.

Targets measured by the project
===============================

The sign-off command judges timing, layout, the DRC and LVS decks and
function. The project's own checks measure the rest. The floorplan and
lane-count checks run in CI, and every other check runs in ``make signoff``
(``flow/signoff.mk``) once the block is routed. Each of those is a make
target that writes ``build/checks/<target>.log``, whose last line starts
with PASS or FAIL, and a check that cannot measure fails. The same checks
run on the ECO block of release 1.4 (section Service tag ECO), from its
results in ``build/eco/flow``, with their logs in ``build/eco/checks/``.
The floorplan check reads a placed database, so on the ECO block the outline
check and the command's frozen items stand for it. The measured figures
are in the run records in runs/.

.. list-table:: Project measurements
   :header-rows: 1
   :widths: 34 26 40

   * - Target
     - Limit
     - Check
   * - utilization, core shape, macro sides, channels, keep-outs, pin edges
       and layers, supply layers, scan chains
     - 46% within one point, 1.6 : 1
     - floorplan check (``scripts/check_floorplan.tcl``, run by ``make
       check-floorplan`` on the placed database)
   * - ``LANES``
     - 8 or 12
     - lane-count check (``tests/elaboration/check_lanes.sh``), which must
       elaborate at 8 and 12 and stop at 24, 16 and 6
   * - clock insertion delay of ``clk`` over every sink
     - at most 350 ps
     - ``check-clock-tree-ss`` and ``check-clock-tree-ff``
       (``scripts/clock_tree.tcl``)
   * - clock skew of ``clk`` over every sink
     - at most 80 ps
     - ``check-clock-tree-ss`` and ``check-clock-tree-ff``
   * - utilization and outline of the final database
     - as the floorplan check, with the aspect ratio within 2%
     - ``check-outline`` (``scripts/outline.tcl``)
   * - SLVT share
     - at most 25% of cells
     - ``check-vt-share`` (``scripts/vt_share.tcl``)
   * - global route overflow in the network region
     - no GCell over capacity
     - ``check-network-overflow`` (``scripts/network_overflow.tcl``)
   * - scan shift through every chain
     - every ``scan_out`` cycle as predicted
     - ``check-scan-shift`` (``scripts/scan_shift.py``)
   * - four-state simulation after reset
     - no control output unknown
     - ``check-reset-x`` and ``check-reset-x-synth``
       (``scripts/reset_x.py``)
   * - port setup and hold timed from the Liberty models against the flat
       block
     - at most 0.5 ps better and 5 ps worse than flat
     - ``check-liberty-ss`` and ``check-liberty-ff``
       (``scripts/liberty_block.tcl``, ``scripts/liberty_model.tcl``)

Floorplan check
---------------

The floorplan check reads the placed database and the flow's settings. It
also traces the sixteen chains from ``scan_in[i]`` through buffers to
``scan_out[i]`` and fails on a missing chain, a chain that breaks or
loops, a chain on more than one clock or on the wrong one (chain 15 on
``pclk`` alone), a chain that ends on a synchronizer's first stage, or a
scan flop on no chain.

Clock insertion and skew
------------------------

The script reads the final database, its SPEF and the functional
constraints, at one corner a session (SS for ``check-clock-tree-ss`` and FF
for ``check-clock-tree-ff``). It walks each tree from its port through
buffers, inverters and clock gates, and every other load must be a register
or macro clock pin. The insertion delay of a sink is the propagated arrival
of the rising clock edge at it, with the derates of the constraints. The
insertion is the latest late arrival over the sinks. The skew is the larger
of the spread of the late arrivals and the spread of the early arrivals.
Both limits apply to ``clk``, which must reach all seven macro clock pins.
``pclk`` is printed only. The check also fails when a net of the tree has
no parasitics in the SPEF.

Outline and threshold voltage share
-----------------------------------

The outline check counts standard cells, taps, tie cells and macros over
the core area, and leaves out fillers and decaps (LEF class CORE SPACER).
The aspect ratio is the core's width over its height. The threshold voltage
check counts standard cells by instance and by the suffix of their cell
name, and leaves out taps, fillers, decaps and macros. Both read the final
database.

Network overflow
----------------

The check reads the capacity and usage of every GCell on every routing
layer, as global routing stores them in ``5_1_grt.odb``. Global routing
counts the tracks taken away by blockages and by the layer adjustments as
usage, so a GCell is over capacity where its wires do not fit in the tracks
that are left. The network region is the bounding box of the placed cells
of ``u_unpacker``, of every ``lane[k].u_lane``, of ``u_exponent`` and of
``u_packer``, and it contains every GCell that overlaps that box. The box
is used rather than the GCells under those cells because synthesis keeps
the unit names only on flops and clock gates, and the box also covers the
logic and wires placed between them. The check prints the box and, for the
region and for the whole die, the GCell count and the capacity, usage,
overflow and number of GCells over capacity on each layer. It fails on any
GCell over capacity in the region, and also when a cell of the four units
is not placed, when one of them has no cell, or when the database holds no
routed GCell grid.

Scan shift
----------

The check first holds the chain file against the final netlist. There must
be 16 chains, and every SDFH must be on exactly one. Each flop's ``SI`` must
come from the ``QN`` before it (or from ``scan_in[i]``) through buffers
only, and ``scan_out[i]`` from the last ``QN``. Every clock must trace to
``clk`` or ``pclk`` as the file declares, the ``SE`` of every flop and clock
gate must come from ``scan_en``, and no chain may end on a synchronizer's
first stage.

It then simulates the netlist in Verilator with ``scan_en`` high and both
clocks at 200 MHz. The scan flop, the plain flop and the clock gate are
replaced by always-block models of their own, because Verilator lets the
kit's flop primitives take the new value of the flop before them at the
same edge. A pseudo-random pattern is shifted into every chain for the
length of the longest chain plus 128 cycles, and every ``scan_out`` is
compared in every cycle with the rule of section Shift.

Reset simulation
----------------

Icarus simulates the final netlist (``check-reset-x``) and the synthesized
netlist (``check-reset-x-synth``) in four states. Both resets are held for
the minimum length (320 ns) and released together. ``s_axis_tready``,
``m_axis_tvalid``, ``apb_pready`` and ``apb_pslverr`` must hold their reset
values during the reset, once it has reached them, and must never be
unknown or floating after it. ``s_axis_tready`` must rise, and an APB read
of the ID register must then return 0x46484308 without an error.

Liberty models
--------------

``make views`` writes a late and an early model at each corner from the
final database and SPEF, in one session of that corner
(``flow/views_liberty.tcl``). The pins, pin capacitances and clock tree arcs
are those of ``write_timing_model``. Every arc value is then measured on the
block itself, with a zero delay at each port against its clock at the clock
pin and no uncertainty. The setup and hold constraints are read with the
sign-off derates, and the clock-to-output arrivals and slews at each load of
the table without them, the latest into the late model and the earliest
into the early one. Output pins get no capacitance of their own. The
Dunlin FHC Integration Notes, section Timing models, say how the chip reads
them.

The check times the flat block under the functional sign-off constraints,
without a driving cell and with 10 fF on every output, and takes each port's
delays from those constraints. It then counts them from the late and early
mean arrival of the port's clock over the registers that the constraints
average, instead of from their reference register: inputs launch at the
late mean for setup and at the early mean for hold, and outputs are captured
at the early mean for setup and at the late mean for hold. The models are
timed in a netlist of their own with the same clocks, uncertainty, load and
delays, with propagated clocks and 5% derates on cell and net delays. Each
port's setup and hold slack at each edge must come within 0.5 ps above and
5 ps below the flat one. The check fails on a figure timed on one side only,
on a port that either side lacks, on a constraint that it cannot parse and
on a port whose worst path begins or ends at a macro.
