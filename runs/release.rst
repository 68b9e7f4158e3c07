Release 1.0
===========

Release 1.0 is commit 69c9550. It differs from the closure build's commit 949b5bd only in the committed views, the two ``[[rebuilt]]`` entries of the sign-off configuration, the documents and the run records. No file under rtl/, constraints/, flow/, scripts/, tests/, sim/ or tb/ and no Makefile line changed.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - clean sign-off of the closure build
     - 949b5bd
     - ``make signoff THREADS=8`` in a fresh clone with an empty build folder
     - SIGNOFF PASS, 29 checks passed, rebuilt not applicable (no views committed yet); own checks 7 of 7; make exit 0; 93 minutes
   * - clean sign-off of the release
     - 93e6a23
     - ``make signoff THREADS=8`` in a fresh clone with an empty build folder
     - SIGNOFF PASS, 30 checks passed (rebuilt 3 of 3), record not applicable as the run records; own checks 7 of 7; make exit 0; 95 minutes; views and netlist byte for byte those of the 949b5bd run
   * - release bars
     - 69c9550
     - ``signoff run signoff/cre.toml --release -j 6``, on the build of the clean run of commit 949b5bd
     - SIGNOFF PASS, 31 checks passed (rebuilt 3 of 3, goals 3 of 3, faults 11 of 11, record 18 of 18), frozen, antenna and levels not applicable; exit 0; 14 minutes

The clean runs repeated the in-place build of commit 949b5bd exactly: the netlist, the LEF abstract, both timing models and the worst-path reports are byte for byte the same, and every sign-off figure but the RTL simulation time is equal. The committed views/ therefore equal the rebuilt ones, which the rebuilt check confirms.

Stage times of the clean run of commit 949b5bd, at 8 threads beside another run: floorplan 0.8 minutes, placement 5.8, clock tree 6.1, routing 33.3, extraction 0.3, ECO 13.4, then fill, GDS, views, paths, sign-off (about 14 minutes) and the own checks.

Figures
-------

The figures of the README's targets table come from the clean sign-off of the release. The main ones:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func SS
     - +16.7 ps
   * - hold, func FF
     - +14.5 ps
   * - scan enable, shift SS setup and FF hold
     - +2364.9 ps, +56.4 ps
   * - ``clk`` latest sink and skew at SS (own report), sign-off mean
     - 316.1 ps, 31.9 ps, 265 ps
   * - ``hclk`` latest sink and skew at SS (own report), sign-off mean
     - 122.3 ps, 20.3 ps, 101 ps
   * - worst clock-tree pin slew at SS
     - 60.9 ps (limit 75)
   * - static IR drop
     - 2.34% (16.4 mV)
   * - power on the workload
     - 70.8 mW, 56.0 mW in the macros
   * - cells synthesized, placed
     - 37,494, 44,397
   * - die
     - 96.66 x 161.46 um, 15,607 um2 (goal at most 15,700)

Not run
-------

The Murphi models were not rerun for the release (``make model``, outside CI). DRC covered the 36 of 170 windows that sign-off draws with its default seed. The timing models were compared with flat timing on 68 arc values, not on every port.
