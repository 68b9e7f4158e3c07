Release 1.3
===========

Release 1.3 is release 1.2 with the metal-only START_LATE fix (Cantaloupe-CRE specification, Late start flag), built by the fix stage (``make metal``) on release 1.2's final database. Release 1.3 is commit 1a269d7. The figures below come from the in-place build at ``THREADS=8`` of commit 5001353, whose views commit b9a9010 adds, unless a row names another run. The release run of commit 1a269d7 (see Release run), one invocation of ``make -k -j2 signoff`` in a fresh clone, rebuilt all four releases byte for byte apart from dates and gave the same sign-off figures.

Tests
-----

The tests ran on the patched copy of the sources (``make metal-src``).

* Register-port unit test (``make metal-unit-tests``): 14 of 14 runs passed in both builds, with the plain and the late-resolving synchronizer. It compares the flag with the rule on every ``hclk`` edge, forces a set and a clear on one edge, and measures each window against its bound: at the nominal clocks the longest seen were 10.2, 2.3, 3.5 and 6.0 ``hclk`` cycles, against 24, 24, 5 and 24. It failed on the release 1.1 RTL and on each of five mutants (clear winning over set, a set without ``snapshot_running`` or without ``snapshot_valid``, bit 2 reading 0, and a crossing mutant).
* Reference model: 58 tests passed, 8 of them new for the STATUS register. Five model mutants each failed at least one test.
* Top-level testbench: 12 of 12 runs passed. Every STATUS read of every run is checked against the bench's own copy of the flag, from the ports alone. The START_LATE cases run inside the ``registers`` run, because sign-off takes at most 12 runs and release 1.1's twelve fill that, and each case can still run alone as ``+test=late_NAME``. On the release 1.1 RTL the bench failed 10 of 18 runs in its first form, the six START_LATE runs among them. A sweep of seeds 1 to 40 over 11 runs gave no failure.
* ``make metal-bench``: lock, design, bench (16 of 16 items: the 12 runs and the checks of the instance, both clocks and the reset), coverage (3 of 3) and mutants (2 of 2) passed under signoff/cre_metal.toml. The one survivor is the known write enable of bank 0 macro 0.

Logic difference
----------------

