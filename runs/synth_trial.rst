Trial synthesis
===============

The first synthesis of the whole RTL ran the ORFS synthesis stage (``make synth THREADS=4``, flow/synth/config.mk) on commit f7d6ab1's RTL with LVT cells at the WC corner, no adder map and ``-noabc``. It took 68 s from an empty build folder.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
   * - ``gen_lane[*].u_accum``
     - 16,697
     - 1,152
     - 24
     - 1,869.1
   * - ``gen_lane[*].u_scale``
     - 5,696
     - 464
     - 16
     - 697.7
   * - ``u_retire``
     - 6,683
     - 2,082
     - 16
     - 1,017.5
   * - ``u_window`` (with 8 macros)
     - 3,400
     - 1,094
     - 4
     - 2,684.5
   * - ``u_tracker``
     - 3,252
     - 442
     - 33
     - 406.6
   * - ``u_rx``
     - 1,613
     - 268
     - 7
     - 211.2
   * - ``u_cdc``, ``u_stats``, ``u_ahb_regs``, synchronizers, top
     - 1,294
     - 386
     - 7
     - 189.3
   * - total
     - 38,635
     - 5,888
     - 107
     - 7,076.3

The plan expected about 50,000 cells at eight lanes. ``LANES`` stays at 8, the largest accepted value, and the specification's planned size is corrected to about 39,000 cells after synthesis.

Worst setup slack reported by synthesis at WC, with ideal clocks and no wire, was +105.5 ps, on the path from ``rx_data_valid`` (600 ps outside) through ``u_rx`` to the tracker's top-k registers. The RTL was then changed so that the late input only opens the tracker entries' clock gates and feeds the last gate before the ready registers, which moved the worst path to +207 ps in the same conditions (``rx_data_valid`` to a tracker clock gate).

Two synthesis settings were compared on a two-lane top: the stock adder map with ABC gave -296.8 ps, the chosen settings +181.7 ps. With the stock adder map the accumulate lane's stages 2 and 3 took 1147 and 1186 ps. Mapping with LVT and SLVT together put SLVT on 26% of the cells before any repair, so synthesis maps with LVT alone and the later stages load SLVT for repair only.

Not checked at this stage: wire, placement, clock tree, hold, the fast corner.
