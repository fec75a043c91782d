# Dunlin FHC

Dunlin FHC is the fronthaul section classifier and block floating-point (BFP) recompression block of an
O-RAN fronthaul gateway. Ethernet frames carrying eCPRI U-plane IQ data arrive on a 256-bit AXI4-Stream. The
block looks up each frame's flow and each section's parameters in two SRAM tables, unpacks the IQ mantissas
bit by bit into `LANES` lanes, decompresses them to 16 bits, recompresses each PRB to the width the flow asks
for (or expands it to 16 bits), packs the result into 256-bit beats and sends the frame on with its eCPRI
payload size and compression headers corrected. Frames are held whole in a two-frame output buffer, so every
header leaves corrected. It is implemented flat on ASAP7 at 1.125 GHz with seven SRAM macros, configured over
APB3. The Dunlin FHC Specification, Interface document, Integration Notes and Design Review are in `doc/`,
and the bit-exact reference model in `model/`.

<img src="runs/images/final_full20.png" alt="routed layout of run full-20, cells coloured by unit" width="480">

*Routed layout of run full-20, the block of release 1.5, with cells coloured by unit and the seven SRAM macros in grey.*

## Status

Release 1.5 is the current block: commit a058171, built by run full-20 (`make gds` and `make views` from a
clean clone of a6b90d1, whose flow inputs equal a058171's, then `make signoff SIGNOFF_ARGS=--record THREADS=8`
at a058171: SIGNOFF PASS, every project check passing, exit status 0) and released by `signoff run
signoff/fhc.toml --release` on that build (SIGNOFF PASS, 30 passed, its `record` check 18 of 18; run record
`runs/release_1_5.rst`). Its LEF and Liberty models are under `views/`. `make signoff` at a058171 runs the flow
inputs that run full-20 built, but a rebuild from a clean clone of a058171 itself has not been run.

Release 1.4 (commit a018a5e, run full-18) is release 1.3 with the 802.1ad service tag added by an ECO on
release 1.3's routed database (`eco/`, record `runs/eco_stag.rst`), and its LEF and Liberty models are under
`views/stag/`. `make signoff` at commit a018a5e builds release 1.3 and then the ECO, and gives release 1.4
again.

The RTL of release 1.5 carries the service tag in the sources and mends three faults (run record `runs/release_1_5.rst`):

- A transformed frame whose first PRB was cut by its end left its header in the header FIFO, so every later
  transformed frame left with the header of the one before, and the block stopped once the FIFO was full.
- Frame boundaries cost the engine up to 2 cycles a frame at 8 lanes (3.5 cycles a PRB on frames of four
  16-bit PRBs). The bench's frame_rate run now measures 3.0 for every frame shape that it sends.
- Short frames behind a stalling egress, which the faster frame starts let through, overflowed the record FIFO
  at 8 lanes, because more frame ends were on their way to the engine hold than the 4 records that it kept
  free. It now keeps 5, the most that can be on their way.

At 12 lanes the bench meets the rate of 2 cycles a PRB on every frame_rate group and on the workload run
(`make lanes-rate`, in CI), with a deeper ingress FIFO, a parser that pops four beats a cycle and deeper write
and record FIFOs in the output buffer. None of these changes the 8-lane logic.

The figures in the targets table are run full-20's.

