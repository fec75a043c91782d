Release 1.3: timing models for setup and hold
=============================================

Releases 1.0 to 1.2 handed over one Liberty model a corner, written by
``write_timing_model``. Each output had one clock-to-output arc, the latest
arrival, which the chip's timer also uses for hold, so hold at the chip read
better than the block's own. The Liberty check compared that model with the
block without on-chip variation and printed the early outputs without
judging them. Release 1.3 hands over a late and an early model for each
corner, a check that times them as the chip does, and an ECO report that
gives hold under the sign-off constraints. Nothing in the RTL, the
constraints or the layout changed.

Cause
-----

Timed as the chip times a hard macro (both corners, propagated clocks, a 5%
derate on cell and net delays and none on timing checks, the port budgets of
the integration notes), the old models were wrong in three ways:

- Every output's early arrival was its late one, 22 ps too late at SS
  (12.8 ps at FF), so hold at the chip was optimistic by that much.
- The setup and hold constraints carried no variation. The chip's derate
  does not touch timing checks, so the inputs read up to 28.1 ps optimistic
  at SS (17.3 ps at FF) in both checks.
- Each output pin carried its wire's capacitance (up to 3.7 fF), which
  OpenSTA adds to the load of the driving arc on top of the chip's load,
  while the tables already held the wire. That made late arrivals up to
  13.7 ps pessimistic at SS and early arrivals as much more optimistic.

Fix
---

``flow/views_liberty.tcl`` keeps the pins and clock tree arcs of
``write_timing_model`` and replaces every value by a figure measured on the
block in the same session. Setup and hold are read with the sign-off
derates. The clock-to-output arrivals and slews are read at each load of the
table without derates, the latest into ``fhc_top_<corner>.lib`` and the
earliest into ``fhc_top_<corner>_early.lib``, so that the chip's 5% gives the
block's own variation. Output pins carry no capacitance. The check
(``scripts/liberty_block.tcl`` and ``scripts/liberty_model.tcl``) times the
flat block under the sign-off constraints with its port budgets counted from
the late and early mean register arrival, times the models with the same
budgets as the integration notes tell the chip to, and fails a port that is
more than 0.5 ps optimistic or 5 ps pessimistic.

Before and after
----------------

Both were run on run full-16's build (``make check-liberty-ss`` and
``make check-liberty-ff``; the old models by ``FHC_LIBERTY_SS`` and
``FHC_LIBERTY_FF`` set to them and the early models left empty). Figures are
the model's slack less the flat slack, so a positive figure is optimistic.

