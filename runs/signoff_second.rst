Second whole sign-off run
=========================

Runs full-9 and full-10 took main's flow after run full-4 (run record First
whole sign-off run) to GDS and through the whole ``signoff run`` in both
modes, by ``make signoff SIGNOFF_ARGS=--record`` at 8 threads in a clone of
main with its own build folder. full-9 started from a clean clone of 450a132.
Its stages through detailed routing are those of that commit; the clone was
brought to 0322a9d, which adds the ECO stage and changes no input of an
earlier stage, before the fill stage began. full-10 is full-9's routed
database (``5_2_route.odb``, not rebuilt) with the ECO stage of 4df6122 and
every stage after it, and the pending list of 4bd9759. Its figures are in
``runs/signoff.csv``.

.. list-table:: Runs of this record
   :header-rows: 1
   :widths: 12 16 72

   * - Run
     - Commit
     - What it was and how far it went
   * - full-9
     - 450a132, 0322a9d from the fill stage
     - synthesis that keeps register names, the grid without the M8 mesh,
       the scripted ``clk`` tree, the first ECO stage; GDS, whole sign-off
       run and every project check
   * - full-10
     - 4df6122 from the fill stage, pending list 4bd9759
     - full-9's routed database with the ECO extracting in a session of its
       own and mending slew; GDS, whole sign-off run and every project check
   * - eco-4, eco-9
     - trials of the ECO stage
     - the stage alone on copies of full-4's and full-9's routed databases
       (below)

full-9 from synthesis to detailed routing
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Stage
     - full-9
   * - synthesis
     - 77,591 cells (68,751 logic, 17,613 registers)
   * - clock tree and repair
     - setup -0.5 ps, hold +9.3 ps with placement parasitics (751 hold
       buffers, 131 setup buffers, 210 resized)
   * - global route
     - no overflow, 19.22% of the routing resources used; after repair
       setup +0.003 ps, hold +10.0 ps (333 hold buffers, 65 setup buffers);
       congestion map ``runs/images/congestion_full9.png``
   * - detailed route
     - 31,182, 3,705, 2,517, 80, 19, 7 and 0 markers after its passes,
       1 h 49 min, peak 34.1 GB
   * - placed cells
     - 79,221 cells, 6,149 taps and 7 SRAMs; utilization 45.60% of the
       272.592 x 170.370 um core

In the congestion map the horizontal layers (M2, M4, M6) are at capacity
over most of the western two thirds of the core and between the SRAMs in the
south-east, and the vertical layers (M3, M5, M7) mostly at 70 to 100%; no
GCell is over capacity (54,507 GCells full, the worst at 100%).

The ECO stage
-------------

The ECO stage (``flow/eco.tcl``, section ECO after routing of the
specification) repairs on extracted parasitics, ahead of fill. Trials:

- eco-4, on full-4's routed database: the extraction read setup -28.3 ps
  and hold -6.1 ps, as full-4's sign-off did (-28.3 and -6.0 ps). One pass
  of 25 delay cells took hold to -1.6 ps (the stage now repeats passes). Its
  incremental detailed route was stopped at 10% of its first pass (0
  markers, 5.5 minutes, 26 GB at 4 threads) to leave the memory to full-9's
  route, so that route has not run to its end.
- full-9's ECO: setup -35.4 ps at SS on 30 endpoints and hold +0.6 ps at
  FF after routing; 374 cells on the 46 paths within 5 ps took their SLVT
  twins, one was swapped back for hold, and setup read +5.6 ps. No endpoint
  failed hold, so no cell was added and nothing was routed again.
- eco-9, the stage of 4df6122 on a copy of full-9's routed database: one
  driver swap cleared the 15 pins over their slew limit, the setup swaps
  gave the same +5.6 ps, and the DEF written from the stage's database has
  the same wiring as the routed database for all 80,280 nets.

Sign-off run of full-9
----------------------

