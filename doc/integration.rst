=============================
Dunlin FHC Integration Notes
=============================

Dunlin FHC is integrated into the gateway as a hard macro, the flat block
``fhc_top``, placed four times, once for each 100 Gb/s group of radio-unit
ports. Each instance is a die of 276.700 x 174.690 um on ASAP7 with its own
``clk`` (1.125 GHz) and ``pclk`` (100 MHz) pins, seven SRAM macros inside,
signal pins on M4 to M7 and supply pins on M9. The function is given in the
Dunlin FHC Specification, and the behaviour at the ports and registers in
the Dunlin FHC Interface document. The views under ``views/`` and table
Supply drop are those of run full-20, the build of release 1.5's RTL. Every
other figure measured on the built block is taken from run full-15 (release
1.3's block) unless a table says otherwise, and is kept in section Measured
figures. Those figures have not been measured again on run full-20, whose
sign-off figures are in the run record Release 1.5.

Outline and pins
================

The origin of the block is the lower left corner of its die, and the core
runs from (2.052, 2.160) to (274.644, 172.530) um. Each signal pin is one
rectangle at the die edge. The flow's pin placer puts each pin within the
edge that the floorplan gives its group.

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 24 50 10 16

   * - Edge
     - Ports
     - Pins
     - Layers
   * - west
     - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``s_axis_tready``
     - 291
     - M4, M6
   * - east
     - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``,
       ``m_axis_tvalid``, ``m_axis_tready``
     - 291
     - M4, M6
   * - south, pin centres within 68 um of the south-west corner
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``, every ``apb_*`` port,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 120
     - M5, M7

Within an edge the placer orders the pins by the position of the logic that
each one serves. The bits of a bus are therefore neither in index order nor
contiguous, and the buses of one edge can be interleaved (``apb_prdata``
with ``scan_out``, for example). The order follows the placement of each
build, so the LEF abstract of the delivered build is the reference for every
pin position. Table Pin extents gives where each group lies in run full-15.

Chip wiring must not cross the block on M1 to M7, which carry the block's
signals and via stacks, and must keep off M8 under each M9 strap, where the
supply via stacks land. M8 holds no strap of its own. The LEF abstract
obstructs M1 to M7 over the whole die and M8 in a strip under each M9
strap.

Supply
======

The block is fed over its M9 straps, which are its VDD and VSS pins. No
supply strap is drawn on M3 to M8 (the specification, section Power grid).

.. list-table:: Supply pins
   :header-rows: 1
   :widths: 12 40 30 18

   * - Net
     - Pins
     - Strap centres, x from the west die edge
     - Width
   * - VSS
     - 34 vertical M9 straps over the core height (y = 2.1 to 172.6 um)
     - 4.052 + 8k um, k = 0 to 33
     - 1.6 um
   * - VDD
     - 34 vertical M9 straps over the core height
     - 8.052 + 8k um, k = 0 to 33
     - 1.6 um

The static drop must stay within 3% of the supply on each rail, 18.9 mV at
the 0.63 V of the SS corner. In the chip the drop of the chip's grid up to
the M9 pins adds to the block's own, so the two share that limit. The
block's drop was computed at the SS corner, at the power of the workload
run, with an ideal 0.63 V source over the whole area of every M9 pin shape.
The chip's grid must therefore contact each strap along its length, and it
may drop no more than what the block leaves of the 3% on each rail. Table
Supply drop gives the block's drop, the share left to the chip's grid and
the drop that a feed at the strap ends alone would add.

Clocks
======

.. list-table:: Clocks by mode
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_en``
   * - ``func``
     - 888.8 ps (1.125 GHz)
     - 10 ns (100 MHz)
     - 0
   * - ``shift``
     - 5 ns (200 MHz)
     - 5 ns (200 MHz)
     - 1

The two clocks are asynchronous and meet only in the APB bridge. Each clock
pin drives a single buffer, the first of its tree. The ``clk`` tree puts
every register and SRAM clock pin eight buffer or gate stages from the pin
(the specification, section Clock tree), and ``pclk`` has a small tree of
its own in the south-west corner.

In functional mode either clock may be stopped while its reset is not
asserted and no APB access is in progress. The block goes on when the clock
runs again.

The constraints drive every input, the clock pins included, from a
``BUFx2_ASAP7_75t_R`` whose own input has a 0 ps transition, so the edge at
each pin is that cell's output into the pin's load. The insertion delays in
table Clock insertion hold for that edge, and a slower edge from the chip's
tree lengthens them.

The chip's tree must balance the ``clk`` and ``pclk`` pins of each instance
as sinks whose insertion is the mean register arrival of table Clock
arrival, at SS and at FF. The port budgets count from that arrival (section
Port timing), so the fabric's registers on both streams and on the APB are
then clocked with the block's own registers.

Port timing
===========

The port delays of the functional and shift constraints count from the
arrival of the clock at the block's registers, not from the clock pin. Once
the tree is built, the constraints take the mean arrival over every register
clock pin of the clock, midway between its early and late arrival at each
corner, and place each port delay against the register clock pin nearest
that mean (the reference pin). The port registers lie within the sign-off
limit of that mean (5% of the period, 44.4 ps for ``clk``). Table Clock
arrival gives the mean and the spread of the port registers.

.. list-table:: Port budgets (outside the block)
   :header-rows: 1
   :widths: 40 12 30 18

   * - Ports
     - Clock
     - Maximum
     - Minimum
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``m_axis_tready``
     - ``clk``
     - 400 ps input delay
     - 0
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tkeep``,
       ``m_axis_tlast``, ``m_axis_tvalid``
     - ``clk``
     - 445 ps output delay
     - 0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``pclk``
     - 4 ns input delay
     - 0
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - 4 ns output delay
     - 0
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 400 ps in, 445 ps out (``func``), 2 ns each way (``shift``)
     - 0
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 400 ps in, 445 ps out (``func``), 2 ns each way (``shift``)
     - 0
   * - ``rst_n``
     - none
     - 888.8 ps (5 ns in ``shift``) from the pin to its synchronizer
     - no hold check
   * - ``presetn``
     - none
     - 10 ns (5 ns in ``shift``) from the pin to its synchronizer
     - no hold check
   * - ``scan_en``
     - none
     - held by case analysis in both modes, not timed
     -

In shift mode the stream and APB ports keep their functional budgets against
the shift clocks. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every
output carries 10 fF. The 27 ps setup and 8 ps hold uncertainty and the 5%
OCV apply at the ports as everywhere else. Every output is driven from a
register through an output buffer, and every input reaches a register
through an input buffer and at most two gate levels. With a minimum delay of
0, the chip must hold each input until the clock reaches the reference
pin, and each output holds its value after that arrival for at least its
hold slack in table Port slack. The budgets are derived in the
specification, section Port budgets.

Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
asynchronous and active low, and each is synchronized inside the block on
its own clock. Each must be held low for at least 32 ``pclk`` cycles
(320 ns) with both ``clk`` and ``pclk`` running. That is the only
sequencing rule. The resets may be asserted and released at any time and in
any order, alone or together.

Within 5 ``clk`` cycles of ``rst_n`` falling, ``s_axis_tready`` and
``m_axis_tvalid`` are low, and within 4 ``pclk`` cycles of ``presetn``
falling, ``apb_pready`` and ``apb_pslverr`` are low. When ``rst_n`` is
released, a clear engine writes zero to every table entry in 256 ``clk``
cycles (228 ns). ``s_axis_tready`` stays low until the clear has ended, and
rises at most 261 ``clk`` cycles after ``rst_n`` rises. Register accesses
wait for the clear with ``apb_pready`` low. Every flow and section entry is
then invalid, so software must reload the tables after every core reset.
Until it has, IQ frames are discarded and other frames are passed through.

A core reset drops every frame in the block. The stream neighbours of each
instance must follow these rules:

- The egress receiver must drop its open frame when the block's ``rst_n`` is
  asserted, together with every beat that it takes while ``rst_n`` is low.
  The frame being sent is cut without ``tlast``, and ``m_axis_tvalid`` can
  stay high for up to 5 ``clk`` cycles into the reset. The first beat sent
  after the reset starts a new frame. A receiver that kept the open frame
  would merge the next frame into it.
- The ingress source must abandon its open frame when the block's ``rst_n``
  is asserted, and start again with the first beat of a new frame once
  ``s_axis_tready`` rises after the clear. The block cannot tell the rest of
  an old frame from a new one, so resumed beats would be taken as a frame of
  their own. Beats accepted in the first cycles of the reset are lost with
  their frame. The source may lower ``s_axis_tvalid`` during the reset.

While the core is in reset, the bridge answers every APB access with
``apb_pslverr`` and sends no request to the core. ``apb_pready`` and
``apb_pslverr`` are high in the third ``pclk`` cycle after the setup cycle
(two wait states). An APB reset alone clears only the bridge and leaves
traffic, tables and counters untouched. The outcome of an access cut by
either reset is given in the Interface document, section Resets and register
accesses. The chains that set the minimum length are derived in the
specification, section Resets.

Scan
====

Every flop is a scan flop (SDFH, which has only an inverted output), and
the block has sixteen chains, stitched after placement. No chain mixes
clocks, and no chain ends on the first stage of a synchronizer. Each scan
port is buffered next to its pin.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 14 18 18 12 38

   * - Chains
     - Input
     - Output
     - Clock
     - Flops
   * - 0 to 14
     - ``scan_in[i]``
     - ``scan_out[i]``
     - ``clk``
     - core domain, ordered by location in 15 vertical stripes from the
       west, each chain starting and ending on the south side
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - ``pclk``
     - APB domain

The chain lengths are in table Scan chain lengths. Shift runs at 200 MHz on
both clocks with ``scan_en`` high, which also holds every clock gate open
through its test enable. Data is inverted at every stage, so with chain
length L, ``scan_out[i]`` in shift cycle t is ``scan_in[i]`` of cycle t - L,
inverted when L is odd.

``scan_en`` must be low in functional mode. Both signed-off modes hold it
constant by case analysis, so no path from it is timed, and it must be
changed only while both clocks are stopped.

The chain definitions are handed over with the netlist in
``scan_chains.txt``, written by ``flow/scan_stitch.tcl``. Lines that start
with ``#`` are comments. Each chain is given as a header line, then one line
for each flop in shift order (the flop fed by ``scan_in`` first), then a line
holding ``end``::

   chain <index> <scan-in port> <scan-out port> <clock port> <length>

The file of run full-15 begins as follows::

   # generated by flow/scan_stitch.tcl after global placement
   # chain index, scan-in port, scan-out port, clock port, length, then the flops in shift order
   chain 0 scan_in[0] scan_out[0] clk 1166
   u_regs.counter\[6\].value\[21\]$_SDFF_PP0_
   u_regs.counter\[13\].value\[21\]$_SDFF_PP0_

Instance names are written as the database holds them, with hierarchy levels
joined by a dot, brackets escaped by a backslash and the suffix that
synthesis gave the flop. The netlist names the same flop as an escaped
identifier without the backslashes
(``\u_regs.counter[6].value[21]$_SDFF_PP0_``). The file is written after
global placement, and no later stage renames a flop. The project's scan
shift check holds it against the final netlist and shifts through every
chain.

SRAM models
===========

The seven macros are three ``fakeram_256x64`` and four ``fakeram_256x128``
of the kit. They have a LEF abstract and a Liberty view at the typical
corner only, and no layout. Timing at SS and FF therefore uses the typical
view with a further 10% derate each way, and the 50 ps of hold at their
inputs comes from that view (the specification, section SRAM paths). Their
power is the figure that their Liberty states. Their cells in the GDS are
empty, and DRC and LVS took them as black boxes with their LEF pins.

Every figure that rests on them is an estimate. These are the timing of
every path through an SRAM, the worst hold slack of the block (at an SRAM
address pin), the block's power, and the static drop with the share of the
chip's grid derived from it.

Hand-off views
==============

``make views`` writes the views of the built block into ``build/views/``.
The LEF abstract and the Liberty models are also committed under
``views/``. The views are these:

- GDS of the block
- LEF abstract with the signal pins on their layers, the supply pins on M9,
  obstructions on M1 to M7 over the die and on M8 under each supply strap
- Liberty models at SS and FF for the functional mode, a late and an early
  model for each corner (section Timing models)
- the final netlist, with ``scan_chains.txt``
- SPEF at SS and FF
- SDC for each mode (``func`` and ``shift``)

The Liberty models cover the functional mode only, so chip-level timing of
scan shift uses the budgets of table Port budgets. The kit has one set
of extraction rules, so both SPEF files rest on the same wire resistance and
capacitance.

.. list-table:: View files
   :header-rows: 1
   :widths: 34 40 26

   * - View
     - File in ``build/views/``
     - Committed in ``views/``
   * - GDS
     - ``fhc_top.gds``
     -
   * - LEF abstract
     - ``fhc_top.lef``
     - ``fhc_top.lef``
   * - Liberty, SS
     - ``fhc_top_ss.lib``, ``fhc_top_ss_early.lib``
     - ``fhc_top_ss.lib``, ``fhc_top_ss_early.lib``
   * - Liberty, FF
     - ``fhc_top_ff.lib``, ``fhc_top_ff_early.lib``
     - ``fhc_top_ff.lib``, ``fhc_top_ff_early.lib``
   * - netlist and chain file
     - ``fhc_top.v``, ``scan_chains.txt``
     -
   * - SPEF, SS and FF
     - ``fhc_top_ss.spef``, ``fhc_top_ff.spef``
     -
   * - SDC
     - ``fhc_func.sdc``, ``fhc_shift.sdc``
     -

Release 1.4
-----------

Release 1.4 adds the 802.1ad service tag (0x88A8) to the frames that the
block decodes (Dunlin FHC Specification, section Headers) by an ECO on
release 1.3's layout. Nothing changes at the pins: the outline, the pins
and their order, the clock tree and the placement of release 1.3 are kept,
and the ports, registers and their timing budgets stay as they are. The
views are new, since cells and wires were added inside the block. ``make
eco-views`` writes them into ``build/eco/views/`` by the same rules, and
the LEF and Liberty models of release 1.4 are committed under
``views/stag/``. A chip that takes release 1.4 reads those files in place
of the ones under ``views/``, which stay those of release 1.3. Against
release 1.3's views, the LEF is equal, the Liberty models' cell area grows
from 20,875.9 to 20,877.3 um2, and their timing figures differ by at most
0.05 ps at either corner (run full-18, both builds compared line by line),
since the rerouted wires and the ECO's cells lie inside the block.
The views under ``views/stag/`` are those of run full-18, the build of
release 1.4 (record Release 1.4: clean build and release run), which passed
the Liberty check at both corners.

Timing models
=============

Each corner has two Liberty models of the cell ``fhc_top``. They have the
same pins and the same setup and hold constraints, and differ in their
clock-to-output arcs only.

.. list-table:: Liberty models
   :header-rows: 1
   :widths: 26 22 22 30

   * - File
     - Library
     - Read with
     - Clock-to-output arcs
   * - ``fhc_top_ss.lib``
     - ``fhc_top_ss``
     - ``read_liberty -max``
     - latest arrival at SS
   * - ``fhc_top_ss_early.lib``
     - ``fhc_top_ss_early``
     - ``read_liberty -min``
     - earliest arrival at SS
   * - ``fhc_top_ff.lib``
     - ``fhc_top_ff``
     - ``read_liberty -max``
     - latest arrival at FF
   * - ``fhc_top_ff_early.lib``
     - ``fhc_top_ff_early``
     - ``read_liberty -min``
     - earliest arrival at FF

The chip times the block one corner at a time, with both models of that
corner loaded, for example at SS::

   read_liberty -max views/fhc_top_ss.lib
   read_liberty -min views/fhc_top_ss_early.lib

OpenSTA then takes setup checks and late arrivals from the first and hold
checks and early arrivals from the second. The clocks must be propagated,
because with ideal clocks OpenSTA takes the model's clock tree delay off its
clock-to-output arcs. The chip applies its own 5% on-chip variation to cell
and net delays, as ``set_timing_derate -early 0.95`` and
``set_timing_derate -late 1.05`` do, and so to the block's clock-to-output
arcs as well. It must not derate the block's timing checks
(``-cell_check``).

The models are written for exactly that derate. Each clock-to-output table
holds the block's latest or earliest arrival at each load of the table,
timed without variation, so the chip's 5% gives the block's own late and
early arrival, clock tree included. The setup and hold constraints of the
inputs already hold the block's variation (late data against an early clock
for setup, early data against a late clock for hold). Neither carries clock
uncertainty, which the chip applies. The output pins carry no capacitance of
their own, because the tables are indexed by the chip's load on the pin. The
input constraints were taken with an ideal edge at the pin, as the outputs
were with an ideal clock edge, so a slow edge from the chip's driver or
clock tree lengthens the block's paths beyond the models. No port path
begins or ends at an SRAM macro, so no model figure rests on the typical-only
SRAM view.

