Release 1.2
===========

Release 1.2 is release 1.1 with 40 groups of spare cells, placed by the spare stage (``make spare``) on release 1.1's final database (Cantaloupe-CRE integration, Spare cells). It changes no cell, connection or wire of release 1.1. The figures below come from the in-place build of commit 20a463d unless a row names another run.

Spare stage
-----------

The plan placed 600 spare and tie cells in 40 groups, removed the 3,320 fillers under them and closed 57 single-site gaps with new fillers. Every input pin has at least two M2 tracks free of start wires within two pitches, and the M2 shapes of the flop, clock gate and XNOR2 keep clear of start wires. Twenty-one groups have a cell beyond 4 um of the target, the furthest 10.9 um (g01, in the north strip over the tracker), where the fill near the target was too short or too crowded.

The tie nets were routed in the scratch copy with every start wire held as special wiring. A first version held the start wires as obstructions instead, and the router then put tie wires over start wires on M2 without a marker, which the check in the placed database found as shorts. With special wiring the router keeps most rules, but the check still found corner-spacing and end-of-line markers that the scratch router did not report, so the stage runs in rounds. Each new marker moves the spares beside it and blocks its spot for the tie wires.

.. list-table:: Rounds of the in-place build
   :header-rows: 1

   * - Round
     - New markers
     - Sites avoided after it
     - Blockages added
   * - 1
     - 68
     - 93
     - 63
   * - 2
     - 14
     - 23
     - 10
   * - 3
     - 9
     - 3
     - 6
   * - 4 to 7
     - 1, 1, 1, 2
     - 5
     - 5
   * - 8
     - 0
     - 
     - 

Round 8 is the last that the stage allows, so the build passed with no round to spare. The splice step compared all 45,559 start nets with release 1.1 and found none changed. Run against release 1.0's database as a wrong start, the same compare failed with 417 changed nets. The timing and electrical check read +15.9 ps setup and +11.5 ps hold with no electrical violator, so no repair ran, and fill placed no cell.

.. list-table:: Worst distance from any of 697,780 standard-cell sites to the nearest spare of each type (limit 20 um)
   :header-rows: 1

   * - Cell
     - Cells
     - Worst (um)
   * - SDFHx1
     - 80
     - 19.01
   * - ICGx4
     - 40
     - 18.70
   * - NOR2x2, NOR2x1
     - 40 each
     - 18.23, 18.02
   * - OAI22x1, NAND2x1, BUFx2
     - 40 each
     - 17.99, 17.96, 17.82
   * - INVx1, NAND2x2, AO22x1
     - 40 each
     - 17.76, 17.75, 17.63
   * - AOI22x1, XNOR2x1, TIELOx1, TIEHIx1
     - 40 each
     - 17.58, 17.57, 17.54, 17.52

Sign-off
--------

``signoff run signoff/cre_spare.toml -j 8 --record`` on the in-place build passed 30 checks and failed faults on two planted faults whose clean run was wrong: the scan flush failed on the spare database itself, because the chain tracer fails on the 80 spare flops that no chain reaches, and the clock fault's match string also appeared in the clean report. The flush now traces a copy of the database without the tied and idle spare flops (scripts/scan_spares.py) and still simulates the full netlist, and the fault matches the report's failure line. Equivalence against release 1.1's synthesis netlist passed 6 of 6, frozen 8 of 8 and constrained 19 of 19, so no item needed a pending row.

.. list-table:: Release 1.1 and release 1.2 at sign-off
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, func SS
     - +15.6 ps
     - +12.7 ps
   * - Hold, func FF
     - +11.5 ps
     - +11.5 ps
   * - clk mean arrival, skew (SS)
     - 265.08 ps, 29.1 ps
     - 265.10 ps, 29.1 ps
   * - Placed cells, cell area
     - 44,807, 5,963.7 um2
     - 45,407, 6,055.8 um2
   * - Power, IR drop
     - 70.81 mW, 2.34%
     - 70.81 mW, 2.34%
   * - Cells added, removed, resized, moved
     - 
     - 600, 0, 0, 0
   * - Nets rerouted
     - 
     - 80, all of them the new tie nets

