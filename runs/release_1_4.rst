Release 1.4: clean build and release run
========================================

Release 1.4 is release 1.3 with the 802.1ad service tag added by an ECO on
its routed database (record Release 1.4: the 802.1ad service tag as an ECO,
and specification, section Service tag ECO). This record covers run
full-18, the clean build of commit a018a5e by ``make signoff
SIGNOFF_ARGS=--record THREADS=8``, which builds release 1.3 from its frozen
RTL, constraints and flow scripts, applies the ECO to a copy of its final
database and signs off both, and the release run of the ECO configuration
on that build.

.. image:: images/eco_stag.png
   :width: 640
   :alt: the die with the ECO window marked, and the sixteen ECO cells (red) with the wires of their nets (yellow); run eco-3, whose ECO block run full-18 rebuilt

Run full-18
-----------

Run full-18 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` from a
clean clone of a018a5e, with HOME empty, the build in the clone's own cache
folder and the locked limits beside the clone. It started at 20:29.

.. list-table:: Run full-18 by stage (wall time)
   :header-rows: 1
   :widths: 50 50

   * - Stage
     - Time
   * - release 1.3: synthesis to global route, with the patched RTL's
       synthesis beside it
     - 20:29 to 21:13 (44 min)
   * - release 1.3: detailed routing
     - 21:13 to 23:38 (2 h 25 min); 0 markers
   * - release 1.3: ECO stage, fill, final report and GDS
     - 23:38 to 23:53
   * - release 1.3: views
     - 23:53 to 23:58
   * - ECO of release 1.4 (``eco/stag.tcl``)
     - 23:53 to 01:01 (68 min; its router 54 min at 8 threads, peak 35.4 GB)
   * - ECO block: final report, GDS, ``make eco-timing``, views
     - 01:01 to 01:20
   * - ``signoff run signoff/fhc.toml --record``
     - 01:01 to 01:47 (46 min)
   * - ``signoff run signoff/fhc_stag.toml --record``
     - 01:48 to 02:28 (40 min), beside the release run
   * - project checks on both blocks
     - ECO block 01:23 to 01:41, release 1.3 01:47 to 02:07; ``make
       signoff`` ended with exit status 0 at 02:29, after 5 h 59 min (peak
       36.3 GB for one process)

Release 1.3 rebuilt
-------------------

Every file that run full-18 wrote for release 1.3 under ``build/flow`` was
compared with run full-17's (the build of release 1.3):

- Equal byte for byte: the synthesized netlist (once the clone's folder name
  is taken out of its source attributes), every database up to the clock
  tree, the scan chain file, the global route guides, the final netlist and
  the final DEF, and the SPEF but its date line. The GDS differs in the
  time stamps of 249 of its 15,153,628 records and in nothing else.
- Not equal: the databases from global routing on (``5_1_grt.odb`` to
  ``6_final.odb``). The routed (149 MB) and final (182 MB) databases each
  differ in 222 bytes, at four places, the first in the library's entry of the master
  ``BUFx4f_ASAP7_75t_R``. The block has ten instances of it. The preferred
  access points of their 20 pins lie at the same positions in both builds,
  and five of them carry other numbers (for example ``wire19019/Y``: point
  12560 in full-18, 12562 in full-17, both at (207, 45) on M1). This
  points to pin access, which runs on 8 threads, creating that master's
  access points in another order; the other three places were not
  decoded. Placement, wires, netlist and extracted parasitics are those of
  full-17, as the equal DEF, netlist, SPEF and GDS show. The global-route
  database also differs in size (20 bytes), as it did between full-16 and
  full-17, and was not looked into further.
- The SDC files written after synthesis, global routing and fill differ in
  the order of two ``set_timing_derate`` lines of ``fakeram_256x64``, as
  between the builds before.

The release 1.3 views that ``make views`` wrote are equal to the committed
ones (the ``rebuilt`` check, 5 of 5, and ``cmp``). So ``make signoff`` at
a018a5e rebuilds release 1.3's block, but not its routed database byte for
byte.

The ECO block
-------------

``eco/stag.tcl`` ran once on run full-18's final database (no DRT-1231
attempt was needed). Its log, with the router's time and memory lines and
the folder names taken out, is equal line for line to that of run eco-3,
which ran on run full-17's final database before the script's last change
(a register load counts as itself, record Release 1.4: the 802.1ad service
tag as an ECO, section The EtherType check): the same 16 cells in the same
sites, the same 21 fill and decap cells given way, the same 39 nets to
route and one net routed again for pin access, and the router's markers
falling 119, 18, 13, 1, 1, 0. The ECO report (``make eco-timing``) is equal
as well:

.. code-block:: text

   setup at ss, release: tag cone setup WNS     8.6 ps at u_parser.not_iq_q$_DFFE_PP_/D, block setup WNS     5.9 ps at u_packer.window_slice[4].window[10]$_SDFF_PP0_/D
   setup at ss, eco    : tag cone setup WNS    18.9 ps at u_parser.not_iq_q$_DFFE_PP_/D, block setup WNS     5.9 ps at u_packer.window_slice[4].window[10]$_SDFF_PP0_/D
   hold at ff, release: tag cone hold WNS   180.2 ps at u_parser.short_iq_q$_DFFE_PP_/D, block hold WNS     4.1 ps at u_ingress.window[1].offset_copy[1].value[0]$_SDFFE_PP1N_/SI
   hold at ff, eco    : tag cone hold WNS   176.6 ps at u_parser.vlan_q$_DFFE_PP_/D, block hold WNS     4.1 ps at u_ingress.window[1].offset_copy[1].value[0]$_SDFFE_PP1N_/SI

The ECO block's final netlist, DEF and chain file are equal to eco-3's,
its SPEF but the date line, and its GDS but the time stamps of 252 of
15,157,473 records. Its final database differs from eco-3's in 447 bytes
at four places, the first again in the entry of ``BUFx4f_ASAP7_75t_R``, as
the release databases that the two ECOs started from do. Its views (``make
eco-views``: GDS, LEF, the four Liberty models, netlist and chains, SPEF,
SDC) are equal to eco-3's.

The Liberty models committed under ``views/stag/`` at a018a5e were those of
run eco-1, whose eight cells gave a smaller area. Against run full-18's,
they differ in the cell area (20,876.701 against 20,877.344 um2) and, at
SS, in the clock pin's maximum clock tree path (307.36063 against
307.36230 ps rising, 334.60172 against 334.60336 ps falling), and in nothing
else; the
``rebuilt`` check takes Liberty figures within 1% as equal, and it passed
on eco-3 and on full-18 with them. The integration notes had said that the
models of eco-3 were byte for byte eco-1's, which was wrong. The commit
after the release copies run full-18's models into ``views/stag/`` (``make
eco-views-update``), so that the committed views of release 1.4 are its
own.

Sign-off of both blocks
-----------------------

``signoff run signoff/fhc.toml -j 8 --record`` on release 1.3's block
(01:01 to 01:47, 46 min) ended with the figures of run full-17::

   PASS  rebuilt      5 of 5 items passed, 1 s
   figures: bench_cycles_per_prb=2.9996 bench_lanes=8 synth_cells=77591 die_area_um2=48337 core_area_um2=46441 cell_area_um2=13308 wire_length_um=6.3586e+05 power_mw=66.971 period_ns=0.8888 setup_slack_ns=0.005932 hold_slack_ns=0.004072 timed_endpoints=76878 exceptions=16 excepted_endpoints=340 max_delays_ns=15.889 prb_rate_ratio=0.99987
   SIGNOFF PASS fhc: 29 passed; not applicable: frozen, antenna, levels, faults, record

with ``lock`` 2 of 2, ``slack`` 36 of 36, DRC 3 of 3 and LVS 7 of 7.

Release run
-----------

The release run is ``signoff run signoff/fhc_stag.toml --release -j 6 --out
build/signoff/stag-release`` in the same clone at a018a5e, on run full-18's
build. It was started at 01:19, once the ECO block's views were built,
beside the record runs of both configurations, so that it could end within
the session. The machine's used memory reached 46.6 GB at 02:00 (sampled
every 10 s), with release 1.3's project checks, the ECO configuration's
record run and this run at once. A watchdog held this run stopped from
01:59:51 to 02:00:41, while less than 5 GB was free; no process was killed.
Running the three together is therefore unsafe on this machine, and
``make signoff`` does not do it.

It ran for 52 min (peak 11.6 GB for one process), exited with status 0 and
ended::

   PASS  frozen       6 of 6 items passed, 554 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles_per_prb=2.9996 bench_lanes=8 synth_cells=77291 die_area_um2=48337 core_area_um2=46441 cell_area_um2=13309 wire_length_um=6.3592e+05 power_mw=66.976 period_ns=0.8888 setup_slack_ns=0.005926 hold_slack_ns=0.004065 timed_endpoints=76878 exceptions=16 excepted_endpoints=340 max_delays_ns=15.889 prb_rate_ratio=0.99987
   SIGNOFF PASS fhc-stag: 31 passed; not applicable: antenna, levels, faults

Its frozen items (ports, pins, pin order, outline, clock tree, placement)
report 0 changes each, and its goals 16 cells added (at most 50), 0 moved
(at most 0) and 92 nets rerouted (at most 100), with equiv 6 of 6, rtl 7 of
7, gatesim 18 of 18, bench 13 of 13, mutants 2 of 2, DRC 3 of 3 and LVS 7
of 7. Release 1.4 is therefore commit a018a5e with run full-18's build.

The project checks on release 1.3's block (01:47 to 02:07) printed::

   PASS scan shift: 16 chains, 17589 scan flops, 0 faults, 0 wrong scan_out cycles, 1295 cycles on verilator, 175 s
   PASS reset x: 1051 clk and 90 pclk cycles checked, 0 unknown samples, 0 cycles off the reset value, s_axis_tready high 260 clk cycles after the release, ID read 46484308 with pslverr 0 in 7 pclk cycles, 56 s
   PASS clock tree ss (SPEF parasitics): clk insertion 339.0 ps (limit 350), skew 50.4 ps (limit 80)
   PASS clock tree ff (SPEF parasitics): clk insertion 248.0 ps (limit 350), skew 40.6 ps (limit 80)
   PASS outline: utilization 45.67%, aspect ratio 1.6000
   PASS vt share: SLVT is 4.22% of the cells (limit 25%)
   PASS network overflow: no GCell over capacity in the network region, 0 in the whole die
   PASS liberty ss: setup and hold of 700 ports from the models within +0.5 and -5.0 ps of the flat block
   PASS liberty ff: setup and hold of 700 ports from the models within +0.5 and -5.0 ps of the flat block

with reset-x on the synthesized netlist passing as well (25 s). Those on the
ECO block (01:23 to 01:41, beside the runs) printed the lines of run eco-3
(record Release 1.4: the 802.1ad service tag as an ECO, section Sign-off and
checks of eco-3)::

   PASS scan shift: 16 chains, 17589 scan flops, 0 faults, 0 wrong scan_out cycles, 1295 cycles on verilator, 209 s
   PASS reset x: 1051 clk and 90 pclk cycles checked, 0 unknown samples, 0 cycles off the reset value, s_axis_tready high 260 clk cycles after the release, ID read 46484308 with pslverr 0 in 7 pclk cycles, 51 s
   PASS clock tree ss (SPEF parasitics): clk insertion 339.1 ps (limit 350), skew 50.4 ps (limit 80)
   PASS clock tree ff (SPEF parasitics): clk insertion 248.0 ps (limit 350), skew 40.6 ps (limit 80)
   PASS outline: utilization 45.68%, aspect ratio 1.6000
   PASS vt share: SLVT is 4.29% of the cells (limit 25%)
   PASS network overflow: no GCell over capacity in the network region, 0 in the whole die
   PASS liberty ss: setup and hold of 700 ports from the models within +0.5 and -5.0 ps of the flat block
   PASS liberty ff: setup and hold of 700 ports from the models within +0.5 and -5.0 ps of the flat block

with reset-x on the patched RTL's synthesis passing as well.

``signoff run signoff/fhc_stag.toml -j 8 --record`` on the ECO block ended
with the figures of run eco-3::

   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 408 s
   PASS  frozen       6 of 6 items passed, 539 s
   PASS  gatesim      18 of 18 items passed, 1692 s
   PASS  rtl          7 of 7 items passed, 1988 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: bench_cycles_per_prb=2.9996 bench_lanes=8 synth_cells=77291 die_area_um2=48337 core_area_um2=46441 cell_area_um2=13309 wire_length_um=6.3592e+05 power_mw=66.976 period_ns=0.8888 setup_slack_ns=0.005926 hold_slack_ns=0.004065 ...
   SIGNOFF PASS fhc-stag: 30 passed; not applicable: antenna, levels, faults, record

Both record runs wrote a ``runs/signoff.csv`` equal to the committed one,
so the clone's tree was clean when ``make signoff`` ended.

Not run or left
---------------

- The release databases are not byte for byte those of run full-17 (section
  Release 1.3 rebuilt). Three of the four places where the final databases
  differ were not decoded; the design that they hold is shown equal by its
  DEF, netlist, SPEF and GDS only.
- The release run shared the machine with both record runs and release
  1.3's project checks, and came within 1.7 GB of its memory (section
  Release run). ``make signoff`` itself keeps the heavy steps in turn.
- ``make signoff`` took 5 h 59 min here. A session that also holds the
  release run needs about 7 h unless, as here, that run overlaps the record
  runs.
- The floorplan check reads a placed database and was not run on the ECO
  block; the outline check and the frozen items stand for it.
- No chip-level run reads the views of release 1.4; they were read by the
  project's Liberty check in OpenSTA only.
