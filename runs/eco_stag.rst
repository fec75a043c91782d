Release 1.4: the 802.1ad service tag as an ECO
==============================================

Release 1.3 passes a frame whose bytes 12 and 13 hold 0x88A8 through as an
unknown EtherType. Release 1.4 decodes it as a tag, like 0x8100, and makes
the change as an ECO on release 1.3's final database, with the RTL and the
tests changed by patches in ``eco/`` (specification, section Service tag
ECO). This record covers the ECO's development on run full-17's build, whose
final database is release 1.3's: run eco-1 (the comparison alone), eco-2
(with the EtherType check corrected) and eco-3 (the same, with the match
buffered for the copies), whose block is the one described here unless a
section names another run. The clean build of release 1.4 from one commit,
run full-18, gave the same ECO block and is recorded in Release 1.4: clean
build and release run.

.. image:: images/eco_stag.png
   :width: 640
   :alt: the die with the ECO window marked, and the sixteen ECO cells of run eco-3 (red) with the wires of their nets (yellow)

The edit
--------

The script found the comparison of bytes 12 and 13 with 0x8100 as the AND2
of two AND5 halves, every gate that reads a half reading the other on one
AND term, and eight loads of the differing field bits in the EtherType
check, as its report on eco-3 gives:

.. code-block:: text

   field: 56 nets carry one of the 16 TPID bits or its complement
   tag flag: u_parser.vlan_q$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)
   half _044611_: bits 7 8 9 10 11 13, from _096010_ (AND5x1_ASAP7_75t_L)
   half _044614_: bits 0 1 2 3 4 5 6 12 14 15, from _096013_ (AND5x1_ASAP7_75t_L)
   halves: 27 gates read them, each on one AND term of both
   bit 3: _120850_/B (AND4x1_ASAP7_75t_R) reaches 1 registers that the comparison feeds, so it reads the bit as under 0x8100 while 0x88A8 matches
   ... (the same for _120844_/A1, _120857_/B2, _120847_/C, _120840_/B, _120847_/A, _120854_/A1, _120845_/C)
   bits 11, 8, 7, 5, 3 differ: 8 loads on 6 nets read them as under 0x8100, 40 loads outside the comparison's registers keep them
   0x88A8: 11 literals to an AND, 5 to a NOR: bit 15 net13833, bit 14 ~_026112_, ...
   16 cells added: eco_stag_term_0, ..., eco_stag_match, eco_stag_half_0, eco_stag_half_1, eco_stag_match_copy, eco_stag_match_n, eco_stag_force_0, ..., eco_stag_force_5
   placed eco_stag_half_0        OR2x2_ASAP7_75t_SL     at (112.968, 109.620) um, 0.27 um from its target, in place of FILLER_398_2034, FILLER_398_2056
   placed eco_stag_force_5       AND2x2_ASAP7_75t_SL    at (125.604, 110.160) um, 0.38 um from its target, in place of FILLER_400_2285, FILLER_400_2291, FILLER_400_2293
   21 fill and decap cells gave way: FILLER_398_2034, ...
   39 nets to route: _026112_, ..., parser_beat_data\[152\]
   1 nets routed again for pin access: net16944
   24 old nets keep the guides of their old route, with 24 short guides to new pins
   39 of the 39 cells that read the halves or a forced bit take their SLVT twins
   antenna check: 0 nets over the ratio

Every new cell stands within 0.73 um of its target, in sites where only
fill and decap cells stood. The comparison's eight cells stand together
beside the halves' drivers, and the six forced copies, the buffer and the
inverter stand beside the EtherType gates, up to 18 um east of them. Of the
39 nets with a new pin, 16 are the literals of the field bits, most of which
come about 85 um from the ingress window, so each is routed again over its
whole length.

The EtherType check
-------------------

