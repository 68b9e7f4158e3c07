Own checks on bad inputs
========================

Each of the project's own sign-off scripts and unit tests was run once on an input that carries the fault it exists to catch, and once on an input that does not exist. The bad inputs were made from the first sign-off build (its final database, final netlist, SPEF and slice list, and its placed and floorplan databases) and from copies of the RTL. They are scratch files in the build area and are not kept in the repository. No project file was changed. The scripts were pointed at the copies through their own arguments: the database and netlist arguments of the scan flush, the RTL directory of the four-state check and of the lane test, and ``RTL_DIR`` of the fabric test. The database scripts were run with ``BUILD=build/fix``.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Last line printed
     - Exit
   * - ``scripts/scan_flush.sh``
     - final database as built, with a copy of the final netlist in which the SI pin of ``gen_lane[0].u_accum/out_sum[10]`` is tied to 0, cutting chain 0
     - ``scan_flush: FAIL, 7 of 8 chains flushed``
     - 1
   * - ``scripts/scan_flush.sh``
     - final database with the SI pins of flop 100 of chain 0 and flop 500 of chain 1 exchanged
     - ``scan_flush: FAIL, chain trace, see build/negative/scan/out_swapped/chains.log``
     - 1
   * - ``scripts/xcheck.sh``
     - RTL copy in which ``tx_valid_q`` of ``cre_retire`` has no reset
     - ``xcheck: FAIL, 616 unknown control bits after reset and 4 in reset, of 8632 samples``
     - 1
   * - ``scripts/check_vt.py``
     - final database with 13,160 cells swapped to their ``_SL`` twins
     - ``check_vt: FAIL, SLVT 30.00% of 43865 cells, limit 28%``
     - 1
   * - ``scripts/check_loads.py``
     - final database as built
     - ``check_loads: FAIL, 19 of 43865 cells drive nothing``
     - 1
   * - ``scripts/check_slices.py``
     - final database with ``u_rx/beat_data[0]`` moved 3 um east of its site
     - ``check_slices: FAIL, worst 3.000 um, 1 of 2896 bits over 2 um, 0 missing, 0 unplaced``
     - 1
   * - ``scripts/check_clocks.py``
     - final database with the H-tree tap inverter ``clk_tap_6_0_buffer`` swapped from CKINVDCx20 to INVx1, timed with the build's SPEF
     - ``FAIL: 13 problems, report in build/negative/clocks/weak_tap.rpt``
     - 1
   * - ``scripts/check_floorplan.py``
     - placed database with the bank 0 band 0 macro moved 2 um east, off the west core edge
     - ``check_floorplan: 2 failed: macro bank 0 band 0 flush, macro bank 0 band 0 keep-out``
     - 1
   * - ``tests/lanes/run.sh``
     - RTL copy in which ``cre_accum_lane`` rounds ties to odd
     - ``lanes: FAIL harness exit status 1``
     - 1
   * - ``tests/fabric/run.sh``
     - RTL copy in which a CTRL write of 0 replaces DEFAULT_TOPK
     - ``FABRIC TEST FAIL``
     - 1

Every failure names the fault that was put in. These are the lines that give the reason:

.. code-block:: text

   scan flush, cut    FAIL chain 0: 816 flops expected, first known bit after 213 shifts, 603 known too early, 33 wrong from shift 817
   scan flush, swap   chains: FAIL, chain 0 ends at scan_out[1]
   four-state         FAIL tx_valid is x at 40551 ps
   slice sites          3.000 um  u_rx/beat_data\[0\]$_DFF_P_ at (21.090, 2.160), site (18.090, 2.160)
   floorplan          FAIL macro bank 0 band 0 flush: 2.000 um from the west core edge
   floorplan          FAIL macro bank 0 band 0 keep-out: 135 rows and 381 cells inside the halo
   lanes              harness: FAIL accum sum at cycle 193 for vector 191: expected 01000000, got 01000001 (product 00800001 sum 00800000 first 0)
   lanes              lanes: 620044 passed, 30989 failed
   fabric             FAIL 136328 ps: read 00 returned 00000001, expected 00000081
   fabric             0 of 14 runs passed

The unloaded cells are a fault of the build itself (11 cells in ``u_rx`` and one in each accumulate lane), so the final database was used unchanged. The clock report on the weakened tap fails on insertion and skew in both modes and on port-register spread in ``func``. The figures for ``clk`` in ``func`` at SS are below, against a run on the unchanged database with the same SPEF.

