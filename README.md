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

![routed layout of run full-10](runs/images/final_full10.png)

## Status

The signoff command passes the block: run full-10 ended `signoff run signoff/fhc.toml` in both modes with
**SIGNOFF PASS** (28 checks passed, 6 not applicable), and its figures are in `runs/signoff.csv`. One target of
the requirements that the command does not judge is missed: clock insertion and skew at SS, measured by the
project's `check-clock-tree-ss` (353.5 ps against 350 ps, 89.7 ps against 80 ps), so `make signoff` itself
fails on that check. It stands in `signoff/pending`. The run record is `runs/signoff_second.rst`.

full-10 is not a build from one commit. Its routed database is that of run full-9, which `make signoff` built
from a clean clone of 450a132 through detailed routing; the clone was then brought to 4df6122 (the ECO stage
extracting in a session of its own and mending slew) and 4bd9759 (the pending list), and `make signoff` rebuilt
the ECO, fill, final report and GDS and ran the command and the project's checks. No input of a stage up to
detailed routing changed between 450a132 and 4df6122, and the flow repeats exactly at a fixed thread count, so
a clean build of 4df6122 should give the same routed database, but that build has not been run. full-9's own sign-off (the first ECO, which wrote back the extractor's reordered
wires) failed routing, drc, lvs and electrical; the record says why.

The first whole sign-off run was run full-4 (`runs/signoff_pass.rst`), which failed on timing, the M8 mesh,
register renaming in synthesis and the clock tree builder's skew and slew. Main has since kept register names
in synthesis, dropped the M8 mesh, built the `clk` tree by its own script and added the ECO stage on the
routed database (section ECO after routing of the specification).

The RTL was frozen at commit 85f0661. One change followed, with its reason in its commit (36bee51): the
unpacker's item 0 takes three constant bits of item 1 as constants, so that the netlist's registers match
the RTL's for the rtl check. From here on an RTL change needs a reason from a report, a review or a failing
test, written in its commit.

| Target (requirements) | Measured | Run |
|---|---|---|
| Throughput: `cycles_per_prb * lanes / 24 <= 1.0` | 2.9996 cycles a PRB at 8 lanes, 0.9999 | full-10 sign-off (bench) |
| Lanes (8 or 12) | 8; elaboration stops on any other count | `tests/elaboration/check_lanes.sh` |
| About 50,000 placed cells | 79,221 cells, 6,149 taps and 7 SRAMs after routing (77,591 synthesized), about 1.6 times the plan, see runs/first_synthesis.rst | full-10 sign-off (placement) |
| Core clock 1.125 GHz at SS, 5% OCV, 27 ps uncertainty | setup +5.6 ps at SS, extracted, after 374 SLVT swaps in the ECO; +181.0 ps at TT, +255.8 ps at FF | full-10 sign-off |
| Hold at SS and FF | +21.7 ps at SS, +0.6 ps at FF (an SRAM address) | full-10 sign-off |
| Offset loops meet setup with no exception | no exception on them; the worst setup path runs from an ingress offset copy into the unpacker (+5.6 ps) | full-10 sign-off |
| APB clock 100 MHz, asynchronous | crossings check passes | full-10 sign-off |
| Scan shift at 200 MHz, full scan, 16 chains, clock gating | shift mode meets setup (+754.5 ps) and hold (+0.6 ps at FF); 17,589 scan flops on 16 chains, shifted through on the final netlist | full-10 sign-off, `check-scan-shift` |
| Insertion delay 350 ps, skew 80 ps | 263.7 to 353.5 ps and 89.7 ps of skew at SS (missed); up to 264.0 ps and 79.9 ps at FF, extracted | full-10 `check-clock-tree-ss/ff` |
| Clock pin slew 60 ps (sign-off, typical) and port register skew | 30.6 ps at TT; port skew 36.0 ps against 44.4 ps | full-10 sign-off |
| SLVT at most 25% of cells | 3.95% (clock tree and ECO swaps) | full-10 `check-vt-share` |
| Utilization 46% on a 1.6 : 1 rectangle | 45.60%, 272.59 x 170.37 um (1.6000 : 1) | full-10 `check-outline` |
| Pins by edge, macros paired on 14 um channels, signals M2 to M7, power M8 and M9 | as planned, with no strap on M8 since full-4 | `make check-floorplan` |
| No GCell over capacity in the network region | none, and none in the die | full-10 `check-network-overflow` |
| Routing clean, DRC, LVS | no open, short or rule violation; no judged DRC marker in the deck's 101 windows; every database shape in the GDS | full-10 sign-off |
| Static IR drop within 3% per rail | 2.35% (16.4 mV) on VSS, 1.99% on VDD, fed over the M9 pins | full-10 sign-off |
| Mutants: 26 of 30 and 14 of 20 caught | 30 of 30 and 18 of 20 caught; survivors 90 and 107 are listed in `runs/signoff_pass.rst` | full-10 sign-off (mutants) |
| Coverage 90% of lines and branches | 98.4% of lines, 96.9% of branches | full-10 sign-off (coverage) |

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
| `flow/`, `scripts/` | ORFS configuration, the project's hooks (scan swap and stitching, macros, pins, grid, clock gates, clock tree and the ECO after routing), the floorplan check and the project's sign-off checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review |