Sign-off of eco-1 (section Sign-off and checks of eco-1) found that
synthesis had also built logic that the tag selects on the rule that a tag
means bytes 12 and 13 hold 0x8100: bit 7 of the EtherType check is
``_120840_``, an AO21 of byte 16's bit 7 and the tag on the AND pair and
byte 12's bit 7 alone, which reads 1 behind 0x88A8. The script now follows
every load of the literals of the five bits in which the two TPIDs differ
(11, 8, 7, 5 and 3), outside the comparison, to the registers that it
reaches. Eight loads reach only registers that the comparison also feeds
(each of them ``u_parser.not_iq_q``): those read a forced copy of their
literal, the literal OR the match where the literal is 1 under 0x8100 and
the literal AND NOT the match where it is 0, one copy for each of the six
literal nets. The other 40 loads reach only ``u_parser.header_entry``,
``header_q`` and ``header`` registers, the copy of the header, which must
keep the bits as the frame has them. No load reached both kinds or none.

Before routing, the edit was checked on an unrouted database: the script
up to its placement step, written out, and a copy of
``signoff/fhc_stag.toml`` (not committed) with ``files.odb`` pointing at
it. ``signoff run --only equiv`` passed (6 of 6 items, 79 s), and ``--only
rtl,gatesim`` passed both (rtl 8 of 8 with the usual note that 63 of 54,985
points rest on random cycles; gatesim 19 of 19, the stag run's near misses
behind 0x88A8 included), where eco-1 had failed all three.

After eco-3 the query was changed in one point: a load that is itself a
register (20 ``u_parser.header_entry`` flops) now counts as the register it
is, where eco-3's script followed its output to the next registers. The
query on release 1.3's database gives the same split after the change (8
loads forced on 6 nets, 40 kept) and the same report lines; the routed
database of eco-3 comes from the script before it.

Routing: cause and fix
----------------------

The detailed router runs over the whole die even when only a few nets have
no wires, since it keeps the others as they are only in its first three
passes. Four runs were made, one change each, before the method of eco-1
stood, and eco-2 and eco-3 used it too:

.. list-table:: ECO routing trials on full-17's final database
   :header-rows: 1
   :widths: 34 66

   * - Trial
     - Result
   * - global routing's guides for every changed net
     - stopped at 20% of the first pass: ``[ERROR DRT-1231] Pin
       u_outbuf.record_ready\[2\]$_SDFF_PP0_/SE does not have access point``
       on a net that the ECO did not touch
   * - fill and decap cells taken out for the route
     - the same error at the same pin, so the fill was not the cause and the
       step was dropped
   * - that pin's net routed again too (``eco/stag_reroute.txt``)
     - no error; 591 markers after the first pass (92 shorts on M6, 110
       rechecks on M4), and the second pass as slow as the first, so the run
       was stopped
   * - the old nets on the guides of their old route, with a short guide to
       each new pin (run eco-1)
     - 94 markers after the first pass, 16 after the second, 0 after the
       sixth; 1 h 6 min of detailed routing after 11 min of pin access
   * - the same, with 39 nets routed (run eco-2, 15 cells)
     - 131 markers after the first pass, 9 after the second, 0 after the
       sixth; peak 35.2 GB
   * - the same, with 40 nets routed (run eco-3, 16 cells)
     - 119 markers after the first pass, 18 after the second, 0 after the
       sixth; 1 h 1 min of detailed routing and pin access together at 8
       threads, peak 36.1 GB; the script took 72 min (16:57 to 18:09) and
       the whole ``make eco`` with the final report and GDS 82 min

The router computes pin access anew on the routed block and reached a pin
whose wire ends on an access point that the new pin access no longer holds,
at the edge of its window (the check that fails is in its net set-up for
nets that keep their wires). Routing that net again clears it. Global
routing gave the long literal nets new routes over tracks that other wires
hold, which the router may not take from them in its first passes, so the
old nets now keep their old guides, whose tracks are free once their wires
are removed.