``make check-liberty-ss`` and ``make check-liberty-ff`` time an instance of
the models exactly as above, with the sign-off uncertainty, 10 fF on every
output and the port budgets of table Port budgets, and time the block flat
from its final netlist and SPEF under the sign-off constraints with the same
budgets. In both, the budgets count from the late and early mean arrival of
the clock over the block's registers, as the chip's registers arrive when
its tree balances the block's clock pin (section Clocks), and not from a
register of the block, since the chip's registers share no clock path with
the block's tree. The check fails where a port's setup or hold slack from
the models is better than the flat one by more than 0.5 ps, or worse by
more than 5 ps, and prints the worst port of each kind.

Measured figures
================

Run full-15 is the build of ``make signoff`` from a clean clone of 62f9515
(the run record Closure). The signoff command passes it with the views and
pending list of commit e5288c3, whose flow inputs equal 62f9515's, also
under the release bars at a499986 (release 1.2), and every project check
passes on it. The figures below come from that sign-off run
and the project checks, on extracted parasitics. Its pins, LEF abstract and
chains equal those of runs full-11 and full-13. Run full-16, ``make
signoff`` from a clean clone of 250d14a, rebuilt the same netlist, DEF,
parasitics and views and ended SIGNOFF PASS with every project check
passing, so every figure below holds for it as well. Run full-17, ``make
signoff`` from a clean clone of 1bd32c2, rebuilt full-16's block again with
the late and early Liberty models of section Timing models, and release 1.3
is the release run on its build (the run record Release 1.3). The figures
of the Liberty check come from run full-17.

