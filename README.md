# Cantaloupe-CRE

Cantaloupe-CRE is the combine receive engine of an MoE accelerator's all-to-all: for one 64-element slice of the hidden dimension it multiplies each expert's row by its gate, adds it into the token's slot of a 32-token reorder window held in eight 128x64 register-file macros, and sends each token's sums as BF16 in token order once all of its top-k rows have arrived. It is built flat in ASAP7 at 900 MHz, from SystemVerilog to GDS, with OpenROAD-flow-scripts for synthesis and the project's own Tcl stages after it.

![Routed block](runs/img/final.png)

The picture shows the routed block of the second clean sign-off run before fill (run record Clean sign-off): the two macro columns at the west and east core edges, the lane channel with its four bands between them, where M6 (blue) carries the port wires over the macros, and the north strip.

## Targets

Measured figures come from the second clean `make signoff` run (run record Clean sign-off), which rebuilt commit 0f76525 from an empty build folder. A third clean run, on commit 7c7ea87, which has the corrected clock report, recorded the same figures. Both runs ended SIGNOFF PASS with 29 checks passing and nothing pending, and the project's own checks passed.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 900 MHz (1111 ps) at SS, 0.63 V, 100 C, with OCV | setup +14.8 ps (func SS), hold +13.1 ps (func FF), all modes and corners pass | Clean sign-off |
| Fabric clock, scan shift | 500 MHz, 200 MHz | pass in func and shift at SS, TT and FF | Clean sign-off |
| Sustained top-8 throughput | at least 850 beats per 1000 cycles | 950 | Clean sign-off (bench `workload`) |
| Uncontended throughput | 1000 beats per 1000 cycles | 1000 | Clean sign-off (bench `uncontended`) |
| Insertion delay, skew | at most 350 ps, 80 ps | 301.5 ps latest sink, 32.8 ps skew at SS (own clock report); sign-off 252 ps mean, 25.0 ps | Clean sign-off |
| Port registers near the mean arrival | within 56 ps | 11.7 ps | Clean sign-off |
| SLVT share | at most 28% of cells | 0.0% of 44,679 cells | own check, Clean sign-off |
| Static IR drop | at most 3% per rail, 2 mW per macro | 2.34% (16.4 mV) | Clean sign-off |
| Lane register sites | within 2 um after routing | 0.000 um worst of 2,888 bits | own check, Clean sign-off |
| Routing | signal M2 to M7, supply M8 and M9 | M2 to M7 used, 0 markers, no overflow | Clean sign-off |
| DRC, LVS | kit deck, no class beyond a stock block's | DRC 0 violations beyond the stock markers on the 36 of 170 windows that sign-off draws; LVS pass | Clean sign-off |
| Cells | about 50,000 planned (corrected to 39,000 after synthesis), ceiling 100,000 | 34,905 logic cells synthesized, 44,679 placed | Clean sign-off |
| Outline | about 1.7:1, 52% starting utilization | die 96.66 x 161.46 um (15,607 um2), core 92.34 x 157.14 um (14,510 um2), 51.85% at the floorplan, 57.0% after fill | Clean sign-off |
| Power | no limit | 70.8 mW on the workload at TT, 56.0 mW of it in the macros | Clean sign-off |

## Status

Closed: the specification, interface and review table; both protocol models (`make model`); the whole RTL at `LANES = 8`; the reference model and the testbench (twelve runs, coverage 100% of lines and branches, mutants 96.7% and 100% of control); synthesis, floorplan, placement, the scripted clock tree, routing, the ECO with hold repair on extracted wires, fill, GDS and the hand-off views of the full design; and a whole sign-off of that build from a clean checkout, `make signoff` on commit 0f76525, which ended SIGNOFF PASS (29 checks, among them slack in both modes at SS, TT and FF, clocks, electrical, equivalence, gatesim, crossings, power, IR drop, DRC, LVS and 8 planted faults) with the project's six own checks passing. signoff/pending is empty. The clock report figures in the table come from the corrected report, which ran inside the third clean run.

Open: one mutant survives (bank 0 macro 0's write enable stuck at 1, which rewrites the last written word with the same data, so no test at the ports can tell it apart). The macros' timing and power rest on their typical view, so those figures are estimates. Sign-off's DRC deck draws 36 of the die's 170 windows in a run; three more draws on the same GDS (`--seed` 2, 3 and 4) also passed, but how far the four draws overlap was not counted, so some windows may never have been checked. The four-state check runs on the RTL only, and the scan flush has no delays. The pipeline Murphi model is cut down to finish in about 150 s (Cantaloupe-CRE protocol models).

RTL freeze: the RTL is frozen at commit 11fee22, whose rtl/ is the one built and signed off here. From that commit on, a change to rtl/ needs a reason from a report, a review finding or a failing test, written in its commit message and in runs/. The die outline at freeze is 96.66 x 161.46 um (15,607 um2), and the core 92.34 x 157.14 um (14,510 um2).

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
| `make cts`, `make route`, `make eco`, `make final`, `make gds` | clock tree, routing, extraction and ECO, fill and the final views, GDS |
| `make views` | LEF abstract, Liberty at SS and FF, SPEF, netlist and SDC for integration |
| `make signoff` | the whole build, the sign-off run (recorded in runs/signoff.csv) and the project's own checks |
| `make own-checks` | the own checks alone: scan flush, four-state reset, SLVT share, unloaded cells, slice sites, clock report |
| `make model` | both Murphi models (outside CI) |
| `make unit-tests` | reference model, lane and register-port tests |
| `make bench` | testbench, coverage and mutants under sign-off |

`make signoff THREADS=8` took 72 to 79 minutes on this machine's 15 cores, with at most about 9 GB of memory in detailed routing, and most of the time in detailed routing and sign-off.

## Documents

- doc/spec.rst: the specification, with the pipeline, floorplan, clocking and budgets
- doc/interface.rst: ports, registers, reset behaviour and ordering rules
- doc/design_review.rst: the review findings and the tests that cover them
- doc/protocol_models.rst: the Murphi models and what they found
- doc/integration.rst: integration notes and the hand-off views
- runs/: the run table and the records of the runs