The verdict was ``SIGNOFF FAIL``. rtl, slack and clocks failed only because
their pending rows had nothing left to fail under; the design passed them.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Check
     - full-9
   * - slack
     - pass: setup +5.6 ps at SS (``u_ingress.window[0].offset_copy[0]`` to
       ``u_unpacker.stage_one_bits[7]``), hold +0.6 ps at FF (the address of
       ``u_lookup.u_section_ram1``); shift +754.5 ps setup
   * - clocks
     - pass: port register skew 36.0 ps at SS (limit 44.4 ps), clock pin
       slew 30.6 ps at TT (limit 60 ps)
   * - rtl
     - pass (63 of 54,985 compare points on 20,000 random cycles)
   * - ir
     - pass: 2.35% (16.4 mV) on VSS, 1.99% on VDD, fed over the 34 M9 pin
       shapes of each net
   * - power
     - 65.3 mW at the workload (38.7 mW of it the SRAMs' stated figures,
       14.2 mW the clock)
   * - electrical
     - fail: 15 pins of one 42-pin net at up to 334.8 ps against the 320 ps
       slew limit at SS (driver ``place15999``, a BUFx5)
   * - routing
     - open: corner spacing on M2 to M6 (794, 6,326, 2,299, 546, 16) and a
       few end-of-line markers; the check notes that no wire has a patch
   * - drc
     - open: V1.M2.EN.2 30,361, M3.S.6 2,203, M2.S.6 357, V1.S.3 42, M2.S.2
       2, and 14 shapes of the database missing from the GDS; none of the
       five M8 mesh rules of full-4
   * - lvs
     - open: the same 14 shapes; no short

The routing, drc and lvs failures have one cause. The ECO extracted the
routed database in the session that made its edits and wrote that database back. OpenRCX
reorders every wire of the database that it extracts into connected paths,
and the reordered wires lost the router's patch rectangles: the DEF written
from full-9's routed database has no stacked V1/V2 via, the one written after
the ECO 29,395, each without its M2 patch. The 14 missing shapes are ends of
reordered wires that continue with a stub of 3 nm and no extension, which
the GDS drew 6 nm shorter than the database. Since 4df6122 the ECO extracts
in a session of its own (eco-9 above).

The project's checks on full-9:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - check-scan-shift
     - pass: 16 chains, 17,589 flops, no fault, 1,295 shift cycles
   * - check-reset-x, check-reset-x-synth
     - pass on the final and the synthesized netlist
   * - check-clock-tree-ss
     - fail: insertion 263.7 to 353.5 ps, skew 89.7 ps (extracted); latest
       sinks ``u_outbuf.allocate_pointer`` and ``u_egress.read_pointer``,
       earliest ``u_parser.header_follow_copy``
   * - check-clock-tree-ff
     - pass: insertion up to 264.0 ps, skew 79.9 ps
   * - check-outline
     - pass: 45.60%, 1.6000 : 1
   * - check-vt-share
     - pass: SLVT 3.95% of the cells
   * - check-network-overflow
     - pass: no GCell over capacity in the region or the die

Sign-off run of full-10
-----------------------

The verdict was ``SIGNOFF PASS``: 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record did not apply (the kit has no antenna
rules, no view is rebuilt or frozen, no hardened block, no fault listed,
record writes ``runs/signoff.csv``). The pending list held only the
project's own clock insertion row.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Check
     - full-10
   * - slack
     - setup +5.6 ps at SS, hold +0.6 ps at FF (func and shift); the same
       paths as full-9, since no wire changed
   * - electrical
     - worst slew 309.7 ps at SS against 320 ps, worst capacitance 14.3 fF
       against 23.0 fF
   * - clocks
     - port register skew 36.0 ps at SS (limit 44.4 ps), clock pin slew
       30.6 ps at TT (limit 60 ps)
   * - routing
     - no open, short or rule violation on 80,280 signal nets; 641,316 um of
       wire, 989,802 vias
   * - drc
     - no marker of a judged rule in the 101 of 504 windows that the deck ran
       on; every database shape is in the GDS
   * - lvs
     - no open or short (the GDS traced to the cells' pins; the kit has no
       LVS deck)
   * - ir
     - 2.35% (16.4 mV) on VSS at ``clock_tree_2_5``, 1.99% (13.9 mV) on VDD,
       fed over the 34 M9 pin shapes of each net
   * - power
     - 65.3 mW at the workload at TT: 38.7 mW the SRAMs' stated figures,
       14.2 mW the clock, 1.05 mW leakage

