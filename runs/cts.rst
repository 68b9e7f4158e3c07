Clock tree
==========

The stock tree builder (TritonCTS) gave 184 ps of skew on this block, against the specification's 80 ps, because it balances gated branches against free ones coarsely and puts the macros on a tree of their own. The clock tree stage therefore builds the tree by script (flow/scripts/cts.tcl and cts_tree.tcl): the pin on M7 at the southwest corner feeds an entry inverter east of the bank 0 column, a 108 um trunk runs to the root inverter at the core centre, and an H-tree of inverters reaches eight taps. Twig inverters drive 218 branches: one per clock gate (61 of the 198 gates are copies, one per band, for gates whose registers span more than 20 um), ten free register groups, and the 16 macro clock pins, each with its own buffer beside its column and balanced to the mean arrival of the registers that feed and capture that macro (finding R11). Pads were added until every branch lands within about one pad of its target. Trunk and H-tree nets take a non-default rule of five times the minimum width and double spacing, because the kit's deck forbids even multiples of the minimum width on M4 to M7.

The run was on the committed RTL's placed database (commit 952c9d5's netlist), with placement parasitics and every clock wire estimated as M5.

.. list-table:: Clock report (scripts/check_clocks.py)
   :header-rows: 1

   * - Clock, corner
     - Insertion (ps)
     - Skew (ps)
     - Clock-pin slew (ps)
     - Port-register spread (ps)
   * - clk SS
     - 317.1
     - 26.6
     - 32.7
     - 12.4
   * - clk TT
     - 257.2
     - 23.1
     - 25.4
     - 11.1
   * - clk FF
     - 228.0
     - 23.7
     - 22.1
     - 10.7
   * - hclk SS, TT, FF
     - 124.7, 93.8, 77.4
     - 16.7, 11.3, 8.7
     - 22.3, 16.7, 14.0
     - 7.9 at most

This is finding R8's run: insertion lies inside the plan's estimate of 300 to 340 ps and the skew well inside its 80 ps budget.

.. list-table:: Slack after repair (ps), propagated clocks
   :header-rows: 1

   * - Group
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - accept decision
     - 100.3
     - 263.8
     - 29.1
     - 14.4
   * - memory read
     - 715.1
     - 766.3
     - 159.7
     - 166.1
   * - lane stages
     - 79.6
     - 474.1
     - 37.5
     - 14.5
   * - ports
     - 9.6
     - 220.9
     - 37.6
     - 15.1
   * - hclk
     - 1492.9
     - 1700.2
     - 37.2
     - 13.4

Before repair the worst slacks were -119.2 ps of setup on the ports and -65.5 ps of hold at SS. Repair used 10 ps of setup and 15 ps of hold margin and needed no SLVT cell. Cells grew from 36,179 placed to 43,843 (+21.2%), area from 5,191 to 5,919 um2 (+14.0%). Most of the added cells are hold buffers on scan-in paths (2,453 endpoints had less than 15 ps of hold slack). Every one of the 2,896 slice registers stayed on its site.

Not checked here: routed parasitics (the trunk must still route on M7, and its slew at the root inverter's input, 117 ps, rests on the M5 estimate), clock power, and sign-off's equivalence on the netlist with the added gate copies.
