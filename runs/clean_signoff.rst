Clean sign-off
==============

``make signoff THREADS=8`` rebuilds the level from synthesis to GDS and the hand-off views, then runs ``signoff run signoff/cre.toml --record`` and the project's own checks. It was run twice from a fresh clone of the repository with an empty build folder.

First run, commit 11fee22
-------------------------

The first run took 69 minutes: synthesis 1.5, floorplan 0.8, placement 6.2, clock tree 5.7, routing 31.6, ECO 9.2, fill and final views 2.2, GDS 1, views 2, sign-off 10. It ended SIGNOFF FAIL with 26 checks passing.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - 6 of 8: no marker is left, so both rows of signoff/pending (the ECO's spacing markers beside the wide H-tree wires of the first sign-off) had nothing under them and failed as stale
   * - slack
     - 32 of 36: hold at TT and FF in both modes, ``scan_in[5]`` to ``u_retire/gen_entry[13].data[125]`` SI, -0.8 ps at TT and -10.2 ps at FF (2 of 12,613 endpoints)
   * - every other check
     - pass (26 checks), with frozen, antenna, rebuilt, levels, faults and record not applicable

The narrower M4 width of the clock trunk rule removed the markers: detailed routing ended with 0 markers after 31.6 minutes, and the ECO's 12 slew buffers routed clean beside the H-tree.

The own checks did not run inside ``make signoff``: the recipe split its list of commands on ``|`` after the shell had already read the character as a pipe, and stopped with a syntax error. Run by hand on the same database, all six passed (scan flush 8 of 8 chains, four-state check in 8,632 samples, SLVT 0.00% of 44,437 cells, 0 unloaded cells, slice sites worst 0.000 um of 2,888 bits, clock report). The list now lives in ``scripts/own_checks.sh``.

The hold miss is on the two scan input ports whose chains start in the retire entries. Their input delay counts from the mean clock arrival, and the capturing flops sit on a gated branch 55 ps later than the register that the budget is referenced to at FF:

.. code-block:: text

   0.1551   input external delay (reference register at FF)
   0.2074 v u_retire/gen_entry[13].data[125]$_DFF_P_/SI
   0.2098 ^ u_retire/gen_entry[13].data[125]$_DFF_P_/CLK
   0.2177   data required time (8 ps uncertainty)
  -0.0102   slack (VIOLATED)

The routing stage had repaired hold with a 10 ps margin on global-route parasitics and left +10.95 ps, but the ECO stage, which read the routed database with placement estimates, did not look at hold again. With the routed wires extracted by the platform's rules and the constraints read again afterwards, the ECO's own timer finds the same miss (-11.65 ps at FF, 273 endpoints under a 15 ps margin). The ECO now extracts the routed database in a session of its own (extraction drops the router's patches from the wires, which the ECO's router then finds open, so it cannot share a session with routing), annotates both corners, reads the constraints again and repairs hold with a 15 ps margin before the slew repair.

ECO trial on the first run's routed database
--------------------------------------------

Before a second clean run, the new ECO ran on a copy of the first run's routed database (extraction 14 s, ECO with its detailed route 12 minutes, fill and final views 2 minutes), and sign-off ran on the result with ``-D build`` naming the copy.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - ECO trial
   * - hold, func FF
     - -10.2 ps
     - +14.3 ps
   * - hold, func TT
     - -0.8 ps
     - +22.0 ps
   * - setup, func SS
     - +15.2 ps
     - +13.3 ps
   * - placed cells
     - 44,437
     - 44,723
   * - cell area
     - 5,957.6 um2
     - 5,978.5 um2
   * - routing markers
     - 0
     - 1 (M5)

Slack, faults (8 of 8) and every other check passed. Routing failed on one M5 spacing marker between ``clk_root`` and the net of a new hold buffer in lane 7. The LEF asks 0.072 um of spacing beside a wire wider than the minimum, and the clock trunk rule gave 0.048 um on M5 and 0.064 um on M6 and M7, which the router held the new wire to. The rule now gives 0.072 um on M5 to M7. ``record`` failed because runs/signoff.csv still held the first sign-off's figures.

Second run, commit 0f76525
--------------------------

The second run rebuilt commit 0f76525 from a fresh clone with an empty build folder and ended SIGNOFF PASS, with 29 checks passing and frozen, antenna, rebuilt, levels and record not applicable (``--record`` wrote runs/signoff.csv instead of comparing it). All six own checks passed, and ``make signoff`` exited 0. It took 79 minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 1.5
     - 37,494 cells, 34,905 of them logic, 5,884 registers
   * - floorplan, placement
     - 6.0
     - 2,888 slice registers on their sites
   * - clock tree and repair
     - 4.8
     - setup +3.1 ps (ports) and hold +13.4 ps (FF) on placement estimates, no SLVT cell
   * - routing
     - 32.9
     - global route 8.7 minutes, repair on global routes 5 minutes (setup +4.4 ps, hold +11.0 ps), detailed route in 7 iterations to 0 markers, no antenna violation
   * - extraction, ECO
     - 12.0
     - hold -11.7 ps at FF on the extracted wires before repair, 242 hold buffers and 12 slew buffers, 254 cells changed, 0 router markers
   * - fill, final views, GDS
     - 3.3
     - 
   * - hand-off views
     - 2.2
     - LEF, Liberty and SPEF at SS and FF, netlist, SDC
   * - sign-off
     - 14.5
     - SIGNOFF PASS, faults 8 of 8
   * - own checks
     - 2.8
     - 6 of 6

.. list-table:: Main figures (runs/signoff.csv, recorded by this run)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst (func SS)
     - +14.8 ps
   * - hold slack, worst (func FF)
     - +13.1 ps (SS +35.8 ps, TT +22.0 ps)
   * - clock latency (mean at SS), skew, port skew
     - 252 ps, 25.0 ps, 11.7 ps
   * - clock-pin slew, worst at TT
     - 30.7 ps
   * - power (workload, typical corner)
     - 70.8 mW, 56.0 mW of it in the macros, 1.1 mW leakage
   * - static IR drop
     - 2.34% (16.4 mV)
   * - die, core
     - 96.66 x 161.46 um (15,607 um2), 92.34 x 157.14 um (14,510 um2)
   * - placed cells, cell area, utilization after fill
     - 44,679, 5,975.3 um2, 57.0%
   * - wire length, vias
     - 254,201 um, 435,298
   * - DRC
     - 0 violations on 36 of 170 windows, 12,742 markers in 17 rules that stock blocks break too
   * - coverage, mutants
     - 100% of lines and branches, 96.7% of 30 and 100% of 20 control

Own checks on the same database: scan flush 8 of 8 chains with their traced length and inversion, four-state check with no unknown control output bit in 8,632 samples, SLVT 0.00% of 44,679 cells, 0 unloaded cells, slice sites worst 0.000 um of 2,888 bits, and the clock report within its limits at every mode and corner.

The run's own clock report read the routed database without its SPEF, and its extraction filled the database but not the timer, so it timed the tree without wires (197.2 ps latest sink at SS against sign-off's 252 ps mean). Its limits still held, but the figures were not those of the routed wires. The report now passes the extracted parasitics to the timer through a SPEF file. Run again on the same database, it reads 301.5 ps latest sink and 32.8 ps skew for ``clk`` at SS, with a mean of 252.4 ps, which matches sign-off's mean latency.

Sign-off's DRC deck draws 36 of the die's 170 windows in a run. Three more draws on the second run's GDS, ``signoff run signoff/cre.toml --only drc --seed N`` with N = 2, 3 and 4, each passed with no violation beyond the stock markers (13,090, 12,971 and 12,649 markers in 18 rules that stock blocks break too). How far the four draws overlap was not counted.

After the clock report's fix, ``signoff run signoff/cre.toml --only faults`` on a copy of the second run's build again caught all 8 planted faults. The clock report, now timing the extracted wires, passed on the clean copy and failed on the weakened H-tree tap with 411.6 ps insertion, 142.9 ps skew and 86.0 ps port-register spread for ``clk`` at SS.

Third run, commit 7c7ea87
-------------------------

A third clean run rebuilt commit 7c7ea87, which has the corrected clock report, in 72 minutes. It ended SIGNOFF PASS with the same 29 checks, all six own checks passed, and ``make signoff`` exited 0. Every figure that it recorded equals the second run's value in runs/signoff.csv, because the flow scripts did not change between the two commits and the thread count was the same. Inside ``make signoff`` the clock report now reads 301.5 ps latest sink, 32.8 ps skew and a 252.4 ps mean for ``clk`` at SS.
