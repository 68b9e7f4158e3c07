Retire stall counter ECO
========================

The ECO adds RETIRE_STALLS (Cantaloupe-CRE specification, Retire stall counter) to release 1.0's final database with ``make eco`` (build folder build/eco, 8 threads). The figures below are from the in-place build of commit b2d4afa, whose release 1.0 database is byte-identical (DEF and netlist) to the one that a fresh clone built. Sign-off of the ECO configuration (``signoff run signoff/cre_eco.toml``) ended SIGNOFF PASS with 32 checks passed and antenna and levels not applicable.

Cone copy
---------

The patched RTL was resynthesized with the release's script (38,010 cells against 37,494). ``eco/cones.py`` compared 13,724 endpoints by register name. 227 changed: the 96 new flops, the new clock gate and the 32 ``ahb_hrdata`` outputs. The 1,232 endpoints whose structure differs only because synthesis restructured untouched logic were matched by start points and random patterns and left alone, and sign-off's equivalence check proves the result against the new netlist. 448 cells were copied (96 flops, one clock gate, 348 gates), 98 start nets were reused and 87 gates of the old read selection were removed.

.. code-block:: text

   endpoints compared      13724
   endpoints changed       227
   registers added         96
   clock gates added       1
   logic cells copied      348
   Place: no start cell moved
   Route: router markers 0, all nets routed yes
   [INFO RSZ-0032] Inserted 46 hold buffers.

Scan and clock
--------------

The first run appended all 64 new ``clk`` flops to chain 5 (878 flops against 815), which breaks the balance of the chains (review finding E2). The stitching step now shares them among chains 0 to 6 from the shortest up, and chain 7 takes the 32 ``hclk`` flops. The scan flush passed on all eight chains.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - 0 to 4
     - 5 and 6
     - 7
   * - Release 1.0
     - 815, 814, 815, 814, 815
     - 814, 815
     - 182
   * - Release 1.1
     - 824 each
     - 823 each
     - 214

The new clock gate hangs on ``clk_tap_7_0_twig_3``, the nearest tree net that already drives clock gates, and each of the three gates drives its 32 new sinks through two new 16-sink leaf buffers. The gate first carried its synthesized name ``u_stats/u_retire_stalls_gate/u_icg``. The database has no module instance ``u_retire_stalls_gate``, so the parasitics reader could not find the cell by its path, and the views stage stopped with four partly annotated drivers (``STA-1650 ... net u_stats/u_retire_stalls_gate/u_icg not found``). The patch now joins the missing level into the name (``u_stats/u_retire_stalls_gate_u_icg``), and every driver is annotated.

Results
-------

.. list-table:: Release 1.0 and release 1.1 at sign-off
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, func SS
     - +16.7 ps
     - +15.6 ps
   * - Hold, func FF
     - +14.5 ps
     - +11.5 ps (scan input of ``u_cdc/status_word_retire_stalls[13]``)
   * - Setup and hold, shift
     - +2364.9 ps, +14.5 ps
     - +2364.6 ps, +11.5 ps
   * - clk insertion, skew (own report, SS)
     - 316.1 ps, 31.9 ps
     - 316.1 ps, 32.0 ps
   * - hclk insertion, skew (own report, SS)
     - 122.3 ps, 20.3 ps
     - 134.2 ps, 32.2 ps
   * - Worst clock-tree pin slew
     - 60.9 ps
     - 61.8 ps
   * - Placed cells, cell area
     - 44,397, 5,901 um2
     - 44,807, 5,963.7 um2
   * - Power, IR drop
     - 70.8 mW, 2.34%
     - 70.8 mW, 2.34%

The first issue of this record gave 133.7 ps, 31.6 ps and 61.0 ps for the clock rows of release 1.1. They came from a clock check run on an earlier build of the ECO database, whose report was not kept. The figures above are those of the release build's own report, build/eco/reports/check_clocks.rpt, which a clean build of commit 0ffc1bb gave as well. ``make figures`` now writes every release's figures from its own build's reports into runs/figures, and the README takes them from there (finding G1).

.. list-table:: ECO figures of the frozen check
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells_added
     - 497 (451 of the patch, 46 hold buffers)
     - at most 600
   * - cells_removed
     - 87
     -
   * - cells_resized
     - 3
     -
   * - cells_moved
     - 2, both resized
     - none but resized cells
   * - nets_rerouted
     - 918
     - at most 2,000

The frozen check kept ports, pins, pin order, outline, placement and the clock tree of release 1.0, with 89 placement and 103 clock-tree changes allowed by name in the configuration. Setup lost 1.1 ps on an untouched tracker path, most likely through the rerouted trunk nets, and hold lost 3 ps on a new scan hop. The own checks (four-state on the patched RTL and the netlist, scan flush, SLVT share, unloaded cells, slice sites, clock report) passed on the ECO's database.

Not checked or weak
-------------------

- The sign-off bench cannot tell whether the clear or the event wins in one cycle, and it cannot reach saturation. Only the fabric unit test on the patched copy checks both (``make eco-unit-tests``).
- The mutant run on the patched RTL has the same survivor as release 1.0 (bank 0 macro 0's write enable stuck at 1).
- The exception list of the frozen table names the cells of this patch and synthesis run. A change to either needs a new list.
- DRC ran on sign-off's default draw of 36 windows only.
