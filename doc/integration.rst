Cantaloupe-CRE integration
==========================

Cantaloupe-CRE is handed to the chip as one hard block, ``cre_top``, in ASAP7. A die carries 32 instances, one for each 64-element slice of the hidden dimension. Each instance takes rows from the all-to-all receive link on its west edge, sends sums to the adjacent vector unit on its east edge, and is configured over AHB-Lite from the fabric on its north edge. Its core clock ``clk`` (900 MHz) enters at the southwest corner, where the chip's clock spine ends, and its fabric clock ``hclk`` (500 MHz, asynchronous to ``clk``) on the north edge. The ports and registers are defined in the Cantaloupe-CRE interface, and the design behind them in the Cantaloupe-CRE specification.

These notes hand over release 1.3, and every figure names its release. The figures of release 1.3 come from its release run (clean sign-off of commit 1a269d7, run record Release 1.3, Release run) and, for the reports that sign-off does not keep, from the rebuild of its views in run record Release 1.3, Views rebuild, whose views equal the committed ones byte for byte. Figures of release 1.0 come from its clean sign-off of commit 949b5bd (run record Release 1.0). Each release has figures of its own, so take those of the release that you integrate from its own reports.

Views
-----

``make views`` builds the abstract, the timing models, the parasitics, the netlist and the constraints of both modes from release 1.0's final database, and checks the timing models against flat timing. ``make eco-views`` does the same from the final database of release 1.1, which is release 1.0 with the RETIRE_STALLS ECO (build folder build/eco in place of build/cre). ``make spare-views`` does it from the final database of release 1.2, which is release 1.1 with its spare cells (build/spare), and ``make metal-views`` from that of release 1.3, which is release 1.2 with the metal-only START_LATE fix (build/metal). ``make gds``, ``make eco-gds``, ``make spare-gds`` and ``make metal-gds`` build the layouts. Each runs the earlier stages first when they are out of date. The abstract, the four timing models and the four constraint files are also committed, those of release 1.3 under views/ and those of the earlier releases under views/release-1.0/, views/release-1.1/ and views/release-1.2/, so that you can place the block and time the chip before you build it. Sign-off compares the committed files with the built ones and fails when they differ. Pins and outline are frozen by every ECO, and the four abstracts are equal byte for byte.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built by
     - Content
   * - Layout
     - build/cre/final/cre_top.gds
     - ``make gds``
     - the routed block with the kit's cell layouts
   * - Abstract
     - build/cre/views/cre_top.lef, views/cre_top.lef
     - ``make views``
     - outline, every port's pin shapes, supply pins, obstructions
   * - Late timing models
     - build/cre/views/cre_top_ss.lib and cre_top_ff.lib, and the same names under views/
     - ``make views``
     - boundary arcs from the latest paths and the clock insertion delay, at SS (0.63 V, 100 C) and FF
   * - Early timing models
     - build/cre/views/cre_top_ss_early.lib and cre_top_ff_early.lib, and the same names under views/
     - ``make views``
     - the same arcs with each clock-to-output delay taken from the earliest path
   * - Parasitics
     - build/cre/views/cre_top_ss.spef and cre_top_ff.spef
     - ``make views``
     - the routed nets of the block
   * - Netlist
     - build/cre/views/cre_top.v
     - ``make views``
     - the routed netlist without tap, fill and decap cells
   * - Constraints
     - build/cre/views/cre_top_func_ss.sdc, cre_top_func_ff.sdc, cre_top_shift_ss.sdc and cre_top_shift_ff.sdc
     - ``make views``
     - the constraints of each mode, with the reference pin of every port delay written out for the corner
   * - Model check
     - build/cre/views/compare_ss.rpt and compare_ff.rpt
     - ``make views``
     - every interface arc of the models beside nominal flat timing of the same database
   * - Derate check
     - build/cre/views/derate_ss.rpt and derate_ff.rpt
     - ``make views``
     - the models with the chip-level derates below beside flat timing with the block's on-chip variation

Load the views as follows:

* To place the block, read the kit's technology LEF and then cre_top.lef. The abstract obstructs M1 to M9 over the whole block, so reach each pin on its layer from outside the block.
* To time the chip with the block as a cell, read the late model of a corner as the maximum library and the early model as the minimum library, beside the kit's libraries of the same corner. In OpenSTA this is ``read_liberty -max cre_top_ss.lib`` and ``read_liberty -min cre_top_ss_early.lib``. Time with propagated clocks, because with ideal clocks OpenSTA takes the model's insertion delay off every arc.
* To time the paths across the block's edge flat, read cre_top.v with the kit's libraries and the macro's Liberty, and read the SPEF of the corner with ``read_spef -path`` for each instance.
* To time the block alone, read the constraints of the mode and corner on the routed netlist with ``::clock_tree_built`` set to 1, so that the clocks are propagated. They need nothing beyond the views and the kit.
* To stream out the chip, merge cre_top.gds. The kit ships no layout for the window macros, so they are empty cells in the GDS.

Each timing model and each SPEF is written in an OpenROAD session of its own, with only that corner's libraries loaded. With both corners in one session, the fast model would get the slow corner's clock-to-output times. The constraints are written in a session for each mode and corner. A last session writes the abstract and the netlist and then checks the views against the database. It stops the build unless the following hold:

* Each port has a pin in the abstract with the direction, use, layer and shapes of the database, the outline matches, and the routing layers from M1 to M9 are obstructed over the whole block.
* Each of the four timing models reads in OpenSTA and has the block's ports and no others. An input that reaches a register has a setup arc and an output driven from a register a clock-to-output arc, from ``clk`` or ``hclk``, and both clocks have their insertion delay.
* The SPEF holds all routed nets, and each driver with a load is annotated.
* The netlist holds no tap, fill or decap cell.

