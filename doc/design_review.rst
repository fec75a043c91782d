=========================
Dunlin FHC Design Review
=========================

The plan of Dunlin FHC was reviewed against the requirements before design
work began, and reviewed again after the interfaces were settled. Each row
below is a fault that was shown on a worked case. The Dunlin FHC
Specification and the Dunlin FHC Interface document carry the fix of every
row. The last column names the run or check that must show the fault gone.
Its results are kept in runs/, and a row is not closed until that run has
passed there.

The testbench runs are workload, backpressure, discards, saturation,
tables, reset_core, reset_apb, reset_both, stag, truncated and frame_rate. Every run starts from random
inputs with both resets held at their minimum length. The reset runs each
sweep their reset's edge over every cycle of a table write and of the
handshake behind it, with an access after each reset: reset_core sweeps the
core reset, reset_apb the APB reset and reset_both the two together.

The floorplan check is ``scripts/check_floorplan.tcl``, run by ``make
check-floorplan`` on the placed database in CI. The lane-count check is
``tests/elaboration/check_lanes.sh``. The placement run is ``make place``,
the flow through global placement with its constraint, macro and supply
checks, and ``make timing`` reads its worst slack. Sign-off checks are named
as the ``signoff`` command names them, and ``signoff run --early`` is run on
the placed database. A check on the routed block (clock tree, routing, IR
drop and the rest of a whole sign-off run) is not run yet, because the flow
stops after global placement.

