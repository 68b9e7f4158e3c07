# Cantaloupe-CRE

Cantaloupe-CRE is the combine receive engine of an MoE accelerator's all-to-all: for one 64-element slice of the hidden dimension it multiplies each expert's row by its gate, adds it into the token's slot of a 32-token reorder window held in eight 128x64 register-file macros, and sends each token's sums as BF16 in token order once all of its top-k rows have arrived. It is built flat in ASAP7 at 900 MHz, from SystemVerilog to GDS, with OpenROAD-flow-scripts for synthesis and the project's own Tcl stages after it.

**Release 1.3** is commit 1a269d7. It adds STATUS bit 2, START_LATE, a sticky flag that is set when a START write arrives while the fabric side sees the core running, so that software can see a start that waits for the next core reset. It is built as the block's first metal-only fix on release 1.2's final database (Cantaloupe-CRE specification, Late start flag; Cantaloupe-CRE integration, The START_LATE fix of release 1.3). It takes 15 spare cells (one scan flop and 14 gates) of four north-strip groups, reroutes 35 nets on M2 to M7, and changes no cell of the base layers: the GDS differs from release 1.2's on M1 to M7 and V1 to V6 only. Its sign-off configuration is signoff/cre_metal.toml. The commits after 1a269d7 add only run records, documentation and regenerated figure files.

**Release 1.2** is commit 20a463d: 600 spare cells in 40 groups, placed as an ECO on release 1.1's final database that changes no cell, connection or wire of it (Cantaloupe-CRE integration, Spare cells). **Release 1.1** is commit 5e6660a: the read-only register RETIRE_STALLS (offset 0x20), a functional ECO on release 1.0's final database (Cantaloupe-CRE specification, Retire stall counter). **Release 1.0** is commit 69c9550. Their views are in views/release-1.2, views/release-1.1 and views/release-1.0, and each configuration's rebuilt check passes against its in-place build (run records Release 1.0 to Release 1.3).

![Release 1.3 with the START_LATE fix](runs/img/layout.png)

The picture shows release 1.3's final layout (`make picture`): the two macro columns at the west and east core edges, the lane channel between them, and the north strip with the register port, crossings and counters. The fix's wires are drawn in magenta over it, and a yellow box marks each spare cell that the fix takes.

## Targets

Measured figures come from the sign-off of each release's configuration (runs/figures, written by `make figures` from each build's own reports). All four columns come from the release run of commit 1a269d7, one invocation of `make -k -j2 signoff THREADS=8` in a fresh clone with an empty build folder (run record Release 1.3, Release run), apart from the DRC windows, which name their draws. That run gave the same sign-off figures as the earlier in-place builds and the release 1.2 clean build.

