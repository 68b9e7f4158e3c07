Testbench, coverage and mutants
===============================

``signoff run signoff/cre.toml --only lock,design,bench,coverage,mutants -j 3`` on commit 0364332 took 1 min 22 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design
     - 14 of 14 items
   * - bench
     - 16 of 16 items (twelve runs, 1.7 s together under ``tb/run.sh``)
   * - coverage
     - 3 of 3 items (lines and branches over 90%; the testbench's own scratch run measured 423 of 423 lines and 193 of 193 branches)
   * - mutants
     - 2 of 2 items. Seven drawn mutants were set aside by signoff's rule (idle memory pins, unused reads or scan mode) and redrawn.

Figures: ``bench_beats_per_kcycle`` 950 (goal at least 850), ``bench_uncontended_beats_per_kcycle`` 1000 (goal 1000), ``bench_top1_beats_per_kcycle`` 667 (recorded, no goal).

One mutant survived: bank 0 macro 0's write enable stuck at 1 (``rtl/cre_sram_128x64.sv`` line 14). The write register of a bank loads only on a write, so the stuck enable rewrites the last written word with the same data, and no port can see it in a zero-delay simulation. It is listed as a known weakness rather than given a test, since no test at the ports can tell it apart.

Before the fix of commit 0364332 the bench's ``reset_fabric`` run failed on 12 of 100 seeds (seed 21 at 1.111 ns, or the default seed at 1.5 ns): a row admitted just before a configuration word with ENABLE 0 reached the core took that word's default top-k, and ended with ERROR 0x4 (TOPK_MISMATCH). With ``cre_rx`` reading the default of the decision's cycle, all 100 seeds pass.

Not run here: gate-level simulation, which needs the final netlist.
