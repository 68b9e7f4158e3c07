Trial placement
===============

The first placement ran ``make place THREADS=8`` on the synthesized netlist of commit f7d6ab1 (37,459 cells, 5,888 flops, 140 clock gates) with the floorplan, slice, placement and scan stages of that commit and the flow variant of the func SDC (scan_en free, with its setup check dropped). Floorplan took 36 s and placement 269 s.

.. list-table:: Floorplan
   :header-rows: 1

   * - Item
     - Figure
   * - Core
     - 92.4 x 157.1 um, 14,519 um2, aspect 1.70
   * - Utilization at the start of global placement
     - 51.7% (cells with scan flops, taps and macros over the core)
   * - Macro columns with halos
     - 15.4 x 140.1 um each, 52.0% at start
   * - Lane channel
     - 61.5 um wide, 52.2% at start, 52.1% placed
   * - North strip
     - 17.0 um high, 49.8% at start, 48.2% placed
   * - Slice registers placed and fixed
     - 2,896 bits (input 128, output 128, read 512, write 512, lane pipeline 1,616)
   * - Scan chains
     - 815 to 816 flops on each of chains 0 to 6 (clk), 182 on chain 7 (hclk), six synchronizer pairs kept adjacent

.. list-table:: Setup slack at SS, func, ideal clocks, scan flops, derates and uncertainty in
   :header-rows: 1

   * - Group
     - Worst (ps)
     - Start point
   * - accept decision
     - +123.3
     - ``rx_data_valid``
   * - memory read
     - +754.8
     - macro read data
   * - lane stages
     - +114.3
     - ``gen_lane[1].u_scale/out_first``
   * - ports
     - +62.7
     - ``rx_data_valid``
   * - other clk paths
     - +328.4
     - core reset register
   * - hclk
     - +1544.8
     - fabric reset register

TNS is 0, so the trial netlist's target (no worse than -56 ps at placement) is met with 119 ps to spare. An earlier placement run on the same netlist, before the flow variant dropped scan_en's setup check, reported -766 ps, all of it on scan_en: repair_design had turned its 5,900-load net into a chain of about 30 buffers timed at the 1111 ps period. scan_en only changes at the shift rate, and the shift mode times it at sign-off, so the flow no longer times its setup.

``scripts/check_floorplan.py`` passed every item (macro orientation, flush placement, halos, pin sides and bands, layers, region densities within 5 points, chain domains, lengths and synchronizer order). ``signoff run --early`` on the placed database passed lock, placement (taps), sdc, constrained and exceptions after two configuration fixes: func budgets for the scan ports, and removal of the shift SDC's false paths on the macros, which had no proof behind them and are not needed at a 5000 ps period.

Not checked here: hold, clock tree, routing, the fast corner.
