# Cantaloupe-CRE

Cantaloupe-CRE is the combine receive engine of an MoE accelerator's all-to-all: for one 64-element slice of the hidden dimension it multiplies each expert's row by its gate, adds it into the token's slot of a 32-token reorder window held in eight 128x64 register-file macros, and sends each token's sums as BF16 in token order once all of its top-k rows have arrived. It is built flat in ASAP7 at 900 MHz, from SystemVerilog to GDS, with OpenROAD-flow-scripts for synthesis and the project's own Tcl stages after it.

**Release 1.1** adds the read-only register RETIRE_STALLS (offset 0x20), built as a functional ECO on release 1.0's final database (Cantaloupe-CRE specification, Retire stall counter). Its sign-off configuration, signoff/cre_eco.toml, ended SIGNOFF PASS with 32 checks on the in-place build of commit 5e6660a, and `signoff run signoff/cre_eco.toml --release` passed on that build (SIGNOFF PASS, 32 checks, nothing open). **Release 1.1 is commit 5e6660a**; the commits after it add only run records and this README. A clean `make -k -j2 signoff THREADS=8` in a fresh clone with no build folder rebuilt both releases byte for byte (DEF, netlist and every view) and ended SIGNOFF PASS for signoff/cre.toml (30 checks) and signoff/cre_eco.toml (31 checks), with the own checks passing on both databases (run record Release 1.1).

**Release 1.0** is commit 69c9550, signed off from a clean checkout (run record Release 1.0). A clean `make signoff THREADS=8` of commit ae4142f on another machine reproduced every figure but ended SIGNOFF FAIL on rebuilt: its SS timing model listed the two timing groups of `scan_en` (against `hclk` and against `clk`) in the other order. The arcs were the same, but the model writer's order is not fixed, so release 1.0's committed views matched a rebuild only by chance. The views stage now writes every view in a fixed order, and release 1.0's views, rebuilt that way from the same database, are kept in views/release-1.0 and pass the rebuilt check of signoff/cre.toml.

![Routed block](runs/img/layout.png)

The picture shows release 1.0's routed block (commit 949b5bd) before fill, which the ECO of release 1.1 changes by 497 cells: the two macro columns at the west and east core edges, the lane channel with its four bands between them, where M6 (blue) carries the port wires over the macros, and the north strip.

## Targets

Measured figures of release 1.1 come from the sign-off of signoff/cre_eco.toml on the in-place build of commit 5e6660a, which the clean build repeated byte for byte (run record Release 1.1). Release 1.0's figures are in run record Release 1.0 and, where the ECO moved them, in the last column.

| Target | Specification | Release 1.1 | Release 1.0 |
| --- | --- | --- | --- |
| Core clock | 900 MHz (1111 ps) at SS, 0.63 V, 100 C, with OCV | setup +15.6 ps (func SS), hold +11.5 ps (func FF), all modes and corners pass | +16.7 ps, +14.5 ps |
| Fabric clock, scan shift | 500 MHz, 200 MHz | pass in func and shift at SS, TT and FF; shift setup +2364.6 ps (SS), hold +11.5 ps (FF) | +2364.9 ps |
| Sustained top-8 throughput | at least 850 beats per 1000 cycles | 950 (bench `workload`) | 950 |
| Uncontended throughput | 1000 beats per 1000 cycles | 1000 (bench `uncontended`) | 1000 |
| clk insertion delay, skew | at most 350 ps, 80 ps | 316.1 ps latest sink, 32.0 ps skew at SS (own clock report); sign-off 265 ps mean, 29.1 ps skew | 316.1 ps, 31.9 ps |
| hclk insertion delay, skew | at most 350 ps, 80 ps | 134.2 ps latest sink, 32.2 ps skew at SS (own clock report); sign-off 107 ps mean | 122.3 ps, 20.3 ps |
| Clock-path slew | at most 75 ps at every tree pin and corner | 61.8 ps worst (SS); clock-pin slew 28.8 ps at TT | 60.9 ps |
| Port registers near the mean arrival | within 56 ps | 17.4 ps | 14.2 ps |
| SLVT share | at most 28% of cells | 0.01% of 44,807 cells (own check) | 0.01% |
| Static IR drop | at most 3% per rail, 2 mW per macro | 2.34% (16.4 mV) | 2.34% |
| Lane register sites | within 2 um after routing | 0.000 um worst of 2,888 bits (own check) | 0.000 um |
| Routing | signal M2 to M7, supply M8 and M9 | M2 to M7 used, 0 markers | same |
| DRC, LVS | kit deck, no class beyond a stock block's | DRC 0 violations beyond the stock markers on sign-off's 36 windows; LVS pass | 123 of 170 windows over 13 extra draws (run record DRC draws) |
| Cells | ceiling 78,000 | 38,010 synthesized (patched RTL), 44,807 placed | 37,494, 44,397 |
| Outline | at most 15,700 um2 | die 96.66 x 161.46 um (15,607 um2), frozen by the ECO | same |
| Power | no limit | 70.8 mW on the workload at TT, 56.0 mW of it in the macros | 70.8 mW |
| ECO size | at most 600 cells added, no start cell moved but resized ones, at most 2,000 nets rerouted | 497 added (46 of them hold buffers), 87 removed, 3 resized, 2 moved (both resized), 918 nets rerouted | |

