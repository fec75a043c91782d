Closure
=======

This record covers the work after run full-10 on the misses that remained:
clock insertion and skew, setup after a new tree, hold at FF at the SRAM
inputs, the ECO stage's delay cells, the mutant survivors and the network
overflow region. Run full-11, ``make signoff SIGNOFF_ARGS=--record`` at 8
threads from a clean clone of 22dfc15 (4 h 13 min, detailed routing 2 h 2 min
at 34.2 GB), missed on one branch of the ``clk`` tree. The record ends with
run full-13, the same command from a clean clone of e1ebfe3 with that
branch fixed, which started at 01:58 and ended at 06:03 (4 h 5 min,
detailed routing 1 h 53 min at 35.0 GB), and with sign-off runs on that
build, and then with run full-14 from a clean clone of e9a01e8, whose
upper clock tree nets are routed at double spacing, and a sign-off run on
its build. Every figure at SS and FF below is on extracted parasitics
unless it says otherwise.

.. list-table:: Runs of this record
   :header-rows: 1
   :widths: 14 18 68

   * - Run
     - Commit
     - What it was and how far it went
   * - tree trial 1
     - bb801db, leaves by count
     - CTS and global route from full-9's placement, H-tree
   * - tree trial 2
     - bb801db with a balance step and the SRAM hold guard
     - CTS and global route from full-9's placement
   * - full-11
     - 22dfc15
     - clean clone, synthesis to GDS, views, whole sign-off run and every
       project check
   * - release
     - 9c815e7 (full-11's build, with its views committed)
     - ``signoff run signoff/fhc.toml --release``
   * - full-12
     - 5224a62
     - clean clone, stopped after global routing to judge the moved tree
   * - full-13
     - e1ebfe3
     - clean clone, synthesis to GDS, views, whole sign-off run and every
       project check
   * - full-13 sign-off
     - 0c2a317 (full-13's build, with its views and pending list
       committed)
     - ``signoff run signoff/fhc.toml --record`` and ``--release``
   * - full-14, first start
     - cd28f97, double width and spacing on 22 upper tree nets
     - clean clone, stopped in placement when the review of the rule
       came back (section Clock wire spacing)
   * - full-14
     - e9a01e8, double spacing on 72 tree nets
     - clean clone, synthesis to GDS and views; its signoff step was
       stopped and its project checks run with ``make -k own-checks``
   * - full-14 sign-off
     - 9a20d7d (full-14's build, with its views and pending list
       committed)
     - ``signoff run signoff/fhc.toml --record``

Clock insertion and skew
------------------------

Run full-10's ``check-clock-tree-ss`` failed::

   clk late insertion   min  263.7  mean  292.4  max  353.5 ps
   clk skew  late 89.7 ps  early 76.4 ps
   FAIL clock tree ss (SPEF parasitics): clk insertion 353.5 ps is over 350 ps; clk skew 89.7 ps is over 80 ps

``make clock-levels`` (``scripts/clock_levels.tcl``) gives the late arrival
at the output of every tree cell by depth from the port. On full-10 at SS,
the spread opens at the second tree level and grows at every level after
it:

.. list-table:: full-10's tree at SS, extracted (ps, late arrival at the cell outputs)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Depth (cells)
     - SS min
     - SS max
     - FF min
     - FF max
   * - trunk, 2 stages
     - 36.3, 71.1
     -
     - 21.3, 47.3
     -
   * - top
     - 111.6
     -
     - 76.7
     -
   * - first level (4)
     - 168.7
     - 176.6
     - 119.1
     - 126.1
   * - second level (32)
     - 209.3
     - 260.2
     - 147.4
     - 195.9
   * - last level (256)
     - 241.6
     - 297.9
     - 169.8
     - 222.9
   * - drivers (2,463)
     - 263.5
     - 351.8
     - 183.8
     - 262.2

All of the late sinks hang from the south-east first-level buffer
(``clock_tree_2``, 270.9 to 353.5 ps at SS, the other three quarters end by
310.9 ps). Its path to ``u_outbuf.allocate_pointer[4]`` runs from
(193.0, 38.5) north to (193.6, 54.1), east to (228.9, 63.3) and back west
to the driver at (192.7, 64.9), 104 um for a sink 21 um from the first-level
buffer. The groups were of equal count, so in the sparse channels between the
output buffer macros a last-level group spread over up to 75 um, and its
buffer's net (139 um, 30 fF) took 34.9 ps from the buffer's output to the
far driver's input, against 1 ps in the dense parser region, where the
earliest sink is (263.7 ps).

The fix is an H-tree over the core (bb801db, specification section Tree):
every node at the centre of its box, four quarters at each of three levels,
64 boxes of 34 x 21 um, and in each box leaf buffers of at most 24 fF of
load. A trial from full-9's placement with leaves split by count gave
323.8 to 385.1 ps at global route on the router's estimate, against 300.9 to
386.6 ps for full-9's own tree on the same estimate (full-9 then signed off
at 263.7 to 353.5 ps, so the estimate reads about 34 ps late and the skew
about the same): skew fell from 85.7 to 61.3 ps and the insertion stayed.
Its latest sinks were the ingress FIFO's gate copies, whose leaf nets of ten
2.2 fF clock pins were the heaviest, hence the split by load.

A balance step was also tried, which gave early leaves a weaker buffer of the
same input capacitance. It was taken out before any run: it judged each
buffer by the timer's arrival after a swap without estimating the
parasitics again, and a swap made the timer lose the wire of the swapped
cell's net, so each swapped stage read about 30 ps fast (the top buffer
read 115.4 ps after a swap and 144.4 ps once re-estimated, against
149.7 ps for the original cell).

The H-tree in run full-11
~~~~~~~~~~~~~~~~~~~~~~~~~

Run full-11 built the H-tree with leaves split by load from a clean clone of
22dfc15. Three of its four quarters ended within 293.8 to 345.6 ps at SS,
extracted, but the south-east quarter reached 387.2 ps, so the tree missed
both limits again (``check-clock-tree-ss``: 293.8 to 387.2 ps, skew 93.4 ps;
``check-clock-tree-ff``: 210.5 to 292.4 ps, skew 81.9 ps):