In eco-1 the router changed 76 nets in all (sign-off's ``nets_rerouted``):
the 26 with new pins, the one of ``eco/stag_reroute.txt`` and 49 that its
later passes moved beside the markers. In eco-3 it changed 92: the 39 with
new pins, the same one of the list and 52 others, within the goal of 100
but closer to it.

Timing: cause and fix
---------------------

The OR in front of each half adds its delay to every path through the
comparison. With only the edit, the cone's worst setup path at SS came out
-3.9 ps (``make eco-timing`` on eco-1 before the swap):

.. code-block:: text

   eco_stag_term_1/Y (AND4x1_ASAP7_75t_SL)    58.6   708.6
   eco_stag_match/Y (AND5x1_ASAP7_75t_SL)     40.6   749.2
   eco_stag_half_1/Y (OR2x2_ASAP7_75t_SL)     29.9   779.1
   _096014_/Y (NAND2x1_ASAP7_75t_R)           51.1   830.2
   ...
   u_parser.not_iq_q$_DFFE_PP_/D                     1128.5
   slack (VIOLATED)                                    -3.9

The 32 gates and buffers that read the halves now take their SLVT twins,
which have the same footprint and pins, after routing, and that brought
eco-1's cone to +20.4 ps.

In eco-2 the six forced copies and their inverter read the match itself,
whose load rose from two pins beside it to five spread over 18 um. The
match then took 63.8 ps against 40.6 ps, its slew slowed the half's OR, and
the cone came out 9.9 ps short at SS (``make eco-timing`` on eco-2):

.. code-block:: text

   Fanout   Cap   Slew  Delay   Time   Description
        1   0.6   23.6   58.6  708.6 ^ eco_stag_term_1/Y (AND4x1_ASAP7_75t_SL)
        5   6.9   81.3   63.8  772.5 ^ eco_stag_match/Y (AND5x1_ASAP7_75t_SL)
        3   4.7   31.7   36.9  809.4 ^ eco_stag_half_1/Y (OR2x2_ASAP7_75t_SL)
        9   7.9   61.4   33.4  842.8 v _096014_/Y (NAND2x1_ASAP7_75t_SL)
   ...
                            1134.5 ^ u_parser.not_iq_q$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                              -9.9   slack (VIOLATED)

In eco-3 the copies read the match through a BUFx2 beside it, so the match
drives the two ORs and the buffer only. On the unrouted edit, with
placement parasitics for every net, the cone's worst path moved from -10.5
to +13.3 ps against eco-2's edit timed the same way (whose routed figure was
-9.9 ps), and eco-3 was routed on that. The gates that read a forced copy
take their SLVT twins too (39 swaps in all). Figures from ``make
eco-timing`` (paths through the halves and the whole block, under the
functional sign-off constraints):

.. list-table:: Slack before and after the ECO (ps)
   :header-rows: 1
   :widths: 40 12 12 12 12 12 12

   * - Figure
     - SS, release 1.3
     - SS, eco-1
     - SS, eco-3
     - FF, release 1.3
     - FF, eco-1
     - FF, eco-3
   * - setup, tag comparison's cone
     - 8.6
     - 20.4
     - 18.9
     - 420.2
     - 411.2
     - 410.4
   * - hold, tag comparison's cone
     - 386.1
     - 341.6
     - 342.1
     - 180.2
     - 176.1
     - 176.6
   * - setup, block
     - 5.9
     - 5.9
     - 5.9
     - 229.7
     - 229.5
     - 229.5
   * - hold, block
     - 19.0
     - 19.0
     - 19.0
     - 4.1
     - 4.1
     - 4.1

The names of the six new nets that carried their driver's name were also
changed (``_y`` added), because the SPEF reader took the nets' inner nodes
(``eco_stag_match:37``) for pins of the cell of the same name and dropped
them (STA-1652 in the final report). Both the swap and the renaming were
added to the script after eco-1's route, and were applied to eco-1's
routed database by the same commands, which change no wire. In eco-2 and
eco-3 the script made them itself.

Tests on release 1.3's RTL
--------------------------

