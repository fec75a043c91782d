Release 1.5: truncated frames and frame boundaries
==================================================

Release 1.5 mends two faults of release 1.4's RTL and a record FIFO
overflow that the repair's faster frame starts exposed, meets the PRB rate
at 12 lanes and carries the 802.1ad service tag in the sources, where release
1.4 added it by an ECO. This record covers the RTL repair, its bench runs,
the trial placements, run full-19 (the layout of the repair before the
third fault was found) and run full-20, the build of release 1.5.

.. image:: images/placed_rate2.png
   :width: 640
   :alt: global placement of the repaired RTL, run rate-place-2, cells coloured by unit

A truncated frame left its header behind
----------------------------------------

The parser pushes a transformed frame's first beat into the header FIFO as
it decides the frame, and the packer popped it only on a part or header
token carrying ``frame_start``. When the unpacker found the first PRB of a
frame's first section cut by the frame's end (``prb_cut``), it truncated the
frame before any token had gone and issued only the end token, which popped
nothing. Every later transformed frame then left with the header of the one
before it, and once the four entries were full the parser waited in
``STATE_DECIDE`` for header space that no frame would free, with
``s_axis_tready`` low.

The unpacker now owes the packer a transformed frame's header from the
frame's start until a token with ``frame_start`` has gone, and marks the
frame's end token with ``frame_start`` while it is owed. The packer pops the
header on such an end token. Every path on which a transformed frame ends
goes through an end token or a token that already popped the header, so the
rule covers them all.

The bench's truncated run (208 frames) sends the reported pair, tagged cut
frames with 0x8100 and 0x88A8 at eight lengths, a matrix of four flow kinds,
three tag states and four cut points, each followed by a good frame, and 13
rounds of cut frame, recompressed frame and non-eCPRI frame, back to back
and then with ingress gaps and a random egress. On the RTL before the mend
it failed::

  error: frame 1 beat 0: got keep ffffffff last 0 data ...aaaa140026000080feae..., expected ... data ...55551e7726000040feae...
  BENCH FAIL watchdog: no transfer on any port for 20000 clk cycles while waiting for every frame sent to leave the egress (s_axis_tready 0, m_axis_tvalid 0)

After it, the run passes.

Frame boundaries cost the engine cycles
---------------------------------------

For every frame the parser ran its states in series: the flow lookup from
the frame's first beat in its view (3 cycles), the decision, the section
lookup (3 cycles), the check, the push, the end descriptor and then the
skip of the frame's beats at two a cycle, 14 cycles for a frame of one
section of four 16-bit PRBs (226 bytes, 8 beats). The ingress FIFO holds 8
beats, so the next frame's first beat lands only when the unpacker has
taken the first beat of the frame before. A trace of the parser's state and
the unpacker's parts on such frames at 8 lanes showed the unpacker waiting
2 cycles a frame for the next frame's section descriptor.

Each change below was tried on the same frames, 24 of each shape, with the
bench's workload figure printed for them, and kept in turn. The figures are
cycles a PRB at 8 lanes.

.. list-table:: Parser changes at 8 lanes (goal 3.0)
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Change
     - one static section of 4 PRBs
     - one dynamic section of 4 PRBs
     - 2 sections
     - 16 PRBs
   * - release 1.4's parser
     - 3.50
     - 3.26
     - 3.13
     - 3.06
   * - frame decided as its flow entry arrives, last beats skipped from the
       last descriptor
     - 3.50
     - 3.26
     - 3.13
     - 3.06
   * - static section checked and pushed in one cycle after its entry
     - 3.26
     - 3.26
     - 3.00
     - 3.00
   * - flow entries looked up as first beats land, kept in slots
     - 3.11
     - 3.11
     - 3.00
     - 3.00
   * - every width code's size check prepared before the entry, section
       pushed in its entry's cycle
     - 3.00
     - 3.00
     - 3.00
     - 3.00

Two forms of the flow change were dropped on the way. A lookup from the
landing beat only while the parser waited on an empty view gave 3.24. The
slots without a bypass, which issued a request a cycle after the landing
and used an entry a cycle after its arrival, gave 3.50.