| Target | Specification | Release 1.3 | Release 1.2 | Release 1.1 | Release 1.0 |
| --- | --- | --- | --- | --- | --- |
| Core clock | 900 MHz (1111 ps) at SS, 0.63 V, 100 C, with OCV | setup +14.1 ps (func SS), hold +11.4 ps (func FF), all modes and corners pass | +12.7 ps, +11.5 ps | +15.6 ps, +11.5 ps | +16.7 ps, +14.5 ps |
| Fabric clock, scan shift | 500 MHz, 200 MHz | pass in func and shift at SS, TT and FF; shift setup +2362.8 ps (SS), hold +11.4 ps (FF) | +2361.6 ps | +2364.6 ps | +2364.9 ps |
| Sustained top-8 throughput | at least 850 beats per 1000 cycles | 950 (bench `workload`) | 950 | 950 | 950 |
| Uncontended throughput | 1000 beats per 1000 cycles | 1000 (bench `uncontended`) | 1000 | 1000 | 1000 |
| clk insertion delay, skew | at most 350 ps, 80 ps | 316.1 ps latest sink, 32.0 ps skew at SS (own clock report); sign-off 265.1 ps mean, 29.2 ps skew | 316.1 ps, 32.0 ps | 316.1 ps, 32.0 ps | 316.1 ps, 31.9 ps |
| hclk insertion delay, skew | at most 350 ps, 80 ps | 134.5 ps latest sink, 32.4 ps skew at SS, 215 sinks (own clock report); sign-off 106.9 ps mean | 134.2 ps, 32.2 ps | 134.2 ps, 32.2 ps | 122.3 ps, 20.3 ps |
| Clock-path slew | at most 75 ps at every tree pin and corner | 61.8 ps worst tree pin (SS), clock-pin slew 28.8 ps at TT, no unused spare on either tree | 61.8 ps | 61.8 ps | 60.9 ps |
| Port registers near the mean arrival | within 56 ps | 17.5 ps | 17.4 ps | 17.4 ps | 14.2 ps |
| SLVT share | at most 28% of cells | 0.01% of 45,407 cells (own check) | 0.01% | 0.01% | 0.01% |
| Static IR drop | at most 3% per rail, with 2 mW per macro as an estimate | 2.34% (16.4 mV) | 2.34% | 2.34% | 2.34% |
| Lane register sites | within 2 um after routing | 0.000 um worst of 2,888 bits (own check) | same | same | same |
| Routing | signal M2 to M7, supply M8 and M9 | M2 to M7, 0 markers | same | same | same |
| DRC, LVS | kit deck, no class beyond a stock block's | DRC 0 violations in sign-off's draw and 63 more (seeds 41 to 103), 145 of 170 windows, all 13 that the fix changed (run record Release 1.3), LVS pass | 130 of 170 windows over 15 draws | 36 windows | 123 of 170 windows |
| Cells | ceiling 78,000 | 37,920 synthesized (patched sources, without the eight macros), 45,407 placed, 6,055.8 um2 | 45,407 placed | 38,010, 44,807 | 37,494, 44,397 |
| Outline | at most 15,700 um2 | die 96.66 x 161.46 um (15,607 um2), frozen | same | same | same |
| Power | no limit | 70.8 mW on the workload at TT | 70.8 mW | 70.8 mW | 70.8 mW |
| ECO size | release goals | 0 cells added, removed, resized or moved, 35 nets rerouted (bound 35), 15 spares used | 600 added, 80 nets rerouted | 497 added, 918 nets rerouted | |
| Masks changed | metal and via only | M1 to M7 and V1 to V6, no base layer (GDS XOR with release 1.2) | | | |
| Spare reach | every site within 20 um of each spare type (Cantaloupe-CRE integration, Spare cells) | 585 spares left, worst 19.01 um (SDFHx1), 18.70 um (ICGx4) | 19.01 um, 18.70 um | | |

## Status

Release 1.3 is signed off. In its release run (run record Release 1.3, Release run), one invocation of `make -k -j2 signoff THREADS=8` in a fresh clone of commit 1a269d7 with an empty build folder rebuilt releases 1.0 to 1.3 in 2 h 52 min. It gave SIGNOFF PASS for signoff/cre.toml (31 checks), signoff/cre_eco.toml, signoff/cre_spare.toml and signoff/cre_metal.toml (32 checks each), each compared with its record. The own checks passed on all four databases, and the hand-off test gave 152 passed and 0 failed for releases 1.1 to 1.3. `signoff run signoff/cre_metal.toml --release` then ended SIGNOFF PASS with 32 checks on that build, with nothing open. The clean build has the same DEF, netlist and views as the in-place build for every release. Its SPEF and GDS files differ only in their dates. signoff/pending is empty. The integration notes give release 1.3's own clock insertion, balance targets, clock tree paths of the timing models, reference pins and chip-level margins. Those that sign-off's report does not keep come from a rebuild of release 1.3's views in a new build folder, whose views equal the committed ones byte for byte (run record Release 1.3, Views rebuild).

Closed: the specification, interface and review table (R1 to R9, S1 to S4, C1 to C7, H1 to H6, E1 to E7, G1 to G4, P1 to P9, K1 to K4 and L1 to L9), both protocol models (`make model`), the RTL at `LANES = 8`, the reference model and the testbench, the flow from synthesis to GDS and the hand-off views, and releases 1.0 to 1.3.

The findings of the review of release 1.2 are answered as follows.

- K1: the slice list has a rule as an output of placement. The release run reached every stage in one invocation, and release 1.2's layout did not change, because the rule adds no key.
- K2: the fix routes in the final database with every start wire under the router's full rules. It reached 0 markers in three router passes and needs no rounds.
- K3: release 1.3 changes no input of an earlier stage. `make -n signoff` in the in-place build wrote no key and started no stage, and the rebuilt check of each earlier configuration passed 9 of 9 in the release run.
- K4: row P6 of the review table is corrected.
- K5 is left open on purpose. The double reads of spare/repair.tcl wait for the next change of the spare stage, because a change now would rebuild release 1.2.