.. list-table:: Pin extents (run full-15, pin centres)
   :header-rows: 1
   :widths: 34 22 44

   * - Pins
     - Layers
     - Extent along the edge
   * - west, ingress
     - M4 (194), M6 (97)
     - y = 102.7 to 164.2 um
   * - east, egress
     - M4 (153), M6 (138)
     - y = 4.5 to 49.1 um
   * - ``scan_in``
     - M5
     - x = 0.8 to 2.2 um
   * - ``scan_en``
     - M5
     - x = 2.9 um
   * - ``clk``
     - M5
     - x = 8.0 um
   * - ``scan_out``, ``apb_prdata``
     - M5, M7
     - x = 16.4 to 31.4 um
   * - ``pclk``
     - M5
     - x = 20.0 um
   * - ``apb_psel``, ``apb_penable``, ``presetn``, ``apb_pready``,
       ``apb_pslverr``
     - M5
     - x = 27.7 to 29.5 um (``presetn`` at 28.3 um)
   * - ``apb_paddr``, ``apb_pwdata``, ``apb_pwrite``
     - M5
     - x = 47.9 to 52.3 um
   * - ``rst_n``
     - M5
     - x = 68.0 um

.. list-table:: Supply drop (run full-20, static, at SS, 0.63 V)
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - VDD
     - VSS
   * - block's worst drop
     - 12.1 mV (1.92%)
     - 15.5 mV (2.46%)
   * - left to the chip's grid within 18.9 mV (3%)
     - 6.8 mV (1.08%)
     - 3.4 mV (0.54%)
   * - block power at the workload (SS)
     - 65.5 mW
     - 65.5 mW
   * - current of each net, and of each of its 34 straps
     - 104 mA, 3.1 mA
     - 104 mA, 3.1 mA
   * - drop added at mid-strap if each strap (42.7 ohm end to end) were fed
       at its two ends only, estimated as I x R / 8
     - about 16 mV
     - about 16 mV