The first change alone gave nothing for 8-beat frames, since the parser
was not the only limit: it waited for the frame's beats, and the next
frame's first beat landed too late. What counts is the time from that
landing to the first section descriptor: 3 cycles for the flow lookup, 3
for the section lookup and 1 for the push, with the unpacker taking the
descriptor in the cycle after. The flow lookup now starts as the beat lands,
and the section is checked in its entry's cycle.

The bench's frame_rate run sends nine groups of 16 to 20 back-to-back
frames, each drained before the next and judged on its own with 2 cycles of
allowance. On the RTL before the change it failed::

  frame rate a: 20 frames, 76 PRBs over 266 cycles, 3.5000 cycles a PRB, goal 3.0000 at 8 lanes, fail

After it, every group is 3.0000 and the workload run 2.9996.

12 lanes
--------

``tests/lanes/frame_rate_12.sh`` (``make lanes-rate``) builds the same
bench at 12 lanes. It fails, before and after the change, while the other
eight runs that it makes pass:

.. list-table:: frame_rate at 12 lanes (goal 2.0)
   :header-rows: 1
   :widths: 40 20 20

   * - Group
     - before the repair (e1390d5)
     - repaired RTL (fcb23aa)
   * - a, one static section of four 16-bit PRBs
     - 3.50
     - 2.76
   * - b, one dynamic section
     - 3.24
     - 2.74
   * - c, two sections
     - 3.00
     - 2.50
   * - d, 8 PRBs
     - 2.63
     - 2.25
   * - e, 16 PRBs
     - 2.31
     - 2.13
   * - f, four sections
     - 2.69
     - 2.38
   * - g, four 4-bit PRBs
     - 2.74
     - 2.00
   * - workload run
     - 2.0379
     - 2.0163

At 12 lanes a frame of four 16-bit PRBs is 8 engine cycles. Its first beat
lands when the unpacker has taken the first beat of the frame before, which
leaves fewer cycles than the 9 from that landing to the frame's first part,
and the parser also needs about 10 cycles for such a frame, since its
section lookup, check and skip of 8 beats follow one another. Meeting the
rate needs a deeper ingress FIFO at 12 lanes and a parser that skips more
than two beats a cycle. Neither is done, and the miss stands in
signoff/pending. The block is built at 8 lanes.

12 lanes: the rate met
----------------------

A trace of the parser's state, the ingress FIFO's fill and the unpacker's
parts on frame_rate group a at 12 lanes showed both causes. The next
frame's first beat landed 3 cycles after the first part of the frame
before, 5 cycles before its own first part was due, and 8 cycles pass from
the landing to the first part (3 for the flow lookup, 3 for the section
lookup, the push and the take), so the unpacker waited 3 cycles a frame.
The parser ran STATE_FRAME, STATE_HEAD, three cycles of STATE_WAIT,
STATE_CHECK, STATE_END and three cycles of STATE_SKIP, 10 cycles a frame
once the flow entry was there (11 with the 8-beat FIFO, where it also
waited a cycle for the entry). With four sections a frame (group f) each
section after the first took the parser 9 or 10 cycles: the check, three or
four cycles of moves at two beats, the capture, the request and three
cycles of lookup.

Each change below applies at 12 lanes only, through parameters of fhc_pkg,
and was kept in turn. After each commit yosys (equiv_make, equiv_simple and
equiv_induct on the flattened design) proves the 8-lane fhc_top equal to
the one before, and on b5de637 ``signoff run signoff/fhc.toml --only
lock,design,bench`` gives 3.0000 in every 8-lane frame_rate group and
2.9996 on the workload, as before.

.. list-table:: make lanes-rate, cycles a PRB (goal 2.0)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Change
     - a, b, h, i (one section of four PRBs)
     - c (two sections)
     - d, e (8 and 16 PRBs)
     - f (four sections)
     - workload
   * - repaired RTL (d1b7ca1)
     - 2.74 to 2.76
     - 2.50
     - 2.25, 2.13
     - 2.38
     - 2.0163
   * - ingress FIFO of 16 beats, record FIFO of 64 with 13 kept free
       (f23d69e)
     - 2.50
     - 2.50
     - 2.00
     - 2.375
     - 2.0007
   * - parser view of four beats, up to four popped a cycle (a71e276)
     - 2.00
     - 2.00
     - 2.00
     - 2.00
     - 2.0007
   * - write FIFO of 16 beats, engine held at 8 (e91efe3)
     - 2.00
     - 2.00
     - 2.00
     - 2.00
     - 2.0000
   * - end descriptor from the last section's check (b5de637)
     - 2.00
     - 2.00
     - 2.00
     - 2.00
     - 2.0000