.. list-table:: Models less flat block, worst port of each kind (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Check
     - Old models, SS
     - Old models, FF
     - New models, SS
     - New models, FF
   * - input setup, most optimistic
     - +27.6
     - +16.9
     - +0.0
     - +0.0
   * - input hold, most optimistic
     - +28.1
     - +17.3
     - +0.0
     - +0.0
   * - output setup, most pessimistic
     - -13.7
     - -6.3
     - -0.0
     - -0.0
   * - output hold, most optimistic
     - +33.3
     - +18.2
     - +0.0
     - +0.0
   * - figures outside the limits
     - 2,263
     - 2,121
     - 0
     - 0

The old models at SS, as the check printed them::

   check         ports  worst flat                           worst from the models                most optimistic                      most pessimistic
   input setup     716      51.0 m_axis_tready rise              77.6 m_axis_tready rise            +27.6 s_axis_tdata[13] fall           +4.6 presetn rise
   input hold      712      26.1 apb_pwdata[30] fall             31.9 apb_pwdata[30] fall           +28.1 s_axis_tdata[13] fall           +5.2 apb_paddr[6] rise
   output setup    680     127.6 s_axis_tready rise             126.2 s_axis_tready rise             -0.4 m_axis_tdata[151] fall         -13.7 m_axis_tdata[89] rise
   output hold     680      82.8 m_axis_tdata[114] fall         104.3 m_axis_tdata[134] fall        +33.3 m_axis_tdata[89] rise          +10.8 scan_out[15] fall
     hold rise of apb_pslverr: 151.2 ps from the models, 130.7 ps flat, optimistic by 20.5 ps
     hold rise of m_axis_tlast: 127.2 ps from the models, 107.4 ps flat, optimistic by 19.8 ps
   FAIL liberty ss: 2263 figures from the models are optimistic by more than 0.5 ps or pessimistic by more than 5.0 ps

and at FF::

   output hold     680      23.8 m_axis_tdata[114] fall          36.7 m_axis_tkeep[1] fall          +18.2 m_axis_tdata[89] rise           +5.8 scan_out[15] fall
   FAIL liberty ff: 2121 figures from the models are optimistic by more than 0.5 ps or pessimistic by more than 5.0 ps

The new models::

   PASS liberty ss: setup and hold of 700 ports from the models within +0.5 and -5.0 ps of the flat block
   PASS liberty ff: setup and hold of 700 ports from the models within +0.5 and -5.0 ps of the flat block

with every port within 0.05 ps of flat. The check's worst hold at FF is
+4.6 ps at ``apb_pwdata[30]`` on the inputs and +23.8 ps at
``m_axis_tdata[114]`` on the outputs, the same from the models and flat.

ECO report
----------

The ECO stage timed only the implementation constraints, whose hold margins
on the core scan inputs (30 ps) and the SRAM clock pins (12 ps) sign-off does
not have, so its report showed them as misses. It now ends with hold under
the sign-off constraints of each mode, read in sessions of their own
(``flow/eco_hold.tcl``). The stage was run on full-16's routed database
(``make do-5_3_fillcell`` in a copy of its results) and wrote a database
equal to full-16's (same sha1 for ``5_2_route_eco.odb`` and
``5_3_fillcell.odb``). Before::

   routed                       setup WNS   -30.7 ps (36 endpoints), hold WNS   -11.6 ps (1 endpoints)
   hold: 1 endpoints fail at the fast corner; not repaired here

After, in run full-17::

   routed                       setup WNS   -30.7 ps (36 endpoints), implementation hold WNS   -11.6 ps (1 endpoints)
   hold: 1 endpoints within the implementation margins; not repaired here
   sign-off hold func  at ss: WNS    19.0 ps (0 endpoints below zero), at u_ingress.window[0].entry[2].select_copy[1].value[6]$_SDFF_PP0_/SI
   sign-off hold func  at ff: WNS     4.1 ps (0 endpoints below zero), at u_ingress.window[1].offset_copy[1].value[0]$_SDFFE_PP1N_/SI
   sign-off hold shift at ss: WNS    26.1 ps (0 endpoints below zero), at u_regs.core_in_reset$_DFF_P_/SI
   sign-off hold shift at ff: WNS     4.4 ps (0 endpoints below zero), at u_ingress.edge_data[160]$_DFF_P_/D

The stage took 432 s on full-16's database against 277 s before. The
sign-off figures equal those of sign-off on full-16's build (+4.1 ps at FF
and +19.0 ps at SS in ``func``).

Run full-17
-----------

