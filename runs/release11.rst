Release 1.1
===========

Release 1.1 is release 1.0 with the RETIRE_STALLS register, built by the ECO of run record Retire stall counter ECO on release 1.0's final database. Its sources are those of commit 5e6660a. The commits after it add only run records and the README.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - sign-off of release 1.1, in place
     - 5e6660a
     - ``signoff run signoff/cre_eco.toml --record -j 8``
     - SIGNOFF PASS, 31 checks passed, antenna, levels and record not applicable (the run records)
   * - release bars of release 1.1, in place
     - a481c5f
     - ``signoff run signoff/cre_eco.toml --release -j 8``
     - SIGNOFF PASS, 32 checks passed (frozen 7 of 7, rebuilt 9 of 9, goals, faults 4 of 4, record), antenna and levels not applicable
   * - own checks of release 1.1, in place
     - 5e6660a
     - ``make eco-checks``
     - xcheck, scan flush (8 of 8 chains), xcheck_netlist, check_vt, check_loads, check_slices and check_clocks passed
   * - clean build, release 1.0 part
     - 57443fa
     - ``make gds views paths THREADS=8`` in a fresh clone with no build folder
     - 77 minutes; DEF and netlist byte-identical to the in-place build; LEF, all four models and the constraints byte-identical to views/release-1.0, which were written with 4 threads (finding H1)
   * - clean build, both sign-offs
     - 5e6660a
     - ``make -k -j2 signoff THREADS=8`` in the same clone, moved to 5e6660a, which changes no input of a release 1.0 stage, so no release 1.0 stage ran again
     - 60 minutes, make exit 0. signoff/cre.toml: SIGNOFF PASS, 30 checks; own checks 7 of 7. ECO rebuilt with DEF, netlist, views and ECO report byte-identical to the in-place build; signoff/cre_eco.toml: SIGNOFF PASS, 31 checks (frozen 7 of 7, rebuilt 9 of 9, faults 4 of 4), record not applicable as the run records; ECO own checks 7 of 7; hand-off test 152 passed, 0 failed. Both runs wrote the same figures to runs/signoff.csv as the in-place runs
   * - CI from a fresh clone with no build folder
     - a481c5f
     - ``.ci/run`` with HOME unset
     - exit 0 after 707 s, with no build folder in the checkout before the run (finding H2): unit tests, both benches with coverage and mutants, the patched sources' unit tests, placement, the floorplan check and the early sign-off passed

Both sign-off runs of the clean clone used the committed configurations unchanged. The clean clone's release 1.0 sign-off ended SIGNOFF PASS with 30 checks (rebuilt 9 of 9 against views/release-1.0, goals, faults 11 of 11), frozen, antenna, levels and record not applicable, and its own checks passed.

Not run: a clean build at another thread count from synthesis on (its layout would differ, so its views could not be compared), and ``signoff run --release`` on the clean clone's build.