Group g (four 4-bit PRBs) stayed at 2.00 throughout. The deeper ingress
FIFO alone made the 12-lane backpressure run fail::

  error: frame 281 beat 0: got keep ffffffff last 0 data 08004f01009080ff130008000010feae2a60a888...,
         expected keep ffffffff last 0 data 08004f01009080ff130018000010feae2a60a888...
  BENCH FAIL 1 errors

Frame 281 left with a payload size of 8 for 24. Frames of one PRB behind
the stalling egress, one ending every other cycle, had filled the record
FIFO to 33 of its 32 entries, and a record was overwritten. A frame end
that the unpacker issues in cycle t is counted in cycle t+12 and holds the
engine from cycle t+13, while the output buffer kept only 4 records free.
The 12-lane record FIFO holds 64 entries with 13 kept free, and the largest
count over the 12-lane runs is now 55.

With the parser at the engine's pace the workload still lost a cycle (5,388
cycles for 2,693 PRBs). A frame end wrote two beats, the writer waited a
cycle for the bank of the next frame's first beat, and the packer then
wrote a beat in four cycles running, so the write FIFO reached 4 beats and
held the engine. At 12 lanes the write FIFO holds 16 beats and holds the
engine at 8, and its largest fill over the 12-lane runs is 5 beats. The
measured PRBs of the workload now take exactly 2 cycles each (5,386
cycles), so its goal is met with no margin.

The last change gives the parser a cycle in hand. It takes 7 cycles for a
frame of group a and 31 for one of group f, against the engine's 8 and 32,
and in group a it now waits a cycle in STATE_HEAD for the flow entry of a
frame that has just landed, so the ingress at one beat a cycle sets the
pace. A section after a frame's first still takes the parser 8 cycles, as
many as the engine.

A generic Yosys synthesis (``synth`` without the cell library) at 12 lanes
counts 155,774 cells against 96,714 before, with about 6,200 more flops.
The ingress grows from 33,831 to 80,545 cells and the output buffer from
12,349 to 23,708. Each of the four parser view positions is refilled
through a multiplexer over all 16 FIFO entries, though it only ever takes
every fourth one.

The same kind of traffic overflowed the record FIFO at 8 lanes too
(section The record FIFO overflowed behind a stalling egress).

``make function THREADS=4`` on 888210e passes all 5 checks, with 30 of 30
mutants and 20 of 20 in control logic caught, 98.8% of lines (1,757 of
1,779) and 97.3% of branches (747 of 768), all at 8 lanes, where the
12-lane branches of the parser are switched off and not counted. Not run
at 12 lanes: synthesis for ASAP7, timing, placement, mutants, coverage and
a design review of the change.

The record FIFO overflowed behind a stalling egress
---------------------------------------------------

The parser repair lets short frames start faster, and behind a stalling
egress their frame ends came faster than the hold could see them. The
output buffer held the engine once fewer than 4 records were free, but a
frame end that the unpacker issues reaches the output buffer 12 cycles later
at 8 lanes and holds the engine from the 14th cycle, so more frame ends were
on their way than the free records could take. A record was overwritten,
and frames left with another frame's payload size and length.

A probe of 900 frames behind the bench's stalling egress pattern, one in
three an eCPRI frame without sections on a dynamic flow and the others one
section of one BFP PRB, fails on d1b7ca1 at 8 lanes with 1,552 errors. Its
copy for release 1.4's generator gives 920 errors there and passes on
release 1.4's RTL (7dc61b8) with 32 records, since frames started more
slowly there. With the new ``record_into_full`` assertion added to d1b7ca1's
output buffer it stops at the first push into the full FIFO::

  [12604000] %Error: fhc_outbuf.sv:353: Assertion failed in fhc_tb.dut.u_outbuf.record_into_full: 'assert' failed.