The patched bench adds the run ``stag`` and mixes 0x88A8 frames into the
random traffic of the workload, backpressure and reset runs. Of its first
57 frames, 35 have an outcome that the new rule changes, and 22 (the
pass-through guards, two-tag frames and near misses 0x88A9, 0x8800, 0x9100
and 0x08A8) have the same outcome under both rules. Each of the 57 was run
alone, with the run's tables, on the patched RTL and on release 1.3's RTL.
The 35 fail on release 1.3 and pass on the patched RTL, and the 22 pass on
both. Ten frames added later (section Sign-off and checks of eco-1) also
have the same outcome under both rules and were not run on release 1.3's
RTL. Some of the bench's lines on release 1.3's RTL:

.. code-block:: text

   recompress     error: frame 0 ended after 16 beats, expected 3 (at 8781.0 ns, clk cycle 9888)
   expand         error: frame 0 ended after 7 beats, expected 14 (at 8765.9 ns, clk cycle 9871)
   padded to 60   error: frame 0 ended after 3 beats, expected 2 (at 8758.8 ns, clk cycle 9863)
   TRUNCATED      error: egress beat with no frame expected (at 8755.2 ns, clk cycle 9859)
                  error: read 2034: data 00000000 pslverr 0, expected 00000001 (mask ffffffff) pslverr 0
   NO_FLOW        error: read 2038: data 00000000 pslverr 0, expected 00000001 ...
   CONCATENATED   error: read 203c: ... expected 00000001 ...
   OVERRUN        error: read 2040: ... expected 00000001 ...
   SECTION_INVALID error: read 2044: ...
   METHOD         error: read 2048: ...
   OVERSIZE       error: egress beat with no frame expected (at 8886.7 ns, clk cycle 10007)

The whole runs on release 1.3's RTL ended ``BENCH FAIL`` with 520 errors
(workload), 2,818 (backpressure), 1,365 (reset_core), 372 (reset_apb), 450
(reset_both) and 843 (stag). Discards, saturation and tables keep their
fixed frames and pass. Against release 1.3's tag rule, 6 of the 10 new
model tests fail, and the other 4 check outcomes that both rules share.