The setup path is the same, from ``rx_data_valid`` to the enable of ``u_tracker/gen_slot[22].u_entry_gate/u_icg``, with the same cells and the same data arrival to 0.1 ps. The tie wires' coupling moved the mean ``clk`` arrival by 0.02 ps, and sign-off's reference register for the input budget moved with it from ``u_retire/gen_entry[3].data[63]`` (clock arrival 302.3 ps) to ``u_tracker/gen_slot[27].written[3]`` (305.2 ps), so the input launches 2.9 ps later.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - spare stage, in place
     - 272493e
     - ``make spare-route THREADS=8``, then ``make -j2 spare spare-views spare-paths THREADS=8``
     - passed in round 8; 600 cells added, 0 start cells removed, resized or moved, 80 nets rerouted (all new); LEF equal to release 1.1's byte for byte
   * - sign-off of release 1.2, in place
     - 272493e
     - ``signoff run signoff/cre_spare.toml -j 8 --record``
     - SIGNOFF FAIL, 30 checks passed, faults 4 of 6 (see Sign-off); record not applicable as the run records
   * - faults of release 1.2, in place
     - 49775f2
     - ``signoff run signoff/cre_spare.toml -j 8 --only faults``
     - PASS, faults 6 of 6
   * - full sign-off of release 1.2, in place
     - 49775f2
     - ``signoff run signoff/cre_spare.toml -j 4``
     - SIGNOFF PASS, 32 checks passed (frozen 8 of 8, equiv 6 of 6, constrained 19 of 19, clocks 16 of 16, rebuilt 9 of 9, goals 8 of 8, faults 6 of 6, record), antenna and levels not applicable
   * - own checks of release 1.2, in place
     - 49775f2
     - ``make spare-checks``
     - xcheck, scan flush (8 of 8 chains, 80 tied spare flops set aside), xcheck_netlist, check_vt (SLVT 0.01% of 45,407 cells), check_loads (0 of 45,407 cells drive nothing, 600 spare and tie cells accepted), check_slices and check_clocks (no spare cell on a clock tree) passed
   * - release 1.0 and 1.1 in a fresh clone, build
     - 0ffc1bb
     - ``make -k -j2 gds views paths eco-gds eco-views eco-paths eco-report THREADS=8`` from an empty build folder
     - 86 minutes; release 1.0's DEF, netlist, LEF and models and the ECO's DEF, netlist, LEF and models byte-identical to the in-place builds
   * - release 1.0 and 1.1 in the same clone, sign-off
     - 2cf6dc9
     - ``make -k signoff THREADS=8``
     - signoff/cre.toml: SIGNOFF PASS, 31 checks, record compared; own checks 7 of 7. signoff/cre_eco.toml: SIGNOFF PASS, 32 checks, record compared, goals with cells_moved 2 of at most 2; ECO own checks 7 of 7; hand-off test 152 passed, 0 failed
   * - clock reports of two builds
     - 2cf6dc9
     - ``cmp`` of build/eco/reports/check_clocks.rpt and build/cre/reports/check_clocks.rpt of the clean clone with the in-place builds'
     - byte-identical for both releases (finding G1); runs/figures/release-1.1.txt written from the clean build equals the in-place one
   * - all three releases in the same clone
     - d9a94af, pulled to 20a463d during the run
     - ``make -k -j2 signoff THREADS=8``
     - 127 minutes, no make error. Release 1.2's spare stage passed in round 8 with the same 124 avoided sites, and its DEF, netlist, views and ECO report are byte-identical to the in-place build's (the GDS and SPEF differ only in their date stamps). signoff/cre.toml: SIGNOFF PASS, 31 checks; signoff/cre_eco.toml: SIGNOFF PASS, 32; signoff/cre_spare.toml: SIGNOFF PASS, 32, record 18 of 18 compared. Own checks, ECO checks and spare checks passed, and the hand-off test gave 152 passed, 0 failed for releases 1.1 and 1.2. runs/signoff.csv came out unchanged (finding G3)
   * - clock report of release 1.2 in two builds
     - 20a463d
     - ``cmp`` of build/spare/reports/check_clocks.rpt of the clean clone and the in-place build
     - byte-identical (finding G1); runs/figures/release-1.2.txt is written from the clean build
   * - CI from a fresh clone with no build folder
     - 4edab2d
     - ``.ci/run`` with HOME unset
     - exit 0 after 997 s, with the lock and design checks of signoff/cre_spare.toml
   * - release bars of release 1.2 in the same clone
     - 20a463d
     - ``signoff run signoff/cre_spare.toml --release -j 8``
     - SIGNOFF PASS, 32 checks passed (record 18 of 18, faults 6 of 6, frozen 8 of 8), antenna and levels not applicable, nothing open