.. list-table:: Review of the plan
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With two whole-frame output slots, a frame of 160 PRBs (142 output
       beats) followed by one of 12 PRBs fills both slots, and the next
       large frame waits 118 cycles for the first slot to drain. The
       pattern runs at 2.69 cycles a PRB, a ratio of 1.34 against 1.0.
     - serious
     - The output buffer is one ring of 512 beats with a record FIFO of 32
       frames, and the writer stops only when one of them is full. The
       egress patches the payload size from the record.
     - workload (``cycles_per_prb`` held to the goal by the sign-off
       goals check), backpressure
   * - 2
     - 50-PRB frames at width 16 behind a tag end with a 22-byte last beat.
       Adding the next 36-byte header to the offset reaches bit 800, past
       the 512-bit window, so one cycle is lost each frame (ratio 1.01).
     - serious
     - A frame start is loaded rather than shifted. The unpacker loads from
       any of the first three FIFO beats, and the packer writes two beats
       in the cycle that loads the next header.
     - workload, with last beats shorter than half a PRB
   * - 3
     - 24 lanes cannot sustain the rate. One PRB a cycle at width 16 is 49
       bytes against 32 a beat, and 392 bits overrun the window, yet the
       sizing rule could choose 24.
     - serious
     - ``LANES`` is 8 or 12 only, checked at elaboration, with the reason
       in the specification. ``LANES`` is set to 8.
     - lane-count check (stops at 24, 16 and 6), runs trial-synth-8 and
       trial-synth-12 in runs/, the workload's ID read (8 or 12)
   * - 4
     - An input size limit dropped frames whose output fits. A 180-PRB
       uncompressed frame of 8,672 bytes recompresses to 5,072 bytes (159
       beats) but was discarded, and a 9,000-byte non-eCPRI frame was both
       copied and discarded.
     - serious
     - Only the output is limited (256 beats, pass-through included). The
       input byte counters are 16 bits wide.
     - discards (a jumbo input that shrinks to fit, a pass-through frame
       over 8,192 bytes discarded and counted)
   * - 5
     - Four 16.72 um output-buffer macros in a 75 um row leave 8 um, about
       2 um a pin channel, below the 14 um row rule, so the macro registers
       cannot be placed. The row also overlapped the network region.
     - serious
     - Two pairs, each facing one channel of 14 um and one site, ending
       15 um short of the east core edge, which leaves an egress strip
       along that edge. The network keeps west of the output buffer below
       y = 84 um.
     - floorplan check, placement run, the tap rule in ``signoff run
       --early``, sign-off placement check (not run yet)
   * - 6
     - After an APB reset alone, a register access parked behind the
       228 ns table clear outlasts a 160 ns reset. The abandoned write is
       done later, and its acknowledge answers the next read, which returns
       wrong data.
     - serious
     - Each reset lasts at least 32 ``pclk`` cycles. The core captures a
       request on its rising edge and drops a waiting one whose line
       falls. The bridge starts no request while the acknowledge is high.
     - reset_apb (an access parked behind the clear, then an APB reset
       alone, and the APB reset edge swept over a transfer), reset_core
       and reset_both (the edge sweep, and a core reset during the
       clear in reset_core), each with an access in the first cycle after
       each reset
   * - 7
     - The level budget assumed SLVT logic. With RVT scan flops (100 ps
       clock to output, 41 ps setup) and 47 ps RVT gates at SS, 665 ps hold
       14 levels, not 20, and a one-stage lane compression of 16 levels
       needs 747 ps.
     - serious
     - Stages are planned at 14 RVT levels with 55 ps of OCV. SLVT is kept
       for repair, and lane compression takes two stages.
     - placement run (worst slack no worse than -45 ps at SS by ``make
       timing``), sign-off slack check (not run yet), SLVT share check (not
       written yet)
   * - 8
     - An SRAM clock pin (25 fF) hung on a leaf after the tree adds up to
       46 ps of skew and breaks the 60 ps clock slew limit. With RVT
       buffers the far sinks reach about 380 ps. The 774 SRAM inputs also
       need 50 ps of hold each.
     - serious
     - SRAM clock pins are sinks of the register tree on leaf buffers of
       their own, clock cells are LVT or SLVT, and the channels hold the
       hold cells, which are counted in the cell total.
     - insertion and skew check over every sink (not written yet, no
       clock tree), sign-off clocks, electrical and slack checks with hold
       at FF (not run yet)
   * - 9
     - A core reset alone cuts an egress frame at beat 100 without
       ``tlast``, and the receiver merges the first frame after the reset
       into it.
     - minor
     - The specification and the integration notes state the cut, and the
       receiver must drop an open frame on the core reset.
     - reset_core (the cut frame and the following frames checked
       exactly)
   * - 10
     - M5 supply straps over the macros broke the rule that power uses M8
       and M9. The M9 straps already cross every M4 supply pin, and a
       256x128 macro draws only 4.3 mA.
     - minor
     - No supply strap on M3 to M7. Macros are reached by via stacks from
       M9.
     - floorplan check (routing and supply layers), sign-off grid, ir and
       routing checks with top layer M7 and top supply layer M9 (not run
       yet)

.. list-table:: Second review
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - A core reset in mid-frame resets the block but not the ingress
       source, which then sends the rest of its frame. The block takes
       those beats as a new frame.
     - serious
     - The ingress source must abandon its open frame on a core reset, as
       the interface and the integration notes state.
     - reset_core, reset_both (ingress frame half accepted, the next
       frames checked exactly)
   * - 12
     - The port budgets ignored the clock arrival at the port registers,
       about 300 ps at the far egress registers. Counted from the clock
       pin, the egress output budget shrinks by the arrival, and each
       ingress input needs the arrival in hold delay.
     - serious
     - Port delays are counted from the mean clock arrival at the port
       registers, the tree keeps every port register within 30 ps of that
       mean, and the ingress hold cells are counted in the area.
     - sign-off sdc check in ``signoff run --early``, sign-off size
       check, and the sign-off clocks and slack checks, not run yet (port
       registers near the mean, port setup at SS and hold at FF)
   * - 13
     - A frame recompressed to a narrow width can fall below the 60-byte
       Ethernet minimum, and the input's padding had no rule, so it could
       be copied into the payload.
     - serious
     - For transformed frames the input bytes beyond the eCPRI message are
       dropped, and the output is padded with zeros to 60 bytes. The
       padding is not counted in the payload size.
     - discards (short recompressed frames and padded inputs), workload
   * - 14
     - Flow and section entries both held the static input format, and an
       override code of 0 meant both "no override" and width 16.
     - serious
     - The section entry alone holds the static input format, and the
       override has its own enable bit.
     - tables (entries with the override enabled and disabled, width code
       0 with the override enabled), workload (static sections with the
       override on every other entry)
   * - 15
     - A frame whose flow entry is invalid had no defined treatment.
     - serious
     - It is discarded and counted as NO_FLOW.
     - discards
   * - 16
     - Concatenated eCPRI messages in a frame to be transformed were lost
       or left untransformed.
     - serious
     - A frame to be transformed with the concatenation bit set is
       discarded whole and counted as CONCATENATED.
     - discards