.. list-table:: Clock insertion from the pin (run full-15, extracted, with OCV)
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Clock, corner
     - Edge at the pin (rise)
     - Late insertion, min, mean, max
     - Early insertion, min, mean, max
     - Skew, late and early
   * - ``clk``, SS
     - 25.2 ps
     - 288.6, 315.8, 339.0 ps
     - 248.4, 270.6, 290.4 ps
     - 50.4, 42.1 ps
   * - ``clk``, FF
     - 12.7 ps
     - 207.4, 228.2, 248.0 ps
     - 179.3, 196.6, 212.2 ps
     - 40.6, 33.0 ps
   * - ``pclk``, SS
     - 48.8 ps
     - 93.3, 96.1, 98.2 ps
     - 78.3, 80.3, 81.8 ps
     - 4.9, 3.5 ps
   * - ``pclk``, FF
     - 23.1 ps
     - 53.2, 55.8, 57.8 ps
     - 44.9, 47.0, 48.6 ps
     - 4.6, 3.7 ps

The ``clk`` tree has 17,503 sinks (17,496 register clock pins and the 7 SRAM
clock pins) and the ``pclk`` tree 93.

.. list-table:: Clock arrival that the port budgets count from (run full-15; the late and early means from the Liberty check of run full-17)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - SS
     - TT
     - FF
   * - ``clk``, mean over all 17,496 registers, which the port delays
       count from
     - 293.2 ps
     - 239.8 ps
     - 212.4 ps
   * - ``clk``, port register farthest from that mean (limit 44.4 ps)
     - 22.3 ps
     - 18.1 ps
     - 16.0 ps
   * - ``pclk``, mean over all 93 registers, which the port delays count
       from
     - 88.2 ps
     - 64.4 ps
     - 51.4 ps
   * - ``pclk``, port register farthest from that mean, of 83
     - 2.4 ps
     - 2.4 ps
     - 2.4 ps
   * - ``clk``, late and early mean over the same registers, with an
       ideal edge at the pin (the Liberty check's and the chip's budgets)
     - 299.5, 258.6 ps
     -
     - 220.7, 190.9 ps
   * - ``pclk``, late and early mean, with an ideal edge at the pin
     - 62.7, 52.4 ps
     -
     - 42.4, 35.7 ps