`.ci/run` from a fresh clone with HOME unset passed in 645 s at commit ea1b898, in 624 s at 7e407ac in 592 s at e69e1b0, the commit that declares release 1.3, and in 839 s at e439530, which corrects the documents of release 1.3. Since ea1b898 it runs release 1.3's bench in place of the benches of releases 1.0 and 1.1.

Open, each with its figure and reason:

- DRC: sign-off's draw and 63 more (seeds 41 to 103) on release 1.3's layout passed. They reached all 13 windows that the fix changed and 145 of 170 in all (runs/drc_needed_13.txt, runs/drc_windows_13.txt). Of release 1.2's four unreached windows, whose layout release 1.3 leaves as it is, 2,0, 1,14 and 8,3 were reached (8,3 by seeds 86 and 89), and 9,14 was not. The 25 windows that no draw reached all lie in the west and east edge columns over the macros, where the draw seldom falls.
- K5: spare/repair.tcl still reads the constraints and both corners' parasitics twice.
- The spare stage of release 1.2 passed only in round 8 of 8 with the scratch router, in the release run as in every earlier build. It is kept as it is, because its inputs do not change, and release 1.3's stage does not use that method.
- Chain 7 has, since release 1.0's stitching, a hop from ``u_cdc/u_core_reset_sync/stage1`` to ``u_cdc/u_config_acknowledge_sync/stage1``, against the specification's rule that each synchronizer's first stage is followed directly by its second (finding L7). Only a new stitching can change it. In functional mode the scan input is not selected, so the hop adds no path from the first stage. The floorplan check's synchronizer test counts a first stage only when its QN drives the second stage's D directly. Here an inverter sits between them, so the test judged 6 first stages and skipped this one.
- The set and clear of START_LATE on one edge cannot happen on the bus. Only the register-port unit test, which forces both decodes, and the reference model's test check that the set wins.
- The fabric_reset net (60 loads) and the hclk leaf of the new flop were rerouted whole, because the router leaves a new pin unconnected on a net whose wire it keeps.
- Twenty-one spare groups have a cell beyond 4 um of their target, up to 10.9 um from the target to the cell's centre (the search widens in steps up to 12 um).
- Setup margin is thin. Release 1.3 has +14.1 ps at SS after 30 ps of setup uncertainty on `clk` and 5% OCV, on the path from `rx_data_valid` to a tracker slot's clock-gate enable. Sign-off's reference register for the receive budget moved again with the fix's wires, which accounts for the change from release 1.2's +12.7 ps. Hold at FF is +11.4 ps, on a scan hop into a status-word flop.
- The scan flush traces a copy of the database without the tied idle spare flops (79 in release 1.3), because the chain tracer stops on any flop that no chain reaches. The flush simulation still runs the full netlist.
- The global-route estimate still reads the wide trunk and H-tree wires fast, so release 1.0's routing ECO repairs hold on 141 endpoints (run record Closure, C5).
- One mutant survives the sign-off mutant run of every release (bank 0 macro 0's write enable stuck at 1). Only the own write-port test (`tests/write_ports/run.sh`) catches it.
- The sign-off bench cannot show that a clear wins over a retire stall in the same cycle, nor reach saturation. Only the register-port unit test on the patched sources checks both.
- The macros have only a typical view, so macro timing (under a 10% derate) and macro power are estimates.
- The four-state checks and the scan flush are zero-delay simulations. The netlist four-state check judges the five control outputs only.
- The chip-level derates for the timing models were checked on a wrapper of the block alone, not on a chip netlist (Cantaloupe-CRE integration, On-chip variation at the chip).
- The frozen table of release 1.1's ECO names the cells of that patch and synthesis run, and release 1.3's names its spare flop. A change to either patch needs new lists.
- The ECO key of release 1.1 still covers every file under tb/, tests/, model/ and sim/. Release 1.3 keeps its changes in patches and in metal/, but a change in those folders would still rebuild releases 1.1 to 1.3.
- The pipeline Murphi model is cut down to finish in about 150 s (Cantaloupe-CRE protocol models).

RTL freeze: the RTL is frozen at commit 11fee22, whose rtl/ is the one built and signed off here. From that commit on, a change to rtl/ needs a reason from a report, a review finding or a failing test, written in its commit message and in runs/. The die outline at freeze is 96.66 x 161.46 um (15,607 um2), and the core 92.34 x 157.14 um (14,510 um2).

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with pytest and NumPy, and Debian's rumur for the protocol models.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests and the lane, register-port and window write-port tests of the release sources, the reference model's and register-port tests of release 1.3's patched sources, release 1.3's testbench with coverage and mutants under `signoff run signoff/cre_metal.toml --only lock,design,bench,coverage,mutants`, the lock and design checks of all four configurations, the flow through placement, the floorplan check and `signoff run --early` on the placed database. The testbenches of releases 1.0 to 1.2 run in `make signoff`.

| Command | What it does |
| --- | --- |
| `make synth` | synthesis into build/cre/synth |
| `make floorplan`, `make place` | floorplan, power grid, scan swap, slices, global placement, scan stitching, scan enable tree |
| `make cts`, `make route`, `make eco`, `make final`, `make gds` | clock tree, routing, extraction and ECO, fill and the final views, GDS |
| `make views` | LEF abstract, Liberty at SS and FF checked against flat timing, SPEF, netlist and the SDC of both modes |
| `make paths` | worst setup and hold of each path group in both modes |
| `make handoff` | times ports of every interface with the handed-over netlist, SPEF and constraints while /opt/signoff is hidden, against the project's constraints |
| `make figures` | each release's figures, written from its build's sign-off report and own check reports into runs/figures |
| `make picture` | the README's layout picture (runs/img/layout.png): release 1.3's final layout with the fix's wires and spares marked |
| `make -k -j2 signoff` | the whole build of all four releases, their sign-off runs, each compared with the figures recorded in runs/signoff.csv, the project's own checks on each database and the hand-off test of releases 1.1 to 1.3 |
| `make record` | the four sign-off runs with `--record`, which rewrite runs/signoff.csv; use it only after a change that is meant to move the figures |
| `make eco` | the ECO of release 1.1 on release 1.0's final database, into build/eco; `make eco-views`, `make eco-checks`, `make eco-unit-tests` and `make eco-bench` as for release 1.0 |
| `make spare` | the spare cells of release 1.2 on release 1.1's final database, into build/spare; `make spare-views` and `make spare-checks` as for the ECO |
| `make metal` | the metal-only START_LATE fix of release 1.3 on release 1.2's final database, into build/metal; `make metal-views`, `make metal-checks`, `make metal-unit-tests` and `make metal-bench` as for the ECO |
| `make own-checks` | the own checks alone: scan flush, four-state reset on the RTL and the netlist, SLVT share, unloaded cells, slice sites, clock report |
| `make keys` | marks the outputs of a restored build folder as current for this checkout without running a stage; use it only on a build of the same sources |
| `make model` | both Murphi models (outside CI) |
| `make unit-tests` | reference model, lane, register-port and write-port tests |
| `make bench` | testbench, coverage and mutants under sign-off |

All results go to build/, which make creates as a plain folder when it is absent and which git ignores. To keep builds on another disk, make build a link to a folder there before the first make (for example `mkdir -p /var/cache/cre-build && ln -s /var/cache/cre-build build`). Each stage runs only when the content of its inputs has changed, so a checkout laid anew over a kept build folder runs nothing. From an empty build folder on this machine's 15 cores, `make -k -j2 signoff THREADS=8` took 2 h 52 min and at most 9.7 GB of memory in the release run of commit 1a269d7. Releases 1.0 and 1.1 reached their final databases after 66 minutes, the spare stage of release 1.2 took 58 minutes more for its eight rounds, and release 1.3's fix stage 13 minutes to its final database, each with sign-off runs beside it. Each sign-off run takes 10 to 25 minutes, depending on what runs beside it.

## Documents

- Cantaloupe-CRE specification (doc/spec.rst): the pipeline, floorplan, clocking and the derivation of sizes and budgets
- Cantaloupe-CRE interface (doc/interface.rst): ports, registers, reset behaviour and ordering rules
- Design review (doc/design_review.rst): the review findings and the tests that cover them
- Cantaloupe-CRE protocol models (doc/protocol_models.rst): the Murphi models and what they found
- Cantaloupe-CRE integration (doc/integration.rst): the hand-off views, pins, clocks, resets, budgets and open items
- views/: release 1.3's LEF abstract, late and early timing models at SS and FF and the constraints of each mode and corner, generated by `make metal-views`; views/release-1.2/, views/release-1.1/ and views/release-1.0/ hold the earlier releases', generated by `make spare-views`, `make eco-views` and `make views`
- runs/: the run table and the records of the runs