Review of the H-tree
====================

The ``clk`` tree was rebuilt as an H-tree after run full-10 (specification,
sections Tree and Hold at the SRAM inputs). That change was reviewed by a
reviewer who had no part in it, working from the requirements, the plan and
the changed sections, by arithmetic on the kit's LEF and Liberty. No fault
was found serious. The rows are closed by the run named in the last column.

.. list-table:: Review of the H-tree
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - No.
     - Fault and failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 17
     - 14 of the 85 H-tree nodes fall on macros (the south-east quarter
       node on ``u_even_hi``, two on ``u_even_lo``, one on the flow table,
       ten box buffers). Legalization moves them 1.8 to 12.9 um, so the
       path from the top to a box ranges from 150.5 to 205.2 um against
       193.8 um elsewhere, about 8 to 13 ps of skew.
     - minor
     - None in this tree: the moved nodes are stated in the specification,
       and the skew they add is measured by the project's clock tree check.
     - ``check-clock-tree-ss`` and ``check-clock-tree-ff`` of the closure
       run (run record Closure)
   * - 18
     - A pin uncertainty that names only hold replaces the clock's own
       setting, so setup at the 774 SRAM inputs was timed with 0 ps of
       uncertainty in the flow.
     - minor
     - The SRAM hold uncertainty was taken out of the flow's constraints
       (specification, section Hold at the SRAM inputs), which removes the
       case.
     - flow constraints as committed; sign-off keeps 27 ps
   * - 19
     - The hold cell count at the SRAM inputs is derived from 50 + 8 ps,
       while repair with the SRAM hold uncertainty works to 50 + 20 +
       10 ps: 4 to 7 HB1 cells a pin, about 4,300 in all instead of 3,100.
     - minor
     - With the uncertainty taken out, repair works to 50 + 8 + 10 ps
       again. The count is taken from the closure run's netlist.
     - cell count of the closure run
   * - 20
     - The budget tables of the Clock tree section describe the replaced
       tree, and no insertion budget is derived for the eight stages of
       the H-tree. An estimate from the library tables gives 305 to 345 ps
       routed on M6 and M7, within 350 ps by a few ps.
     - minor
     - The closure run's latency by level stands as the measured budget.
     - ``make clock-levels`` and ``check-clock-tree-ss`` of the closure run
   * - 21
     - A box under 24 fF gets one leaf with all of its load, and ICGx5
       copies with one flop switch about 9 ps before those with twelve, so
       a dense box lags a sparse one by about 25 to 29 ps, which no skew
       budget line holds.
     - minor
     - None in this tree: the spread is measured, against 80 ps.
     - ``check-clock-tree-ss`` of the closure run
   * - 22
     - The settings table named three quarter levels and box buffers as
       if separate, and the clock gate text said the flops are divided at
       the median, while the split is in proportion to the copies needed.
     - minor
     - Both texts corrected.
     - the specification as committed
   * - 23
     - Hold repair frees every ``HB*xp67`` cell, the SLVT ones included,
       which the flow's list of barred cells otherwise keeps out.
     - minor
     - None: run full-9's netlist holds only ``HB4xp67_ASAP7_75t_R`` delay
       cells. The Vt share check counts any SLVT cell.
     - ``check-vt-share`` of the closure run