.. list-table:: Port slack (functional mode; sign-off from run full-15, the rest from the Liberty check of run full-17)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Paths
     - Setup at SS, sign-off
     - Hold at FF, sign-off
     - Hold at FF, flat at the chip's budgets
     - Hold at FF from the models
   * - ``s_axis_*`` inputs to the ingress registers
     - +113.3 ps
     - +7.4 ps
     - +6.5 ps
     - +6.5 ps
   * - ``m_axis_tready`` to the egress clock gate and skid registers
     - +32.8 ps
     - +52.4 ps
     - +49.2 ps
     - +49.2 ps
   * - registers to ``s_axis_tready`` and ``m_axis_*``
     - +166.8 ps
     - +55.6 ps
     - +23.8 ps
     - +23.8 ps
   * - APB inputs
     - +5,754.5 ps
     - +8.4 ps
     - +4.6 ps
     - +4.6 ps
   * - APB outputs
     - +5,758.5 ps
     - +63.5 ps
     - +51.8 ps
     - +51.8 ps
   * - ``scan_in`` to the first flop of each chain
     - +66.9 ps
     - +18.7 ps
     - +17.2 ps
     - +17.2 ps
   * - last flop of each chain to ``scan_out``
     - +184.8 ps
     - +70.7 ps
     - +40.1 ps
     - +40.1 ps
   * - ``rst_n`` and ``presetn`` to their synchronizers, against the bound
     - +486.9 ps, +9,803.3 ps
     -
     -
     -