.. list-table:: Worst paths by class at sign-off (full-10)
   :header-rows: 1
   :widths: 20 50 15 15

   * - Class
     - Path
     - Mode, corner
     - Slack, ps
   * - core register to register
     - ``u_ingress.window[0].offset_copy[0].value[1]`` to
       ``u_unpacker.stage_one_bits[7]``
     - func SS setup
     - +5.6
   * - packer window
     - ``u_packer.one_frame_start_copy[3]`` to
       ``u_packer.window_slice[3].window[0]``
     - func SS setup
     - +5.7
   * - clock gate enable
     - ``u_parser.dynamic_q`` to
       ``u_ingress.window[1].entry[0].u_beat_gate.u_icg_clone_45``
     - func SS setup
     - +6.5
   * - egress input port
     - ``m_axis_tready`` to ``u_egress.u_output_gate.u_icg_clone_2``
     - func FF setup
     - +255.8
   * - reset input
     - ``rst_n`` to ``u_core_reset_sync.first_stage``
     - func SS setup
     - +511.5
   * - APB domain
     - ``apb_penable`` to ``u_apb.enable_seen``
     - func SS setup
     - +5,754.5
   * - SRAM address
     - ``u_lookup.u_section_ram1.addr_q[7]`` to the SRAM's ``addr_in[7]``
     - func and shift FF hold
     - +0.6
   * - core register to register
     - ``u_parser.offset_q[15]`` to ``u_parser.offset_q[5]``
     - func FF hold
     - +2.3
   * - scan shift
     - ``u_ingress.window[0].entry[0].held_beat[23]`` to
       ``u_ingress.window[0].entry[2].held_beat[23]`` (SI)
     - func and shift SS hold
     - +21.7
   * - scan input port
     - ``scan_in[4]`` to ``lane[5].u_lane.hold[5].stage_value[1]``
     - func SS hold
     - +31.2
   * - APB input port
     - ``apb_pwdata[30]`` to ``u_apb.req_wdata[30]``
     - func FF hold
     - +9.0

The SRAMs have a typical view only, so paths through them, their power and
the drop are estimates (the command's own note). The rtl check proves 54,922
of 54,985 compare points and rests the other 63 (``u_exponent.lanes_token``)
on 20,000 random cycles.

The routed layout is ``runs/images/final_full10.png`` (cells coloured by
unit, SRAMs grey, pins yellow).

The project's checks on full-10, run by ``make signoff`` after the command:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - check-scan-shift
     - pass: 16 chains, 17,589 flops, no fault, 1,295 shift cycles (81 s)
   * - check-reset-x, check-reset-x-synth
     - pass on the final and the synthesized netlist
   * - check-clock-tree-ss
     - fail: insertion 263.7 to 353.5 ps, skew 89.7 ps; early insertion
       226.8 to 303.2 ps (extracted)
   * - check-clock-tree-ff
     - pass: insertion up to 264.0 ps, skew 79.9 ps
   * - check-outline
     - pass: 45.60%, 1.6000 : 1
   * - check-vt-share
     - pass: SLVT 3.95% of the cells
   * - check-network-overflow
     - pass: no GCell over capacity in the region or the die

``make signoff`` therefore ended with status 2, on check-clock-tree-ss,
which stands in ``signoff/pending``.

Noticed and left
----------------

- SS insertion is 3.5 ps over 350 ps and skew 9.7 ps over 80 ps. The latest
  sinks are the output buffer's allocate pointer and the egress read
  pointer, the earliest a parser header copy; the branches that carry them
  were not analysed further. FF skew (79.9 ps) is 0.1 ps inside its limit.
- Hold at FF is +0.6 ps at ``u_lookup.u_section_ram1``'s address, whose
  50 ps hold requirement comes from the SRAMs' typical-only model.
- The ECO's routed repair (delay cells and the incremental route) has not
  run to its end on this block: full-9 needed no delay cell, and eco-4 was
  stopped at 10% of its first routing pass.
- full-10 reuses full-9's routed database; a clean build of 4df6122 has not
  been run.
- The drc deck ran on 101 of the die's 504 windows, as the command chooses;
  60,579 markers in 14 rules that stock blocks break too were not judged.
- 374 cells are SLVT after the setup swaps; leakage at TT is 1.05 mW of the
  65.3 mW.
- The clock trunk and branches route on M5 to M7, not on M6 and M7 as
  planned (the specification says why).
- Mutant survivors 90 and 107 remain (run record First whole sign-off run).
