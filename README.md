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

![routed layout of run full-4](runs/images/final_full4.png)

## Status

The design is **not signed off**. Run full-4 went to GDS and through the whole `signoff run signoff/fhc.toml`
in both modes (`make signoff`, commit 8314c2e), and its figures are in `runs/signoff.csv`. The verdict was
SIGNOFF FAIL. Setup missed by 28.3 ps at SS and hold by 6.0 ps at FF, clock skew and slew at port registers
and clock pins were over their limits, and the GDS had a VDD to VSS short and DRC markers in the M8 mesh and
the SRAM via stacks. The rtl check failed because synthesis recoded and renamed registers. Every miss stands in
`signoff/pending`, and the run record is `runs/signoff_pass.rst`.

Main has changed since full-4 in what those failures called for. Synthesis keeps register names and encodings
(the rtl check passes on the post-tree database of run full-6), the grid has no M8 mesh, and the SRAM via stacks
are two cuts wide (both checked on a rebuilt floorplan only).

The clk tree is now built by the flow's own script with SLVT cells and equal stages to every sink. On run
full-8, from full-5's placement, it met setup and hold at global route and read 302.1 to 361.8 ps of insertion
and 59.7 ps of skew at SS with global-route parasitics (insertion still 11.8 ps over). None of these changes has
been routed yet. Run full-6 (the new synthesis with the tool's tree) missed hold by 55 ps at global route, which
full-7 and full-8 did not.

The RTL was frozen at commit 85f0661. One change followed, with its reason in its commit (36bee51): the
unpacker's item 0 takes three constant bits of item 1 as constants, so that the netlist's registers match
the RTL's for the rtl check. From here on an RTL change needs a reason from a report, a review or a failing
test, written in its commit.

| Target (requirements) | Measured | Run |
|---|---|---|
| Throughput: `cycles_per_prb * lanes / 24 <= 1.0` | 2.9996 cycles a PRB at 8 lanes, 0.9999 | full-4 sign-off (bench) |
| Lanes (8 or 12) | 8; elaboration stops on any other count | `tests/elaboration/check_lanes.sh` |
| About 50,000 placed cells | 80,127 cells and 6,149 taps after routing (77,670 synthesized), about 1.6 times the plan, see runs/first_synthesis.rst | full-4 |
| Core clock 1.125 GHz at SS, 5% OCV, 27 ps uncertainty | setup -28.3 ps at SS, extracted (48 endpoints, -0.378 ns); +192.5 ps at TT, +248.6 ps at FF (missed) | full-4 sign-off |
| Hold at SS and FF | +19.4 ps at SS, -6.0 ps at FF on 2 scan shift endpoints (missed) | full-4 sign-off |
| Offset loops meet setup with no exception | no exception on them; the worst setup path runs from an ingress offset copy into the unpacker | full-4 sign-off |
| APB clock 100 MHz, asynchronous | crossings check passes | full-4 sign-off |
| Scan shift at 200 MHz, full scan, 16 chains, clock gating | shift mode meets setup (+748.7 ps) and misses hold by 6.0 ps at FF; 17,681 scan flops on 16 chains, shifted through on the final netlist | full-4 sign-off, `check-scan-shift` |
| Insertion delay 350 ps, skew 80 ps | up to 425.8 ps and 116.3 ps at SS, skew 95.1 ps at FF, extracted (missed) | full-4 `check-clock-tree-ss/ff` |
| Clock pin slew 60 ps (sign-off, typical) and port register skew | 79.5 ps on 21 pins; port skew 49.1 ps against 44.4 ps on one register (missed) | full-4 sign-off |
| SLVT at most 25% of cells | 0% | full-4 `check-vt-share` |
| Utilization 46% on a 1.6 : 1 rectangle | 45.63%, 272.59 x 170.37 um (1.6000 : 1) | full-4 `check-outline` |
| Pins by edge, macros paired on 14 um channels, signals M2 to M7, power M8 and M9 | as planned, with no strap on M8 since full-4 | `make check-floorplan` |
| No GCell over capacity in the network region | none, and none in the die | full-4 `check-network-overflow` |
| Routing clean, DRC, LVS | routed with no marker; one VDD to VSS short (routing and lvs), 4,211 DRC markers of five rules (missed) | full-4 sign-off |
| Static IR drop within 3% per rail | 2.02% (14.17 mV), fed over the M9 pins | full-4 sign-off |
| Mutants: 26 of 30 and 14 of 20 caught | 30 of 30 and 18 of 20 caught; survivors 90 and 107 are listed in `runs/signoff_pass.rst` | `make function` on c39a084 |
| Coverage 90% of lines and branches | 98.4% of lines, 97.0% of branches | `make function` on c39a084 |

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