The two right-hand columns are the Liberty check's (section Timing models),
which differ from sign-off in three ways. Its inputs have an ideal edge and
no driving cell. Its budgets count from the late and early mean register
arrival of table Clock arrival, not from the reference register. And it
captures each output at the early mean for setup and at the late mean for
hold, as the chip's own registers are timed. Sign-off times an output's
delay against the reference register's arrival on the side of the check, the
late one for setup and the early one for hold, which gives the outputs
41.2 ps more slack at SS and 29.8 ps more at FF in both checks than the
check does (measured on run full-16's build with both forms of the
budgets). The figures that the chip reads from the models equal the flat
ones within 0.05 ps on every port.

.. list-table:: Sign-off timing of the block (run full-15)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - worst setup slack, ``func`` at SS
     - +5.9 ps
   * - worst hold slack, ``func`` and ``shift`` at FF
     - +4.1 ps, at a scan chain hop in the ingress window; +19.7 ps at
       the worst SRAM input
   * - worst setup slack, ``shift`` at SS
     - +754.5 ps

.. list-table:: Scan chain lengths (run full-15)
   :header-rows: 1
   :widths: 50 50

   * - Chains
     - Flops
   * - 0, 1, 3, 5, 6, 8, 10, 11, 13
     - 1,166 each
   * - 2, 4, 7, 9, 12, 14
     - 1,167 each
   * - 15
     - 93
   * - all
     - 17,589 scan flops, and 2,147 clock gates with their test enable on
       ``scan_en``
   * - shift simulation of the final netlist
     - 1,295 shift cycles at 5 ns, no ``scan_out`` cycle wrong