| Release | Commit | Build | Release run |
|---|---|---|---|
| 1.0 | 22dfc15 | run full-11 | SIGNOFF FAIL (26 passed; slack, clocks and electrical failed): not signed off |
| 1.1 | 0c2a317 | run full-13 | SIGNOFF PASS, with the project's clock tree check at SS 1.5 ps over (351.5 ps) |
| 1.2 | a499986 | run full-15 (full-16 rebuilt it equal from 250d14a) | SIGNOFF PASS, 29 passed |
| 1.3 | 1bd32c2 | run full-17 | SIGNOFF PASS, 30 passed |
| 1.4 | a018a5e | run full-18 (its ECO block equal to run eco-3's) | SIGNOFF PASS, 31 passed, on `signoff/fhc_stag.toml` |
| 1.5 | a058171 | run full-20 | SIGNOFF PASS, 30 passed |

| ECO (run full-18, equal to run eco-3; `signoff run signoff/fhc_stag.toml` and `make eco-timing`) | Goal | Release 1.3 | Release 1.4 |
|---|---|---|---|
| Cells added | at most 50 | | 16 (SLVT: five literal groups, one AND5 and two OR2 for the comparison; a buffer and an inverter of the match and six forced field bits for the EtherType check) |
| Cells moved or logic cells removed | none | | none (21 fill and decap cells gave way) |
| Cells resized | | | 39 (the readers of the comparison and of the forced bits, to SLVT) |
| Nets rerouted | at most 100 | | 92 |
| Setup at SS, tag comparison's cone | met | +8.6 ps | +18.9 ps |
| Setup at SS, block | met | +5.9 ps | +5.9 ps |
| Hold at FF, block | met | +4.1 ps | +4.1 ps |

| Target (requirements) | Measured in run full-20 (this commit's RTL) | Met |
|---|---|---|
| Throughput: `cycles_per_prb * lanes / 24 <= 1.0` | 2.9996 cycles a PRB at 8 lanes, 0.9999 (workload run), and 3.0 on every frame shape of the frame_rate run; 2.0000 at 12 lanes on the workload and every frame_rate group (`make lanes-rate`) | yes |
| About 50,000 placed cells (corrected to about 80,000) | 82,576 cells after routing and 7 SRAMs (80,552 synthesized) | as corrected |
| Core clock 1.125 GHz at SS, 5% OCV, 27 ps setup uncertainty | setup +5.4 ps at SS (after 479 SLVT swaps in the ECO stage), +176.3 ps at TT, +246.9 ps at FF | yes |
| Hold at SS and FF, 8 ps uncertainty | +20.8 ps at SS, +12.6 ps at TT, +4.8 ps at FF | yes |
| Offset loops meet setup with no exception | no exception; worst setup path +5.4 ps, into the unpacker | yes |
| APB clock 100 MHz, asynchronous | crossings check passes | yes |
| Scan shift at 200 MHz, full scan, clock gating | shift setup +766.0 ps; 16 chains, 17,950 flops shifted through on the final netlist | yes |
| Insertion delay at most 350 ps, skew at most 80 ps | up to 346.3 ps and 55.6 ps at SS; up to 253.7 ps and 42.2 ps at FF | yes |
| Port register skew (sign-off, 44.4 ps) and clock pin slew (60 ps) | 20.1 ps at SS; 29.7 ps at TT | yes |
| Signal slew (320 ps) | 256.7 ps at worst at SS | yes |
| SLVT at most 25% of cells | 4.09% | yes |
| Utilization 46% on a 1.6 : 1 rectangle; die area at most 48,400 um2 | 46.63%, 1.6000 : 1; 48,336.7 um2 | yes |
| Signals on M1 to M7, power on M8 and M9; pins by edge | as planned (`make check-floorplan`) | yes |
| No GCell over capacity in the network region | none in the region, none in the die | yes |
| Routing, DRC, LVS | clean; no judged DRC marker | yes |
| Static IR drop within 3% per rail at SS, 0.63 V | 1.92% (12.1 mV) on VDD, 2.46% (15.5 mV) on VSS, at 65.5 mW on the workload | yes |
| Mutants and coverage | 30 of 30 and 20 of 20 caught; 99.1% of lines, 97.7% of branches | yes |
| Hand-off views | GDS, LEF, late and early Liberty at SS and FF, netlist and chains, SPEF, SDC by `make views`; setup and hold of 700 ports from the models within 0.05 ps of flat timing (limits +0.5 and -5 ps, run full-20) | yes |

## Tools

The project needs the `signoff` command of this machine, which is its sign-off (only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, Python 3 and KLayout's Python module (`$PYTHON_EXE`, for the
pictures). Nothing else is installed by the project. The checks that the signoff command makes are its own;
the project's scripts measure only the targets that it does not (specification, section Targets measured by
the project).

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test: model unit tests, the lane-count check, the bench at 12 lanes, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the floorplan and scan chain check |
| `make signoff` | the flow to GDS, then `make views`, `signoff run signoff/fhc.toml` and the project checks; fails if any failed (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make lanes-rate` | the bench built at 12 lanes (`tests/lanes/frame_rate_12.sh`), every run that does not depend on the lane count and the rate runs held to 2 cycles a PRB |
| `make views` | the hand-off views of the routed block in `build/views/` (GDS, LEF, a late and an early Liberty model at SS and at FF, netlist and `scan_chains.txt`, SPEF, SDC); `make views-update` copies the LEF and Liberty to `views/` |
| `make own-checks` | the project checks alone on the built block, each logged in `build/checks/` |
| `make clock-levels` | the `clk` tree's latency by level and quarter at SS and FF |
| `make synth`, `make floorplan`, `make place`, `make gds` | the flow stages, under `build/flow` |
| `make image`, `make congestion-map`, `make timing` | layout picture, global-route congestion map, placed timing |
| `make vectors` | regenerates the bench vectors in `tests/cases/` from the reference model |

`.ci/run` runs the targets of `make test` one at a time. `build/` may be a link to a folder elsewhere; every
result is rebuilt from the committed files.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `fhc_pkg.sv` holds `LANES` |
| `tb/`, `tests/` | the testbench, its generated vectors (generator `tests/cases/generate.py`), the scan and lane checks and the bench at 12 lanes |
| `model/` | reference model and its unit tests |
| `constraints/` | `fhc_func.sdc` and `fhc_shift.sdc` for sign-off, `fhc_flow.sdc` for the flow |
| `flow/`, `scripts/` | ORFS configuration, the project's hooks (scan, macros, pins, grid, clock gates, clock tree, ECO), the views, and the project's checks |
| `views/` | the committed LEF abstract and Liberty models of run full-20's block (written by `make views`; how the chip reads them is in the Integration Notes, section Timing models), and under `views/stag/` those of release 1.4 |
| `eco/` | the ECO of release 1.4 (its script, RTL and test patches, design file and make rules), which this commit's build no longer uses; its rules run at commit a018a5e, with `signoff/fhc_stag.toml` |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, design review |
