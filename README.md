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

The design is **not signed off**, and no GDS has been built yet. The flow stitches the scan chains after
placement, builds the clock tree with the clock gates cloned into leaves and the SRAM clock pins on the
register tree, and routes globally with no overflow. Detailed routing of the last run (full-2) was stopped
in its second pass with about 68,000 markers left, so the whole sign-off run has not been made; what was checked on the post-tree and
global-route databases is in `runs/full_pass.rst`, and every open item stands in `signoff/pending`. The
supply via stacks, which took the vertical tracks under every M9 strap, are now two cuts wide; run full-3
checked that change at global route only.

The RTL is frozen at commit 85f0661 (`rtl/` has not changed since). From here on an RTL change needs a reason
from a report, a review or a failing test, written in its commit.

| Target (requirements) | Measured | Run |
|---|---|---|
| Throughput: `cycles_per_prb * lanes / 24 <= 1.0` | 2.9996 cycles a PRB at 8 lanes, 0.9999 | bench workload, `make function` |
| Lanes (8 or 12) | 8; elaboration stops on any other count | `tests/elaboration/check_lanes.sh` |
| About 50,000 placed cells | 81,335 cells and 5,967 taps at global route (77,670 synthesized); about 1.6 times the plan, see runs/first_synthesis.rst | full-2 |
| Core clock 1.125 GHz at SS, 5% OCV, 27 ps uncertainty | WNS -81.4 ps at global route (global-route parasitics), on clock gate enables; no extracted figure | full-2 |
| Hold at SS and FF | +3.8 ps at global route after 3,748 hold buffers | full-2 |
| Offset loops meet setup with no exception | no exception on them | full-2 |
| APB clock 100 MHz, asynchronous | crossings check passes on the post-tree netlist | full-2 |
| Scan shift at 200 MHz, full scan, 16 chains, clock gating | 17,681 scan flops on 16 chains (chain 15: the 95 pclk flops), 196 gates in 1,349 copies; chain structure checked on the global-route netlist | full-2 |
| Insertion delay 350 ps, skew 80 ps | up to 610.4 ps and 199.4 ps at SS, placement parasitics (missed) | full-2 |
| SLVT at most 25% of cells | 0% (RVT 83.3%, LVT 16.7%) | full-2 |
| Utilization 46% on a 1.6 : 1 rectangle | 48.00%, 266.60 x 166.32 um (1.603 : 1); missed by the cells added after placement | full-2 |
| Pins by edge, macros paired on 14 um channels, signals M2 to M7, power M8 and M9 | as planned | `make check-floorplan` |
| No GCell over capacity in the network region | none, and none in the die | full-2 |
| Routing clean, DRC, LVS, static IR drop within 3% per rail | not reached: detailed routing left 107,980 markers after its first pass | full-2 |
| Mutants: 26 of 30 and 14 of 20 caught | pass (`make function`) | |
| Coverage 90% of lines and branches | 98.4% of lines, 96.7% of branches | `make function` |

The run records are in `runs/` (table `runs/runs.csv`). The throughput figure is the bench's own measurement
from the egress port (its definition is in `tb/fhc_tb.sv`), which holds about two cycles of uncertainty at
the ends of the window.

## Tools

The project needs the `signoff` command of this machine (its sign-off: only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3 and KLayout's Python module (`$PYTHON_EXE`, for the pictures). Nothing else is
installed by the project. The checks that the signoff command makes are its own; the project's scripts
measure only the targets that it does not (section Targets measured by the project of the specification).

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test: model unit tests, the lane-count elaboration check, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the floorplan and scan chain check |
| `make vectors` | regenerates the bench vectors in `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place`, `make gds` | the flow stages; the database of each stage stays under `build/flow` |
| `make signoff` | builds the GDS, then runs `signoff run signoff/fhc.toml` and every project check, and fails if any failed (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make own-checks` | the project checks alone on the built block: `check-scan-shift`, `check-reset-x`, `check-reset-x-synth`, `check-clock-tree-ss`, `check-clock-tree-ff`, `check-outline`, `check-vt-share`, `check-network-overflow`, each logged in `build/checks/` |
| `make timing`, `make image`, `make congestion-map` | the placed timing report by path group, the layout picture and the global-route congestion map in `runs/images/` |
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` |

`.ci/run` runs the targets of `make test` one at a time and prints how many passed. `build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `fhc_pkg.sv` holds `LANES` |
| `tb/`, `tests/cases/` | the testbench and its generated vectors (generator `tests/cases/generate.py`) |
| `model/` | reference model and its unit tests |
| `constraints/` | `fhc_func.sdc` and `fhc_shift.sdc` for sign-off, `fhc_flow.sdc` for the flow |
| `flow/`, `scripts/` | ORFS configuration, the project's hooks (scan swap and stitching, macros, pins, grid, clock gates and clock tree), the floorplan check and the project's sign-off checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review |
