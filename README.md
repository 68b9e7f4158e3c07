# Cantaloupe-CRE

Cantaloupe-CRE is the combine receive engine of an MoE accelerator's all-to-all: for one 64-element slice of the hidden dimension it multiplies each expert's row by its gate, adds it into the token's slot of a 32-token reorder window held in eight 128x64 register-file macros, and sends each token's sums as BF16 in token order once all of its top-k rows have arrived. It is built flat in ASAP7 at 900 MHz, from SystemVerilog to GDS, with OpenROAD-flow-scripts for synthesis and the project's own Tcl stages after it.

![Routed block](runs/img/final.png)

The picture shows the routed block (run record First routing): the two macro columns at the west and east core edges, the lane channel with its four bands between them, where M6 (blue) carries the port wires over the macros, and the north strip.

## Targets

Measured figures come from the first whole sign-off run (run record First sign-off) on a build of commit c0aaa9f's floorplan and the RTL of commit 952c9d5, unless a row says otherwise. The block is not signed off: the run ended SIGNOFF FAIL on 4 routing markers, listed in signoff/pending.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 900 MHz (1111 ps) at SS, 0.63 V, 100 C, with OCV | setup +12.5 ps (func SS), hold +0.8 ps (func FF), all modes and corners pass | First sign-off |
| Fabric clock, scan shift | 500 MHz, 200 MHz | pass in func and shift at SS, TT and FF | First sign-off |
| Sustained top-8 throughput | at least 850 beats per 1000 cycles | 950 | First sign-off (bench `workload`) |
| Uncontended throughput | 1000 beats per 1000 cycles | 1000 | First sign-off (bench `uncontended`) |
| Insertion delay, skew | at most 350 ps, 80 ps | 307.5 ps latest sink, 30.8 ps skew at SS (own clock report); sign-off 258 ps mean, 27.5 ps | First sign-off |
| Port registers near the mean arrival | within 56 ps | 15.2 ps | First sign-off |
| SLVT share | at most 28% of cells | 0.0% of 43,865 cells | own check, First sign-off |
| Static IR drop | at most 3% per rail, 2 mW per macro | 2.34% (16.4 mV) | First sign-off |
| Lane register sites | within 2 um after routing | 0.000 um worst of 2,896 bits | own check, First sign-off |
| Routing | signal M2 to M7, supply M8 and M9 | M2 to M7 used; 4 spacing markers from the ECO (open) | First sign-off |
| DRC, LVS | kit deck, no class beyond a stock block's | DRC 0 beyond stock markers on 36 of 170 windows; LVS pass | First sign-off |
| Cells | about 50,000 planned (corrected to 39,000 after synthesis), ceiling 100,000 | 34,797 logic cells synthesized, 43,865 placed | First sign-off |
| Outline | about 1.7:1, 52% starting utilization | die 96.66 x 161.19 um (15,581 um2), core 92.34 x 156.87 um (14,485 um2), 51.7% at the start of placement | First sign-off, Trial placement |

## Status

Closed: the specification, interface and review table; both protocol models (`make model`); the whole RTL at `LANES = 8`; the reference model and the testbench (twelve runs, coverage 100% of lines and branches, mutants 96.7% and 100% of control); synthesis, floorplan, placement, the scripted clock tree, routing, ECO, fill and GDS of the full design; and in the first whole sign-off run every check but routing (27 checks pass, among them slack, clocks, electrical, equivalence, gatesim, crossings, power, IR drop, DRC and LVS), with the project's own scripts (scan flush through all eight chains, four-state reset, SLVT share, slice sites, clock report) passing.

Open, and listed in signoff/pending: 4 spacing markers that the routed-database ECO left between repair wires and the wide H-tree wires. `make signoff` has not yet been run from a clean checkout in one piece. The hand-off views were checked on a development database only. One mutant survives (a macro write enable stuck at 1, which rewrites the last word with the same data). The macros' timing and power rest on their typical view, so those figures are estimates. RTL freeze is not declared yet.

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
| `make cts`, `make route`, `make eco`, `make final`, `make gds` | clock tree, routing, ECO, fill and the final views, GDS |
| `make views` | LEF abstract, Liberty at SS and FF, SPEF, netlist and SDC for integration |
| `make signoff` | the whole sign-off run and the project's own scripts |
| `make model` | both Murphi models (outside CI) |
| `make unit-tests` | reference model, lane and register-port tests |
| `make bench` | testbench, coverage and mutants under sign-off |

## Documents

- doc/spec.rst: the specification, with the pipeline, floorplan, clocking and budgets
- doc/interface.rst: ports, registers, reset behaviour and ordering rules
- doc/design_review.rst: the review findings and the tests that cover them
- doc/protocol_models.rst: the Murphi models and what they found
- doc/integration.rst: integration notes and the hand-off views
- runs/: the run table and the records of the runs