## Status

Closed: the specification, interface and review table (R1 to R9, S1 to S4, C1 to C7, H1 to H6 and E1 to E7); both protocol models (`make model`); the whole RTL at `LANES = 8`; the reference model and the testbench; the flow from synthesis to GDS and the hand-off views; release 1.0, signed off from a clean checkout; and the RETIRE_STALLS ECO of release 1.1 (run record Retire stall counter ECO), whose sign-off configuration ended SIGNOFF PASS with 32 checks (among them frozen, equivalence against the resynthesized patched RTL, slack in both modes at SS, TT and FF, clocks, electrical, crossings, gatesim, power, IR drop, DRC, LVS, the ECO's goals and four planted faults on its database), with the project's own checks passing on its database. The findings of the release review are closed: views written in a fixed order (H1), no tracked build link (H2), constraints that load without the sign-off tool (H3, `make handoff`), early timing models and chip-level derates (H4, doc/integration.rst), 13 further DRC draws (H5) and a small README picture (H6). signoff/pending is empty.

Open, each with its figure and reason:

- Setup margin is thin: +15.6 ps at SS after 8 ps of uncertainty and 5% OCV (+16.7 ps in release 1.0), on the path from `rx_data_valid` to a tracker slot's clock-gate enable. Hold at FF is +11.5 ps, on a scan hop into a new status-word flop.
- The global-route estimate still reads the wide trunk and H-tree wires fast, so release 1.0's routing ECO repairs hold on 141 endpoints (run record Closure, C5).
- One mutant survives the sign-off mutant run of both releases (bank 0 macro 0's write enable stuck at 1). Only the own write-port test (`tests/write_ports/run.sh`) catches it.
- The sign-off bench cannot show that a clear wins over a retire stall in the same cycle, nor reach saturation. Only the fabric unit test on the patched sources (`make eco-unit-tests`) checks both.
- The macros have only a typical view, so macro timing (under a 10% derate) and macro power are estimates.
- DRC: 47 of release 1.0's 170 windows were never drawn, most of them over the macros and their halos (run record DRC draws). Release 1.1 was drawn on sign-off's default 36 windows only.
- The four-state checks and the scan flush are zero-delay simulations. The netlist four-state check judges the five control outputs only.
- The chip-level derates for the timing models were checked on a wrapper of the block alone, not on a chip netlist (Cantaloupe-CRE integration, On-chip variation at the chip).
- The frozen table of the ECO names the cells of this patch and synthesis run. A change to either needs a new list.
- The pipeline Murphi model is cut down to finish in about 150 s (Cantaloupe-CRE protocol models).

RTL freeze: the RTL is frozen at commit 11fee22, whose rtl/ is the one built and signed off here. From that commit on, a change to rtl/ needs a reason from a report, a review finding or a failing test, written in its commit message and in runs/. The die outline at freeze is 96.66 x 161.46 um (15,607 um2), and the core 92.34 x 157.14 um (14,510 um2).

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with pytest and NumPy, and Debian's rumur for the protocol models.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the lane, register-port and window write-port tests, the testbench with coverage and mutants under `signoff run --only lock,design,bench,coverage,mutants`, the same for release 1.1 on the patched sources (the reference model's tests, the register-port test and `signoff run signoff/cre_eco.toml` with the same checks), the flow through placement, the floorplan check and `signoff run --early` on the placed database.

| Command | What it does |
| --- | --- |
| `make synth` | synthesis into build/cre/synth |
| `make floorplan`, `make place` | floorplan, power grid, scan swap, slices, global placement, scan stitching, scan enable tree |
| `make cts`, `make route`, `make eco`, `make final`, `make gds` | clock tree, routing, extraction and ECO, fill and the final views, GDS |
| `make views` | LEF abstract, Liberty at SS and FF checked against flat timing, SPEF, netlist and the SDC of both modes |
| `make paths` | worst setup and hold of each path group in both modes |
| `make handoff` | times ports of every interface with the handed-over netlist, SPEF and constraints while /opt/signoff is hidden, against the project's constraints |
| `make figures` | each release's figures, written from its build's sign-off report and own check reports into runs/figures |
| `make picture` | the README's layout picture (runs/img/layout.png) from the final stage's full-size one |
| `make -k -j2 signoff` | the whole build of both releases, both sign-off runs, each compared with the figures recorded in runs/signoff.csv, the project's own checks on both databases and the hand-off test of release 1.1 |
| `make record` | both sign-off runs with `--record`, which rewrite runs/signoff.csv; use it only after a change that is meant to move the figures |
| `make eco` | the ECO of release 1.1 on release 1.0's final database, into build/eco; `make eco-views`, `make eco-checks`, `make eco-unit-tests` and `make eco-bench` as for release 1.0 |
| `make own-checks` | the own checks alone: scan flush, four-state reset on the RTL and the netlist, SLVT share, unloaded cells, slice sites, clock report |
| `make keys` | marks the outputs of a restored build folder as current for this checkout without running a stage; use it only on a build of the same sources |
| `make model` | both Murphi models (outside CI) |
| `make unit-tests` | reference model, lane, register-port and write-port tests |
| `make bench` | testbench, coverage and mutants under sign-off |

All results go to build/, which make creates as a plain folder when it is absent and which git ignores. To keep builds on another disk, make build a link to a folder there before the first make (for example `mkdir -p /var/cache/cre-build && ln -s /var/cache/cre-build build`). Each stage runs only when the content of its inputs has changed, so a checkout laid anew over a kept build folder runs nothing. From an empty build folder on this machine's 15 cores, release 1.0's build to GDS, views and path reports took 77 minutes at `THREADS=8`, and `make -k -j2 signoff THREADS=8` then took 60 minutes more for both sign-offs, the ECO and its views, the own checks and the hand-off test, with at most about 9 GB of memory in detailed routing.

## Documents

- Cantaloupe-CRE specification (doc/spec.rst): the pipeline, floorplan, clocking and the derivation of sizes and budgets
- Cantaloupe-CRE interface (doc/interface.rst): ports, registers, reset behaviour and ordering rules
- Design review (doc/design_review.rst): the review findings and the tests that cover them
- Cantaloupe-CRE protocol models (doc/protocol_models.rst): the Murphi models and what they found
- Cantaloupe-CRE integration (doc/integration.rst): the hand-off views, pins, clocks, resets, budgets and open items
- views/release-1.1/: release 1.1's LEF abstract, late and early timing models at SS and FF and the constraints of each mode and corner, generated by `make eco-views`; views/release-1.0/ holds release 1.0's, generated by `make views`
- runs/: the run table and the records of the runs