A monitor bound into the bench outside the project traced every frame end
from its issue to the output buffer, the header FIFO and the record count.
Over every run and the probe, at both lane counts, a token's frame end takes
exactly 12 cycles from its issue to ``end_valid`` (11 at 12 lanes) and a
pass-through end 2. A transformed frame's header is pushed at least 3
cycles before its first token and taken by the packer exactly 11 cycles
after it (10). The largest number of records that any push found pushed
ahead of it, back to the last cycle without a hold before its issue, was 5.
That is the bound that the specification derives in section Memories: at
most the frames of one full header FIFO and the frame ahead of them can
end while the hold has not yet seen them, and at most 4 on the pass-through
path. A bound from the issue rate alone, one frame end a cycle, would have
needed 14 records free at 8 lanes and a record FIFO of 64 entries to keep
the 22 records that frames written during the drain of a 256-beat frame
need.

The hold now keeps ``HEADER_DEPTH + 1``, 5 records, free at both lane
counts (60113d8), with ``HEADER_DEPTH`` moved into ``fhc_pkg``. This leaves
27 records before the hold at 8 lanes and 59 at 12 lanes, against the 22 and
32 that the specification promises. Only the constant of the record compare
changes, and a generic Yosys synthesis of ``fhc_outbuf`` keeps its 4,062
flops at both lane counts (13,273 to 13,213 cells at 8 lanes, within the
noise of ABC). No register or path is added near the parser, unpacker or
packer.

The backpressure run now ends with 900 frames of the probe's kinds, then 600
one-beat pass-through frames, behind the stalling egress (07fbca2). On
d1b7ca1's RTL with the new vectors it fails::

  fail run/test=backpressure: BENCH FAIL watchdog: no transfer on any port for 20000 clk cycles while waiting for every
  frame sent to leave the egress (s_axis_tready 0, m_axis_tvalid 0), after: error: frame 625 beat 0: ...

.. list-table:: Record FIFO behind a stalling egress
   :header-rows: 1
   :widths: 36 32 32

   * - Run
     - before (d1b7ca1 with 4 free, 0d3ffa8 with 13 at 12 lanes)
     - after (60113d8, 5 free)
   * - probe at 8 lanes
     - BENCH FAIL 1552 errors, 33 of 32 records
     - BENCH PASS, 32 records
   * - backpressure run at 8 lanes
     - BENCH FAIL (watchdog), 33 of 32 records
     - BENCH PASS, 32 records (31 on the pass-through frames)
   * - backpressure run at 12 lanes
     - BENCH PASS, 55 of 64 records
     - BENCH PASS, 63 of 64 records
   * - records found ahead of a push, most
     - 5
     - 5

The largest record counts over the other runs at 8 lanes are 30 in
truncated, 16 in stag, 11 in discards and 9 in workload.

On 07fbca2, ``signoff run signoff/fhc.toml --only lock,design,bench --out
build/signoff/bench8 -j 4`` passes every run, with each frame_rate group at
3.0000 and the workload at 2.9996. ``make lanes-rate`` passes every run at
12 lanes, with each frame_rate group and the workload at 2.0000. ``make
function THREADS=4`` passes all 5 checks, with 30 of 30 mutants and 20 of
20 in control logic caught, 99.1% of lines (1,763 of 1,779) and 97.7% of
branches (750 of 768). ``make model-test lanes-check`` passes.

Not checked: the block was not synthesized for ASAP7 or timed after the
change, and the bound is argued by hand and measured in simulation, not
proved. It holds while a transformed frame's header is taken by the packer
no earlier than one cycle before the frame's end reaches the output buffer,
as both ride the same token pipeline. At 12 lanes the truncated run's
held-egress case, a frame opened on the close of a frame without sections
and then cut, is reached by no round, before the change as after it. The
new backpressure vectors were not run on 7dc61b8, whose bench holds 1,024
frames a run.

Mutants and coverage
--------------------

