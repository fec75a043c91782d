First synthesis and the lane count
==================================

The whole RTL was synthesized by the flow (Yosys with ``read_slang``, ABC with
the speed script, RVT and LVT cells at SS, flops mapped to DFFHQNx1) at both
lane counts that ``fhc_pkg`` accepts. Macros (7,725 um2) are left out of the
cell area below.

.. list-table::
   :header-rows: 1

   * - Run
     - LANES
     - Cells
     - Flops
     - Buffers and inverters
     - Cell area (um2)
   * - trial-synth-12
     - 12
     - 83,010
     - 16,428
     - 17,342
     - 10,799
   * - trial-synth-8
     - 8
     - 76,543
     - 15,857
     - 16,248
     - 10,053

Both counts are far above the plan's estimate of 45,000 synthesized cells.
The flops are about twice the plan's figure. The ingress FIFO is read through
five 280-bit views of eight entries, the output buffer's write FIFO holds
eight beats and its record FIFO 32 frames, and the parser's descriptor and
header queues hold 1,744 flops. ASAP7's flops have only an inverted output,
so about one inverter comes with each flop.

``LANES`` was set to 8, which comes nearer the planned 50,000 placed cells.
It also suits the parser, which takes 9 to 10 cycles for a static section of
four 16-bit PRBs (unit test of the parser), against 12 engine cycles at 8
lanes and 8 at 12 lanes.

The elaboration check (``tests/elaboration/check_lanes.sh``) passes at 8 and
12 and stops at 24, 16 and 6. With the package's guard removed in a scratch
copy it failed on those three counts, as it should.

What was not done: no count with the flow's area script, and no attempt to
shrink the FIFOs, which would change the throughput analysis.