On the patched RTL, ``signoff run signoff/fhc_stag.toml`` gave bench 13 of
13, coverage 98.37% of lines and 96.95% of branches, and mutants 30 of 30
(all) and 18 of 20 (control), with ``bench_cycles_per_prb`` 2.9996 as at
release 1.3. The two surviving control mutants are those of release 1.3
(90 on ``flow_transforms`` and 107 on ``vlan_q``). A first version of the
random draws no longer made the truncated tagged frame that had caught
mutant 21 (reset of the unpacker's ``tail_popped``), and two tagged frames
cut inside a PRB of the last beat were added to ``stag``, which catch it.

Sign-off and checks of eco-1
----------------------------

``signoff run signoff/fhc_stag.toml -j 8`` on eco-1 ended SIGNOFF FAIL.
Every check passed but these:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 1828 s
           fail registers: 1367 of 17630 registers' next states differ from the synthesised netlist: u_parser.not_iq_q, ...
           note: 8 registers of the final netlist have no partner: _131718_, _131720_, _131722_, _131744_, _131754_ and 3 more
   FAIL  rtl          5 of 6 items passed, 2313 s
           fail registers: 1 of 18127 registers' next states differ from the RTL: u_parser.not_iq_q
   ERROR power        0 of 1 items passed, 410 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,cases=cases, ...
   ERROR ir           0 of 1 items passed, 410 s

Among those that passed were frozen (6 of 6), goals (6 of 6), slack (36 of
36), drc, lvs, routing, gatesim (18 of 18, the patched bench on the ECO
netlist), mutants and coverage. The frozen check's figures were 8 cells
added, none removed or moved and 76 nets rerouted. The power and ir errors
came from the configuration, whose workload did not name the bench's run
with the patched vectors, and it now does (below).

Synthesis numbers the cells that have no RTL name, and 103 registers of
release 1.3's netlist are such cells. In the new synthesis the same numbers
name other registers, so equiv paired them wrongly. With the new
synthesis' numbered names prefixed (``eco-synth``), ``signoff run
--only equiv`` gave one point left:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 229 s
           fail registers: 1 of 17589 registers' next states differ from the synthesised netlist: u_parser.not_iq_q

That register is a real difference, and the bench had no case to show it.
Synthesis built the EtherType select of the untagged and tagged cases bit by
bit, and on bit 7 as ``AO21`` (``_120840_``: byte 16's bit and the tag on
the AND pair, byte 12's bit 7 alone). That holds only because a tag meant
that byte 12 was 0x81, whose bit 7 is 0. For 0x88A8 bit 7 of byte 13 is 1,
so after the ECO the select reads a 1 there whatever byte 17 holds, and an
EtherType of 0xAE7E behind 0x88A8 would be taken for eCPRI. The ECO must
also correct the logic that reads those bits of bytes 12 and 13 beside the
comparison, on the bits where 0x8100 and 0x88A8 differ (11, 8, 7, 5 and 3).
A query on release 1.3's database found only three gates that read both a
net of the comparison and a field bit directly (bits 7, 1 and 4, of which
only bit 7 differs), while the bench shows bit 11 wrong as well, so the
other bits meet the comparison further down the EtherType check. A second
query traced every load of the five differing bits' literals to the
registers it reaches. Each load reaches either only registers that the
comparison also reaches or none of them. The first kind are the halves
themselves and eight pins of seven gates of the EtherType check (``_120854_``
and ``_120845_`` on bit 11, ``_120847_`` on bits 8 and 5, ``_120840_`` on bit
7, ``_120857_`` on bit 5, ``_120850_`` and ``_120844_`` on bit 3). The other
loads copy the header. Those eight pins are where the fix belongs: each
reads its bit forced to the 0x8100 value while the 0x88A8 match is set
(section The EtherType check, runs eco-2 and eco-3).

The stag run now also sends, behind both tags, the five EtherTypes that
differ from 0xAEFE in one of those bits (0xA6FE, 0xAFFE, 0xAE7E, 0xAEDE and
0xAEF6), which must pass through unchanged. They pass on the patched RTL
(``signoff run --only design,bench`` in a copy with the patches applied)
and a model test checks the same. On eco-1's netlist they fail (``signoff
run --only gatesim`` with the new vectors), which shows the miss at the
bench too. Frame 56 is 0xA6FE behind 0x88A8, which eco-1's netlist takes
for eCPRI and recompresses:

.. code-block:: text

   FAIL  gatesim      17 of 18 items passed, 491 s
           fail final/test=stag,cases=cases: fails from seed1, seed2, seed3, ones: BENCH FAIL 19 errors,
           after: error: frame 56 beat 0: got keep ffffffff last 0 data 08004a010090802a140035000010fea62a60a888...

With the workload named as the bench's run, ``signoff run --only
power,ir`` on eco-1 passed (power 4 of 4, 66.974 mW; ir 2 of 2).

The project's checks on the ECO block (``make eco-own-checks``)
all passed:

.. code-block:: text

   PASS scan shift: 16 chains, 17589 scan flops, 0 faults, 0 wrong scan_out cycles, 1295 cycles on verilator, 112 s
   PASS reset x: 1051 clk and 90 pclk cycles checked, 0 unknown samples, 0 cycles off the reset value, ...
   PASS clock tree ss (SPEF parasitics): clk insertion 339.1 ps (limit 350), skew 50.4 ps (limit 80)
   PASS clock tree ff (SPEF parasitics): clk insertion 248.0 ps (limit 350), skew 40.6 ps (limit 80)
   PASS outline: utilization 45.68%, aspect ratio 1.6000
   PASS vt share: SLVT is 4.27% of the cells (limit 25%)
   PASS network overflow: no GCell over capacity in the network region, 0 in the whole die
   PASS liberty ss: setup and hold of 700 ports from the models within +0.5 and -5.0 ps of the flat block
   PASS liberty ff: setup and hold of 700 ports from the models within +0.5 and -5.0 ps of the flat block

The reset simulation ran on the ECO's final netlist and on the patched
RTL's synthesis. The ECO block's LEF is equal to release 1.3's. The scan
chains are those of release 1.3, and the scan shift simulation went
through all of them on the ECO's final netlist.

Sign-off and checks of eco-3
----------------------------

A first ``signoff run signoff/fhc_stag.toml -j 8`` on eco-3 was stopped
once equiv had failed on the pending row of eco-1 that was still listed
(nothing failed under it). With the three rows gone, the run passed every
check but ``record`` (30 passed), which failed because ``runs/signoff.csv``
had no row for the configuration yet. The same run with ``--record`` (``make
eco-signoff-command SIGNOFF_ARGS=--record``, 19:21 to 20:03, 40 min) ended:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 487 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   figures: bench_cycles_per_prb=2.9996 bench_lanes=8 synth_cells=77291 die_area_um2=48337 core_area_um2=46441 cell_area_um2=13309 wire_length_um=6.3592e+05 power_mw=66.976 period_ns=0.8888 setup_slack_ns=0.005926 hold_slack_ns=0.004065 ...
   SIGNOFF PASS fhc-stag: 30 passed; not applicable: antenna, levels, faults, record

Its ``report.json`` gives 16 cells added, 0 removed, 39 resized, 0 moved
and 92 nets rerouted (goal at most 100), setup +5.9 ps at SS and hold +4.1
ps at FF over the block, and 66.976 mW, and the run wrote the
configuration's row to ``runs/signoff.csv``. The frozen items (ports, pins, pin
order, outline, clock tree, placement) passed 6 of 6. The functional checks that failed on eco-1 passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 353 s
   PASS  rtl          7 of 7 items passed, 2302 s
   PASS  gatesim      18 of 18 items passed, 1689 s