``signoff run signoff/fhc.toml --only lock,design,bench,mutants,coverage``
on commit be51c38: all 5 passed, with 29 of 30 mutants and 17 of 20 in
control logic caught, 98.6% of lines and 96.9% of branches. Two survivors
pointed at logic that the change had made redundant, the dynamic term of
the section size register's enable and a copy of the frame class test, and
both were removed in 24bedb2. A third, a slot's flow index never stored,
needed a register access to the flow table while frames queue behind it.
The tables run now holds bursts of short frames on 13 flows and releases
them while flow-table accesses take the macro, so that lookups wait in
their slots (26 of 192 groups meet an access, every slot defers at least 4
lookups). That mutant now fails the run. On 19c28be, after the mends and bench
cases of the review below, the same command passes all 5 checks with 30 of
30 and 19 of 20 in control logic caught, 98.8% of lines and 97.3% of
branches. The last survivor holds the frame's decoded fields at every cycle instead of only
as the frame starts. Those fields are read only before the parser's first
pop of a frame, while its view still holds the first beat, so the mutant
changes no output, and no test is written for it.

Review of the change
--------------------

A review of the changed parser, lookup and unpacker found three faults,
each shown by a bench case that failed and passes since e4ef5f2 (design
review rows 35 to 38):

- With the egress held, a section-less frame's header token could close
  that frame in the cycle in which the next frame opened. The next frame
  then owed no header, and when its first PRB was cut its end token popped
  nothing, which left the old fault in place on that path. A frame opened on
  the last token of the frame before now owes its header whatever that token
  carries.
- The summed section size took 9n in 12 bits, so numPrb 0 with a carrier
  count of 456 or more at width codes 3, 7, 11 and 15 was 4,096 bytes short.
  Release 1.4's parser had the same term and discarded such frames. With
  the prepared check the parser pushed a last section and then more
  sections. 9n is now 13 bits wide.
- A frame start did not take its first header when the frame before had
  left one captured, which delayed the first lookup by two cycles after a
  passed or dropped frame.

The truncated run now also sends a cut frame opened on the last token of a
frame without PRBs behind a held egress (five variants, each at three lead
counts, 10 to 94 errors each on the RTL before the mend), and the discards
run sends numPrb 0 sections at carrier counts 455, 456 and 511 at width
codes 3, 7, 11 and 15, static and dynamic (every case at 456 and 511
failed before). A monitor bound into the design outside the project showed
that the held-egress case is reached once a variant, so the run depends on
the engine's hold timing and could stop reaching it without failing.

Trial placements
----------------

Both are ``make place`` and ``make timing`` at 8 threads, with ideal
clocks, against the trial target of -45 ps at SS.

.. list-table:: Trial placements
   :header-rows: 1
   :widths: 16 14 14 56

   * - Run
     - WNS
     - TNS
     - Worst group
   * - rate-place-1 (be51c38)
     - -123.4 ps
     - -74.85 ns
     - section bank read to the descriptor FIFO, 568 endpoints, through
       the 18-bit size compare in the entry's cycle
   * - rate-place-2 (fcb23aa)
     - -84.6 ps
     - -3.75 ns
     - the ``m_axis_tdata`` output (-84.6 ps) and the unpacker's offset
       loop (-78.9 ps, 26 endpoints); the section bank to descriptor FIFO
       path is at -18.0 ps