.. list-table:: full-11's tree, extracted (ps, late arrival at the cell outputs)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Depth (cells)
     - SS min
     - SS max
     - FF min
     - FF max
   * - trunk, 2 stages
     - 36.4, 72.7
     -
     - 21.3, 48.7
     -
   * - top
     - 120.4
     -
     - 84.5
     -
   * - first quarter level (4)
     - 177.5
     - 184.1
     - 128.6
     - 133.8
   * - second quarter level (15)
     - 211.4
     - 284.4
     - 153.5
     - 220.0
   * - box buffers (50)
     - 240.0
     - 319.5
     - 174.1
     - 245.0
   * - leaf buffers (326)
     - 267.8
     - 351.5
     - 193.6
     - 268.1
   * - drivers (2,463)
     - 293.6
     - 385.8
     - 210.2
     - 290.4

.. list-table:: full-11's sinks by quarter at SS (ps)
   :header-rows: 1
   :widths: 30 25 15 30

   * - First-level buffer
     - Place (um)
     - Sinks
     - Arrival
   * - ``clock_tree_0``, south-west
     - (70.2, 45.0)
     - 4,055
     - 293.9 to 327.4
   * - ``clock_tree_1``, south-east
     - (193.6, 45.0)
     - 4,296
     - 295.7 to 387.2
   * - ``clock_tree_2``, north-west
     - (70.2, 130.0)
     - 5,049
     - 296.4 to 345.6
   * - ``clock_tree_3``, north-east
     - (206.5, 130.0)
     - 4,103
     - 293.8 to 326.0

The latest sink's path shows where the time goes::

   clock_tree_1        BUFx24  at (193.6, 45.0)  in 141.5  out 177.5 ps
   clock_tree_1_1      BUFx24  at (240.6, 23.6)  in 238.7  out 284.4 ps
   clock_tree_1_1_3    BUFx24  at (259.7, 34.2)  in 289.0  out 319.5 ps
   clock_tree_1_1_3_leaf_0     at (259.7, 33.9)  in 321.3  out 348.7 ps
   clock_group_217     BUFx3   at (241.4, 36.9)  in 356.2  out 385.7 ps
   u_outbuf.u_odd_hi.rdata[103]                  in 387.2 ps

The wire from ``clock_tree_1`` to ``clock_tree_1_1`` takes 61.2 ps for 67 um
between the pins, where the other first-level branches take about 6 ps. The
south-east quarter's centre lies on the output buffer macro ``u_even_hi``,
so its buffer was legalized into the channel at x = 193.6 um, and its
children sit in the channels at x = 181.4 and 240.6 um. The global route of
``clock_tree_1_net`` does not cross the macros ``u_even_hi`` and
``u_odd_lo`` between them: it runs on M4 to x = 181 um, north on M5 to
y = 91 um above the macro row, east on M6 and back south on M5 to
y = 23.6 um, with 38.3 fF of wire. The GCells over the macros have free
tracks on M5 to M7 (for example 4 of 12 on M5 and 3 of 9 on M6 at
(215, 45) um), but M2 to M4 are fully blocked there, so the router's
two-dimensional stage, which sums all layers, most likely sees them as
congested and routes around the macro row; that was not traced in the
router. The tree from full-9's placement with leaves
split by count had the same branch at 27.2 fF and 52 ps on the router's
estimate, and the trial with leaves split by load (with the SRAM hold guard
and the balance step) at 38.3 fF and 110 ps. The net's cells and places are
the same in both, so its route differs only through the routing around it. The H-tree's other quarters meet the limits with
room (north-west 345.6 ps, skew 51.8 ps over the three quarters), so what
misses is this one branch.

This was the third tree that missed at SS: the tool's tree builder (full-4,
425.8 ps and 116.3 ps), the scripted tree of equal-count groups (full-10,
353.5 ps and 89.7 ps, the best figure) and the H-tree (full-11, 387.2 ps and
93.4 ps). The target stays in ``signoff/pending`` with full-10's figure. The
next step for the tree is to keep the south-east branches off the macro row:
place that quarter's buffers in its channels so that no branch of the tree
has to cross ``u_even_hi`` or ``u_odd_lo``, or route the tree's upper nets
before the signal nets with the macros' lower layers taken out of the
two-dimensional capacity. The first was run next (section The tree off the
macro rows).

The tree off the macro rows
---------------------------

The fix moves a tree node off its box centre when the centre lies on a
macro or a branch from it would have to go round a row of abutting macros
(5224a62, specification section Tree). The south-east quarter's buffer now
sits at (211.0, 86.4) um on the first row above the output buffer macros,
midway between the channels that hold its children, and its branches run
along that row and down the channels. 14 nodes moved, the same places as in
the trial on full-11's placement. Run full-12 (a clean clone of 5224a62)
was stopped after global routing to judge the tree. With the same placement
as full-11, the router's estimate at SS gave:

.. list-table:: ``clk`` sinks by quarter at SS, global route estimate (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - First-level buffer
     - full-11
     - full-12
   * - ``clock_tree_0``, south-west
     - 331.4 to 362.7
     - 334.2 to 365.5
   * - ``clock_tree_1``, south-east
     - 333.7 to 435.7
     - 333.5 to 381.6
   * - ``clock_tree_2``, north-west
     - 326.2 to 370.6
     - 326.8 to 371.3
   * - ``clock_tree_3``, north-east
     - 333.3 to 364.8
     - 328.8 to 361.3
   * - all sinks, spread
     - 109.5
     - 54.8

The route of ``clock_tree_1_net`` now runs on M5 and M6 along the row above
the macros and down both channels, with no detour. The wire from
``clock_tree_1`` to its far child takes 23.2 ps on the estimate for 93 um,
and the south-east quarter is still the latest, by about 10 ps, as the
review predicted (design review, row 29). The estimate reads late against
extraction by 10 to 11% of the arrival on full-11 (north-west 370.6 ps
estimated against 345.6 ps extracted, south-east 435.7 against 387.2), so
about 340 to 356 ps was expected after routing.

With the tree's branches even, global-route hold repair inserted 82 delay
buffers where full-11's inserted 1,171, and setup repair ended at +0.13 ps.
In run full-13 (e1ebfe3, the same tree) the second slew repair found 25
pins over 80% of the limit, inserted 39 buffers in 21 nets and resized 4
cells, after which hold repair added one buffer. The stage ended with setup +0.13 ps, hold +10.01 ps and
no pin over a slew or capacitance limit on the estimate, and with no GCell
over capacity (usage 19.04%).

Run full-13 then routed the block with 0 router markers. Extracted, the
tree reads:

.. list-table:: full-13's tree, extracted (ps, late arrival at the cell outputs)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Depth (cells)
     - SS min
     - SS max
     - FF min
     - FF max
   * - trunk, 2 stages
     - 36.4, 72.8
     -
     - 21.3, 48.8
     -
   * - top
     - 119.9
     -
     - 84.2
     -
   * - first quarter level (4)
     - 175.8
     - 189.5
     - 126.4
     - 138.7
   * - second quarter level (15)
     - 210.0
     - 236.4
     - 152.4
     - 173.4
   * - box buffers (50)
     - 238.2
     - 276.8
     - 172.7
     - 201.9
   * - leaf buffers (326)
     - 266.0
     - 319.3
     - 192.2
     - 233.0
   * - drivers (2,463)
     - 292.0
     - 350.5
     - 209.1
     - 253.8

.. list-table:: Sinks by quarter, extracted (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - First-level buffer
     - full-11 at SS
     - full-13 at SS
     - full-13 at FF
   * - ``clock_tree_0``, south-west
     - 293.9 to 327.4
     - 296.1 to 328.9
     - 213.2 to 237.3
   * - ``clock_tree_1``, south-east
     - 295.7 to 387.2
     - 297.1 to 347.6
     - 213.3 to 252.8
   * - ``clock_tree_2``, north-west
     - 296.4 to 345.6
     - 302.1 to 351.5
     - 218.6 to 254.7
   * - ``clock_tree_3``, north-east
     - 293.8 to 326.0
     - 292.3 to 325.0
     - 209.3 to 232.5

The south-east quarter came in 39.6 ps earlier, and the skew at SS fell
from 93.5 to 59.3 ps (``check-clock-tree-ss``) and at FF from 81.9 to
45.4 ps (``check-clock-tree-ff``, PASS, insertion up to 254.7 ps). The
latest sink is now in the north-west quarter, whose nodes did not move::

   clock_tree              BUFx24  at (138.4, 87.6)   in  86.3  out 119.9 ps
   clock_tree_2            BUFx24  at (70.2, 130.0)   in 148.7  out 189.5 ps
   clock_tree_2_0          BUFx24  at (36.2, 108.7)   in 202.0  out 235.3 ps
   clock_tree_2_0_3        BUFx24  at (53.2, 119.5)   in 239.8  out 274.7 ps
   clock_tree_2_0_3_leaf_13        at (59.3, 127.3)   in 284.0  out 316.6 ps
   u_ingress.window[0].entry[2].u_select_gate.u_icg_clone_11
                           ICGx5   at (56.6, 124.6)   in 321.2  out 350.1 ps
   u_ingress.window[0].entry[2].select_copy[1].value[1]      in 351.5 ps

It reached 351.5 ps against 345.6 ps in full-11, so ``check-clock-tree-ss``
failed on insertion by 1.5 ps::

   FAIL clock tree ss (SPEF parasitics): clk insertion 351.5 ps is over 350 ps

About a third of the insertion on this path is wire (28.8 ps on the top
net's 111 um branch, 32 ps on the two trunk nets), and the rest is eight
buffer stages of 26 to 41 ps each. This is the fourth tree that missed at SS,
and it holds the best figure so far. The wires of the trunk and the two
upper levels could be drawn at double width and spacing on M5 to M7, which
by their resistance would take about 20 ps off every sink; that was not
run.

Setup
-----

The ECO stage read full-11's routed block at -28.9 ps of setup at SS
(55 endpoints) and +2.0 ps of hold at FF, and swapped 519 cells on 80 paths
within 5 ps to their SLVT twins, which left +5.6 ps. Sign-off agrees
(``setup_slack_func_SS_ns`` 0.005611). The worst paths by class:

.. list-table:: Worst setup at SS and hold at FF by class (full-11, sign-off)
   :header-rows: 1
   :widths: 45 35 20

   * - Class
     - Path
     - Slack
   * - offset loop into the unpacker (setup)
     - ``u_ingress.window[0].offset_copy[4].value[0]`` to
       ``u_unpacker.stage_one_bits[125]``
     - +5.6 ps
   * - packer window (setup)
     - ``u_packer.fill_copy[19]`` to ``u_packer.first_beat[232]``
     - +7.5 ps
   * - clock gate enable (setup)
     - ``u_ingress.window[0].offset_copy[5].value[0]`` to an unpacker gate
       copy
     - +8.3 ps
   * - reset synchronizer bound (setup)
     - ``rst_n`` to ``u_core_reset_sync.first_stage``
     - +476.1 ps
   * - ``m_axis_tready`` to the egress gate copy and skid index (hold)
     - ``m_axis_tready`` to ``u_egress.u_output_gate.u_icg_clone_13``
     - -6.4 ps
   * - SRAM address (hold)
     - ``u_lookup.u_section_ram1.addr_q[7]`` to its macro
     - +2.0 ps
   * - register to register (hold)
     - ``u_parser.header_entry[332]`` to
       ``u_parser.header_follow_copy[3].value[2]``
     - +2.5 ps
   * - APB input (hold)
     - ``apb_pwdata[30]`` to ``u_apb.req_wdata[30]``
     - +8.3 ps

The stream port budgets count from the mean clock arrival over all registers
(304.6 ps at SS). The egress registers and gate copies hang from the
south-east branch, up to 54.1 ps after that mean, so the clocks check fails
on port skew (limit 44.4 ps) and ``m_axis_tready`` misses hold at FF at
three endpoints. Both follow from the branch of the previous section.

Hold at the SRAM inputs
-----------------------

Run full-10's worst hold at FF was +0.6 ps, at the address pin ``addr_in[7]``
of ``u_lookup.u_section_ram1``, while the flow repairs hold with a 10 ps
margin and reported +10.0 ps after global routing. The same path was timed on
full-9's ``5_1_grt.odb`` with the global router's estimate and on the final
netlist with ``6_final.spef``, which equals sign-off's FF parasitics:

.. list-table:: Hold at ``u_lookup.u_section_ram1.u_macro/addr_in[7]`` at FF (ps)
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Global route estimate
     - Extracted (sign-off)
   * - launch clock at ``addr_q[7]/CLK`` (early)
     - 213.38
     - 190.84
   * - flop clock to QN
     - 47.93
     - 42.63
   * - inverter ``_122178_``
     - 25.00
     - 20.62
   * - data arrival
     - 286.90
     - 254.50
   * - SRAM clock pin (late)
     - 246.25
     - 222.81
   * - uncertainty, CRPR, library hold
     - 8, -28.87, 50.00
     - 8, -26.87, 50.00
   * - slack
     - +11.51
     - +0.56
   * - wire capacitance of the QN net (18.3 um)
     - 3.14 fF
     - 1.54 fF

The cause is the estimate. It gives the QN net twice its extracted
capacitance, which slows the flop by 4.7 ps and the inverter, through its
input slew, by 4.4 ps. Putting the extracted values on these two nets alone
moves the estimated slack from 11.51 to 2.23 ps, and putting them on all
2,769 clock nets moves it only to 9.84 ps. Over the whole block the estimate
over the extraction is 2.10 for nets under 2 um, 1.36 from 2 to 5 um, 1.19
from 5 to 10 um and 1.02 from 50 um. The SRAM inputs, whose 50 ps hold needs
the longest minimum paths, lost a median of 2.0 ps and up to 19.5 ps. The
macro's hold arc (a flat 50 ps, the same at both corners), the derates, the
CRPR and the ECO's swaps were each checked and are not the cause: none of the
374 swapped cells is on this path, and the netlist without the swaps gives
the same +0.56 ps.

A fix before routing was tried: 20 ps of hold uncertainty on the SRAM clock
pins in the flow's constraints. In a trial from full-9's placement with the
H-tree, repair at global route then added 1,099 delay cells instead of 184,
most of them at the SRAM inputs in the output buffer channels, and the
south-east quarter's branch of the tree (``clock_tree_1_net``, whose buffer
sits in one of those channels) came out of global routing with 38.3 fF of
wire instead of 27.2 fF and 58 ps more delay on the estimate, which took
that quarter's sinks to 435.7 ps. The guard was taken out (22dfc15) before
run full-11. A repair that keeps the margin to sign-off needs the extracted
parasitics of the routed block, which means delay cells in the ECO with an
incremental route, and that is not in the flow (next section). The hold at
the SRAM inputs of full-11 is in section Sign-off of full-11.

ECO delay cells
---------------

The ECO stage's delay cells, with the incremental global and detailed route
of their nets, had never run to their end on this block: the one trial, on
full-4's database, was stopped at 10% of its first pass at 26 GB, because a
detailed route of the whole block was running beside it. The step was taken
out (c7669ed). The stage now swaps cells to their SLVT twins for slew and
setup only and changes no wire, and a hold miss left after routing is
written to ``5_3_eco.rpt`` and left to sign-off.

Mutant survivors
----------------

The two control survivors were each applied by hand to a copy of the RTL
and simulated over all eight bench runs and two further stress cases kept
outside the repository (400 mixed frames with 150 section table reads and
writes, and 1,000 one-beat pass-through frames over 40 phases of ``pclk``),
with every port recorded in every cycle. In every run the port traces of the
mutants equal those of the real RTL.

- Survivor 90 (``flow_transforms`` ignores the action) gives a valid
  pass-through IQ frame an early lookup of its first section. The flag that
  it sets is read only on the transform branch, which a pass-through frame
  never takes, and no descriptor is pushed, so FIFO levels, ``s_axis_tready``,
  counters and throughput are unchanged. Its only effect is a section table
  access on the same bank in that cycle granted one ``clk`` cycle later,
  which the specification allows (a lookup wins its SRAM cycle, and a
  waiting register access is granted within 4 cycles). Measured from the
  request to the acknowledge, a table access takes 7.11 to 7.99 ns, or
  8.81 ns after a collision, and the bridge samples the acknowledge 10 ns
  after raising the request, so ``apb_pready`` rises in the same ``pclk``
  cycle either way.
- Survivor 107 (``vlan_q`` loaded every cycle) changes the ``vlan`` and
  ``message_end`` fields of section and end descriptors pushed after the
  parser's window has moved (80 of 1,208 descriptors in the backpressure
  run, none of them frame descriptors). The unpacker takes these fields from
  its own copy of the frame descriptor, and nothing else reads them.

Both are therefore equivalent at the ports under everything the
specification fixes, so no test that follows the specification can catch
them, and none was added. The design and the draw are unchanged. The
mutants check passes with them (30 of 30, 18 of 20 control).

Network region
--------------

``check-network-overflow`` took a box scaled from the plan's first core,
while the lanes were placed south-west of it. The region is now the box of
the placed cells of ``u_unpacker``, the lanes, ``u_exponent`` and
``u_packer`` (synthesis keeps the unit names on their flops and clock gates
only, so the box also takes in the logic between them), in GCells, and the
check reports it and the whole die by layer (2397ad4). On full-9's global
route: x 22.6 to 221.4 um, y 42.4 to 133.4 um, 56,000 of 148,410 GCells,
none over capacity in the region or in the die. A copy of that database with
one M3 GCell in the region raised over its capacity fails
(``FAIL network overflow: 1 GCell(s) over capacity in the network region``),
and one with the overflow outside the region passes and reports it. The box
holds 38% of the die, so the check is stricter than the network's own
footprint.

In full-11, without the guard, the same SRAM address pin ended at +2.0 ps of
hold at FF.

Slew on scan enable
-------------------

Sign-off's electrical check failed on 82 scan enable pins in lane 3 at up to
381.8 ps against 320 ps at SS (43 pins at TT and FF, the same figures in
shift). They hang on ``scan_en`` leaf nets of two SLVT buffers, one a BUFx5
with 94 fF of load. Repair at global route left them under the limit on the
router's estimate, and the ECO's slew step swaps a driver to its SLVT twin
only, which these already are (``slew pass 2: 82 pins over their limit,
2 drivers, 0 to SLVT``). A stronger driver or a split of the net needs
placement and routing changes, which the ECO does not make. This was not
repaired and stands in ``signoff/pending``.

Sign-off of full-11
-------------------

``signoff run`` ended ``SIGNOFF FAIL fhc (not signed off): 24 passed;
failed: slack, clocks, electrical``. The project checks: scan shift (16
chains, 17,589 flops, 1,295 cycles), reset-x on the final and synthesized
netlists, outline (45.83%, 1.6000), Vt share (SLVT 4.22%), network overflow
and both Liberty checks (700 ports within 5.0 ps) passed;
``check-clock-tree-ss`` (387.2 ps, 93.5 ps) and ``check-clock-tree-ff``
(skew 81.9 ps) failed, so ``make signoff`` ended with status 2.

.. list-table:: Before and after (sign-off figures)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - full-10
     - full-11
   * - setup at SS
     - +5.6 ps
     - +5.6 ps
   * - hold at FF
     - +0.6 ps (SRAM address)
     - -6.4 ps (``m_axis_tready``), SRAM address +2.0 ps
   * - ``clk`` insertion and skew at SS (project check)
     - 263.7 to 353.5 ps, 89.7 ps
     - 293.8 to 387.2 ps, 93.5 ps
   * - skew at FF (project check)
     - 79.9 ps
     - 81.9 ps
   * - port register skew at SS (limit 44.4 ps)
     - 36.0 ps
     - 54.1 ps
   * - clock pin slew at TT (limit 60 ps)
     - 30.6 ps
     - 30.5 ps
   * - signal slew at SS (limit 320 ps)
     - within
     - 381.8 ps on scan enable
   * - static IR drop
     - 2.35%
     - 2.58% (18.1 mV)
   * - power at the workload
     - 65.3 mW
     - 67.2 mW
   * - cells after routing
     - 79,221
     - 80,158
   * - utilization
     - 45.60%
     - 45.83%
   * - SLVT share
     - 3.95%
     - 4.22%
   * - routing, DRC, LVS
     - clean
     - clean (router 0, deck 0 judged markers in 101 windows)
   * - verdict
     - SIGNOFF PASS, ``make signoff`` failed on the tree check
     - SIGNOFF FAIL (slack, clocks, electrical)

The layout picture of full-11 is ``runs/images/final_full11.png`` and its
global-route congestion map, with the network region of the check, is
``runs/images/congestion_full11.png`` (no GCell over capacity; 54,856 of
143,700 GCells full on some layer, mostly M2 to M4 over the macros and in the
ingress and parser regions).

.. image:: images/final_full11.png
   :width: 600

.. image:: images/congestion_full11.png
   :width: 600

Release run
-----------

The views that full-11 wrote were committed (7f143a6) with ``[[rebuilt]]``
entries, the pending list was written from full-11's misses, and
``signoff run signoff/fhc.toml --release -j 12`` ran on full-11's build with
the clone at 9c815e7, whose flow inputs equal 22dfc15's. It ended::

   SIGNOFF FAIL fhc (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, levels, faults

The committed LEF and both Liberty files equal the rebuilt ones (rebuilt, 3
of 3), and the figures agree with ``runs/signoff.csv`` (record). Under the
release bars the pending rows do not excuse a failure, so slack, clocks and
electrical fail as in full-11's own run. Release 1.0 is therefore not
signed off.

Run full-13
-----------

Run full-13 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` from a
clean clone of e1ebfe3. Global routing ended with no overflow, setup
+0.13 ps and hold +10.01 ps on the router's estimate. Detailed routing
took 1 h 53 min at 35.0 GB and ended with 0 markers. The ECO stage read
the routed block at -27.6 ps of setup at SS (84 endpoints) and swapped
633 cells to their SLVT twins, which left +5.4 ps, with no pin over its
slew limit (``5_3_eco.rpt``). Its own timer also read hold at -0.5 ps at
one endpoint under the flow's constraints, which sign-off's modes do not
show (hold +1.9 ps at FF).

The signoff command in that run ended::

   SIGNOFF FAIL fhc (not signed off): 24 passed; failed: slack, clocks, electrical, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

Each of the four failed only on the committed bookkeeping, not on the
block: the pending rows for port skew, hold at FF and signal slew had
nothing left under them (``nothing fails under the pending row ...:
remove the row``), and the committed Liberty models were still full-11's
(``rebuilt``: 2,235 and 2,256 entries differ; the LEF was equal). Commit
0c2a317 removes those rows and commits full-13's models. On full-13's
build, with the clone at 0c2a317 (flow inputs equal to e1ebfe3's),
``signoff run signoff/fhc.toml --record`` and ``signoff run
signoff/fhc.toml --release`` were then run side by side at 7 cores each:

::

   SIGNOFF PASS fhc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS fhc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The first line is the ``--record`` run, which wrote ``runs/signoff.csv``,
and the second the ``--release`` run, whose record check found its
figures equal to that file (18 of 18) and whose rebuilt check found the
committed views equal to full-13's (3 of 3). Both took 56 minutes.

The project checks of ``make signoff`` on full-13: scan shift (16 chains,
17,589 flops, 0 faults, 1,295 cycles), reset-x on the final and synthesized
netlists, outline (45.66%, 1.6000), Vt share (SLVT 4.42%), network overflow
(none in the region or the die), both Liberty checks (700 ports within
5.0 ps) and ``check-clock-tree-ff`` (254.7 ps, 45.4 ps) passed;
``check-clock-tree-ss`` failed on insertion (351.5 ps over 350 ps, skew
59.3 ps), so ``make signoff`` ended with status 2 after 3 h 58 min.

.. list-table:: Worst paths by class (full-13, sign-off)
   :header-rows: 1
   :widths: 45 35 20

   * - Class
     - Path
     - Slack
   * - register to register, setup at SS
     - ``u_parser.offset_q[0]`` to ``u_parser.header_q[7]``
     - +5.4 ps
   * - ``m_axis_tready`` to the egress gate copy, setup at TT
     - ``m_axis_tready`` to ``u_egress.u_output_gate.u_icg_clone_1/ENA``
     - +144.0 ps
   * - output setup at SS
     - ``u_ingress.s_axis_tready`` to ``s_axis_tready``
     - +162.1 ps
   * - SRAM address, hold at FF
     - ``u_lookup.u_section_ram1.addr_q[7]`` to its macro's ``addr_in[7]``
     - +1.9 ps
   * - scan input, hold at SS
     - ``scan_in[4]`` to ``lane[5].u_lane.hold[5].stage_value[1]/SI``
     - +18.9 ps
   * - output hold at FF
     - ``u_egress.m_axis_tkeep[1]`` to ``m_axis_tkeep[1]``
     - +55.1 ps

.. list-table:: Before and after (sign-off figures)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - full-11
     - full-13
   * - setup at SS
     - +5.6 ps (519 SLVT swaps)
     - +5.4 ps (633 SLVT swaps)
   * - hold at FF
     - -6.4 ps (``m_axis_tready``), SRAM address +2.0 ps
     - +1.9 ps (SRAM address)
   * - ``clk`` insertion and skew at SS (project check)
     - 293.8 to 387.2 ps, 93.5 ps
     - 292.3 to 351.5 ps, 59.3 ps
   * - insertion and skew at FF (project check)
     - up to 292.4 ps, 81.9 ps
     - up to 254.7 ps, 45.4 ps
   * - port register skew at SS (limit 44.4 ps)
     - 54.1 ps
     - 22.7 ps
   * - clock pin slew at TT (limit 60 ps)
     - 30.5 ps
     - 31.5 ps
   * - signal slew at SS (limit 320 ps)
     - 381.8 ps on 82 scan enable pins
     - 286.2 ps at worst, none over
   * - global-route hold buffers
     - 1,171
     - 83
   * - static IR drop
     - 2.58% (VSS, 18.1 mV)
     - 1.94% (VDD, 13.6 mV); VSS 1.51%
   * - power at the workload
     - 67.2 mW
     - 67.1 mW
   * - cells after routing
     - 80,158
     - 79,068
   * - utilization
     - 45.83%
     - 45.66%
   * - SLVT share
     - 4.22%
     - 4.42%
   * - routing, DRC, LVS
     - clean
     - clean (router 0, deck 0 judged markers in 101 windows)

The layout picture of full-13 is ``runs/images/final_full13.png`` and its
global-route congestion map, with the network region of the check, is
``runs/images/congestion_full13.png`` (no GCell over capacity; 54,518 of
143,700 GCells full on some layer, mostly M2 to M4 over the macros and in the
ingress and parser regions).

.. image:: images/final_full13.png
   :width: 600

.. image:: images/congestion_full13.png
   :width: 600

Clock wire spacing
------------------

On full-13's latest path (section Run full-13) the wires of the tree above
the leaf buffers took 77.8 ps of the 351.5 ps: 9.2 and 13.5 ps on the two
trunk nets, 28.8 ps on the top buffer's branch to the north-west quarter
(111 um), 12.5 ps at the first quarter level, 4.5 ps at the second and
9.3 ps on the box net. The first fix, committed as cd28f97, gave the 22
nets of the trunk, the top buffer and both quarter levels double width and
double spacing on M5 to M7. Its run was stopped during placement, before
global routing, when the review of the change (design review, rows 30 to
34) showed two faults that a run would not have shown until sign-off:

- the kit's DRC deck, on test shapes, flags a double-width M5 wire at a
  V4 (V4.M5.AUX.2), a double-width M7 wire at a V6 (V6.M7.AUX.2) and
  double-width pieces under 0.481 um (M5.W.3, M6.W.3, M7.W.3), and
  full-13's routes of the 22 nets held 123 such M5 vias, 8 M7 vias and
  103 short pieces;
- the platform's extraction rules hold one width a layer: 100 um of M5
  extracted at 1899.8 ohm and 6.68 fF at 24 nm and at 1900.3 ohm and
  6.68 fF at 48 nm, so the check would have seen only the lower coupling
  of the wider gap.

Coupling was about half of these nets' capacitance on full-13's SPEF
(23.3 of 44.6 fF on ``clock_tree_net``, 17.8 of 29.6 fF on
``clock_tree_2_net``). With that coupling scaled for a double gap on the 22
nets, the review's STA estimate gave 336.9 ps of insertion at SS and skew
of 51.7 ps at SS and 39.6 ps at FF. Commit e9a01e8 therefore keeps the
default width and doubles the spacing only (rule ``clock_spaced``), on
every net above the leaf buffers, box nets included: 72 nets, found by
walking the tree from the ``clk`` port (specification section Tree).

Two trials of the double-width rule on full-13's routed database, run
before the review came back, gave no figure. A detailed route of the 22
rerouted nets inside the whole block was killed for memory at 28 GB
(two such routes side by side), and a route of a copy without the signal
nets, which was meant to give the rule's effect against an unrouted
baseline, was stopped when the rule was dropped. That copy's baseline,
full-13's clock wires with every other net removed and extracted alone,
read 315.2 ps at SS against 351.5 ps with the signal nets: the neighbours'
coupling is worth about 36 ps on the latest path, which is what the
spacing rule works on.

Run full-14
-----------

Run full-14 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` from a
clean clone of e9a01e8, started at 08:44. The hook ahead of global routing
put the rule on 72 nets (4, 15 and 50 at the three quarter levels), and
the hook after it found every rule in place. Global routing ended with no
overflow (19.36% of the routing resources used, against 19.04% in
full-13), setup -2.45 ps and hold
+10.02 ps on the router's estimate, against +0.13 ps and +10.01 ps in
full-13. Detailed routing took 2 h 33 min (09:37 to 12:10, 34.5 GB at
peak), 40 minutes more than full-13's, with 30,994 markers after the
first pass against 30,670, and ended with 0 markers. The ECO stage read
the routed block at -29.9 ps of setup at SS (56 endpoints) and swapped 510
cells to their SLVT twins (one taken back for hold), which left +6.4 ps; its timer read hold at
-7.4 ps at one endpoint under the flow's constraints (section What failed
or went unchecked). The final database was written at 12:21 and the views
at 12:26.

The views differ from the committed full-13 models, as any new tree makes
them (the ``signoff`` run of this build at e9a01e8 had printed ``fail
views/fhc_top_ss.lib: 2158 entries differ from build/views/fhc_top_ss.lib``
when it was stopped). Commit 9a20d7d commits full-14's two Liberty models
(the LEF is unchanged) and empties the pending list, and the sign-off run
below is ``signoff run signoff/fhc.toml --record`` on full-14's build with
the clone at 9a20d7d, whose flow inputs equal e9a01e8's. The signoff
command of the ``make signoff`` run was stopped at 12:27, before it judged
anything but the views, so that this run had the cores; the stop also
ended that ``make``, and the project checks were then run on the same
build with ``make -k own-checks`` from the clone at e9a01e8.

Extracted, full-14's tree reads:

.. list-table:: full-14's tree, extracted (ps, late arrival at the cell outputs)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Depth (cells)
     - SS min
     - SS max
     - FF min
     - FF max
   * - trunk, 2 stages
     - 36.4, 72.7
     -
     - 21.3, 48.7
     -
   * - top
     - 118.0
     -
     - 82.9
     -
   * - first quarter level (4)
     - 169.6
     - 183.5
     - 122.6
     - 134.9
   * - second quarter level (15)
     - 206.6
     - 227.1
     - 150.6
     - 167.2
   * - box buffers (50)
     - 235.1
     - 266.4
     - 171.2
     - 194.9
   * - leaf buffers (326)
     - 262.9
     - 306.3
     - 190.8
     - 225.4
   * - drivers (2,463)
     - 288.6
     - 338.4
     - 207.4
     - 245.7

.. list-table:: Sinks by quarter, extracted (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - First-level buffer
     - full-13 at SS
     - full-14 at SS
     - full-14 at FF
   * - ``clock_tree_0``, south-west
     - 296.1 to 328.9
     - 294.0 to 328.3
     - 212.1 to 238.1
   * - ``clock_tree_1``, south-east
     - 297.1 to 347.6
     - 291.3 to 337.8
     - 210.8 to 248.0
   * - ``clock_tree_2``, north-west
     - 302.1 to 351.5
     - 291.8 to 339.9
     - 211.4 to 248.1
   * - ``clock_tree_3``, north-east
     - 292.3 to 325.0
     - 288.8 to 323.6
     - 207.5 to 232.4

``check-clock-tree-ss`` passes::

   PASS clock tree ss (SPEF parasitics): clk insertion 339.9 ps (limit 350), skew 51.1 ps (limit 80)

and ``check-clock-tree-ff`` reads 248.1 ps and 40.6 ps. The latest
sinks of the two late quarters came in 11.6 ps (north-west) and 9.8 ps
(south-east) earlier, and the earliest by 3.5 ps, so the skew fell from
59.3 to 51.1 ps. The gain is smaller than the review's 14.6 ps estimate
for the 22 upper nets, and it does not come where the wire is longest:
the two trunk nets, which run alone, moved by 0.0 and 0.8 ps, and the top
buffer's branch to the north-west quarter took 26.8 ps against 28.8 ps.
The latest sink is now ``u_unpacker.offset[3].start[3]``, behind a flop
group buffer in the north-west quarter::

   clock_tree              BUFx24  at (138.4, 87.6)   in  85.4  out 118.0 ps
   clock_tree_2            BUFx24  at (70.2, 130.0)   in 144.8  out 183.5 ps
   clock_tree_2_1          BUFx24  at (104.3, 108.7)  in 194.8  out 227.1 ps
   clock_tree_2_1_0        BUFx24  at (87.3, 98.1)    in 232.8  out 261.8 ps
   clock_tree_2_1_0_leaf_4 BUFx24  at (99.3, 96.3)    in 270.5  out 301.2 ps
   clock_group_76          BUFx3   at (100.0, 96.8)   in 304.3  out 338.4 ps
   u_unpacker.offset[3].start[3]                      in 339.9 ps

The margin at SS is 10.1 ps. The figures are from ``make clock-levels``
and the two checks on full-14's ``6_final.spef``; the ECO stage's SPEF,
read before fill, gave the same 339.9 ps and 51.1 ps.

The sign-off run on full-14's build at 9a20d7d (``signoff run
signoff/fhc.toml --record -j 11``, 12:27 to 13:00) ended::

   SIGNOFF FAIL fhc (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, levels, faults, record
   fail hold/func/FF: -0.006653 ns (at least 0), scan_in[4] to lane[5].u_lane.hold[5].stage_value[1]$_DFF_P_/SI; 1 of 38095 endpoints miss, by 0.006653 ns in all
   fail hold/func/TT: -0.0004 ns (at least 0), scan_in[4] to lane[5].u_lane.hold[5].stage_value[1]$_DFF_P_/SI; 1 of 38095 endpoints miss, by 0.0004 ns in all

with the same two lines in the shift mode. The ``rebuilt`` check found the
committed views equal to full-14's (3 of 3), and the run wrote
``runs/signoff.csv``. Every other check passed, DRC and LVS among them.

The path is the one that the ECO stage's timer read at -7.4 ps: the input
delay of ``scan_in[4]`` counts from the mean ``clk`` arrival at the
registers, and the first flop of chain 4 is clocked late. Against
full-13's reading of the same path at FF, the mean arrival came 4.2 ps
earlier (212.9 against 217.1 ps) with the faster tree, and the flop's own
clock came about 5 ps later: its leaf buffer ``clock_tree_0_3_0_leaf_1``
took 29.5 ps at FF against 22.2 ps, with 18.6 fF of load, while the levels
above it moved by less than 1 ps. The leaf net is on the default rule, so
its new route is the likely cause; it was not compared with full-13's.
The data path is the port, ``scan_in_buffer_4`` (BUFx2, RVT, the slowest
twin the flow has) and 16.5 ps of wire to the SI pin. The flow's hold
repair at global route ended at +10.02 ps over all endpoints, so the
router's estimate read this path at least 17 ps slower than extraction.
The miss stands in ``signoff/pending``.

The project checks, ``make -k own-checks`` on full-14's build at e9a01e8,
all passed: scan shift (16 chains, 17,589 flops, 0 faults, 1,295 cycles),
reset-x on the final and synthesized netlists, both clock tree checks,
outline (45.68%, 1.6000), Vt share (SLVT 4.26%), network overflow (none in
the region or the die) and both Liberty checks.

.. list-table:: Worst paths by class (full-14, sign-off)
   :header-rows: 1
   :widths: 45 35 20

   * - Class
     - Path
     - Slack
   * - register to register, setup at SS
     - ``u_packer.fill_copy[13]`` to ``u_packer.first_beat[228]``
     - +6.4 ps
   * - ``m_axis_tready`` to the egress gate copy, setup at TT
     - ``m_axis_tready`` to ``u_egress.u_output_gate.u_icg_clone_1/ENA``
     - +150.2 ps
   * - output setup at SS
     - ``u_ingress.s_axis_tready`` to ``s_axis_tready``
     - +152.7 ps
   * - scan input, hold at FF
     - ``scan_in[4]`` to ``lane[5].u_lane.hold[5].stage_value[1]/SI``
     - -6.7 ps
   * - scan input, hold at SS
     - the same path
     - +9.2 ps
   * - output hold at FF
     - ``u_egress.m_axis_tdata[134]`` to ``m_axis_tdata[134]``
     - +56.2 ps

.. list-table:: Before and after (sign-off figures)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - full-13
     - full-14
   * - setup at SS
     - +5.4 ps (633 SLVT swaps)
     - +6.4 ps (509 SLVT swaps)
   * - hold at FF
     - +1.9 ps (SRAM address)
     - -6.7 ps (``scan_in[4]``, 1 endpoint); -0.4 ps at TT
   * - ``clk`` insertion and skew at SS (project check)
     - 292.3 to 351.5 ps, 59.3 ps
     - 288.8 to 339.9 ps, 51.1 ps
   * - insertion and skew at FF (project check)
     - up to 254.7 ps, 45.4 ps
     - up to 248.1 ps, 40.6 ps
   * - mean ``clk`` arrival at SS, TT, FF (port budgets)
     - 300.6, 245.5, 217.1 ps
     - 293.8, 240.3, 212.9 ps
   * - port register skew at SS (limit 44.4 ps)
     - 22.7 ps
     - 22.5 ps
   * - clock pin slew at TT (limit 60 ps)
     - 31.5 ps
     - 30.6 ps
   * - signal slew at SS (limit 320 ps)
     - 286.2 ps
     - 309.9 ps
   * - detailed routing
     - 1 h 53 min, 0 markers
     - 2 h 33 min, 0 markers
   * - wire length
     - 635,570 um
     - 641,533 um
   * - static IR drop
     - 1.94% (VDD, 13.6 mV); VSS 1.51%
     - 1.95% (VDD, 13.6 mV); VSS 1.50%
   * - power at the workload
     - 67.1 mW
     - 67.0 mW
   * - cells after routing
     - 79,068
     - 79,138
   * - utilization
     - 45.66%
     - 45.68%
   * - SLVT share
     - 4.42%
     - 4.26%
   * - routing, DRC, LVS
     - clean
     - clean (router 0, deck 0 judged markers)

The layout picture of full-14 is ``runs/images/final_full14.png`` and its
global-route congestion map ``runs/images/congestion_full14.png`` (no GCell
over capacity; 54,606 of 143,700 GCells full on some layer, the same
regions as full-13's).

.. image:: images/final_full14.png
   :width: 600

.. image:: images/congestion_full14.png
   :width: 600

Hold at the scan inputs
-----------------------

Full-14's one sign-off miss was traced on its build in an STA session
with the flow's libraries for SS and FF, the flow's ``5_1_grt.sdc`` and
the global router's estimate on ``5_1_grt.odb``, against the same session
on ``6_final.odb`` with ``6_final.spef`` and ``5_route.sdc`` (scripts kept
outside the repository). At FF:

.. list-table:: Hold from ``scan_in[4]`` to ``lane[5].u_lane.hold[5].stage_value[1]/SI`` at FF (ps)
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Global route estimate
     - Extracted
   * - reference pin of the input delay (``u_ingress.entry_data[994]/CLK``)
     - 221.67
     - 196.27
   * - port to ``SI``: ``scan_in_buffer_4`` (BUFx2) and its net
     - 67.11 (22.56 + 42.74)
     - 36.65 (18.73 + 16.45)
   * - load of the buffer's net
     - 20.75 fF
     - 11.13 fF
   * - slew at ``SI``
     - 148.35
     - 61.91
   * - capture clock at the flop
     - 263.53
     - 234.09
   * - uncertainty, library hold
     - 8, -6.96
     - 8, -1.75
   * - slack
     - +24.21
     - -7.43

The clocks moved together (the capture pin's lag behind the reference pin
shrank by 4.0 ps, from 41.9 to 37.8 ps, in the path's favour) and the library hold time moved
5.2 ps against the path with the sharper slew. The estimate's error is in
the data net: the global route takes it up M3 from the buffer beside the
port, 73 um east on M2 and 35 um north on M3 to the first flop of chain 4,
and the estimate gives it nearly twice the extracted load, so the path
reads 30.5 ps slower than it is. Sign-off's reading of the same path was
-6.65 ps, 0.8 ps from this session's.

Over every input port at FF, the fifteen core scan inputs lost 8.2 to
31.6 ps between the two readings (ten of them more than 18 ps), because
each drives one long net to the first flop of its chain; ``scan_en``,
which sign-off holds by case analysis, lost 13.5 ps; every other input lost
at most 9.5 ps and ended with at least 8.4 ps. Setup from the scan inputs
at SS is at least 170 ps. The SRAM input pins lost a median of 4.0 ps and
up to 16.1 ps, and ``u_lookup.u_section_ram1``'s ``addr_in[7]`` went from
+12.4 to +2.0 ps (10.4 ps lost); 23 of the 774 SRAM input pins had less
than 20 ps on the estimate.

The fix is in the implementation constraints only (62f9515): the core scan
inputs take a minimum input delay of -30 ps, and the SRAM clock pins a hold
uncertainty of 20 ps instead of 8 ps, so that the flow's repair leaves
40 ps and 22 ps on the estimate where these classes have lost up to
31.6 ps and 19.5 ps (full-9). Sign-off's constraints are unchanged. On
full-14's global-route database these constraints read scan_in[4] at
-9.0 ps and ``addr_in[7]`` at +0.4 ps before any repair, and the check
that the file finds seven SRAM clock pins fails when it expects eight.

The project's own port timing script read the scan inputs' worst hold in
the shift mode at +20.4 ps on full-14 (+25.2 ps on full-13), where
sign-off read -6.65 ps. The script reads the stock Liberty files, whose
clock gates pass no clock edge while ``SE`` is held at 1, so in the shift
mode it leaves every register behind a clock gate untimed; ``scan_in[4]``
has no path in that session at all. Sign-off reads corrected copies of the
sequential libraries without the gates' ``when`` conditions. The script's
shift-mode figures are therefore figures for the ungated registers only,
and are not used in the records.

What failed or went unchecked
-----------------------------

- No ``make signoff`` of one commit has yet ended with SIGNOFF PASS and
  every project check passing. Full-14's own ``make signoff`` of e9a01e8
  was stopped in its signoff step, which would have failed on the
  committed full-13 models (``rebuilt``); the sign-off that passed ran on
  that build with the clone at 9a20d7d. A clean ``make signoff`` of
  9a20d7d, whose flow inputs equal e9a01e8's and which holds full-14's
  models, was not run: it takes about 4 h 30 min at 8 threads.
- ``signoff run --release`` was not run on full-14's build.
- Detailed routing took 2 h 33 min against 1 h 53 min in full-13. The
  spacing rule is the only change to routing, but which of its nets cost
  the time was not looked into.
- The ECO stage's timer read hold at -7.4 ps (full-13: -0.5 ps) at one
  endpoint under the flow's constraints: the path from ``scan_in[4]`` to
  ``lane[5].u_lane.hold[5].stage_value[1]/SI``, which sign-off failed in
  both modes.
  Its cause and the project's own script's +25.2 ps on full-13 are in
  section Hold at the scan inputs.
- Hold at the SRAM address pins stays near the limit (+2.0 ps at FF in the
  flow's reading of full-14's ECO database) against the flow's 10 ps
  margin, for the cause given in section Hold at the SRAM inputs.
- Sign-off hold misses on one scan input path, by 6.7 ps at FF and 0.4 ps
  at TT (section Run full-14). The path stands in ``signoff/pending``. No
  fix was tried: a delay cell needs an incremental detailed route of the
  block, which the trials on full-13's database put at close to a full
  route's first pass, and the session's time did not allow it.
- The drc deck ran on 101 of 504 windows, as the command samples them.
- Mutant survivors 90 and 107 remain, equivalent at the ports under the
  specification.
- The Liberty models carry the latest clock-to-output only, so hold timed
  from them at the chip is optimistic by up to 22.6 ps at SS (measured on
  full-10).
- The integration notes describe release 1.1, the build of full-13, and
  were not brought to full-14; their port slack table is still full-10's.
