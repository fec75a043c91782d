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

<img src="runs/images/final_full14.png" alt="routed layout of run full-14" width="480">

## Status

The current block is the build of run full-14: `make signoff SIGNOFF_ARGS=--record` from a clean clone of
e9a01e8, whose upper clock tree nets are routed at double spacing; commit 9a20d7d adds its views and pending
list, so its flow inputs equal e9a01e8's (record `runs/closure.rst`, section Run full-14). On that build, with
the clone at 9a20d7d, the signoff command ends SIGNOFF FAIL on one item, hold on one scan input path:
-6.7 ps at FF and -0.4 ps at TT from `scan_in[4]` to the first flop of chain 4. The miss stands in
`signoff/pending`; a delay cell there needs an incremental detailed route, which the ECO stage does not do.
Every project check passes, the clock tree check at SS among them (339.9 ps against 350 ps). `signoff run
--release` was not run on this build, and no `make signoff` of 9a20d7d itself was run.

Release 1.1 (commit 0c2a317, the build of run full-13) is the last block signed off: SIGNOFF PASS, also under
the release bars (29 passed), with the clock tree check at SS 1.5 ps over (351.5 ps). Release 1.0 (22dfc15,
run full-11) was not signed off.

| Target (requirements) | Measured in run full-14 | Met |
|---|---|---|
| Throughput: `cycles_per_prb * lanes / 24 <= 1.0` | 2.9996 cycles a PRB at 8 lanes, 0.9999 | yes |
| About 50,000 placed cells (corrected to about 80,000) | 79,138 cells after routing and 7 SRAMs (77,591 synthesized) | as corrected |
| Core clock 1.125 GHz at SS, 5% OCV, 27 ps setup uncertainty | setup +6.4 ps at SS (after 509 SLVT swaps in the ECO), +150.2 ps at TT, +224.7 ps at FF | yes |
| Hold at SS and FF, 8 ps uncertainty | +9.2 ps at SS; -0.4 ps at TT and -6.7 ps at FF on `scan_in[4]` (1 of 38,095 endpoints) | no |
| Offset loops meet setup with no exception | no exception; worst setup path +6.4 ps | yes |
| APB clock 100 MHz, asynchronous | crossings check passes | yes |
| Scan shift at 200 MHz, full scan, clock gating | shift setup +754.5 ps; 16 chains, 17,589 flops shifted through on the final netlist | yes |
| Insertion delay at most 350 ps, skew at most 80 ps | 288.8 to 339.9 ps and 51.1 ps at SS; up to 248.1 ps and 40.6 ps at FF | yes |
| Port register skew (sign-off, 44.4 ps) and clock pin slew (60 ps) | 22.5 ps at SS; 30.6 ps at TT | yes |
| Signal slew (320 ps) | 309.9 ps at worst at SS | yes |
| SLVT at most 25% of cells | 4.26% | yes |
| Utilization 46% on a 1.6 : 1 rectangle; die area at most 48,400 um2 | 45.68%, 1.6000 : 1; 48,336.7 um2 | yes |
| Signals on M1 to M7, power on M8 and M9; pins by edge | as planned (`make check-floorplan`) | yes |
| No GCell over capacity in the network region | none in the region, none in the die | yes |
| Routing, DRC, LVS | clean; no judged DRC marker | yes |
| Static IR drop within 3% per rail | 1.95% (13.6 mV) on VDD, 1.50% on VSS | yes |
| Mutants and coverage | 30 of 30 and 18 of 20 caught; 98.4% of lines, 96.9% of branches | yes |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist and chains, SPEF, SDC by `make views`; Liberty within 5 ps of the block at 700 ports | yes |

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
| `make test` | the CI test: model unit tests, the lane-count check, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the floorplan and scan chain check |
| `make signoff` | the whole flow to GDS, `make views`, `signoff run signoff/fhc.toml` and every project check; fails if any failed (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make views` | the hand-off views of the routed block in `build/views/` (GDS, LEF, Liberty at SS and FF, netlist and `scan_chains.txt`, SPEF, SDC); `make views-update` copies the LEF and Liberty to `views/` |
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
| `tb/`, `tests/` | the testbench, its generated vectors (generator `tests/cases/generate.py`) and the scan and lane checks |
| `model/` | reference model and its unit tests |
| `constraints/` | `fhc_func.sdc` and `fhc_shift.sdc` for sign-off, `fhc_flow.sdc` for the flow |
| `flow/`, `scripts/` | ORFS configuration, the project's hooks (scan, macros, pins, grid, clock gates, clock tree, ECO), the views, and the project's checks |
| `views/` | the committed LEF abstract and Liberty models (written by `make views`) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, design review |