The first placement put the new paths at the top. The section check
compared 18 bits after the entry's width code had chosen the size, the
head flow slot was read through an 8-way multiplexer into the frame
decision, the parser left ``STATE_HEAD`` on a condition that read its next
state (so the section bank's read data reached the flow slot pointers), and
the first section header went through the byte shifter with its offset
chosen by the tag. The second placement has the size check of every width
code prepared a cycle ahead, the head slot in registers, a plain leave
condition and the first header taken from its two fixed places.
Synthesis gives 79,667 cells against 77,591 for release 1.3, the flow slots
and the prepared checks making most of the difference.

The unpacker's offset loop is unchanged in the RTL, and it met at global
route in release 1.3's runs. Its -78.9 ps here is a path of 14 cells with
two placement buffers. The flow continued from rate-place-2 through the
clock tree: after the tree and its timing repair the worst setup slack was
-12.9 ps and the worst hold slack +7.5 ps (``4_1_cts.log``). Global route
(run rate-grt-2, 686 s) left no overflow at 19.26% usage, and after its
repair the estimate read -2.67 ps of setup and +10.01 ps of hold at SS,
against -1.41 and +10.00 ps at run full-15's global route. The project's
network overflow check passes on it (no GCell over capacity in the network
region or the die).

.. image:: images/congestion_rate.png
   :width: 640
   :alt: global route usage of run rate-grt-2 by layer direction, with the network region outlined

::

  [INFO GRT-0096] Final congestion report:
  Total          5703550       1098748           19.26%             0 /  0 /  0
  worst slack max -2.67
  worst slack min 10.01

Run full-19
-----------

Run full-19 is ``make gds`` and ``make views`` at 8 threads from a clean
clone of d1b7ca1, the repair before the record FIFO fault was found. It
started at 20:06 and reached the views at 21:55: synthesis gave 80,807
cells, global route left no overflow at 19.74% usage with +0.18 ps of setup
and +10.04 ps of hold after its repair, and detailed routing took 1 h 11 min
at 8 threads (peak 35.7 GB) and ended with 0 violations. The ECO stage
found -26.3 ps of setup on 41 endpoints after routing and swapped 655 cells
to SLVT, which left +7.5 ps. Its sign-off hold estimate was +22.5 ps at SS
and +4.1 ps at FF in ``func``.

``signoff run signoff/fhc.toml --only power,ir`` on its block measured
65.2 mW on the workload at SS and a static drop of 1.64% (10.3 mV) on VDD
and 1.90% (12.0 mV) on VSS. The record FIFO fault was found while it
routed, so its views were stopped and it was not signed off. Run full-20
replaced it.

Run full-20
-----------

Run full-20 is ``make gds`` and ``make views`` at 8 threads from a clean
clone of a6b90d1, with HOME empty and the build in the clone's own cache
folder, then ``make views-update`` (committed as 474816a) and ``make signoff
SIGNOFF_ARGS=--record THREADS=8`` in the same clone at a058171, whose flow
inputs equal a6b90d1's.

.. image:: images/final_full20.png
   :width: 640
   :alt: routed layout of run full-20, cells coloured by unit

.. list-table:: Run full-20 by stage (wall time)
   :header-rows: 1
   :widths: 50 50

   * - Stage
     - Time
   * - synthesis to global route
     - 21:57 to 22:28 (31 min); synthesis 2 min, global route 13 min
   * - detailed routing
     - 1 h 7 min at 8 threads, 0 violations, peak 35.4 GB
   * - ECO stage, fill, final report, GDS and views
     - to 23:45; ``make gds`` and ``make views`` took 1 h 48 min
   * - ``signoff run signoff/fhc.toml -j 8 --record``
     - 01:55 to 02:20 (24 min)
   * - project checks
     - to 02:25; exit status 0

Synthesis gave 80,552 cells, against 80,807 for run full-19, since the
12-lane changes elaborate in another order at 8 lanes though their logic is
equal there. After the tree and its repair the estimate read -0.2 ps of
setup and +8.7 ps of hold, and global route left no overflow at 19.46%
usage with -1.31 ps and +10.00 ps after its repair. The ECO stage::

  ECO: routed                       setup WNS   -18.7 ps (30 endpoints), implementation hold WNS   -10.5 ps (1 endpoints)
  ECO: after the SLVT swaps         setup WNS     5.4 ps (0 endpoints), implementation hold WNS   -10.5 ps (1 endpoints)
  ECO: 479 cells swapped to SLVT in all
  ECO: sign-off hold func  at ff: WNS     4.8 ps (0 endpoints below zero), at u_ingress.edge_data[181]$_DFF_P_/D
  ECO: sign-off hold shift at ff: WNS     1.2 ps (0 endpoints below zero), at u_ingress.edge_data[181]$_DFF_P_/D

The one endpoint within the implementation hold margin is on a scan or SRAM
path whose margin sign-off does not have. The sign-off run ended::

  PASS  ir           2 of 2 items passed, 824 s
  PASS  mutants      2 of 2 items passed, 1286 s
  figures: bench_cycles_per_prb=2.9996 bench_lanes=8 synth_cells=80552 die_area_um2=48337 core_area_um2=46441 cell_area_um2=13753 wire_length_um=6.4537e+05 power_mw=65.497 period_ns=0.8888 setup_slack_ns=0.005386 hold_slack_ns=0.00477 timed_endpoints=78332 exceptions=16 excepted_endpoints=340 max_delays_ns=15.889 prb_rate_ratio=0.99987
  SIGNOFF PASS fhc: 29 passed; not applicable: frozen, antenna, levels, faults, record

and the project checks printed::

  PASS scan shift: 16 chains, 17950 scan flops, 0 faults, 0 wrong scan_out cycles, 1319 cycles on verilator, 58 s
  PASS reset x: 1051 clk and 90 pclk cycles checked, 0 unknown samples, 0 cycles off the reset value, s_axis_tready high 260 clk cycles after the release, ID read 46484308 with pslverr 0 in 7 pclk cycles, 30 s
  PASS clock tree ss (SPEF parasitics): clk insertion 346.3 ps (limit 350), skew 55.6 ps (limit 80)
  PASS clock tree ff (SPEF parasitics): clk insertion 253.7 ps (limit 350), skew 42.2 ps (limit 80)
  PASS outline: utilization 46.63%, aspect ratio 1.6000
  PASS vt share: SLVT is 4.09% of the cells (limit 25%)
  PASS network overflow: no GCell over capacity in the network region, 0 in the whole die
  PASS liberty ss: setup and hold of 700 ports from the models within +0.5 and -5.0 ps of the flat block
  PASS liberty ff: setup and hold of 700 ports from the models within +0.5 and -5.0 ps of the flat block

with reset-x on the synthesized netlist passing as well (13 s).

.. list-table:: Release 1.4's block (run full-18) and run full-20
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - full-18
     - full-20
   * - synthesized cells
     - 77,291
     - 80,552
   * - cell area
     - 13,309 um2
     - 13,753 um2
   * - setup at SS, hold at FF
     - +5.9 ps, +4.1 ps
     - +5.4 ps, +4.8 ps
   * - clk insertion and skew at SS
     - 339.0 ps, 50.4 ps
     - 346.3 ps, 55.6 ps
   * - utilization
     - 45.68%
     - 46.63%
   * - power at the workload
     - 67.0 mW (TT)
     - 65.5 mW (SS)
   * - static drop, VDD and VSS
     - 1.96% and 1.50% (TT, 0.7 V)
     - 1.92% and 2.46% (SS, 0.63 V)

At SS the worst drop lies on VSS, at a leaf buffer of the clock tree
(``clock_tree_1_3_1_leaf_2`` at 260.4, 50.2 um), as in run full-19, and
leaves 3.4 mV of the 18.9 mV to the chip's grid on VSS and 6.8 mV on VDD.
The clock insertion at SS is 3.7 ps under its limit of 350 ps.

Release run
-----------

The release run is ``signoff run signoff/fhc.toml --release -j 6 --out
build/signoff/release`` in the same clone at a058171, on run full-20's
build, started at 02:23 once the record run had written
``runs/signoff.csv``. It ran for 31 min, exited with status 0 and ended::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fhc: 30 passed; not applicable: frozen, antenna, levels, faults

with the figures line of the record run. The clone's tree was clean after
both runs. Release 1.5 is therefore commit a058171 with run full-20's
build.

Not run or left
---------------

- No rebuild from a clean clone of a058171 itself was run. Run full-20
  built a6b90d1, whose flow inputs are a058171's.
- The Integration Notes' tables other than Supply drop still give run
  full-15's figures (release 1.3's block), and were not measured again on
  run full-20.
- The bound of 5 records in flight is argued by hand from the RTL and
  measured in simulation, not proved. A reading of the RTL changes from
  d1b7ca1 to a6b90d1 against the bound and at 12 lanes, with 117 random
  probe runs of short frames and 37 boundary runs at 12 lanes, found no
  fault. It noted that the header FIFO's pointers and count in fhc_parser
  have widths fixed for 4 entries, while ``HEADER_DEPTH`` in fhc_pkg also
  sets the record hold, so another depth would need those widths changed.
- At 12 lanes the block was not synthesized for ASAP7, timed, placed or
  mutated, and the workload meets its rate with no margin.
