# Cantaloupe-CRE

Cantaloupe-CRE is the combine receive engine of an MoE accelerator's all-to-all: for one 64-element slice of the hidden dimension it multiplies each expert's row by its gate, adds it into the token's slot of a 32-token reorder window held in eight 128x64 register-file macros, and sends each token's sums as BF16 in token order once all of its top-k rows have arrived. It is built flat in ASAP7 at 900 MHz, from SystemVerilog to GDS, with OpenROAD-flow-scripts for synthesis and the project's own Tcl stages after it.

**Release 1.2** adds 600 spare cells in 40 groups, for logic fixes in metal alone after tape-out, placed as an ECO on release 1.1's final database that changes no cell, connection or wire of it (Cantaloupe-CRE integration, Spare cells). Each group holds an INV, a BUF, NAND2 and NOR2 at two strengths, AOI22, OAI22, XNOR2, AO22, two scan flops, a clock gate and its own tie-high and tie-low cells, all LVT, with every input tied and every output open. Its sign-off configuration is signoff/cre_spare.toml. **Release 1.2 is commit 20a463d**; the commits after it add only run records, documentation, the DRC window scripts and this README. The runs that signed it off are listed under Status.

**Release 1.1** is commit 5e6660a: the read-only register RETIRE_STALLS (offset 0x20), built as a functional ECO on release 1.0's final database (Cantaloupe-CRE specification, Retire stall counter), signed off in place and from a clean clone (run record Release 1.1). **Release 1.0** is commit 69c9550 (run record Release 1.0). Both rebuild byte for byte and sign off again in this checkout, with their views kept in views/release-1.1 and views/release-1.0 (run record Release 1.2).

![Release 1.2 with its spare groups](runs/img/layout.png)

The picture shows release 1.2's final layout with a yellow box round each spare group (`make picture`): the two macro columns at the west and east core edges, the lane channel between them with the grid of groups in two columns and three more in the middle, and the north strip with the register port, crossings and counters, where twelve groups sit.

## Targets

Measured figures come from the sign-off of each release's configuration (runs/figures, written by `make figures` from each build's own reports). Release 1.2's come from the clean build of commit 20a463d, whose sign-off and own reports equal the in-place build's (run record Release 1.2).

| Target | Specification | Release 1.2 | Release 1.1 | Release 1.0 |
| --- | --- | --- | --- | --- |
| Core clock | 900 MHz (1111 ps) at SS, 0.63 V, 100 C, with OCV | setup +12.7 ps (func SS), hold +11.5 ps (func FF), all modes and corners pass | +15.6 ps, +11.5 ps | +16.7 ps, +14.5 ps |
| Fabric clock, scan shift | 500 MHz, 200 MHz | pass in func and shift at SS, TT and FF; shift setup +2361.6 ps (SS), hold +11.5 ps (FF) | +2364.6 ps | +2364.9 ps |
| Sustained top-8 throughput | at least 850 beats per 1000 cycles | 950 (bench `workload`) | 950 | 950 |
| Uncontended throughput | 1000 beats per 1000 cycles | 1000 (bench `uncontended`) | 1000 | 1000 |
| clk insertion delay, skew | at most 350 ps, 80 ps | 316.1 ps latest sink, 32.0 ps skew at SS (own clock report); sign-off 265.1 ps mean, 29.1 ps skew | 316.1 ps, 32.0 ps | 316.1 ps, 31.9 ps |
| hclk insertion delay, skew | at most 350 ps, 80 ps | 134.2 ps latest sink, 32.2 ps skew at SS (own clock report); sign-off 106.7 ps mean | 134.2 ps, 32.2 ps | 122.3 ps, 20.3 ps |
| Clock-path slew | at most 75 ps at every tree pin and corner | 61.8 ps worst tree pin (SS); clock-pin slew 28.8 ps at TT; no spare cell on either tree | 61.8 ps | 60.9 ps |
| Port registers near the mean arrival | within 56 ps | 17.4 ps | 17.4 ps | 14.2 ps |
| SLVT share | at most 28% of cells | 0.01% of 45,407 cells (own check) | 0.01% | 0.01% |
| Static IR drop | at most 3% per rail, 2 mW per macro | 2.34% | 2.34% (16.4 mV) | 2.34% |
| Lane register sites | within 2 um after routing | 0.000 um worst of 2,888 bits (own check) | same | same |
| Routing | signal M2 to M7, supply M8 and M9 | M2 to M7, 0 markers | same | same |
| DRC, LVS | kit deck, no class beyond a stock block's | DRC 0 violations on 130 of 170 windows over 15 draws, 102 of the 106 that the spares and release 1.1's ECO touch (run record DRC draws); LVS pass | 0 on sign-off's 36 windows | 123 of 170 windows over 13 extra draws |
| Cells | ceiling 78,000 | 45,407 placed, 6,055.8 um2 | 38,010 synthesized, 44,807 placed | 37,494, 44,397 |
| Outline | at most 15,700 um2 | die 96.66 x 161.46 um (15,607 um2), frozen | same | same |
| Power | no limit | 70.8 mW on the workload at TT | 70.8 mW | 70.8 mW |
| ECO size | at most 600 cells added | 600 added, 0 removed, resized or moved, 80 nets rerouted (the new tie nets, bound 80) | 497 added, 87 removed, 3 resized, 2 moved, 918 nets rerouted | |
| Spare reach | every site within 20 um of each spare type | worst 19.01 um (SDFHx1), 18.70 um (ICGx4), at most 18.23 um for the other types | | |

