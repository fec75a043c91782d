# Dunlin FHC

Dunlin FHC is the fronthaul section classifier and block floating-point (BFP) recompression block of an
O-RAN fronthaul gateway. Ethernet frames carrying eCPRI U-plane IQ data arrive on a 256-bit AXI4-Stream. The
block looks up each frame's flow and each section's parameters in two SRAM tables, unpacks the IQ mantissas
bit by bit into `LANES` lanes, decompresses them to 16 bits, recompresses each PRB to the width the flow asks
for (or expands it to 16 bits), packs the result into 256-bit beats and sends the frame on with its eCPRI
payload size and compression headers corrected. Frames are held whole in a two-frame output buffer, so every
header leaves corrected. It is implemented flat on ASAP7 with seven SRAM macros, configured over APB3.

The function and the physical plan are given in the Dunlin FHC Specification, the ports, registers and the
outcome of every collision between requests in the Dunlin FHC Interface document, and the review of the plan
in the Dunlin FHC Design Review, all in `doc/`. The bit-exact reference model is in `model/`.

![placed layout](runs/images/placed.png)

## Status

The design is **not signed off**. The RTL, testbench, constraints and the flow through global placement are
in place and meet the trial targets at placement. Scan stitching, the clock tree, routing and GDS are not
built yet, and every check that needs them stands open in `signoff/pending`.

| Target (requirements) | Measured | Run |
|---|---|---|
| Throughput: `cycles_per_prb * lanes / 24 <= 1.0` | 2.9996 cycles a PRB at 8 lanes, 0.9999 | bench workload, `make function` |
| Lanes (8 or 12) | 8; elaboration stops on any other count | `tests/elaboration/check_lanes.sh` |
| About 50,000 placed cells | 74,108 placed cells and 5,959 taps (77,061 synthesized); about 1.5 times the plan, see runs/first_synthesis.rst | place-final |
| Core clock 1.125 GHz at SS, 5% OCV, 27 ps uncertainty | WNS -0.8 ps, TNS -0.8 ps at global placement, ideal clocks, no repair | place-final |
| Offset loops meet setup with no exception | no exception; the worst loop copy is the one -0.8 ps endpoint at placement | place-final |
| APB clock 100 MHz, asynchronous | constrained (crossings bounded by one core period) | `signoff run --early` |
| Scan shift at 200 MHz, full scan, clock gating | every flop swapped to a scan flop, ICG clock gates; chains not stitched | |
| Insertion delay 350 ps, skew 80 ps | no clock tree yet | |
| SLVT at most 25% of cells | 0% (the flow maps to RVT and LVT) | place-final |
| Utilization 46% on a 1.6 : 1 rectangle | 45.54%, core 266.11 x 166.05 um (1.603 : 1) | `make check-floorplan` |
| Pins by edge, macros paired on 14 um channels, signals M2 to M7, power M8 and M9 | as planned | `make check-floorplan` |
| Static IR drop within 3% per rail | not run | |
| No GCell over capacity in the network region | no global route yet | |
| Mutants: 26 of 30 and 14 of 20 caught | 30 of 30 and 17 of 20 | `make function` |

The run records are in `runs/` (table `runs/runs.csv`). The throughput figure is the bench's own measurement
from the egress port (its definition is in `tb/fhc_tb.sv`), which holds about two cycles of uncertainty at
the ends of the window.

## Tools

The project needs the `signoff` command of this machine (its sign-off: only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator and
Python 3. Nothing else is installed by the project.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test: model unit tests, the lane-count elaboration check, `signoff run --only lock,design,bench,mutants`, the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the floorplan check |
| `make vectors` | regenerates the bench vectors in `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place` | the flow stages; the database of each stage stays under `build/flow` |
| `make timing`, `make image` | the placed timing report by path group, and the layout picture `runs/images/placed.png` |
| `make function` | `signoff run --only lock,design,bench,mutants` |

`.ci/run` runs the targets of `make test` one at a time and prints how many passed. `build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `fhc_pkg.sv` holds `LANES` |
| `tb/`, `tests/cases/` | the testbench and its generated vectors (generator `tests/cases/generate.py`) |
| `model/` | reference model and its unit tests |
| `constraints/` | `fhc_func.sdc` and `fhc_shift.sdc` |
| `flow/`, `scripts/` | ORFS configuration, the project's hooks, the floorplan check |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review |
