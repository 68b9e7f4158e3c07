Runs
====

One row per run that decided something. Slack figures are at SS in ``func`` unless a row says otherwise. Records of the runs are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synthesis, first full RTL
     - f7d6ab1
     - synthesis
     - +105.5 (ideal clocks, no wire)
     - 0
     - -14.0 (before repair)
     - n/a
     - n/a
     - 4,829 (cells), 7,076 with macros
     - Trial synthesis
   * - placement, first full netlist
     - f7d6ab1
     - detailed placement
     - +62.7 (ideal clocks)
     - 0
     - not repaired
     - n/a
     - n/a
     - 7,500 (cells, taps and macros)
     - Trial placement
   * - placement, RTL with the default top-k fix
     - 952c9d5
     - detailed placement
     - +67.5 (ideal clocks)
     - 0
     - not repaired
     - n/a
     - n/a
     - 7,500 (cells, taps and macros)
     - Trial placement
   * - clock tree and repair
     - 952c9d5
     - clock tree
     - +9.6 (propagated clocks, placement parasitics)
     - 0
     - +13.4 (FF)
     - n/a
     - n/a
     - 5,919 (cells)
     - Clock tree
   * - first sign-off, with ECO
     - c0aaa9f and later
     - GDS
     - +12.5 (extracted, propagated)
     - 0
     - +0.8 (FF)
     - 0
     - 4 (ECO spacing markers), deck 0
     - 5,923 (cells)
     - First sign-off
   * - first clean ``make signoff``
     - 11fee22
     - sign-off
     - +15.2 (extracted, propagated)
     - 0
     - -10.2 (FF, two scan input ports)
     - 0
     - 0, deck 0
     - 5,958 (cells)
     - Clean sign-off
   * - ECO with hold repair on extracted wires, on that routed database
     - 0f76525's ECO
     - sign-off
     - +13.3 (extracted, propagated)
     - 0
     - +14.3 (FF)
     - 0
     - 1 M5 spacing marker, deck 0
     - 5,979 (cells)
     - Clean sign-off
   * - second clean ``make signoff``
     - 0f76525
     - sign-off, SIGNOFF PASS
     - +14.8 (extracted, propagated)
     - 0
     - +13.1 (FF)
     - 0
     - 0, deck 0
     - 5,975 (cells)
     - Clean sign-off
   * - closure build, first sign-off
     - 2106829 to 12de61d (uncommitted ECO)
     - sign-off, SIGNOFF FAIL
     - +12.6 (extracted)
     - 0
     - +14.1 (FF)
     - 0
     - 8 M5 spacing markers, deck 0
     - 5,907
     - Closure
   * - closure build, second sign-off
     - 949b5bd
     - sign-off, SIGNOFF PASS
     - +16.7 (extracted, propagated)
     - 0
     - +14.5 (FF)
     - 0
     - 0, deck 0
     - 5,901
     - Closure
   * - clean ``make signoff``, closure build
     - 949b5bd
     - sign-off, SIGNOFF PASS
     - +16.7 (extracted, propagated)
     - 0
     - +14.5 (FF)
     - 0
     - 0, deck 0
     - 5,901
     - Release 1.0
   * - ``signoff run --release``
     - 69c9550
     - release bars, SIGNOFF PASS
     - +16.7
     - 0
     - +14.5 (FF)
     - 0
     - 0, deck 0
     - 5,901
     - Release 1.0
   * - ECO of release 1.1, in place
     - 5e6660a
     - sign-off of signoff/cre_eco.toml, SIGNOFF PASS
     - +15.6
     - 0
     - +11.5 (FF)
     - 0
     - 0, deck 0
     - 5,963.7
     - Retire stall counter ECO
   * - ``signoff run --release`` of release 1.1
     - a481c5f
     - release bars, SIGNOFF PASS
     - +15.6
     - 0
     - +11.5 (FF)
     - 0
     - 0, deck 0
     - 5,963.7
     - Release 1.1
   * - DRC draws of release 1.0, seeds 5 to 17
     - 69c9550 (release build)
     - drc only, 13 draws passed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 on 123 of 170 windows
     - 5,901
     - DRC draws
   * - spare stage of release 1.2, in place
     - 272493e
     - spares placed and tie nets routed in 8 rounds, final, GDS, views
     - +15.9 (stage check)
     - 0
     - +11.5
     - n/a
     - 0 new router markers around the 40 groups
     - 6,055.8
     - Release 1.2
   * - sign-off of release 1.2, in place
     - 272493e, faults at 49775f2
     - sign-off
     - +12.7
     - 0
     - +11.5 (FF)
     - n/a
     - 0 on sign-off's draw
     - 6,055.8
     - Release 1.2
   * - DRC draws of release 1.2, seeds 21 to 34
     - 20a463d (in-place build)
     - drc only, 14 draws passed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 on 130 of 170 windows, 102 of the 106 needed
     - 6,055.8
     - DRC draws
   * - fix stage of release 1.3, in place
     - 5001353
     - patched synthesis, spare mapping, routing of the 35 changed nets, check, final, GDS, views
     - +3.5 (stage check, flow constraints)
     - 0
     - +11.4 (FF, stage check)
     - n/a
     - 239, 9, then 0 router markers
     - 6,055.8
     - Release 1.3
   * - sign-off of release 1.3, in place
     - 5001353, views b9a9010
     - sign-off, SIGNOFF PASS (32 checks)
     - +14.1
     - 0
     - +11.4 (FF)
     - n/a
     - 0 on sign-off's draw
     - 6,055.8
     - Release 1.3
   * - DRC draws of release 1.3, seeds 41 to 64
     - ea1b898 (seeds 41 to 52, GDS equal to the final one on every layer) and 5001353
     - drc only, 24 draws passed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 on 137 of 170 windows, all 13 that the fix changed
     - 6,055.8
     - Release 1.3
   * - DRC draws of release 1.3, seeds 65 to 103, 4 cores each
     - 5001353 (final build)
     - drc only, 39 draws passed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0, with the earlier draws on 145 of 170 windows, 8,3 reached, 9,14 not
     - 6,055.8
     - Release 1.3
   * - one-invocation clean run of all four releases, fresh clone, ``make -k -j2 signoff THREADS=8``
     - fe6615c
     - started 22:53, release 1.0 built and signed off (SIGNOFF PASS, 31 checks), release 1.1 built, and the spare stage of release 1.2 started at 00:04 in the same invocation. Stopped before the spare stage finished, so not a release run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.3
   * - release run of all four releases, fresh clone, empty build folder, ``make -k -j2 signoff THREADS=8`` in one invocation
     - 1a269d7
     - releases 1.0 to 1.3 built, SIGNOFF PASS for cre (31 checks), cre_eco, cre_spare and cre_metal (32 each), own checks pass on all four databases, hand-off test 152 passed 3 times, 2 h 52 min. Same DEF, netlist, views and figures as the in-place build
     - +14.1
     - 0
     - +11.4 (FF)
     - n/a
     - 0 on sign-off's draw
     - 6,055.8
     - Release 1.3
   * - ``signoff run signoff/cre_metal.toml --release`` on that build
     - 1a269d7
     - SIGNOFF PASS, 32 checks, nothing open, 10 min
     - +14.1
     - 0
     - +11.4 (FF)
     - n/a
     - 0 on sign-off's draw
     - 6,055.8
     - Release 1.3
   * - rebuild of release 1.3's views in a new build folder, ``make metal-views THREADS=8``, then the own clock report and the hand-off test
     - 2dc1ab0 (sources as 1a269d7)
     - releases 1.0 to 1.3 built, release 1.3's views written and equal to the committed ones byte for byte, clock report pass, hand-off test 152 passed, 0 failed, 2 h 45 min. Gave the FF clock figures and the chip-level margins of the integration notes. No sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.3