(figures of the run without ``--record``). The project's checks on the ECO
block (``make eco-own-checks``) all passed:

.. code-block:: text

   PASS scan shift: 16 chains, 17589 scan flops, 0 faults, 0 wrong scan_out cycles, 1295 cycles on verilator
   PASS reset x: 1051 clk and 90 pclk cycles checked, 0 unknown samples, 0 cycles off the reset value (final netlist and the patched RTL's synthesis)
   PASS clock tree ss (SPEF parasitics): clk insertion 339.1 ps (limit 350), skew 50.4 ps (limit 80)
   PASS clock tree ff (SPEF parasitics): clk insertion 248.0 ps (limit 350), skew 40.6 ps (limit 80)
   PASS outline: utilization 45.68%, aspect ratio 1.6000
   PASS vt share: SLVT is 4.29% of the cells (limit 25%)
   PASS network overflow: no GCell over capacity in the network region, 0 in the whole die
   PASS liberty ss: setup and hold of 700 ports from the models within +0.5 and -5.0 ps of the flat block
   PASS liberty ff: setup and hold of 700 ports from the models within +0.5 and -5.0 ps of the flat block

The views of eco-3 (``make eco-views``) passed the ``rebuilt`` check (5 of
5) against those committed under ``views/stag/`` from eco-1. That check takes
Liberty figures within 1% as equal: the LEF is equal, and the Liberty
models differ in the cell area and at SS in one clock tree arc by 0.002 ps
(record Release 1.4: clean build and release run, section The ECO block).

A sign-off run at -j 8 took 41 to 44 min, and the machine's used memory
reached 26.3 GB in the second run alone and 26.5 GB in the first with the
project's checks beside it (sampled every 10 s), so the two
configurations' runs cannot share the machine with each other or with the
ECO's router (36.1 GB), and ``make signoff`` keeps them in turn.

Not run or left
---------------

- eco-3 ran the script before its last change, under which a load that is
  itself a register counts as itself. The query gives the same eight forced
  loads and forty kept ones after the change (section The EtherType check),
  and run full-18 ran the changed script to the same routed block.
- The ECO takes about 70 to 80 minutes at 8 threads, most of it in pin
  access and detailed routing, because the router walks the whole die in
  each of its first two passes.
- The floorplan check reads a placed database and was not run on the ECO
  block. The outline check and the frozen items stand for it.
- eco-2's routed block was not signed off; its setup miss at SS was found by
  ``make eco-timing``, and the run was stopped before its sign-off ended.