The logs are build/cre/logs/8_views_*.log. The corner logs also report the clock latency, skew and worst slack that each model rests on.

Timing models
~~~~~~~~~~~~~

The late model is written by OpenSTA's ``write_timing_model`` from flat timing without derates, with no driving cell on the clock ports and no load on the outputs. Each output table is indexed by the total capacitance on the pin, and the timer adds the model pin's own capacitance (the port net inside the block) to your load. The writer lists the timing groups of a pin in an order that can change from run to run (it did between four and eight threads), so flow/scripts/views_order.py then sorts every group list of the model and of the abstract (pins by name, the timing groups of a pin by related pin and timing type, shapes by layer and position). Two runs with two and four threads give byte-identical files.

The writer gives each output one arc, from its latest path, and the timer uses that arc for the minimum delay too. The early model therefore replaces the four tables of every output arc with the earliest arrival and its slew, timed flat without derates at each load of the table (the outside load is the table index less the pin's own capacitance). Below that capacitance, which no load of yours reaches, the early tables follow the slope of the late ones. The input setup and hold arcs and the insertion delays are the same in both models, and the hold arcs already come from the earliest data path against the latest clock.

The model check times every interface arc flat on the final database with the SPEF of the corner and the models' constraints at the functional 4 fF, without derates: setup and hold of every ``rx_``, ``tx_``, ``ahb_`` and ``scan_`` input (``scan_en`` against each clock in turn), the maximum and minimum clock-to-output delay of every output, and the insertion delay of both clocks, each for a rise and a fall. The reset inputs are bounded by ``set_max_delay`` alone and are left out. Setup, hold and the maximum come from the late model and the minimum from the early one. The check stops the build when any arc is more than 3 ps optimistic, that is, asks less of the chip than flat timing. The worst figures of ``make metal-views`` on the release 1.3 database are as follows (positive where the model is optimistic).

.. list-table:: Timing models against nominal flat timing, release 1.3, worst optimism over 1,572 arcs at each corner
   :header-rows: 1

   * - Arcs
     - SS (ps)
     - FF (ps)
   * - input setup and hold, every group and both clocks
     - +0.00
     - +0.00
   * - clock to output, maximum
     - +1.21 (``tx_data[40]``)
     - +1.06 (``tx_data[35]``)
   * - clock to output, minimum
     - -0.00
     - -0.00
   * - insertion delay of ``clk`` and ``hclk``
     - +0.00
     - +0.00

The 1.2 ps on the maximum lies on ``tx_data``, whose port nets carry up to 5 fF that the model holds as a lumped pin capacitance. The early model lies up to 0.15 ps below flat timing (pessimistic for hold). With the release 1.0 models, whose one arc per output served as the minimum too, the same check gave up to +321.0 ps on the minimum at SS (``ahb_hrdata[4]``) and +183.2 ps at FF, and stopped.

Note the following when you time the chip with the models:

* The arcs carry neither the on-chip variation derate nor the clock uncertainty of the block's constraints. Apply the derates of the next section.
* The models are written without a driving cell on the clock ports, because OpenSTA would otherwise count the port's driver into each arc (about 25 ps on ``clk``), although the chip's tree already provides that stage. Their output tables have no clock slew index.
* ``scan_en`` keeps its arcs, although the functional constraints hold it low, so that the same models serve for timing shift. Its setup constraint is long, because it reaches all scan flops and clock gates.
* ``rst_n`` and ``hresetn`` have setup arcs only.
* The inputs that the block does not read (``ahb_haddr[1:0]``, ``ahb_hsize``, ``ahb_htrans[0]``, ``ahb_hwdata[31:24]``, ``rx_hdr_data[31:28]``) have no arcs, and neither has ``ahb_hresp``, which is tied to OKAY.
* ``VDD`` and ``VSS`` appear as plain input pins without arcs. Leave them unconnected in the netlist.
* ASAP7 has one set of extraction rules, so the SS and FF SPEF files carry the same parasitics. The SPEF uses a name map, and a driver whose net has no load has no wire and is not annotated.

On-chip variation at the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times the block with 5% derates, early and late, on every cell and net. To reproduce them on the models, derate the instance's delay arcs and add a margin to its setup and hold checks:

.. code-block:: tcl

   set_timing_derate -late 1.05 -cell_delay [get_cells u_cre]
   set_timing_derate -early 0.95 -cell_delay [get_cells u_cre]
   set_clock_uncertainty -setup [expr {$clk_setup + 28}] [get_pins u_cre/clk]
   set_clock_uncertainty -hold [expr {$clk_hold + 25}] [get_pins u_cre/clk]
   set_clock_uncertainty -setup [expr {$hclk_setup + 14}] [get_pins u_cre/hclk]
   set_clock_uncertainty -hold [expr {$hclk_hold + 16}] [get_pins u_cre/hclk]

The margins are those of release 1.3 at SS. At FF they are 18 ps (``clk`` setup and hold), 9 ps (``hclk`` setup) and 11 ps (``hclk`` hold). Release 1.0's margins differ in two places: 13 ps for ``hclk`` setup at SS and 10 ps for ``hclk`` hold at FF. A derate cannot serve for the checks, because the variation adds 5% of the clock and data paths inside the block, which the check's value does not carry (in release 1.3, ``rx_data[0]`` needs -16.3 ps of setup nominally and +3.8 ps with the derates at SS). Each margin is the largest such addition over the clock's inputs, rounded up to the picosecond, so most inputs are timed up to 12 ps pessimistic. In OpenSTA a pin's clock uncertainty replaces that of its clock, so add your own uncertainty to it as above.

The derate check of ``make views`` reads the two models of each corner as one instance in a chip of its own ports, applies these derates and margins with propagated clocks, and sets every arc beside flat timing with the block's derates (common path pessimism left out, since the model cannot carry it). It stops the build when an arc is more than 3 ps optimistic. On the release 1.3 database no clock-to-output delay was more than 1.27 ps optimistic at SS (``tx_data[40]``, most of it the model's own 1.2 ps) or 1.11 ps at FF, and the checks were 0.2 to 12.0 ps pessimistic at SS and 0.2 to 7.5 ps at FF. On the release 1.0 database they were 0.1 to 12.9 ps and 0.0 to 8.1 ps. With the release 1.0 models the same check found the minimum of ``ahb_hrdata[4]`` 304.9 ps optimistic at SS.

