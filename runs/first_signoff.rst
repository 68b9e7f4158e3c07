First sign-off
==============

The first whole sign-off ran on a build of the committed RTL (netlist of commit 952c9d5) with the narrowed M8 straps of commit c0aaa9f: floorplan and placement 5.4 min, clock tree 5.3 min, routing 40 min, ECO 11 min, fill and final views 2 min, GDS 1 min, all in build/fix. The stages ran one by one while the routing script was still being edited, so the routing stage ran an earlier copy of flow/scripts/route.tcl than the one committed afterwards. ``signoff run signoff/cre.toml -D build=build/fix -j 12 --record`` then took under 10 minutes.

.. list-table::
   :header-rows: 1

   * - Item
     - Before the fixes
     - After
   * - gatesim
     - 12 of 24 (final netlist: a retire beat at clk edge 2 from a random power-up state)
     - 24 of 24
   * - crossings
     - 6 of 7 (shift entry named ahb_* ports that no crossing reaches)
     - 7 of 7
   * - electrical
     - 11 of 13 (3 clock gate enables at 326 ps, limit 320 ps)
     - 13 of 13
   * - routing
     - 6 of 6
     - 5 of 7 (4 spacing markers left by the ECO)
   * - DRC (kit deck, 36 of 170 windows)
     - 3 of 4 on the development build (M6.W.2, 49 markers)
     - 3 of 3, 0 violations beyond the 12,720 stock markers
   * - every other check
     - pass
     - pass (27 checks)

The development build, routed before the M8 straps were narrowed, failed M6.W.2 (max vertical width of M6, 640 nm) at 49 places: every stacked via from an M5 strap to a 1.6 um M8 strap left an M6 pad 1.6 um tall. The M8 straps are now 0.544 um wide on a 10.8 um pitch, and the deck finds no M6.W.2 marker.

The gatesim failure lay in the testbench: it judged a retire handshake on the second clk edge after power-up, which the interface allows and sign-off's rule for gatesim excludes ("judge no output before reset has acted"). The RTL and the synthesized netlist had passed only because their random starts happened to leave ``tx_valid`` low.

The ECO stage (flow/scripts/eco.tcl) inserted 17 buffers in 9 nets with ``repair_design -slew_margin 15``, legalized only those cells, dropped the 9 nets' wires and routed again; the router reported no marker, but sign-off's checker found 4 spacing markers between two of the new nets and the wide H-tree wires (``clk_htree_south_east`` on M4, ``clk_htree_north_east`` on M5). They stand in signoff/pending.

.. list-table:: Main figures (runs/signoff.csv, recorded by this run)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst (func SS)
     - +12.5 ps
   * - hold slack, worst (func FF)
     - +0.8 ps
   * - clock latency (mean at SS), skew
     - 258 ps, 27.5 ps
   * - clock insertion, latest sink at SS (own clock report)
     - 307.5 ps, skew 30.8 ps
   * - port skew
     - 15.2 ps
   * - power (workload, typical corner)
     - 70.7 mW, of which 56.0 mW the macros' 2 mW estimate and Liberty
   * - static IR drop
     - 2.34% (16.4 mV)
   * - die, core
     - 96.66 x 161.19 um, 92.34 x 156.87 um
   * - utilization after fill
     - 56.8%
   * - cells placed
     - 43,865 (34,797 logic cells in the synthesized netlist)
   * - wire length
     - 254,874 um, M7 1,867 um
   * - mutants
     - 96.7% of 30, 100% of 20 control

The project's own scripts on the same final database: scan flush 8 of 8 chains, four-state reset check pass (8,632 samples), SLVT 0.00% of 43,865 cells, slice sites worst 0.000 um of 2,896 bits, clock report pass at SS, TT and FF in both modes (on the final database before the ECO).

Not run: ``make signoff`` from a clean checkout (the stages ran one by one from build/fix), the hand-off views on this database, and the DRC deck on the 134 windows that it did not draw. The macros' timing and power rest on their typical view and are estimates.
