First full pass to GDS
======================

Two runs took the block past placement this time. The first (full-1) stitched
the scan chains and built the clock tree with the SRAMs on the register tree,
and was stopped in detailed routing when a check found a clock gate without
a clock. The second (full-2) added clock gate cloning and the unpacker offset
reset, went to GDS, and is the database of the whole sign-off run below. One
more run (cts-gates) tried gate cloning on full-1's placement at the clock
tree stage only.

Scan
----

``flow/scan_stitch.tcl`` runs after global placement. It found 17,681 scan
flops, 17,586 on ``clk`` and 95 on ``pclk``, and stitched fifteen chains of
1,172 or 1,173 flops and chain 15 of the 95 APB flops::

    scan chain 0: 1172 flops on clk
    ...
    scan chain 14: 1173 flops on clk
    scan chain 15: 95 flops on pclk

The floorplan check now traces the chains in the placed database. It was
seen to fail on the unstitched placement of run place-final ("chain 14
breaks after 0 flops: 0 scan loads", 33 faults) and on a copy whose chain 15
ends on ``u_apb_reset_sync.first_stage`` ("chain 15 ends on synchronizer
stage"), and passes on full-1 and full-2.

Clock tree
----------

full-1 built the tree with LVT buffers, clock wires estimated on M5, and the
seven SRAM clock pins moved off the macro tree onto copies of their nearest
leaf buffers. Timing repair after the SDC was read again stopped at a worst
setup slack of -77 ps, all of it on clock gate enables::

    final |  19 |  555 |  98 |  4 | 30 | +0.1% | -77.164 | ... | u_ingress.window\[0\].entry\[1\].u_beat_gate.u_icg/ENA
    [INFO RSZ-0032] Inserted 7039 hold buffers.

The gates drove up to 300 flops each, so the tree builder gave each a subtree
of two or three levels and clocked the gate about 270 ps ahead of the flops
that launch its enable. The scan shift check then found 258 flops of
``u_ingress.entry[6]`` with no clock: that gate's clock pin had lost its net
in the clock tree step, which neither the stage nor the router reported.
full-1 was stopped in detailed routing, and ``flow/cts_post.tcl`` now fails
the stage when any clock pin loses its net.

``flow/clock_gates.tcl`` splits each of the 196 gates into LVT copies of at
most 12 flops grouped by location (1,153 copies), and the tree is built on the
two root nets only, so each copy is a leaf. On full-1's placement (cts-gates):

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - full-1
     - cts-gates
     - full-2
   * - setup WNS after setup repair, ps
     - -77.2
     - -16.2
     - -75.6
   * - hold buffers
     - 7,039
     - 2,166
     - 3,655
   * - setup WNS after hold repair, ps
     - -77.4
     - -35.0
     - -75.5

full-2 differs from cts-gates by the reset on the unpacker offset copies,
which a four-state simulation of the netlist called for (below), and by the
new placement that it brings. Its worst paths are again gate enables, now of
the copies (``u_packer.u_first_beat_gate.u_icg_clone_20/ENA``).

Insertion delay is still far from the plan. On the cts-gates database at SS
with placement parasitics, a flop on an ungated leaf sees::

    49.9   clk (in)                      driving cell BUFx2 of the port budget
    38.6   wire18097 (BUFx6f_L)          the tree builder's buffers on the
    41.6   wire18096 (BUFx6f_L)          wire from the pin to the tree's root
    40.1   clkbuf_regs_0_ (BUFx24_L)
    ...    four H-tree levels, 26 to 32 ps each
   117.9   clkbuf_leaf_20_clk_regs       leaf buffer, most of it the wire from a
                                         branch buffer that drives 20 leaves
   409.1   at the flop's clock pin

The trunk costs 170 ps before the tree starts, and the last branch level
drives 13 to 20 leaf buffers over a wide area (65 fF). The measured figures
of full-2 are in the sign-off table.

Routing
-------

Global routing of full-2 ended with no overflow (24.21% of the resources)::

    Total          4908191       1188269           24.21%             0 /  0 /  0

Repair at global route left -81.4 ps of setup on a gate copy's enable and 93
more hold buffers. The congestion map is ``runs/images/congestion.png``. Its
horizontal layers are full under the logic, and its vertical layers show a
stripe every 4 um: the supply via stacks from M2 to M9 at every M9 strap block
the tracks of M3 to M7 there. No GCell of the network region is over
capacity (``make check-network-overflow``).

Detailed routing
----------------

Detailed routing of full-2 ended its first pass after 52 minutes with 107,980
markers and 36 GB of memory, most of them on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4 ...     M7
    EOL                  0   1556      0   1696      0    293 ...    520
    Metal Spacing      807    755      0   7116      0    206 ...   1610
    Recheck             44  21211      0  11992      0   1917 ...     13
    Short                0   3129    123  29711     62    306 ...    475
    eolKeepOut           0   8322      0   1035      0   1190 ...      6

The second pass had 68,095 markers at 70% of its way when the run was
stopped, so full-2 has no routed database, no GDS and no extraction.
The supply grid explains much of it. Each M2 rail reaches each M9 strap by a
via stack as wide as the strap (14 cuts, 1.5 um), and there are 8,292 of
them a net, one at every rail::

    8292 VIA23_1_14_114_114 1.51x0.028
    8292 VIA34_1_14_114_114 1.522x0.034
    9384 wire M5 1.506x0.054

Under every strap the vertical tracks of M3, M5 and M7 are cut every 0.54 um,
so 3.2 um of every 8 um carry no vertical wire, which the congestion map shows
as stripes. ``flow/pdn.tcl`` now holds each stack to two cuts across (0.14 to
0.17 um), and ``flow/global_route_pre.tcl`` keeps half of M2 and 40% of M3
free for pin access. Run full-3 took both from the floorplan to global route
on the same netlist (the synthesized netlist is byte-identical to full-2's):

.. list-table::
   :header-rows: 1

   * - Global route
     - full-2
     - full-3
   * - routing resources (GCell tracks, M2 to M7)
     - 4,908,191
     - 5,358,017
   * - usage
     - 24.21%
     - 20.78%
   * - overflow
     - 0
     - 0
   * - setup WNS after the tree, ps
     - -75.5
     - -26.8
   * - setup WNS after repair at global route, ps
     - -81.4 (gate copy enables)
     - -46.4 (one endpoint, ``scan_out[14]``)
   * - hold buffers, tree and global route
     - 3,655 and 93
     - 3,604 and 807
   * - utilization
     - 48.00%
     - 47.98%

The vertical panel of ``runs/images/congestion_full3.png`` has lost the
stripes. full-3's one failing endpoint is the functional budget of a scan
output: chain 14 ends in the south-east, and its port lies in the south-west
corner, 250 um away, under the stream's 445 ps output delay. full-3 was not
routed in detail.

Sign-off
--------

No whole ``signoff run`` took place, because no GDS was built. The checks
that need no routing were run on full-2's database after the clock tree
(``4_1_cts.odb``) through a copy of ``signoff/fhc.toml`` that differs only in
its two file paths:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on full-2 after the tree
   * - structure
     - pass, 7 of 7 (``m_axis_tkeep[0]`` listed as a constant output)
   * - equiv
     - pass, 6 of 6, with ``scan_en`` = 0
   * - gatesim
     - pass, all 8 bench runs on the synthesized and the post-tree netlist,
       from three random starts and from all ones
   * - crossings
     - failed once on ``u_apb.apb_prdata[29]`` (pclk) reaching
       ``scan_out[15]``, timed against clk; passes 5 of 5 since the
       functional SDC times chain 15's ports on pclk
   * - rtl
     - fail: 618 of 17,991 registers' next states differ from the RTL
       (``lane[*].u_lane.nb``, ``u_packer.first_beat``, ``second_beat`` and
       window slices, ``u_regs.response_rdata``,
       ``u_exponent.running_maximum`` and others); outputs, clocks, resets
       and macro inputs are proved equal. Not diagnosed yet.
   * - placement, macros, size
     - pass
   * - grid
     - fail on 7,438 supply pins of the cells that the tree and its repair
       added, which the flow connects only at its final stage
   * - sdc, constrained, exceptions, power
     - not judged: they need extracted parasitics

The bench, coverage (98.4% of lines, 96.7% of branches) and mutants pass on
the RTL with the offset reset (``make function``).

Own checks
----------

The project's checks were run on full-2's global-route database, with
placement parasitics where they need parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on full-2 at global route
   * - check-clock-tree-ss
     - fail: late insertion 410.9 to 610.4 ps, skew 199.4 ps (late) and
       152.3 ps (early), 17,593 sinks with the 7 SRAM pins
   * - check-clock-tree-ff
     - fail: late insertion up to 460.2 ps, skew 190.3 ps
   * - check-outline
     - fail: utilization 48.00%, 1.6029 : 1
   * - check-vt-share
     - pass: SLVT 0%, LVT 16.67% of 81,335 cells
   * - check-network-overflow
     - pass: no GCell over capacity in the region or the die
   * - check-scan-shift
     - pass on the netlist written from the global-route database: 16
       chains, 17,681 flops, 1,349 gates, no fault, no wrong ``scan_out``
       cycle in 1,301 shift cycles (Verilator, 131 s)
   * - check-reset-x
     - pass on the same netlist and on the synthesized one: no unknown
       sample, ``s_axis_tready`` high 260 clk cycles after the release, ID
       0x46484308 read in 7 pclk cycles

The clock figures use the platform's clock wire resistance (51 ohm/um), so
they read higher than a routed tree will; the latest sinks are the egress
skid registers in the north-east corner. Utilization rose from 45.5% at
placement to 48.0%: the 1,153 clock gate copies, 3,748 hold buffers and the
repair at both stages came after the core was sized.

Each check was seen to fail on a bad input: the scan shift check on a chain
file with two flops swapped and on the netlist of full-1 after its tree (258
unclocked flops, 453 wrong cycles), and ``tests/scan/run.sh`` on seven broken
synthetic cases; the reset check on the synthesized netlist without the offset
reset (``s_axis_tready`` unknown from 550.6 ns); the clock tree check on the
stock tree of run cts-stock (insertion 798.1 ps); the outline check at
47.85% and at a ratio of 1.0005; the Vt check on a copy with 30% SLVT; and the
overflow check on a trial route with one GCell over capacity in the region.

What failed or went unchecked
-----------------------------

- No GDS, so no whole sign-off run, no ``runs/signoff.csv`` and no routing,
  antenna, power, IR drop, DRC, LVS, corner or slack judgement.
- Setup at global route is -81.4 ps (SS, global-route parasitics), on clock
  gate copy enables. Hold is +3.8 ps after 3,748 hold buffers.
- Insertion and skew are far over 350 ps and 80 ps; the trunk takes about
  170 ps before the tree's root and the last branch level drives up to 20
  leaves.
- The rtl check's 618 differing registers are not explained.
- The clock trunk's layers are the router's choice among M4 to M7, not M6 and
  M7 as planned.
- full-1 lost a clock gate's clock pin in its tree step; the cause in the tool
  was not found, and the stage now checks every clock pin.
- The narrow via stacks of full-3 are judged at global route only; neither
  detailed routing nor the static drop has been run on them.
- The functional budgets of the scan ports are the stream's, which the
  south-west scan ports cannot meet from the east chains (``scan_out[14]``,
  -46.4 ps in full-3).