.. list-table:: Reset release (run full-15, four-state simulation of the final netlist)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - ``s_axis_tready`` high after both resets, held 320 ns, are released
       together
     - 260 ``clk`` cycles
   * - read of the ID register after the release, answered without error
     - 7 ``pclk`` cycles

Not run or checked
==================

- No chip-level run has been made. The four instances have not been placed,
  fed, clocked or timed together, and no chip-level tree, drop or timing
  with the chip's grid and wiring has been computed.
- The views have not been used in a timing or routing run outside the
  block, apart from the Liberty check's netlist of one instance of the
  models.
- The SRAM models are typical only (section SRAM models).
- The DRC deck ran on a sample of the die's windows, and markers of rules
  that stock blocks also break were not judged.
- The kit has no LVS deck, so the GDS was traced to the cells' pins and no
  device was extracted. The kit has no antenna rules, so antennas were not
  checked.
- The drop is static, with ideal sources over the M9 pins. No dynamic drop
  and no electromigration limit was judged.
- The power comes from the workload's activity without cell delays, at TT,
  so glitch power is left out.
- Scan was simulated and timed in shift only. No capture cycle or change of
  ``scan_en`` has been timed, and no test patterns have been generated.
- The netlists were proved equal to the RTL and to each other with
  ``scan_en`` at 0 only and ``scan_out`` not compared, and a few compare
  points of the exponent unit rest on random simulation.
- Hold at FF has 4.1 ps of margin at a scan chain hop in the ingress
  window, and 19.7 ps at the worst SRAM input, which rests on the typical
  SRAM model (table Sign-off timing).
- The Liberty models hold for a chip that derates cell and net delays by
  5% and no timing checks. Their input constraints were taken with an ideal
  edge at the pin, and the check loads every output with 10 fF only, so
  other loads rest on the tables' interpolation between measured points.
- Sign-off times the output ports against the reference register's arrival
  on the side of the check, which gives them 41.2 ps (SS) and 29.8 ps (FF)
  more slack than a capture at the early mean for setup and the late mean
  for hold, as the chip's registers are timed (table Port slack).