## Status

Closed: the specification, interface and review table (R1 to R9, S1 to S4, C1 to C7, H1 to H6, E1 to E7, G1 to G4 and P1 to P9); both protocol models (`make model`); the RTL at `LANES = 8`; the reference model and the testbench; the flow from synthesis to GDS and the hand-off views; releases 1.0 and 1.1; and the spare stage of release 1.2 (run record Release 1.2). The findings of the review of release 1.1 are closed: the clock figures come from the release build's own report, and two builds give byte-identical clock reports (G1); the ECO's moved-cell goal is a bound that a moved unresized cell breaks (G2); `make signoff` compares with runs/signoff.csv and `make record` records (G3); the picture is release 1.2's final layout (G4). signoff/pending is empty.

Release 1.2 was signed off on the in-place build of commit 49775f2, whose sources and build equal 20a463d's: `signoff run signoff/cre_spare.toml` ended SIGNOFF PASS with 32 checks (among them frozen 8 of 8 against release 1.1, equivalence against release 1.1's synthesis netlist, constrained, clocks, rebuilt 9 of 9, the ECO goals and six planted faults), and `make spare-checks` passed all seven own checks on its database. In a fresh clone with an empty build folder, three make invocations rebuilt and signed off all three releases: `make -k -j2 gds views paths eco-gds eco-views eco-paths eco-report` at commit 0ffc1bb (86 minutes), `make -k signoff` at 2cf6dc9, and `make -k -j2 signoff THREADS=8` at d9a94af, pulled to 20a463d while its spare stage ran (127 minutes). The last one rebuilt release 1.2 with the same rounds, DEF, netlist, views and ECO report as the in-place build, and ended SIGNOFF PASS for signoff/cre.toml (31 checks), signoff/cre_eco.toml (32) and signoff/cre_spare.toml (32, record 18 of 18 compared), with the own checks passing on all three databases and the hand-off test 152 passed, 0 failed for releases 1.1 and 1.2. `signoff run signoff/cre_spare.toml --release` in that clone then ended SIGNOFF PASS with 32 checks, nothing open. `.ci/run` from a fresh clone with HOME unset passed in 997 s at commit 4edab2d.

Open, each with its figure and reason:

- The spare stage needs several rounds, because the scratch router does not apply every rule against the fixed start wires that the check in the placed database applies. The in-place build passed in round 8 of the 8 that the stage allows, with 124 sites avoided, so a change to the start database or the plan may need more rounds or fail (run record Release 1.2).
- Twenty-one groups have a cell beyond 4 um of their target, up to 10.9 um, where fill near the target was short or its M2 tracks taken. The reach rule still holds, with 0.99 um to spare for SDFHx1.
- Setup margin is thin: +12.7 ps at SS after 8 ps of uncertainty and 5% OCV, on the path from `rx_data_valid` to a tracker slot's clock-gate enable. The data path is release 1.1's; sign-off's reference register for the input budget moved by 2.9 ps when the tie wires shifted the mean clock arrival by 0.02 ps. Hold at FF is +11.5 ps, on a scan hop into a status-word flop.
- The metal-only fix procedure of Cantaloupe-CRE integration, Spare cells, has not been tried on a trial fix (findings P4 and P7). Its scan flush through a chain with a new spare flop, and hold at FF behind a spare clock gate, belong to the release that makes the first fix.
- The scan flush traces a copy of the spare database without the 80 tied spare flops, because the chain tracer stops on any flop that no chain reaches; the flush simulation still runs the full netlist.
- DRC: sign-off's draw and fourteen further draws (seeds 21 to 34) on release 1.2's layout passed and reached 102 of the 106 windows that hold spares or that release 1.1's ECO changed (runs/drc_needed.txt, runs/drc_windows_12.txt, run record DRC draws). Windows 2,0, 8,3, 1,14 and 9,14 were not reached.
- The global-route estimate still reads the wide trunk and H-tree wires fast, so release 1.0's routing ECO repairs hold on 141 endpoints (run record Closure, C5).
- One mutant survives the sign-off mutant run of every release (bank 0 macro 0's write enable stuck at 1). Only the own write-port test (`tests/write_ports/run.sh`) catches it.
- The sign-off bench cannot show that a clear wins over a retire stall in the same cycle, nor reach saturation. Only the fabric unit test on the patched sources (`make eco-unit-tests`) checks both.
- The macros have only a typical view, so macro timing (under a 10% derate) and macro power are estimates.
- The four-state checks and the scan flush are zero-delay simulations. The netlist four-state check judges the five control outputs only.
- The chip-level derates for the timing models were checked on a wrapper of the block alone, not on a chip netlist (Cantaloupe-CRE integration, On-chip variation at the chip).
- The frozen table of release 1.1's ECO names the cells of that patch and synthesis run. A change to either needs a new list.
- The ECO key of release 1.1 covers every file under tb/, tests/, model/ and sim/, so a change to any test there rebuilds the ECO and release 1.2 behind it.
- The pipeline Murphi model is cut down to finish in about 150 s (Cantaloupe-CRE protocol models).

RTL freeze: the RTL is frozen at commit 11fee22, whose rtl/ is the one built and signed off here. From that commit on, a change to rtl/ needs a reason from a report, a review finding or a failing test, written in its commit message and in runs/. The die outline at freeze is 96.66 x 161.46 um (15,607 um2), and the core 92.34 x 157.14 um (14,510 um2).

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with pytest and NumPy, and Debian's rumur for the protocol models.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the lane, register-port and window write-port tests, the testbench with coverage and mutants under `signoff run --only lock,design,bench,coverage,mutants`, the same for release 1.1 on the patched sources (the reference model's tests, the register-port test and `signoff run signoff/cre_eco.toml` with the same checks), the lock and design checks of signoff/cre_spare.toml, the flow through placement, the floorplan check and `signoff run --early` on the placed database.

