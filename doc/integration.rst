Cantaloupe-CRE integration
==========================

Cantaloupe-CRE is handed to the chip as one hard block, ``cre_top``, in ASAP7. A die carries 32 instances, one for each 64-element slice of the hidden dimension. Each instance takes rows from the all-to-all receive link on its west edge, sends sums to the adjacent vector unit on its east edge, and is configured over AHB-Lite from the fabric on its north edge. Its core clock ``clk`` (900 MHz) enters at the southwest corner, where the chip's clock spine ends, and its fabric clock ``hclk`` (500 MHz, asynchronous to ``clk``) on the north edge. The ports and registers are defined in the Cantaloupe-CRE interface, and the design behind them in the Cantaloupe-CRE specification.

Views
-----

``make views`` builds the abstract, timing models, parasitics, netlist and constraints from the final database, and ``make gds`` builds the layout. Both run the earlier stages first when they are out of date.

.. list-table::
   :header-rows: 1

   * - View
     - File under build/cre
     - Content
   * - Layout
     - final/cre_top.gds
     - the routed block with the kit's cell layouts
   * - Abstract
     - views/cre_top.lef
     - outline, every port's pin shapes, supply pins, obstructions
   * - Timing models
     - views/cre_top_ss.lib, views/cre_top_ff.lib
     - boundary arcs and clock insertion delay at SS (0.63 V, 100 C) and FF
   * - Parasitics
     - views/cre_top_ss.spef, views/cre_top_ff.spef
     - the routed nets of the block
   * - Netlist
     - views/cre_top.v
     - the routed netlist without tap, fill and decap cells
   * - Constraints
     - views/cre_top.sdc
     - a copy of the functional constraints (constraints/cre_func.sdc)

Each timing model and each SPEF is written in an OpenROAD session of its own, with only that corner's libraries loaded. With both corners in one session, the fast model would get the slow corner's clock-to-output times. A last session writes the abstract, netlist and constraints and then checks the views against the database. It stops the build unless the following hold:

* Each port has a pin in the abstract with the direction, use, layer and shapes of the database, the outline matches, and the routing layers from M1 to M9 are obstructed over the whole block.
* Each timing model reads in OpenSTA and has the block's ports and no others. An input that reaches a register has a setup arc and an output driven from a register a clock-to-output arc, from ``clk`` or ``hclk``, and both clocks have their insertion delay.
* The SPEF holds all routed nets, and each driver with a load is annotated.
* The netlist holds no tap, fill or decap cell.

The logs are build/cre/logs/8_views_ss.log, 8_views_ff.log and 8_views.log. The corner logs also report the clock latency, skew and worst slack that each model rests on.

Outline and pins
----------------

The outline is the abstract's ``SIZE``. The build of the second clean sign-off run is 96.660 um wide and 161.460 um high, with the core 2.16 um inside the die on all sides. The signal pins are 0.5 um deep from the block edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``rx_data[127:0]``
     - west
     - M6
     - four bands of 32 bits, one bit per 0.27 um row. Band m holds bits 32m to 32m+31, starting 2.304 + 34.56m um from the south edge, level with the read data pins of window macro m.
   * - ``tx_data[127:0]``
     - east
     - M6
     - the same rows as ``rx_data``
   * - ``rx_hdr_valid``, ``rx_hdr_ready``, ``rx_hdr_data[47:0]``, ``rx_data_valid``, ``rx_data_ready``
     - west
     - M4
     - spread over the north strip, 143.4 to 158.2 um from the south edge
   * - ``tx_valid``, ``tx_ready``
     - east
     - M4
     - the middle of the north strip, about 150.3 um from the south edge
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - north
     - M5
     - spread along the edge, 3.7 to 93.0 um from the west edge
   * - ``clk``
     - south
     - M7
     - 3.136 to 3.168 um from the west edge, at the southwest corner
   * - ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5
     - spread over the lane channel, 19.3 to 77.4 um from the west edge

The ``rx_data`` and ``tx_data`` pins stand in front of the macro columns and reach the lane channel on M6, the only horizontal layer that is free over the macros. The abstract obstructs the layers M1 to M9 over the whole block, so reach each pin on its layer from outside the block.

Supply
------

``VDD`` and ``VSS`` are pins on M9, five straps each, 1.6 um wide and on a 21.6 um pitch, running north and south from 2.151 um to about 159.3 um. The ``VSS`` straps stand at 3.36 um from the west edge and every 21.6 um after it, and each ``VDD`` strap stands 3.2 um east of its ``VSS`` strap. Join them from horizontal straps on the Pad layer through V9 cuts, as often along their length as your grid allows.

The block takes the whole static drop budget of 3% of the supply on each rail, measured from its M9 pins to the cells, with 2 mW for each window macro as an estimate (Cantaloupe-CRE specification, Power grid). The drop in the chip's grid up to those pins adds to it, so the chip's budget for its own grid is what remains of its total after the block's 3%.

Clocks
------

``clk`` enters on M7 at the southwest corner. Inside the block a trunk runs to the centre and splits into a balanced H-tree, whose taps feed the leaf trees (Cantaloupe-CRE specification, Clock). The specification limits insertion delay to 350 ps and skew to 80 ps at SS, and estimates insertion at 300 to 340 ps. The timing models carry the built tree's insertion delay as the minimum and maximum clock tree path of ``clk`` and ``hclk``. Balance the chip's tree to the block's ``clk`` pin with those values, so that the block's registers are clocked with the registers of the link layer and the vector unit. ``hclk`` reaches only the register file and the crossings in the north strip, so its tree is short.

The models are written without a driving cell on the clock ports. OpenSTA otherwise counts the port's driver into each arc (about 25 ps on ``clk``), although the chip's tree already provides that stage.