Run full-17 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` from a
clean clone of 1bd32c2, which holds the new models, scripts and ECO report,
with HOME empty, the build in the clone's own cache folder and the locked
limits beside the clone. It started at 04:19.

.. list-table:: Run full-17 by stage (wall time)
   :header-rows: 1
   :widths: 50 50

   * - Stage
     - Time
   * - synthesis to global route
     - 04:19 to 05:10 (51 min)
   * - detailed routing
     - 05:10 to 07:35; the router's own elapsed time 2 h 14 min, 0
       markers, peak 34.1 GB
   * - ECO, fill, final report, GDS and views
     - 07:35 to 07:56
   * - ``signoff run signoff/fhc.toml --record``
     - 07:57 to 08:36 (39 min), beside the release run
   * - project checks
     - 08:36 to 08:51; ``make signoff`` ended with exit status 0 after 4 h 32 min (peak 34.9 GB)

The block of full-16 came back byte for byte. These files of the two builds
are equal: the synthesized netlist (once the clone's folder name is taken
out of the source attributes), the scan chain file, the global route guides,
the routed database, the ECO's database and every later database, the
final netlist, the final DEF, the SPEF (all but its date line), the stage
metrics, the netlist, chain file and SDC views, and the ECO's 480 swaps. The
router's violation counts fell through the same 15 iterations. The GDS
files differ in the time stamps of 249 records and in nothing else (15.2
million records compared). The SDC files written after synthesis and after the
tree differ in the order of two pairs of ``set_timing_derate`` lines, as
between full-15 and full-16, and the global-route database differs too,
which was not looked into since the routed database is equal. The LEF and the
four Liberty models equal the committed ones. So the figures of run full-15
(record Closure, section Run full-15) hold for this block, and its layout
picture ``runs/images/final_full15.png`` shows it.

Its signoff step ended::

   SIGNOFF PASS fhc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_cycles_per_prb=2.9996 bench_lanes=8 synth_cells=77591 die_area_um2=48337 core_area_um2=46441 cell_area_um2=13308 wire_length_um=6.3586e+05 power_mw=66.971 period_ns=0.8888 setup_slack_ns=0.005932 hold_slack_ns=0.004072 timed_endpoints=76878 exceptions=16 excepted_endpoints=340 max_delays_ns=15.889 prb_rate_ratio=0.99987

with ``lock`` 2 of 2 (the locked limits lay beside the clone, which full-16
lacked), ``rebuilt`` 5 of 5, ``slack`` 36 of 36, DRC 3 of 3 and LVS 7 of 7.
The ``runs/signoff.csv`` that it wrote equals the committed one, so the
clone's working tree was clean when the run ended. The project checks that
``make signoff`` runs after it printed::

   PASS scan shift: 16 chains, 17589 scan flops, 0 faults, 0 wrong scan_out cycles, 1295 cycles on verilator, 90 s
   PASS reset x: 1051 clk and 90 pclk cycles checked, 0 unknown samples, 0 cycles off the reset value, s_axis_tready high 260 clk cycles after the release, ID read 46484308 with pslverr 0 in 7 pclk cycles, 67 s
   PASS clock tree ss (SPEF parasitics): clk insertion 339.0 ps (limit 350), skew 50.4 ps (limit 80)
   PASS clock tree ff (SPEF parasitics): clk insertion 248.0 ps (limit 350), skew 40.6 ps (limit 80)
   PASS outline: utilization 45.67%, aspect ratio 1.6000
   PASS vt share: SLVT is 4.22% of the cells (limit 25%)
   PASS network overflow: no GCell over capacity in the network region, 0 in the whole die
   PASS liberty ss: setup and hold of 700 ports from the models within +0.5 and -5.0 ps of the flat block
   PASS liberty ff: setup and hold of 700 ports from the models within +0.5 and -5.0 ps of the flat block

with reset-x on the synthesized netlist passing as well (30 s). The two
Liberty logs equal, line for line but the SPEF path, those of the check on
full-16's build in section Before and after.

Release run
-----------

The release run is ``signoff run signoff/fhc.toml --release -j 6 --out
build/signoff/release`` in the same clone at 1bd32c2, on full-17's build.
It was started at 07:57, once the views were built, while the record run's
own signoff step ran, so that both could end within the session.

It ran for 51 min (peak 11.9 GB), exited with status 0 and ended::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fhc: 30 passed; not applicable: frozen, antenna, levels, faults

with the same figures line as the record run. Release 1.3 is therefore
commit 1bd32c2 with run full-17's build: the clone's tree was clean after
both runs, since the record run wrote a ``runs/signoff.csv`` equal to the
committed one.

What was not run or checked
---------------------------

- The models were checked at 10 fF on every output only, so other loads rest
  on linear interpolation between the seven measured loads of each table.
  Their input constraints are scalars taken with an ideal edge at the pin.
- The models hold for a chip that derates cell and net delays by 5% and no
  timing checks, as the integration notes say. No other derate was tried.
- The check's budgets count from the late and early mean register arrival.
  Sign-off's reference register gives the outputs 41.2 ps (SS) and 29.8 ps
  (FF) more slack in both checks than that (Integration Notes, table Port
  slack). This was measured on full-16's build from the two forms of the
  budgets, and OpenSTA's handling of a reference pin on an output delay was
  not read further.
- No chip-level run with four instances was made, and the models were read
  by OpenSTA only.