.. list-table:: Clock report, ``clk``, ``func`` at SS
   :header-rows: 1

   * - Figure
     - Final database
     - Weakened tap
     - Limit
   * - insertion
     - 307.6 ps
     - 463.8 ps
     - 350 ps
   * - skew
     - 30.9 ps
     - 187.2 ps
     - 80 ps
   * - port-register spread
     - 15.2 ps
     - 105.7 ps
     - 55.6 ps
   * - slowest tree pin
     - 115.1 ps
     - 410.9 ps
     - none
   * - slowest clock pin
     - 32.6 ps
     - 32.6 ps
     - 60 ps, at TT only

On the unchanged inputs the scan flush (8 of 8 chains), the four-state check, the VT share (0.00% SLVT), the slice sites (worst 0.000 um), the clock report, the floorplan check, the lane test (651,033 checks) and the fabric test (14 of 14 runs) passed.

Missing inputs
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Missing input
     - Last line printed
     - Exit
   * - ``scripts/scan_flush.sh``
     - database
     - ``scan_flush: FAIL, missing database build/negative/missing.odb``
     - 1
   * - ``scripts/scan_flush.sh``
     - netlist
     - ``scan_flush: FAIL, missing netlist build/negative/missing.v``
     - 1
   * - ``scripts/xcheck.sh``
     - RTL directory
     - ``xcheck: FAIL, no RTL in build/negative/missing_rtl``
     - 1
   * - ``scripts/check_vt.py``
     - database
     - ``check_vt: FAIL, missing database build/negative/missing.odb``
     - 1
   * - ``scripts/check_loads.py``
     - database
     - ``check_loads: FAIL, missing database build/negative/missing.odb``
     - 1
   * - ``scripts/check_slices.py``
     - database
     - ``check_slices: FAIL, missing database build/negative/missing.odb``
     - 1
   * - ``scripts/check_slices.py``
     - slice list
     - ``check_slices: FAIL, missing slice record build/negative/missing.tsv``
     - 1
   * - ``scripts/check_clocks.py``
     - database
     - ``FAIL: missing database /var/cache/cre-build/negative/missing.odb``
     - 1
   * - ``scripts/check_floorplan.py``
     - placed database
     - ``check_floorplan: FAIL, missing database build/negative/missing.odb`` (first printed without FAIL, see below)
     - 1
   * - ``tests/lanes/run.sh``
     - RTL directory
     - ``lanes: FAIL RTL folder build/negative/missing_rtl is missing`` (first a shell ``cd`` error, see below)
     - 1
   * - ``tests/lanes/run.sh``
     - RTL directory without the lane sources
     - ``lanes: FAIL /work/main/build/negative/lanes/empty_rtl/cre_scale_lane.sv is missing``
     - 1
   * - ``tests/fabric/run.sh``
     - RTL directory
     - ``FAIL: missing build/negative/missing_rtl/cre_ahb_regs.sv``
     - 1

Weaknesses and what was not run
-------------------------------

Every check failed with a non-zero exit on its bad input and on its missing input, and none passed a fault that it should catch. Two messages were weaker than the rest in this run. The lane test with a missing RTL directory stopped on the shell's own ``cd`` error under ``set -e``, and the floorplan check reported a missing database only as ``missing database`` on standard error. Both now print their own FAIL line, as in the table, and both were run again on the missing input afterwards. The clock report measures the slowest tree pin but holds it to no limit, and holds the clock-pin slew only at TT. The weakened tap drove its twig inputs at 410.9 ps at SS and was caught only through the insertion and skew that followed. The constraints set no clock-path transition limit, so no target is missed by this, but a weak tree stage behind a strong one goes unreported when its delay stays within the limits.

A first lane bug, rounding ties away from zero, was caught by the Verilator lint step (unused bits of ``normalized``) before any vector ran, so a ties-to-odd bug was used to exercise the harness. The unloaded-cell check was not shown passing, since no routed database without unloaded cells was at hand. The clock report was run with the build's SPEF, so its extraction path, which ``make own-checks`` uses, was not exercised on a bad input. The placed database without a tree, a changed region density in the floorplan check, and runs with a missing tool were not tried.