The patched sources (release 1.1's patch, then eco/start_late.patch and eco/start_late_tests.patch) synthesized to 37,928 cells in 80 s, 37,920 without the eight macros, which is the count that sign-off gives. ``metal/diff.py`` compared them with release 1.1's synthesis, which release 1.2 left as it was:

.. code-block:: text

   diff: 13726 endpoints, 3 changed or new, 2022 restructured but equal in simulation, 1 registers added, 0 removed
   diff: PASS, the patched RTL adds u_ahb_regs/start_late$_SDFFE_PP0P_ and changes ahb_hrdata[2] only

Run against release 1.0's synthesis as a wrong start, the same script failed on the 32 read data outputs that release 1.1 changed.

Mapping and connections
-----------------------

``metal/map.py`` simulated 28,671 nets of the final netlist over 4,096 patterns and found every term of the gate table as a net of that function. It took the spare flop nearest the address registers (``spare_g01_sdfhx1_0``, 6.2 um away) and 14 gates of groups g01, g02, g06 and g09. The chain hop is between ``access_word[5]`` and ``access_word[3]``, both on the flop's own clock leaf, and lengthens chain 7 by 8.1 um of wire. On release 1.1's database, which has no spares, the script stops with "no spare SDFHx1 in the north strip".

``metal/patch.py`` made 49 connections, created 15 nets and moved pins on 20 existing ones: 11 functional nets that gain a pin, the ``hclk`` leaf (16 to 17 sinks), the scan enable leaf (31 to 32 loads), the chain hop, the cut read bit ``eco_ahb_hrdata[2]`` and five tie nets.

Routing
-------

Only the 35 changed nets carried guides, so the router read every other wire of release 1.2 with its full rules and changed the shape of no other wire. It did rewrite the database encoding of 18 of them, which the stage writes back (below).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 239.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   Fix nets: 0 router markers, routed in 440 s
   verify: 192952 cells with the same master, place and orientation
   verify: 45619 nets that the fix leaves alone have the same wires, 18 of them written back with the start's encoding

The first build of the stage had no write-back step. The router had rewritten the wires of 17 clock trunk and H-tree nets and one scan enable branch with the same shapes but without the taper marks of their non-default rule, and sign-off counted 43 rerouted nets. The taper marks reach the GDS: that build's GDS differed from the final one on M2 alone. A second build wrote back 14 of them, because the comparison read a wire's entries only up to its shape count, and sign-off then counted 35. The third build compares every entry and writes back all 18. Its GDS equals the second build's on every layer, so the four clock nets that the second build missed differed only in their database encoding. A first version of the stage, which was not kept, added pins to routed nets and left their wires in place. The router kept such a wire and left the new pin unconnected, so the stage destroys the wire of every changed net.

Checks
------

``metal/check.tcl`` read the extracted wires at SS and FF once and found no reason to repair:

.. code-block:: text

   Fix check: setup 3.5 ps, hold 11.4 ps, 0 electrical violators
   Fix path to spare_g01_sdfhx1_0/D: hold slack 28.1 ps
   Fix path to spare_g01_sdfhx1_0/SI: hold slack 27.4 ps
   Fix path to u_ahb_regs/access_word\[3\]$_DFFE_PP_/SI: hold slack 26.6 ps
   Fix path to ahb_hrdata[2]: setup slack 271.8 ps

Sign-off's timing agrees with the stage's check within 0.1 ps on the new paths at FF (its slack table of each mode and corner, build/signoff/cre_metal/timing/MODE/CORNER/sta.tsv):

.. list-table:: Hold of the fix's paths at sign-off
   :header-rows: 1

   * - Endpoint
     - func FF
     - shift FF
   * - ``spare_g01_sdfhx1_0/SI``, from ``access_word[5]``
     - +27.4 ps
     - +27.4 ps
   * - ``access_word[3]/SI``, from the new flop
     - +26.6 ps
     - +26.6 ps
   * - ``spare_g01_sdfhx1_0/D``
     - +28.2 ps (from ``ahb_hwdata[2]``)
     - +65.7 ps
   * - ``ahb_hrdata[2]``
     - +105.2 ps
     - not timed in shift

The stage's own timing reads the flow's constraints, in which ``scan_en`` is free, and gave +3.6 ps of setup on release 1.2 and +3.5 ps on release 1.3, on the same tracker path.

``metal/masks.py`` XORed the two GDS layer by layer in 83 s:

.. code-block:: text

   masks: M1 differs: yes, 19/0 M1 drawing
   masks: PASS, 13 layers differ: 19/0 M1 drawing, 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing, 30/0 M3 drawing, 35/0 V3 drawing, 40/0 M4 drawing, 45/0 V4 drawing, 50/0 M5 drawing, 55/0 V5 drawing, 60/0 M6 drawing, 65/0 V6 drawing, 70/0 M7 drawing

Every base layer (wells, fins, gate, gate cut, active, implants, LIG, LISD, V0, the Vt layers and the cell boundaries) has an empty XOR. M1 differs by 74 shapes of 0.014 um2 in all, at the pins where a V1 via lands or was removed. The script fails on release 1.2's GDS with one 0.2 um active rectangle added, and on release 1.1 against release 1.2, whose spares changed the base layers.

``metal/spares.py`` on the final database: 15 of 600 spares used (SDFHx1 1, NAND2x2 3, NOR2x2 3, NOR2x1 3, NAND2x1 2, AOI22x1, AO22x1 and INVx1 1 each), 585 left. The worst reach of the spares left is unchanged at 19.01 um for SDFHx1 and at most 18.70 um for the other types, so no site lost its nearest spare of a type to a distance beyond those figures.

``make metal-checks`` passed all eight own checks: scan flush (8 of 8 chains, chain 7 with 215 flops and inverted), four-state on the patched RTL and on the netlist, SLVT 0.01% of 45,407 cells, unloaded cells (585 spare and tie cells accepted, the used ones checked as logic), slice sites 0.000 um, the clock report and the mask list.

.. list-table:: Own clock report, func SS
   :header-rows: 1

   * - Clock
     - Sinks
     - Latest sink
     - Skew
     - Worst tree-pin slew
   * - ``clk``, releases 1.2 and 1.3
     - 5,782
     - 316.1 ps
     - 32.0 ps
     - 61.8 ps
   * - ``hclk``, release 1.2
     - 214
     - 134.2 ps
     - 32.2 ps
     - 58.4 ps
   * - ``hclk``, release 1.3
     - 215
     - 134.5 ps
     - 32.4 ps
     - 58.4 ps

The report names ``spare_g01_sdfhx1_0`` as the one used spare on the ``hclk`` tree and finds no other spare on either tree.

Sign-off
--------

``signoff run signoff/cre_metal.toml -j 8 --record`` on the second build failed the rebuilt check, because the views committed at that moment came from the first build. With the second build's views committed, ``signoff run signoff/cre_metal.toml -j 8`` ended SIGNOFF PASS with 32 checks. The same command on the third build, with its views committed (b9a9010), ended SIGNOFF PASS with 32 checks and the same sign-off figures, and ``make metal-checks`` passed all eight own checks again. Frozen passed 8 of 8 (ports, pins, pin order, outline, base layers, placement and the clock tree with its one named new sink), equivalence against the resynthesized patched netlist 6 of 6, the goals 8 of 8 (0 cells added, removed, resized or moved, 35 nets rerouted against a bound of 35) and the seven planted faults 7 of 7, among them a base-layer change that the mask check catches and an unused spare flop on a clock leaf that the clock report catches.

.. list-table:: Release 1.2 and release 1.3 at sign-off
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup, func SS
     - +12.7 ps
     - +14.1 ps
   * - Hold, func FF
     - +11.5 ps
     - +11.4 ps
   * - Placed cells, cell area
     - 45,407, 6,055.8 um2
     - 45,407, 6,055.8 um2
   * - Power, workload at TT
     - 70.81 mW
     - 70.81 mW
   * - Cells added, removed, resized, moved
     - 600, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 80
     - 35

Setup moved by 1.4 ps on the same tracker path, because sign-off's reference register for the receive budget, the register nearest the mean clock arrival, changed when the fix's wires shifted ``clk`` arrivals by hundredths of a picosecond through coupling. The views' constraints name the new reference pin for the same reason.

DRC
---

The fix's wires reach 13 of the 170 windows, all in the north strip (runs/drc_needed_13.txt, from ``scripts/drc_needed.py`` on the final build, with release 1.1's database as the spare input, so that only the fix's changes count). They come from the 35 rerouted nets. An earlier list, made before the final build, counted 36 nets and 16 windows, a superset of these 13. Sign-off's own draw and 63 extra draws (seeds 41 to 103) all passed with 0 violations (12,334 to 14,712 stock markers a draw, not judged). Seeds 41 to 52 ran on the second build (commit ea1b898), whose GDS equals the final one on every layer, and seeds 53 to 103 on the final build. Seeds 65 on ran at 4 cores each, about 5 minutes a draw. Together the draws checked 145 of the 170 windows and all 13 that the fix changed (runs/drc_windows_13.txt). Of the four windows that no draw of release 1.2 reached, and which the fix leaves as they were, 2,0, 1,14 and 8,3 were checked (8,3 by seeds 86 and 89), and 9,14 was not. The 25 windows that no draw reached all lie in the west and east edge columns over the macros, where the draw seldom falls (9,14 was in none of 64 draws).

Views
-----

The LEF abstract equals release 1.2's byte for byte. The timing models and constraints differ in the arcs of the register port and in the reference pins of the port budgets, and release 1.2's views moved to views/release-1.2, where signoff/cre_spare.toml checks them.

Release run
-----------

``make -k -j2 signoff THREADS=8`` ran in one invocation in a fresh clone of commit 1a269d7 with an empty build folder, from 00:26 to 03:18 (2 h 52 min wall clock, 9.7 GB peak memory), with DRC draws of 4 cores beside it. It exited 0. In that one invocation it built releases 1.0 to 1.3 from the sources, ran the four sign-off configurations with their records compared, the own checks on each database and the hand-off test of releases 1.1 to 1.3:

.. code-block:: text

   SIGNOFF PASS cre: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS cre_eco: 32 passed; not applicable: antenna, levels
   route: PASS in round 8, 124 sites avoided
   SIGNOFF PASS cre_spare: 32 passed; not applicable: antenna, levels
   Fix nets: 0 router markers, routed in 467 s
   verify: PASS, 35 changed nets routed, every other wire and every cell as in the start, written to build/metal/db/5_route.odb
   SIGNOFF PASS cre_metal: 32 passed; not applicable: antenna, levels
   own_checks: PASS, 7 of 7 passed
   eco-checks: PASS
   spare-checks: PASS
   metal-checks: PASS
   152 passed, 0 failed

.. list-table:: Milestones of the release run
   :header-rows: 1

   * - Step
     - Finished
   * - release 1.0 final database
     - 01:09
   * - release 1.1 final database
     - 01:32
   * - sign-off of release 1.0
     - 01:35
   * - sign-off of release 1.1
     - 01:55
   * - release 1.2 final database (spare stage, round 8)
     - 02:30
   * - release 1.3 final database
     - 02:43
   * - sign-off of release 1.2
     - 02:54
   * - sign-off of release 1.3
     - 03:11

The spare stage of release 1.2 started in the same invocation, so the rule for the slice list closes K1 (Design review). The stage again passed in round 8 with 124 sites avoided, as in every earlier build of release 1.2.

The clean build equals the in-place build. The final DEF and netlist of all four releases are byte-identical, the SPEF files differ only in their date line, and the GDS files differ only in the dates of their library and structure records (a record-by-record comparison with those dates blanked gave equal digests). The views (LEF, timing models, constraints and netlist) of all four releases are byte-identical, and every sign-off figure of the four reports equals the record in runs/signoff.csv. ``make figures`` in the clone wrote the same release 1.2 and 1.3 figure files as committed, and release 1.0 and 1.1 files that differ only in the wording of two own checks that gained a spare clause after those files were written. They are committed from this run.

``.ci/run``, in a fresh clone of e69e1b0 (the commit that declares release 1.3) with HOME unset, passed in 592 s.

An earlier one-invocation run, in a fresh clone of commit fe6615c, was stopped after the spare stage of release 1.2 had begun. It built and signed off release 1.0 (SIGNOFF PASS, 31 checks) and built release 1.1 before that.

Then ``signoff run signoff/cre_metal.toml -j 8 --release --out build/signoff/cre_metal_release`` ran in the same clone on that build, from 03:41 to 03:51 (10 min 17 s). It ended SIGNOFF PASS with 32 checks under the release bars, with nothing open:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  drc          3 of 3 items passed, 437 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       7 of 7 items passed, 170 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cre_metal: 32 passed; not applicable: antenna, levels

Views rebuild
-------------

The integration notes give release 1.3's clock figures, reference pins and chip-level margins. Sign-off's report keeps the mean arrivals at SS only, and the clock report at FF and the views' own model and derate reports live in the build folder, which the release run's clone did not keep. They were therefore made again on 2026-12-26 in a new build folder: ``make metal-views THREADS=8`` on commit 2dc1ab0 rebuilt releases 1.0 to 1.3 from the sources and wrote release 1.3's views, from 12:39 to 15:24 (release 1.0 final database 13:33, release 1.1 13:55, release 1.2 15:00 with its spare stage passing in round 8, release 1.3 15:12). Commit 2dc1ab0 has the same sources, scripts and Makefile as 1a269d7, and the nine view files it wrote (the LEF abstract, the four timing models and the four constraint files) equal those committed under views/ byte for byte. No sign-off ran on this build.

Then ``scripts/check_clocks.py`` ran on the final database of release 1.3 with the used spare list (``python3 scripts/check_clocks.py build/metal/final/cre_top.odb --report ... --used-spares build/metal/plan/plan.tsv``) and passed. Its functional rows, and the columns that the integration notes use:

.. code-block:: text

   mode   corner clock  sinks insert ps  skew ps  slew ps tree slew  limit  over  mean ps spread ps  limit port regs
   func   ss     clk     5782     316.1     32.0     35.8      61.8   75.0     0    265.1      11.3   55.6       402
   func   ss     hclk     215     134.5     32.4     25.5      58.4   75.0     0    106.9      11.8  100.0       172
   func   ff     clk     5782     229.1     27.5     25.8      61.7   75.0     0    187.5       6.0   55.6       402
   func   ff     hclk     215      84.7     21.6     17.5      41.6   75.0     0     66.1       9.1  100.0       172

The SS means equal sign-off's figures of the release run (265.1 ps and 106.9 ps). The timing models, read from the committed views, carry these clock tree paths (ps):

.. code-block:: text

   corner  clk min  clk max  hclk min  hclk max
   SS       205.20   278.68     61.09    101.51
   FF       150.84   209.15     41.10     67.90

The reference pins of the port budgets, read from the committed constraint files, are ``u_window/retire_read_data[49]$_DFF_P_/CLK`` (``clk``) and ``u_cdc/u_status_request_sync/q$_DFF_P_/CLK`` (``hclk``) at SS, and ``u_retire/gen_entry[5].data[63]$_DFF_P_/CLK`` and ``u_cdc/snapshot_window_drops[8]$_SDFF_PP0_/CLK`` at FF, the same in both modes.

The model check (build/metal/views/compare_ss.rpt and compare_ff.rpt) covered 1,572 arcs at each corner. The worst optimism was +1.21 ps at SS (``tx_data[40]``) and +1.06 ps at FF (``tx_data[35]``), on the maximum clock-to-output delay. Input setup and hold and the insertion delays read 0.00 ps as printed, and the early model lay up to 0.15 ps below flat timing. The derate check (derate_ss.rpt and derate_ff.rpt, 1,564 arcs) derived these margins at the instance's clock pins:

.. code-block:: text

   ss:  hclk setup 14, hold 16    clk setup 28, hold 25
   ff:  hclk setup 9, hold 11     clk setup 18, hold 18

With them, no clock-to-output delay was more than 1.27 ps optimistic at SS (``tx_data[40]``) or 1.11 ps at FF (``tx_data[35]``), and the setup and hold checks were 0.23 to 11.95 ps pessimistic at SS and 0.24 to 7.54 ps at FF. ``rx_data[0]`` needs -16.27 ps of setup nominally and +3.85 ps with the block's derates at SS (build/metal/reports/views_flat_ss.tsv).

``BUILD=build/metal THREADS=4 bash tests/handoff/run.sh`` then gave 152 passed, 0 failed. The 92 slacks that are timed were equal as printed, and the 60 that ``shift`` leaves untimed (the functional ports) were untimed in both runs.
