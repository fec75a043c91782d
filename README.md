# Dunlin FHC

Dunlin FHC is the fronthaul section classifier and block floating-point (BFP) recompression block of an
O-RAN fronthaul gateway. Ethernet frames carrying eCPRI U-plane IQ data arrive on a 256-bit AXI4-Stream. The
block looks up each frame's flow and each section's parameters in two SRAM tables, unpacks the IQ mantissas
bit by bit into `LANES` lanes, decompresses them to 16 bits, recompresses each PRB to the width the flow asks
for (or expands it to 16 bits), packs the result into 256-bit beats and sends the frame on with its eCPRI
payload size and compression headers corrected. Frames are held whole in a two-frame output buffer, so every
header leaves corrected. It is implemented flat on ASAP7 with seven SRAM macros, configured over APB3.

The function and the physical plan are in `doc/specification.rst`, the ports, registers and the outcome of
every collision between requests in `doc/interface.rst`, and the review of the plan in
`doc/design_review.rst`. The bit-exact reference model is `model/fhc_model.py`.

![placed layout](runs/images/placed.png)

## Status

The design is **not signed off**. The RTL, testbench, constraints and the flow through global placement are
in place; clock tree, routing and GDS are not built yet. Every miss stands in `signoff/pending`.

| Target (requirements) | Measured | Run |
|---|---|---|
| Throughput: `cycles_per_prb * lanes / 24 <= 1.0` | see runs/ | see runs/ |
| Lanes (8 or 12) | 8 | `signoff run --only bench` |
| Cells: about 50,000 placed | see runs/ | see runs/ |
| Core clock 1.125 GHz at SS with 5% OCV and 27 ps uncertainty | placement only, see runs/ | see runs/ |
| APB clock 100 MHz, asynchronous | constrained; not routed | |
| Scan shift at 200 MHz, full scan, clock gating | scan flops swapped in, chains not stitched | |
| Insertion delay 350 ps, skew 80 ps | no clock tree yet | |
| SLVT at most 25% of cells | 0% (RVT and LVT only so far) | |
| Utilization 46% on a 1.6 : 1 rectangle | see runs/ | |
| Pins by edge, signals on M1 to M7, power on M8 and M9 | floorplan check | `make check-floorplan` |
| Static IR drop within 3% per rail | not run | |
| Offset loop meets setup with no exception | see runs/ | |
| No GCell over capacity in the network region | no global route yet | |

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

`.ci/run` calls `make test`. `build/` may be a link to a folder elsewhere; every result is rebuilt from the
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
