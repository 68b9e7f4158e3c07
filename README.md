# Cantaloupe-CRE

Cantaloupe-CRE is the combine receive engine of an MoE accelerator's all-to-all: for one 64-element slice of the hidden dimension it multiplies each expert's row by its gate, adds it into the token's slot of a 32-token reorder window held in eight 128x64 register-file macros, and sends each token's sums as BF16 in token order once all of its top-k rows have arrived. It is built flat in ASAP7 at 900 MHz, from SystemVerilog to GDS, with OpenROAD-flow-scripts for synthesis and the project's own Tcl stages after it.

**Release 1.0** is commit 69c9550. `signoff run signoff/cre.toml --release` passed on it (SIGNOFF PASS, 31 checks, nothing open) with the build of a clean `make signoff` of commit 949b5bd, whose rtl/, constraints/, flow/, scripts and tests are those of the release, and which ended SIGNOFF PASS from an empty build folder. A clean `make signoff` of commit 93e6a23, which has the committed views, also ended SIGNOFF PASS with 30 checks, rebuilt among them (run record Release 1.0). A clean `make signoff THREADS=8` of commit ae4142f on another machine reproduced every figure but ended SIGNOFF FAIL on rebuilt: its SS timing model listed the two timing groups of `scan_en` (against `hclk` and against `clk`) in the other order. The arcs were the same, but the model writer's order is not fixed, so release 1.0's committed views matched a rebuild only by chance. Release 1.1 writes every view in a fixed order.

![Routed block](runs/img/layout.png)

The picture shows the routed block of the release run (commit 949b5bd) before fill: the two macro columns at the west and east core edges, the lane channel with its four bands between them, where M6 (blue) carries the port wires over the macros, and the north strip.

## Targets

Measured figures come from the release run, `make signoff` on commit 949b5bd in a fresh clone with an empty build folder (run record Release 1.0). It ended SIGNOFF PASS with 29 checks passing and nothing pending, and the project's seven own checks passed. The in-place build of the same commit gave exactly the same figures.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 900 MHz (1111 ps) at SS, 0.63 V, 100 C, with OCV | setup +16.7 ps (func SS), hold +14.5 ps (func FF), all modes and corners pass | Release 1.0 |
| Fabric clock, scan shift | 500 MHz, 200 MHz | pass in func and shift at SS, TT and FF; scan_en setup +2364.9 ps (shift SS), hold +56.4 ps (shift FF) | Release 1.0 |
| Sustained top-8 throughput | at least 850 beats per 1000 cycles | 950 | Release 1.0 (bench `workload`) |
| Uncontended throughput | 1000 beats per 1000 cycles | 1000 | Release 1.0 (bench `uncontended`) |
| clk insertion delay, skew | at most 350 ps, 80 ps | 316.1 ps latest sink, 31.9 ps skew at SS (own clock report); sign-off 265 ps mean, 26.5 ps skew | Release 1.0 |
| hclk insertion delay, skew | at most 350 ps, 80 ps | 122.3 ps latest sink, 20.3 ps skew at SS (own clock report); sign-off 101 ps mean | Release 1.0 |
| Clock-path slew | at most 75 ps at every tree pin and corner | 60.9 ps worst (SS); clock-pin slew 28.8 ps at TT | Release 1.0 |
| Port registers near the mean arrival | within 56 ps | 14.2 ps | Release 1.0 |
| SLVT share | at most 28% of cells | 0.01% of 44,397 cells | own check, Release 1.0 |
| Static IR drop | at most 3% per rail, 2 mW per macro | 2.34% (16.4 mV) | Release 1.0 |
| Lane register sites | within 2 um after routing | 0.000 um worst of 2,888 bits | own check, Release 1.0 |
| Routing | signal M2 to M7, supply M8 and M9 | M2 to M7 used, 0 markers, no overflow | Release 1.0 |
| DRC, LVS | kit deck, no class beyond a stock block's | DRC 0 violations beyond the stock markers on the 36 of 170 windows that sign-off draws; LVS pass | Release 1.0 |
| Cells | ceiling 78,000, twice the corrected planned size | 37,494 cells synthesized (34,905 logic), 44,397 placed | Release 1.0 |
| Outline | at most 15,700 um2 at RTL freeze, about 1.7:1, 52% starting utilization | die 96.66 x 161.46 um (15,607 um2), core 92.34 x 157.14 um (14,510 um2), 51.85% at the floorplan, 56.5% after fill | Release 1.0 |
| Power | no limit | 70.8 mW on the workload at TT, 56.0 mW of it in the macros | Release 1.0 |

## Status