Review of the tree's moved nodes and the second slew repair
===========================================================

After run full-11 the tree's nodes were kept off the macros and their
branches off the abutting macro rows, and slew is repaired once more at the
end of global routing (specification, sections Tree and After the tree).
That change was reviewed by a reviewer who had no part in it, working from
the requirements, the plan and the changed sections, by reading the code
and full-11's logs and routes, and by arithmetic on the kit's LEF and RC
values. No OpenROAD session was run for the review. The reviewer
re-implemented the node placement and obtained the south-east quarter's
new place (210.968, 86.4 um), on a full row 0.24 um above the macros.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - #
     - Finding
     - Severity
     - Resolution
     - Shown gone by
   * - 24
     - The slew repair ran after the stage's last hold repair, and nothing
       later repaired hold. In full-11 that repair ended at +10.0 ps, and an
       upsized driver or a split net makes some paths faster.
     - major
     - The hook repairs hold again with the flow's 10 ps margin after the
       slew repair, and prints the worst setup and hold slack before and
       after. It does not stop the stage on a miss: the ECO stage and
       sign-off judge the routed block.
     - the global route log and sign-off hold at FF of the closure run
   * - 25
     - The repair figures in the specification came from a trial session
       (SS libraries only, no list of barred cells, no route after the
       repair), not from the hook.
     - minor
     - The specification says so.
     - the specification as committed
   * - 26
     - The hook gives a margin to slew only, while the text said slew and
       capacitance.
     - minor
     - The text now says slew. Capacitance was not near its limit in
       full-11 (14.4 of 23.0 fF at worst).
     - the specification as committed
   * - 27
     - The stage's metrics, reference SDC and ``route.guide`` are written
       before the hook, and the hook's closing report never fails the
       stage.
     - minor
     - The specification says which outputs come before the hook.
       Detailed routing takes its guides from the database written after
       it. A slew miss that remains goes to the ECO stage and sign-off.
     - sign-off ``electrical`` of the closure run
   * - 28
     - The Tree section counted 85 nodes (full-11 had 70) and said every
       branch of one level has the same length without the exception. Row
       17 no longer holds: nodes now move up to 46 um from their box
       centre, against 1.8 to 12.9 um by legalization.
     - minor
     - Count and sentence corrected. Row 17 is replaced by this row and
       row 29.
     - the specification as committed
   * - 29
     - The node place shortens the longest path and does not balance
       paths. In the south-east quarter the paths from the top buffer to a
       box run from 134.3 to 202.7 um, against 193.8 um in the other
       quarters. By Elmore estimate the new first-level net reaches its
       children in 15.7 to 20.6 ps, against 5.4 to 11.1 ps in the other
       quarters (full-11's routes), so the quarter should stay the latest
       by about 10 ps at that level.
     - minor
     - None in this tree: the skew is measured against 80 ps.
     - ``check-clock-tree-ss`` and ``check-clock-tree-ff`` of the closure
       run, and ``make clock-levels``
   * - 30
     - The first form of the rule doubled the width of the 22 upper tree
       nets as well as their spacing. The kit's DRC deck, run on test
       shapes, flags a 48 nm M5 wire at a V4 (V4.M5.AUX.2), a 64 nm M7
       wire at a V6 (V6.M7.AUX.2) and wide pieces under 0.481 um (M5.W.3,
       M6.W.3, M7.W.3); full-13's routes of these nets hold 123 such M5
       vias, 8 M7 vias and 103 short pieces. The router's own check does
       not know these rules.
     - major
     - The rule keeps the default width and doubles the spacing only
       (``clock_spaced``). The double-width form never reached a run.
     - sign-off ``drc`` of the closure run, with no class that full-13
       lacks
   * - 31
     - The platform's extraction rules hold one width per layer: 100 um of
       M5 extracted at 1899.8 ohm and 6.68 fF at 24 nm and at 1900.3 ohm
       and 6.68 fF at 48 nm. A wider wire would reach the clock tree check
       at a default wire's resistance, and only the lower coupling would
       count. With full-13's coupling on the 22 upper nets scaled for the
       wider gap, insertion at SS was estimated at 336.9 ps for double
       spacing, against 351.5 ps extracted.
     - major
     - Spacing only, which the extraction reads as drawn; the box nets
       are added, since on the latest path their wire took 9.3 ps against
       4.5 ps at the second level.
     - ``check-clock-tree-ss`` and ``check-clock-tree-ff`` of the closure
       run
   * - 32
     - The first text said that the router's estimate ignores the rule
       (it halves the resistance of a wider rule's net: 381.6 to 344.7 ps
       on full-13's global route), that double spacing keeps coupling
       from growing (it lowers it), gave a reason for leaving the box nets
       out that fits the second level too, and counted 64 ps where the
       levels named took 68.5 ps.
     - minor
     - The Tree section now describes the spacing rule, its nets by level
       and the 77.8 ps of wire that they took on full-13's latest path.
     - the specification as committed
   * - 33
     - With double width the global route books two tracks a wire on M5,
       while the kit's spacing beside a wider wire (0.072 um) blocks five,
       over 1,056 um of M5 in these nets, some inside the network region.
     - minor
     - Gone with the default width: double spacing blocks one track on
       each side.
     - ``check-network-overflow`` and the router's marker count of the
       closure run
   * - 34
     - The hook checked net names only, before global routing: one net of
       each pattern passed it. The global router can drop a net's rule
       under congestion.
     - minor
     - The hook walks the tree from the ``clk`` port and fails on a
       missing trunk or top net and on level counts out of range; the hook
       after global routing fails if any of the nets has lost its rule.
       Both were seen to fail on full-13's tree database, with the top
       buffer's net renamed and with the rule taken off one net.
     - the global route stage of the closure run
   * - 35
     - The header owed by a cut frame was cleared by a token of the frame
       before. With the egress held, a section-less frame's header token
       closed it in the cycle in which the next frame opened. That frame's
       first PRB was cut by its end, its end token went without
       ``frame_start``, and the 86-byte frame after it left with the cut
       frame's bytes 0 to 29.
     - serious
     - A frame opened on the last token of the frame before owes its
       header whatever that token carries.
     - the truncated run, with that sequence behind a held egress
   * - 36
     - The summed section size took 9n in 12 bits. numPrb 0 with a carrier
       count of 456 and width code 3 summed to 8 bytes where the prepared
       check found 4,104, so the parser pushed a last section and then
       more sections, and the frame, which the reference model sends, was
       discarded as METHOD.
     - serious
     - 9n is kept in 13 bits.
     - the discards run, with carrier counts of 456 and 511 at width codes
       3, 7, 11 and 15, static and dynamic
   * - 37
     - A frame start did not take its first header when the frame before,
       passed, dropped or without sections, had left one captured, so the
       first section was looked up two cycles after the decision.
     - minor
     - A frame start captures its first header whatever is captured.
     - no run, since it cost two parser cycles and changed no output
   * - 38
     - The parser section said that beats are skipped from the frame's
       last descriptor, which is not so for a frame discarded by a section
       check, and that the first section is looked up as the frame is
       decided, which waits for a tagged frame's second beat.
     - minor
     - The text now says when each starts.
     - the specification as committed
   * - 39
     - The output buffer kept 4 records free at 8 lanes, while a frame end
       reaches the engine hold 14 cycles after its issue. Behind a stalling
       egress, 900 frames, one in three without sections and the others of
       one PRB, filled the record FIFO to 33 of its 32 entries, and frames
       left with the payload size and length of overwritten records (1,552
       errors).
     - serious
     - The hold keeps 5 records free at both lane counts, one more than the
       header FIFO holds, which bounds the frame ends on their way. The
       assertion ``record_into_full`` fails on a push into a full record
       FIFO.
     - the backpressure run, with those frames and one-beat pass-through
       frames behind the stalling egress