| Command | What it does |
| --- | --- |
| `make synth` | synthesis into build/cre/synth |
| `make floorplan`, `make place` | floorplan, power grid, scan swap, slices, global placement, scan stitching, scan enable tree |
| `make cts`, `make route`, `make eco`, `make final`, `make gds` | clock tree, routing, extraction and ECO, fill and the final views, GDS |
| `make views` | LEF abstract, Liberty at SS and FF checked against flat timing, SPEF, netlist and the SDC of both modes |
| `make paths` | worst setup and hold of each path group in both modes |
| `make handoff` | times ports of every interface with the handed-over netlist, SPEF and constraints while /opt/signoff is hidden, against the project's constraints |
| `make figures` | each release's figures, written from its build's sign-off report and own check reports into runs/figures |
| `make picture` | the README's layout picture (runs/img/layout.png): release 1.2's final layout with a box round each spare group |
| `make -k -j2 signoff` | the whole build of all three releases, their sign-off runs, each compared with the figures recorded in runs/signoff.csv, the project's own checks on each database and the hand-off test of releases 1.1 and 1.2 |
| `make record` | the three sign-off runs with `--record`, which rewrite runs/signoff.csv; use it only after a change that is meant to move the figures |
| `make eco` | the ECO of release 1.1 on release 1.0's final database, into build/eco; `make eco-views`, `make eco-checks`, `make eco-unit-tests` and `make eco-bench` as for release 1.0 |
| `make spare` | the spare cells of release 1.2 on release 1.1's final database, into build/spare; `make spare-views` and `make spare-checks` as for the ECO |
| `make own-checks` | the own checks alone: scan flush, four-state reset on the RTL and the netlist, SLVT share, unloaded cells, slice sites, clock report |
| `make keys` | marks the outputs of a restored build folder as current for this checkout without running a stage; use it only on a build of the same sources |
| `make model` | both Murphi models (outside CI) |
| `make unit-tests` | reference model, lane, register-port and write-port tests |
| `make bench` | testbench, coverage and mutants under sign-off |

All results go to build/, which make creates as a plain folder when it is absent and which git ignores. To keep builds on another disk, make build a link to a folder there before the first make (for example `mkdir -p /var/cache/cre-build && ln -s /var/cache/cre-build build`). Each stage runs only when the content of its inputs has changed, so a checkout laid anew over a kept build folder runs nothing. From an empty build folder on this machine's 15 cores, releases 1.0 and 1.1 to GDS, views, path reports and the ECO report took 86 minutes at `THREADS=8`, and the spare stage of release 1.2 takes about 80 minutes more for its eight rounds, with other runs beside it. The three sign-offs, own checks and hand-off tests take about 20 minutes each, with at most about 9 GB of memory in detailed routing.

## Documents

- Cantaloupe-CRE specification (doc/spec.rst): the pipeline, floorplan, clocking and the derivation of sizes and budgets
- Cantaloupe-CRE interface (doc/interface.rst): ports, registers, reset behaviour and ordering rules
- Design review (doc/design_review.rst): the review findings and the tests that cover them
- Cantaloupe-CRE protocol models (doc/protocol_models.rst): the Murphi models and what they found
- Cantaloupe-CRE integration (doc/integration.rst): the hand-off views, pins, clocks, resets, budgets and open items
- views/: release 1.2's LEF abstract, late and early timing models at SS and FF and the constraints of each mode and corner, generated by `make spare-views`; views/release-1.1/ and views/release-1.0/ hold the earlier releases', generated by `make eco-views` and `make views`
- runs/: the run table and the records of the runs