Port budgets
------------

These are the specification's budgets (Cantaloupe-CRE specification, Timing budgets), as the functional constraints set them. A delay is the time spent outside the block, counted from the mean clock arrival at the block's registers. Registers on port paths must stay within 56 ps (5% of the core period) of that mean at both corners. The inputs are driven by ``BUFx4_ASAP7_75t_L``, and the outputs drive 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``rx_*``
     - ``clk``, 1111 ps
     - 600 ps
     - 600 ps
   * - ``tx_*``
     - ``clk``, 1111 ps
     - 450 ps
     - 450 ps
   * - ``ahb_*``
     - ``hclk``, 2000 ps
     - 1000 ps
     - 1000 ps
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``, 5000 ps in shift
     - 2000 ps
     - 2000 ps
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``, 5000 ps in shift
     - 2000 ps
     - 2000 ps

The minimum delay is 0 on all ports, so the block's hold checks assume that no input changes before the clock edge has reached its registers. In the functional mode the scan ports keep the same share of the period as in shift, 444 ps on ``clk`` and 800 ps on ``hclk``, because a scan flop times its scan input in both modes. ``rst_n`` and ``hresetn`` are asynchronous and reach only their reset synchronizers, so they are bounded to one period of their clock and have no hold check. ``scan_en`` is held low in the functional mode and high in shift.

The constraints source the sign-off tool's sdc.tcl (/opt/signoff/sdc.tcl) for ``at_mean_arrival``, which picks the register nearest the mean clock arrival as each port delay's reference pin. Set ``::clock_tree_built`` to 1 before you read them on the routed netlist, so that the clocks are propagated.

Timing models
-------------

The models were written by OpenSTA's ``write_timing_model`` from the extracted block. An input has scalar setup and hold constraints against ``clk`` or ``hclk``, an output has clock-to-output tables against its load, and both clock pins have their insertion delay. Note the following when you time the chip with them:

* The arcs carry neither the on-chip variation derate nor the clock uncertainty of the block's constraints. The chip's derate covers the block's clock-to-output arcs, but not its setup and hold constraints. For sign-off of the paths across the block's edge, time the chip flat with the block's netlist and its SPEF (``read_spef -path`` for each instance).
* ``scan_en`` keeps its arcs, although the functional constraints hold it low, so that the same models serve for timing shift. Its setup constraint is long, because it reaches all scan flops and clock gates.
* ``rst_n`` and ``hresetn`` have setup arcs only.
* The inputs that the block does not read (``ahb_haddr[1:0]``, ``ahb_hsize``, ``ahb_htrans[0]``, ``ahb_hwdata[31:24]``, ``rx_hdr_data[31:28]``) have no arcs, and neither has ``ahb_hresp``, which is tied to OKAY.
* ``VDD`` and ``VSS`` appear as plain input pins without arcs. Leave them unconnected in the netlist.

ASAP7 has one set of extraction rules, so the SS and FF SPEF files carry the same parasitics. The SPEF uses a name map and holds every routed net. A driver whose net has no load has no wire and is not annotated.

The window's eight ``fakeregfile_128x64`` macros have only a typical Liberty view in the kit (218 ps from clock to read data, 50 ps setup and hold). The block is timed with that view at both corners and derated by 10% on the macros, so any figure that rests on the macros' timing is an estimate. No boundary arc passes through a macro, but the block's slack and its clock tree balance include them. The kit ships no layout for these macros either, so they are empty cells in the GDS, and simulation of the netlist needs the project's model (sim/fakeregfile_128x64.sv).

Reset and start-up
------------------

Both clocks must run during reset. Hold ``rst_n`` and ``hresetn`` low for at least 32 ``clk`` cycles and at least 16 ``hclk`` cycles each. After a core reset, ``rx_hdr_ready``, ``rx_data_ready`` and ``tx_valid`` stay low until the core has loaded its head pointer. To start the block, write START with the token that the link layer will send first, and then set CTRL.ENABLE. The core loads the head pointer from the first configuration word with ENABLE set that arrives after its reset, and a register write reaches the core within 24 ``hclk`` cycles.

With a core reset alone, the link layer and the retire consumer must restart their streams at a row boundary, and START must hold the token at which the link restarts, written before or during the reset. Transfers can still complete on the first two ``clk`` edges after ``rst_n`` falls. A fabric reset alone returns the registers to their reset values, so the receive port stops at the next row boundary while retire goes on. The Resets and Start and enable sections of the Cantaloupe-CRE interface give the full behaviour.

Test
----

The block has eight scan chains of scan flops: chains 0 to 6 on ``clk`` and chain 7 on ``hclk``, so no chain needs a lock-up latch. While ``scan_en`` is high, all clock gates are open and each chain shifts by one flop on each rising edge of its clock, at up to 200 MHz. ASAP7's scan flop has only an inverting output, so a chain with an odd number of flops passes its data inverted. The stitching step of the placement stage prints the length of each chain in build/cre/logs/3_place.log. The window macros are not tested by scan. In shift the functional ports are not timed, so the tester must hold them steady. The shift constraints are constraints/cre_shift.sdc in the repository and are not among the views (Cantaloupe-CRE interface, Test).

Not signed off
--------------

The block has not yet passed the project's sign-off, and the views are only as good as the database they were written from. The following are open:

* The clock insertion delay and skew of the final tree against 350 ps and 80 ps.
* The block's power and its static drop against 3%.
* The port budgets and register skew on the final database at both corners.
* The figures that rest on the window macros' typical view, which stay estimates.
* The models' missing derate and uncertainty, which only flat timing of the chip covers.
* A transistor-level netlist for the chip's LVS, which is not among the views.
