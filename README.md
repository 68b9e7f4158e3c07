# Cantaloupe-CRE

Cantaloupe-CRE is the combine receive engine of an MoE accelerator's all-to-all: for one 64-element slice of the hidden dimension it multiplies each expert's row by its gate, adds it into the token's slot of a 32-token reorder window held in eight 128x64 register-file macros, and sends each token's sums as BF16 in token order once all of its top-k rows have arrived. It is built flat in ASAP7 at 900 MHz, from SystemVerilog to GDS, with OpenROAD-flow-scripts for synthesis and the project's own Tcl stages after it.

![Routed block](runs/img/final.png)

The picture shows the routed block (run record First routing): the two macro columns at the west and east core edges, the lane channel with its four bands between them, where M6 (blue) carries the port wires over the macros, and the north strip.

## Targets

Figures come from commit 0364332 and earlier, as each row names. Rows that say "not yet run" are open.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 900 MHz (1111 ps) at SS, 0.63 V, 100 C | +62.7 ps worst setup slack at placement, ideal clocks | Trial placement, f7d6ab1 |
| Sustained top-8 throughput | at least 850 beats per 1000 cycles | 950 | bench `workload`, 0364332 |
| Uncontended throughput | 1000 beats per 1000 cycles | 1000 | bench `uncontended`, 0364332 |
| Cells | about 50,000 planned, ceiling 100,000 | 37,459 after synthesis | Trial synthesis |
| Starting utilization | 52%, outline about 1.7:1 | 51.7%, core 92.4 x 157.1 um | Trial placement |
| Fabric clock, scan shift | 500 MHz, 200 MHz | not yet run after the clock tree | |
| Insertion delay, skew | at most 350 ps, 80 ps | not yet run | |
| SLVT share | at most 28% of cells | not yet run | |
| Static IR drop | at most 3% per rail | not yet run | |
| Lane register sites | within 2 um after routing | not yet run | |
| Routing | signal on M2 to M7, supply on M8 and M9 | not yet run | |

## Status

Closed: the specification, interface and review table; both protocol models; the whole RTL at `LANES = 8`; the reference model and the testbench with all twelve runs passing, coverage and mutants under sign-off; synthesis and the placed database at full size on the designed floorplan, meeting setup at SS before the clock tree.

Open: the clock tree, routing, GDS and the whole sign-off run. The design is not signed off.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and Debian's rumur for the protocol models.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the lane and register-port unit tests, the testbench with coverage and mutants under `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check and `signoff run --early` on the placed database.

| Command | What it does |
| --- | --- |
| `make synth` | synthesis into build/cre/synth |
| `make floorplan`, `make place` | floorplan, power grid, scan swap, slices, global placement, scan stitching |
| `make model` | both Murphi models (outside CI) |
| `make unit-tests` | reference model, lane and register-port tests |
| `make bench` | testbench, coverage and mutants under sign-off |

## Documents

- doc/spec.rst: the specification, with the pipeline, floorplan, clocking and budgets
- doc/interface.rst: ports, registers, reset behaviour and ordering rules
- doc/design_review.rst: the review findings and the tests that cover them
- doc/protocol_models.rst: the Murphi models and what they found
- runs/: the run table and the records of the runs