Closed: the specification, interface and review table (R1 to R9, S1 to S4 and C1 to C7); both protocol models (`make model`); the whole RTL at `LANES = 8`; the reference model and the testbench (twelve runs, coverage 100% of lines and branches, mutants 96.7% and 100% of control); synthesis, floorplan, placement, the scripted clock tree, routing, the ECO on extracted wires, fill, GDS and the hand-off views; and a whole sign-off of that build from a clean checkout, which ended SIGNOFF PASS (29 checks, among them slack in both modes at SS, TT and FF with the scan enable timed in shift, clocks, electrical with the 75 ps clock-path slew limit, equivalence, gatesim, crossings, power, IR drop, DRC, LVS, the goals with the die area, and 11 planted faults) with the project's seven own checks passing. The committed views were added after that commit, and the rebuilt check found them equal to that build's in the release run and in the in-place sign-off of the same build (31 checks). signoff/pending is empty. The closure items are recorded in run record Closure.

Open, each with its figure and reason:

- Setup margin is thin: +16.7 ps at SS after 8 ps of uncertainty and 5% OCV, on the path from `rx_data_valid` to a tracker slot's clock-gate enable.
- The global-route estimate still reads the wide trunk and H-tree wires fast. After the layer RC fit, the worst scan-input hold still read +16.7 ps at global route and -1.6 ps extracted, and setup +16.0 and +8.6 ps, so the ECO still repairs hold on 141 endpoints (run record Closure, C5).
- One mutant survives the sign-off mutant run (bank 0 macro 0's write enable stuck at 1). The sign-off bench may not reach inside the design, so only the own write-port test (`tests/write_ports/run.sh`) catches it.
- The macros have only a typical view, so macro timing (under a 10% derate) and macro power are estimates.
- Sign-off's DRC deck draws 36 of the die's 170 windows in a run. Draws with `--seed` 2, 3 and 4 passed on an earlier layout (commit 7c7ea87), not on this one, and their overlap was not counted.
- The four-state checks and the scan flush are zero-delay simulations. The netlist four-state check judges the five control outputs only.
- The timing models carry no OCV derate and one arc per output, so a chip timed on them reads inputs up to 28 ps and output holds up to 304 ps optimistic against flat timing (run record Timing models against flat timing).
- The pipeline Murphi model is cut down to finish in about 150 s (Cantaloupe-CRE protocol models).

RTL freeze: the RTL is frozen at commit 11fee22, whose rtl/ is the one built and signed off here. From that commit on, a change to rtl/ needs a reason from a report, a review finding or a failing test, written in its commit message and in runs/. The die outline at freeze is 96.66 x 161.46 um (15,607 um2), and the core 92.34 x 157.14 um (14,510 um2).

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with pytest and NumPy, and Debian's rumur for the protocol models.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the lane, register-port and window write-port tests, the testbench with coverage and mutants under `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check and `signoff run --early` on the placed database.

| Command | What it does |
| --- | --- |
| `make synth` | synthesis into build/cre/synth |
| `make floorplan`, `make place` | floorplan, power grid, scan swap, slices, global placement, scan stitching, scan enable tree |
| `make cts`, `make route`, `make eco`, `make final`, `make gds` | clock tree, routing, extraction and ECO, fill and the final views, GDS |
| `make views` | LEF abstract, Liberty at SS and FF checked against flat timing, SPEF, netlist and the SDC of both modes |
| `make paths` | worst setup and hold of each path group in both modes |
| `make handoff` | times ports of every interface with the handed-over netlist, SPEF and constraints while /opt/signoff is hidden, against the project's constraints |
| `make picture` | the README's layout picture (runs/img/layout.png) from the final stage's full-size one |
| `make signoff` | the whole build, the sign-off run (recorded in runs/signoff.csv) and the project's own checks |
| `make own-checks` | the own checks alone: scan flush, four-state reset on the RTL and the netlist, SLVT share, unloaded cells, slice sites, clock report |
| `make keys` | marks the outputs of a restored build folder as current for this checkout without running a stage; use it only on a build of the same sources |
| `make model` | both Murphi models (outside CI) |
| `make unit-tests` | reference model, lane, register-port and write-port tests |
| `make bench` | testbench, coverage and mutants under sign-off |

All results go to build/, which make creates as a plain folder when it is absent and which git ignores. To keep builds on another disk, make build a link to a folder there before the first make (for example `mkdir -p /var/cache/cre-build && ln -s /var/cache/cre-build build`). Each stage runs only when the content of its inputs has changed, so a checkout laid anew over a kept build folder runs nothing. `make signoff THREADS=8` took 93 minutes on this machine's 15 cores from an empty build folder, with at most about 9 GB of memory in detailed routing.

## Documents

- Cantaloupe-CRE specification (doc/spec.rst): the pipeline, floorplan, clocking and the derivation of sizes and budgets
- Cantaloupe-CRE interface (doc/interface.rst): ports, registers, reset behaviour and ordering rules
- Design review (doc/design_review.rst): the review findings and the tests that cover them
- Cantaloupe-CRE protocol models (doc/protocol_models.rst): the Murphi models and what they found
- Cantaloupe-CRE integration (doc/integration.rst): the hand-off views, pins, clocks, resets, budgets and open items
- views/: the release's LEF abstract and SS and FF timing models, generated by `make views`
- runs/: the run table and the records of the runs