Constraints
~~~~~~~~~~~

The project's constraints count the port budgets from the mean clock arrival at the registers through the sign-off tool's ``at_mean_arrival``, which names the register clock pin nearest the mean as the reference pin of each port delay. The views stage reads them in a session for each mode and corner, as sign-off does, and writes them with that pin in place of the procedure. The pin differs between the corners, so each corner has a file of its own:

.. list-table:: Reference pins of release 1.3, both modes
   :header-rows: 1

   * - Corner
     - ``clk`` ports
     - ``hclk`` ports
   * - SS
     - ``u_window/retire_read_data[49]$_DFF_P_/CLK``
     - ``u_cdc/u_status_request_sync/q$_DFF_P_/CLK``
   * - FF
     - ``u_retire/gen_entry[5].data[63]$_DFF_P_/CLK``
     - ``u_cdc/snapshot_window_drops[8]$_SDFF_PP0_/CLK``

The session stops when a ``source`` line or a call of the tool's procedures is left in the file. The project's own constraints in constraints/ keep sourcing the tool, so that they follow the layout. A new layout can move the reference pins, so take the files of the build that you integrate.

The hand-off check (tests/handoff/run.sh) times 19 ports of all four interfaces in both modes at SS and FF, once with the project's constraints on the final database and once with the handed-over constraints on the netlist and SPEF alone, in a mount namespace in which /opt/signoff is empty. On the release 1.3 database the test passed 152 of 152: the 92 slacks that are timed were equal as printed, and the 60 that ``shift`` leaves untimed were untimed in both runs (run record Release 1.3, Views rebuild). On the release 1.0 database, read with the SS file at FF, the ports moved by up to 1.13 ps, which is why the files are kept apart.

Pins
----

The outline is the abstract's ``SIZE``, 96.66 um wide and 161.46 um high, with the core 2.16 um inside the die on every side. Signal pins are 0.5 um deep from the block edge. Positions are measured from the die's southwest corner, along the edge that holds the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``rx_data[127:0]``
     - west
     - M6
     - four bands of 32 pins, one for each 0.27 um row. Band m holds bits 32m to 32m+31 from 2.30 + 34.56m upwards, level with the read data pins of window macro m, 2.30 to 114.34 in all.
   * - ``rx_data_valid``, ``rx_data_ready``, ``rx_hdr_valid``, ``rx_hdr_ready``, ``rx_hdr_data[47:0]``
     - west
     - M4
     - spread over the north strip, 143.7 to 158.2
   * - ``tx_data[127:0]``
     - east
     - M6
     - the same rows as ``rx_data``
   * - ``tx_valid``, ``tx_ready``
     - east
     - M4
     - the middle of the north strip, 150.4 and 151.5
   * - ``ahb_*`` (82 pins)
     - north
     - M5
     - spread from 3.7 to 90.8
   * - ``hclk``, ``hresetn``
     - north
     - M5
     - 91.9 and 92.9
   * - ``clk``
     - south
     - M7
     - 3.14 to 3.17, at the southwest corner
   * - ``rst_n``, ``scan_en``
     - south
     - M5
     - 19.3 and 22.7
   * - ``scan_in[7:0]``
     - south
     - M5
     - 26.1 to 50.0
   * - ``scan_out[7:0]``
     - south
     - M5
     - 53.4 to 77.4
   * - ``VDD``, ``VSS``
     - top
     - M9
     - five straps of each net, see below

The ``rx_data`` and ``tx_data`` pins stand in front of the macro columns and reach the lane channel on M6, the only horizontal layer that is free over the macros. The south pins lie in front of the lane channel.

``VDD`` and ``VSS`` are pins on M9, five straps each, 1.6 um wide and on a 21.6 um pitch, running north and south from 2.151 um to 159.309 um. The ``VSS`` straps stand at 3.36 um from the west edge and every 21.6 um after it, and each ``VDD`` strap stands 3.2 um east of its ``VSS`` strap. Join them from horizontal straps on the Pad layer through V9 cuts, as often along their length as your grid allows.

Clocks
------

Inside the block a trunk on M7 runs from the ``clk`` pin to the centre and splits into a balanced H-tree, whose taps feed the leaf trees (Cantaloupe-CRE specification, Clock tree). ``hclk`` reaches only the register file and the crossings in the north strip, so its tree is short.

``clk`` and ``hclk`` may run at any frequency up to their nominal 900 MHz and 500 MHz, for which the block is timed. The function does not depend on the clock frequencies or their ratio, since both crossings are handshakes. Bounds given in ``hclk`` cycles hold at the nominal frequencies. Either clock may stop outside reset, with no high or low phase shorter than at its nominal frequency. While a clock is stopped, its side sends no new word, the other side keeps the last word that it has captured, and the bounds in ``hclk`` cycles do not apply. Both clocks must run during reset (see Reset and start-up).

The own clock report of release 1.3 (``scripts/check_clocks.py`` on its final database, functional mode) gives the following insertion delays from the pin. Sign-off's report of release 1.3 measures the same mean arrivals at SS, 265.1 ps on ``clk`` and 106.9 ps on ``hclk``, and counts the port budgets from them.

.. list-table:: Clock insertion, release 1.3
   :header-rows: 1

   * - Clock
     - Corner
     - Latest sink (ps)
     - Mean arrival (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     - 316.1
     - 265.1
     - 32.0
   * - ``clk``
     - FF
     - 229.1
     - 187.5
     - 27.5
   * - ``hclk``
     - SS
     - 134.5
     - 106.9
     - 32.4
   * - ``hclk``
     - FF
     - 84.7
     - 66.1
     - 21.6

The port budgets count from the mean arrival, so balance the chip's clock spine to the block's ``clk`` pin with the mean as the pin's insertion delay, 265.1 ps at SS and 187.5 ps at FF. The block's port registers are then clocked with the registers of the link layer and the vector unit, since they lie within 56 ps of the mean at every corner (in release 1.3 at most 11.3 ps on ``clk`` and 11.8 ps on ``hclk``, both at SS). The latest sink is given for the skew inside the block, which the block's own timing already covers. Balance ``hclk`` at the fabric in the same way, to 106.9 ps at SS and 66.1 ps at FF. The figures are release 1.3's. Earlier releases have other figures (release 1.0, for example, has an ``hclk`` mean of 100.8 ps at SS), so balance to the figures of the release that you integrate.

The report's figures include the drive of the constraints' ``BUFx4_ASAP7_75t_L`` at the pin and the 5% late derate. Release 1.3's timing models carry the tree alone as the minimum and maximum clock tree path: ``clk`` 205.2 to 278.7 ps at SS and 150.8 to 209.2 ps at FF, ``hclk`` 61.1 to 101.5 ps at SS and 41.1 to 67.9 ps at FF. A chip timer that reads the models adds your driver and your derate to these.

Both constraint files limit the slew to 75 ps at every pin of both clock trees, starting at the clock port, at every corner (Cantaloupe-CRE specification, Clock tree). In release 1.3 the worst pin of the ``clk`` tree reads 61.8 ps at SS and that of the ``hclk`` tree 58.4 ps. Drive ``clk`` and ``hclk`` with an edge at the pin at least as fast as that of the constraints' ``BUFx4_ASAP7_75t_L``.

Reset and start-up
------------------

Each reset pin is asynchronous and passes through a two-flop reset synchronizer (``cre_reset_sync``) on its own clock, because no ASAP7 scan flop has an asynchronous reset. Every flop with a reset uses a synchronous one, so both clocks must run during reset. To start the block:

1. Run ``clk`` and ``hclk``, and hold ``scan_en`` low.
2. Hold ``rst_n`` and ``hresetn`` low for at least 32 ``clk`` cycles and at least 16 ``hclk`` cycles, 35.6 ns at the nominal clocks.
3. Release both resets.
4. Write START with the token that the link layer will send first. You can also write it while the core is still in reset.
5. Write CTRL with ENABLE set and the default top-k that you need (it resets to 8).
6. The core loads its head pointer from the first configuration word with ENABLE set, which reaches it within 24 ``hclk`` cycles of the write. ``rx_hdr_ready`` can rise from then on, and STATUS.RUNNING reads 1 once a snapshot taken after that has arrived.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum low
     - Enters reset
     - Leaves reset
     - Ports
   * - ``rst_n`` (core, ``clk``)
     - 32 ``clk`` and 16 ``hclk`` cycles
     - on the second ``clk`` edge after ``rst_n`` falls. Transfers can still complete on the first two edges.
     - on the second ``clk`` edge after ``rst_n`` rises, or the third when the synchronizer resolves late
     - ``rx_hdr_ready``, ``rx_data_ready`` and ``tx_valid`` are low after the second edge, until the core has loaded its head pointer after the reset
   * - ``hresetn`` (fabric, ``hclk``)
     - 32 ``clk`` and 16 ``hclk`` cycles
     - on the second ``hclk`` edge after ``hresetn`` falls. A transfer in progress then is lost.
     - two or three ``hclk`` edges after ``hresetn`` rises
     - From the first ``hclk`` edge after ``hresetn`` falls until ``hresetn`` rises, ``ahb_hreadyout`` is high and ``ahb_hrdata`` is 0. An access whose address phase falls in the exit window is held with ``ahb_hreadyout`` low until the reset has ended, and then completes.

The minimum length covers each reset synchronizer and the far side's synchronizer and capture latency in both crossings, so a reset of one side cannot tear a word that the other side is capturing. The core reset is also synchronized into ``hclk``, where it clears STATUS.SNAPSHOT_VALID. STATUS.SNAPSHOT_VALID reads 0 until the first snapshot taken after the core reset arrives. HEAD, ERROR, the counters and RUNNING keep the last snapshot until then.

A core reset alone clears the window, the header buffer, the pipeline, the output FIFO, the counters and the error bits, and rows and beats in flight are lost. The link layer and the retire consumer must restart their streams at a row boundary with it, and START must hold the token at which the link restarts, written before or during the reset. The consumer discards the beats of any partly received token. A fabric reset alone returns the registers to their reset values and keeps the window, so ENABLE = 0 stops the receive port at the next row boundary while retire goes on. The first word loaded after the reset reaches the core within 24 ``hclk`` cycles after the fabric domain leaves reset. Until then the core keeps a word loaded before the reset, and rows keep starting while it carries ENABLE = 1. The Resets and Start and enable sections of the Cantaloupe-CRE interface give the full behaviour.

Receive traffic
---------------

A row is one header transfer and eight data beats, and rows are taken in header order. The sender (the link layer) must obey three rules, and the block is specified only for traffic that obeys them:

* Every token from the start token on receives at least one row.
* Every row of token t is sent before any row of token t+32 or later.
* A token receives at least as many rows as the top-k (or the default) that its last row carries.

Under these rules a legal row is less than 64 tokens ahead of the head and waits only for retire, so the port cannot deadlock. The block has no time-out. The table gives what it does with each row, with d = (token - head) mod 2^24.

.. list-table::
   :header-rows: 1

   * - Row
     - What the block does
     - What you see
   * - d from 0 to 31
     - accepts it into the token's slot, subject to the slot rules below
     -
   * - d from 32 to 63
     - holds ``rx_data_ready`` low until the head has advanced far enough
     - STALLS counts the cycles
   * - d from 64 to 2^23 - 1
     - takes all eight beats and drops the row
     - WINDOW_DROPS counts it, ERROR.BEYOND is set
   * - d of 2^23 or more
     - takes all eight beats and drops the row
     - WINDOW_DROPS counts it, ERROR.STALE is set
   * - a slot that already has all its top-k rows
     - drops the row
     - ERROR.SLOT_FULL is set
   * - a top-k that differs from the slot's
     - adds the row, and sets the slot's top-k to the larger of the row's top-k and the accepted rows
     - ERROR.TOPK_MISMATCH is set

A broken rule shows as a head that stops. A token that receives no row is never retired. A row of token t+32 or later sent before the last row of token t waits in front of it for good. For example, the stream (0, top-k 2), (1 to 31, top-k 1), (33), (0), (32) stops with the head at 0, because the row of token 33 waits in front of token 0's second row. A last row that raises the top-k above the rows that the token receives leaves the token incomplete. In each case HEAD stops changing, and STALLS grows while the link offers beats. Only a core reset clears the window.

Retired tokens leave in token order, starting at the start token, eight beats each. The port carries no token index or last flag, so the consumer counts eight beats per token.

Port budgets
------------

A port budget is the time that the chip may spend outside the block, counted from the mean clock arrival at the block's registers (see Clocks). The minimum is 0 ps on every port, so the block's hold checks assume that no input changes before the clock edge has reached its registers. The constraints drive the inputs with ``BUFx4_ASAP7_75t_L`` and load the outputs with 4 fF. The derivation is in the Cantaloupe-CRE specification, Timing budgets.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock, period
     - Input delay, max
     - Output delay, max
   * - ``func``
     - ``rx_*``
     - ``clk``, 1111 ps
     - 600 ps
     - 600 ps
   * - ``func``
     - ``tx_*``
     - ``clk``, 1111 ps
     - 450 ps
     - 450 ps
   * - ``func``
     - ``ahb_*``
     - ``hclk``, 2000 ps
     - 1000 ps
     - 1000 ps
   * - ``func``
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``, 1111 ps
     - 444 ps
     - 444 ps
   * - ``func``
     - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``, 2000 ps
     - 800 ps
     - 800 ps
   * - ``shift``
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``, 5000 ps
     - 2000 ps
     - 2000 ps
   * - ``shift``
     - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``, 5000 ps
     - 2000 ps
     - 2000 ps
   * - ``shift``
     - ``scan_en``
     - ``clk`` (chains 0 to 6) and ``hclk`` (chain 7), 5000 ps
     - 2000 ps
     -

In ``func`` the scan ports keep their shift share of the period, 0.4, because a scan flop times its scan input in every mode. ``scan_en`` is held low in ``func``, and in ``shift`` it is timed like a chain input against the clock of each chain. In ``shift`` the functional ports are not timed, so the tester must hold them steady. ``rst_n`` and ``hresetn`` are asynchronous and reach only their reset synchronizers, so they are bounded to one period of their own clock and have no hold check.

The receive inputs have the least margin. The worst setup path of release 1.3, +14.1 ps at SS, starts at ``rx_data_valid`` with its 600 ps outside and ends at the enables of the tracker's slot clock gates, so that input must not arrive later than its budget. In ``shift``, ``scan_en`` had +2364.9 ps of setup at SS and +56.4 ps of hold at FF in the release 1.0 run.

Power and IR drop
-----------------

The testbench's sustained top-8 workload (7,581 ns at 900 MHz) gives the activity for power, from a simulation without cell delays, so glitch power is left out. Sign-off reports the power at the typical corner as follows.

.. list-table:: Power on the workload, release 1.0 run
   :header-rows: 1

   * - Part
     - Power (mW)
   * - clock tree
     - 3.59
   * - registers
     - 4.32
   * - combinational logic
     - 6.93
   * - window macros, from their typical view (5.0 mW each)
     - 39.96
   * - window macros, the specification's estimate of 2 mW each
     - 16.00
   * - total
     - 70.80

Leakage is 1.09 mW of the total, 1.03 mW of it in the macros' view. Sign-off adds the 2 mW of each macro to what the macro's view gives, so the macros draw 56.0 mW, 79% of the block.

Sign-off measures the static drop with this power at 0.70 V, with ideal supplies at the five M9 straps of each net. ``VDD`` drops 16.4 mV (2.34%) and ``VSS`` 14.7 mV (2.10%), against the limit of 3% (21.0 mV). The worst point of ``VDD`` is at the supply pins of bank 1's macro 2 (90.32, 88.22 um) and that of ``VSS`` at bank 0's macro 2 (6.34, 87.84 um), so both figures rest mostly on the macros' estimated power. The static drop scales with the current, so the block's power can rise by about 28% before it reaches 3%. The block takes the whole 3% from its M9 pins to its cells (Cantaloupe-CRE specification, Power grid). The drop in your grid up to those pins adds to it, so budget your own grid with what remains of the chip's total.

Estimates from the macros' typical view
---------------------------------------

The kit ships the window's ``fakeregfile_128x64`` with a typical Liberty view only (218 ps from clock to read data, 50 ps setup and hold), without a layout, and with a Verilog model whose ports differ from the LEF's. The following rest on that view and are estimates:

* Macro timing. The block is timed with the typical view at SS and FF, with a 10% derate on the macros in place of the 5% on every other cell, so the read takes 240 ps late and 196 ps early. Every slack through a macro, and the balance of the 16 macro clock pins against the registers that feed and capture them, rests on it. No boundary arc passes through a macro.
* Macro power. The 39.96 mW from the view and the 16.00 mW added to it make 79% of the block's power, and the worst IR drop lies at a macro.
* Layout. The macros are empty cells in the GDS, and sign-off's DRC and LVS take them as their LEF pins. Your chip needs the macro's real layout.
* Simulation. A simulation of the netlist needs the project's model, sim/fakeregfile_128x64.sv.

Slice placement script
----------------------

The slice placement script, flow/scripts/slices.tcl, is one of the block's deliverables. It places the lane registers as 32-bit columns in the four bands of the lane channel, aligned to the data pins of the window macros, and fixes them before global placement, so that the placer fills in the logic around them. The release 1.0 run placed 2,888 flops, 722 in each band. The Cantaloupe-CRE specification, Floorplan, gives the columns and their places.

.. list-table::
   :header-rows: 1

   * - Registers
     - Found by
   * - ``rx_data`` input register
     - the flops whose D pin an ``rx_data`` port bit reaches through at most three levels of logic
   * - ``tx_data`` output register
     - the flop that drives a ``tx_data`` port bit, directly or through buffers and inverters
   * - read registers
     - the flops that a macro's ``rdata_out`` pin reaches through at most four levels of logic
   * - write registers
     - the flop that drives a macro's ``wdata_in`` pin, directly or through buffers and inverters
   * - lane stages
     - the other flops of each ``gen_lane`` instance, ordered by their depth in the lane's pipeline, and split at the first stage that the read data feeds
   * - macros
     - the bank and band in each macro's instance path

The script finds nothing by a fixed instance name, so it follows the netlist after each synthesis. It stops with an error when a port bit or macro data pin has no register, when a band has no room for its columns, or when no free site lies near a column. It writes the site of every bit to build/cre/slices.tsv, a generated file that the own check ``scripts/check_slices.py`` compares with the final database, where every bit must lie within 2 um of its site.

The placement stage sources the script on every build, so ``make place`` reruns it whenever the netlist, the floorplan or the script changes. To run it in your own OpenROAD session, set ``BUILD`` and ``DB`` in the environment, source flow/scripts/common.tcl (which reads flow/scripts/settings.tcl), load a floorplanned database with the macros placed and the taps inserted, and source flow/scripts/slices.tcl before global placement.

Spare cells
-----------

Release 1.2 carries spare cells, so that a small logic fix after tape-out needs new metal and vias only, and the base layers of the die stay as they are. The spares are placed as an ECO on release 1.1's final database and change no cell, connection or wire of it.

Fixes and the cells they take
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mix follows the fixes that a block of this kind most often needs after tape-out. Every flop of the block resets synchronously through logic ahead of its D pin, so a reset change is a gate change, not a flop change. A register bit that software reads crosses from ``clk`` to ``hclk`` through the crossing's held status word and snapshot, so it needs a flop in each domain's stage.

.. list-table::
   :header-rows: 1

   * - Fix
     - Spare cells
   * - A register's reset value (0 to 1)
     - INV and NAND2 in the D path, which turn the reset's AND into an OR
   * - One more term in a ready or error condition
     - NAND2 or NOR2 with an INV, or an AOI22 or OAI22 in place of the last gate
   * - A counter enable
     - the clock gate on the counter's leaf, with a NAND2 or NOR2 to form its enable
   * - One more status bit
     - three scan flops (the core flop, the status-word flop and the snapshot flop), an AO22 for its set and clear, an AO22 for the read multiplexer and an INV
   * - One more error bit with its clear
     - six scan flops (the three of a status bit and three for the clear's crossing), two AO22 and a NOR2
   * - A flop added to a path
     - a scan flop and a BUF for hold
   * - A compare or parity bit
     - an XNOR2 and a NAND2 or NOR2

A fix that strengthens a driver takes the larger NAND2 or NOR2. A metal-only release is expected to carry up to three such fixes, and the register port, crossing and counters in the north strip take the most flops. A new scan hop can need a hold buffer, and the neighbouring groups' BUFx2 and INV pairs serve there.

Groups
~~~~~~

Every group holds the same 15 cells. Every cell is of the LVT flavour (``_ASAP7_75t_L``), which all but three of release 1.1's 44,807 cells use, and the flop and clock gate are the block's own scan flop and clock gate.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - ``INVx1``, ``BUFx2``
     - 1 each
   * - ``NAND2x1``, ``NAND2x2``, ``NOR2x1``, ``NOR2x2``
     - 1 each
   * - ``AOI22x1``, ``OAI22x1``, ``XNOR2x1``, ``AO22x1``
     - 1 each
   * - ``SDFHx1`` (scan flop)
     - 2
   * - ``ICGx4`` (clock gate)
     - 1
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each

There are 40 groups with 600 cells, 1.3% of the placed cells. Groups of fewer kinds would give each region fewer flops than the status and error bits above need, and 40 is the fewest groups that the placement rule below allows with margin.

Placement
~~~~~~~~~

A grid of groups reaches the whole standard-cell area: two columns in the lane channel at x = 33.0 um and 63.7 um, from y = 8 um to 136 um at a pitch of 16 um, and four groups in the north strip at y = 152 um. The other 18 groups add density where the control logic is: eight more in the north strip, where the register port, the crossings and the counters sit (four at y = 146 um and four at y = 156.5 um), three over the tracker, four along the retire unit on the channel's east side and three in the middle of the channel. The group targets and regions are listed in spare/groups.tsv.

Each cell takes the free run of fill cells nearest its group's target that is long enough for it, first within 4 um and else within 6, 8, 10 or 12 um, and only that fill is removed. A run never lies in a macro halo or on a site of a slice column (Slice placement script). Each cell prefers a place that ends on a fill cell's edge, and where it does not, the site left over gets a new filler. No other cell moves, and no placer runs. The stage measures, for every cell type, the worst distance from the centre of any standard-cell site of the core to the centre of the nearest spare of that type, and fails above 20 um. It also lists the groups with a cell beyond 4 um of the target.

Ties and names
~~~~~~~~~~~~~~

Every input of a spare is tied. The flops and the clock gate sit on the group's tie-low net: clock, data, scan input, scan enable and clock enable are all low, so the spares load neither clock tree nor scan enable tree and never switch. The inputs of the gates sit on the group's tie-high net. Outputs stay open. A fix can take either constant from the group's tie nets without cutting a wire.

Every spare, tie cell and new filler is named ``spare_gNN_...`` after its group, for example ``spare_g07_nand2x1_0``, ``spare_g07_sdfhx1_1``, ``spare_g07_tielo`` and its net ``spare_g07_lo``, so that scripts and checks find them by name. The own unloaded-cell check accepts a cell with open outputs only when it carries such a name, has every input on its group's tie nets and drives nothing.

``make spare`` builds release 1.2 from release 1.1's final database into build/spare. The tie nets are routed in a scratch copy of the database in which every wire of release 1.1 is special wiring of its own net, widened by the extra spacing of its non-default rule, so that the router keeps its rules against those wires and cannot move them. The tie nets' wires are then copied into the placed database, and the stage compares every start net's wire with release 1.1's and stops on any difference. The router's own check then runs over every group's window, in the spare database and in release 1.1's, and every marker that release 1.1 does not have in that window counts against the spares. The scratch router does not apply every rule against special wiring that the check applies against real wires, so such markers occur. The spare beside each one then takes another site in the next round, and the spot is blocked for the tie wires, for up to eight rounds. The plan already gives each input pin at least two M2 tracks that no start wire uses within two pitches, and keeps the M2 shapes of the flop, clock gate and XNOR2 clear of start wires. The stage stops on a timing or electrical miss, because a repair would change start cells.

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix cuts a spare's input from its tie net and routes it to the functional net. Keep the rest of the tie net connected: a tie net is one routed tree, so cut only the stub to the pin that the fix takes. The routing check of sign-off and the own unloaded-cell check both fail on a spare input that is left floating.

* Clock. A spare flop joins the ``clk`` tree on the nearest leaf net whose registers it will work with, which adds one load of about 0.6 fF to that leaf. Where the new flop needs its own enable, the group's clock gate takes its clock from the nearest tree net that already drives clock gates, as the retire stall ECO did. Every leaf of the tree is driven by a buffer behind its gate, so put the group's BUFx2 between the gate and the flop, or the flop is clocked one buffer stage early and loses hold. Check the leaf's insertion and slew with the own clock report and hold at FF afterwards. ``hclk`` flops exist only in the north strip, so a spare flop on ``hclk`` must sit there.
* Reset. No flop has an asynchronous reset. A spare flop takes its reset through a spare gate on its D pin, from the nearest buffer of its domain's synchronous reset net: ``core_reset`` for ``clk``, ``fabric_reset`` for ``hclk``, and the ``hclk`` copy of the core reset (``u_cdc/core_reset_synced``) for the snapshot flops. Neither reset net reaches far into the channel's east side, so a fix there may need a buffer from a group to reach it.
* Scan. A spare flop enters a chain of its own clock between two neighbouring flops: the earlier flop's QN goes to the spare's SI and the spare's QN to the later flop's SI, and its SE joins the nearest leaf of the scan enable tree. The chain then grows by one flop and its polarity behind the spare flips, which the test program must follow (Test). Chain 7 is the only ``hclk`` chain. A spare clock gate that a fix uses must also have its SE moved to the scan enable tree, because every clock gate is held open in shift by ``scan_en``, and a gate left with SE tied low stops its flops in shift. A spare flop that stays off the chains keeps SE and SI tied low and costs its fault coverage.
* Routing. Route the changed nets in the final database itself, not in a copy. Clear the global-route guides of every net, give the changed nets alone a guide over their pins on M1 to M7 (M1 only for pin access, since the signal layers are M2 to M7), and destroy their old wires, because the detailed router keeps a wire that it finds and then leaves a new pin unconnected. The router then reads every other wire as it stands, with all of its rules, and routes only the guided nets. A tie net that loses a pin is one of them: it is routed again as a whole, so every pin left on it stays connected. Compare every other net's wire and every cell with the start afterwards. The router writes back some wires that it only read, the clock trunks among them, with the same shapes but without the taper marks of their non-default rule, so write the start's encoding of those wires back as well.

The START_LATE fix of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 makes the first fix with the spares, STATUS.START_LATE (Cantaloupe-CRE specification, Late start flag). ``make metal`` builds it into build/metal from release 1.2's final database. The stage resynthesizes the patched sources and compares the netlist with release 1.1's, endpoint by endpoint. Of 13,726 endpoints, 3 changed (the new register's clock and data, and ``ahb_hrdata[2]``) and 2,022 were restructured but equal in simulation, so the fix adds one flop and changes the read bit. It then finds every input term by simulating the final netlist over 4,096 patterns and takes each gate from the free spare of its kind nearest its inputs.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Inputs in release 1.2's netlist
   * - START_LATE flop
     - ``spare_g01_sdfhx1_0``
     - clock ``hclk_free_0_leaf_0``, scan enable ``scan_en_0_171``, chain 7 between ``access_word[5]`` and ``access_word[3]``
   * - ``w12``
     - ``spare_g06_nor2x1_0``
     - QN of ``access_word[1]`` and ``access_word[2]`` (``u_ahb_regs/eco__085_``, ``u_ahb_regs/eco__083_``)
   * - ``not_w7_low``
     - ``spare_g06_nand2x1_0``
     - ``w12``, ``access_word[0]`` (``u_ahb_regs/_086_``)
   * - ``not_write_upper``
     - ``spare_g06_nand2x2_0``
     - upper word bits 0 (``u_ahb_regs/_083_``), ``access_valid & access_write`` (``u_ahb_regs/_225_``)
   * - ``not_read_upper``
     - ``spare_g02_nand2x2_0``
     - upper word bits 0 with ``access_valid & ~access_write`` (``u_ahb_regs/_084_``), tie-high
   * - ``status_write``, ``status_read``
     - ``spare_g06_nor2x2_0``, ``spare_g02_nor2x1_0``
     - the NAND2 outputs above
   * - ``keep``
     - ``spare_g06_aoi22x1_0``
     - ``status_write``, ``ahb_hwdata[2]`` (``net3894``), the flop's QN, tie-high
   * - ``not_running``
     - ``spare_g02_nand2x1_0``
     - ``snapshot_valid``, ``snapshot_running``
   * - ``not_start_write``
     - ``spare_g01_nand2x2_0``
     - word 1 decode (``u_ahb_regs/_119_``), ``u_ahb_regs/_225_``
   * - ``set``, ``hold_or_set_n``
     - ``spare_g01_nor2x2_0``, ``spare_g09_nor2x2_0``
     - the gates above
   * - D of the flop
     - ``spare_g01_nor2x1_0``
     - ``fabric_reset``, ``hold_or_set_n``
   * - ``q``
     - ``spare_g06_invx1_0``
     - the flop's QN
   * - ``ahb_hrdata[2]``
     - ``spare_g01_ao22x1_0``
     - the old read bit ``eco_ahb_hrdata[2]``, tie-high, ``status_read``, ``q``; its output drives the port's buffer ``output1804``

The fix takes 15 spares from groups g01, g02, g06 and g09 of the north strip. It creates 15 nets, moves pins on 20 existing nets (11 functional nets that gain a pin, the clock leaf, the scan enable leaf, the chain hop, the cut read bit and five tie nets), and so reroutes 35 nets. The router reached 0 markers in three passes (239 after the first, 9 after the second), in 440 s at 8 threads, and the stage found the other 45,619 nets' wires and all 192,952 cells as in release 1.2. It wrote back the start encoding of 18 of those wires (17 clock trunk and H-tree nets and one scan enable branch), which the router had rewritten with the same shapes but without their taper marks. Without that step the GDS differed from release 1.2's on M2 at those nets' vias, and sign-off counted 43 rerouted nets instead of 35. Sign-off's timing of release 1.3 at FF gives +27.4 ps of hold into the flop's scan input and +26.6 ps on the hop behind it, in both modes, and +28.2 ps at its data input, against +11.4 ps for the block's worst hold path, so no hop needed a hold buffer. The read bit has +271.8 ps of setup at SS in the stage's own check. Chain 7 holds 215 flops, one more than in release 1.2, so it now passes data inverted.

The mask change list comes from a layer-by-layer XOR of the two releases' GDS (``metal/masks.py``). M1 to M7 and V1 to V6 differ, and no layer below M1 does. M1 differs by 74 small shapes (0.014 um2 in all). Every pin of an ASAP7 cell is on M1 and the router lands each connection with a V1 via whose M1 enclosure is drawn on the pin, so a connection made or cut changes M1 there. The router draws no M1 wire, since the signal layers start at M2. V7, M8, V8 and M9 are the same.

Test
----

The block has eight scan chains of scan flops: chains 0 to 6 on ``clk`` and chain 7 on ``hclk``, so no chain needs a lock-up latch. While ``scan_en`` is high, all clock gates are open and each chain shifts by one flop on each rising edge of its clock, at up to 200 MHz. ASAP7's scan flop has only an inverting output, so a chain with an odd number of flops passes its data inverted. The stitching step of the placement stage prints the length of each chain in build/cre/logs/3_place.log, and the ECO report of each later release (build/eco, build/spare and build/metal, reports/eco.rpt) gives them after its change. In release 1.3 chains 0 to 6 hold 824, 824, 824, 824, 824, 823 and 823 flops and chain 7 holds 215, so chains 5, 6 and 7 pass their data inverted. The window macros are not tested by scan (Cantaloupe-CRE interface, Test).

Open items
----------

Release 1.3 passed sign-off and the project's own checks (run record Release 1.3), and the following remain open:

* The setup margin is thin. Release 1.3 has +14.1 ps at SS in ``func``, from the receive input ``rx_data_valid`` to the enable of a tracker slot's clock gate (see Port budgets).
* One mutant survives the sign-off mutant run: bank 0 macro 0's write enable stuck at 1. It rewrites the last written word with the same data, so no test at the ports can tell it apart. Only the project's own write-port check, which compares every macro write with the writes that accepted beats owe, catches it (run record Window write-port check).
* The macros have a typical view only, so their timing, their power and the IR drop are estimates (see Estimates from the macros' typical view).
* Sign-off's DRC deck draws 36 of the die's 170 windows in a run. Release 1.3's layout was checked in sign-off's draw and in further draws with other seeds, which together still leave windows along the west and east edges unchecked (run record Release 1.3, DRC).
* The scan flush simulation through every chain and the four-state reset checks, on the RTL and on the final netlist, run without cell delays.
* The metal-only fix procedure for the spare cells (Spare cells) has been used once, for the START_LATE fix of release 1.3, which takes no clock gate. Its hold check behind a spare clock gate is still to be run.
* The protocol model of the pipeline is cut down to finish in about 150 s. It sends tokens in order with each token's rows back to back, sends at most one row for a full slot and no row outside the window, and models neither a change of ENABLE nor a reset (Cantaloupe-CRE protocol models).
* The timing models carry nominal delays. The derates and margins of On-chip variation at the chip reproduce the block's 5% within 1.3 ps on the delays and pessimistically on the checks, which was shown on a chip of one instance, not on a chip netlist. The models have no clock slew index and carry no common path pessimism removal, so time the paths across the block's edge flat where their margin is small.
