Closure
=======

This record covers the closure items C1 to C7 of the Cantaloupe-CRE design review. The figures marked "before" come from the third clean sign-off run, on commit 7c7ea87 (run record Clean sign-off). The figures marked "after" come from the run named in each section. Every stage of that run was rebuilt from synthesis with the changes below.

C1 Scan enable timing
---------------------

Cause. The functional constraints held ``scan_en`` at 0 and the shift constraints held it at 1 by case analysis, so no path from the ``scan_en`` port was timed at sign-off. The comment in the functional constraints said that the shift mode timed it, which was not so. The flow timed it only for hold, with its setup check dropped, and timing-driven placement kept its own design-repair buffers on the net, which strung ``scan_en`` through a chain of 31 buffers to the far flops.

Fix. The shift mode times ``scan_en`` against both chain clocks, with an input budget of 2000 of the 5000 ps period counted from the mean clock arrival, the share of the scan inputs, and 0 ps minimum (Cantaloupe-CRE specification, Timing budgets). The ``[[timing.port]]`` entry for ``scan_en`` in shift holds the constraints to that budget. In the flow, the functional constraints time ``scan_en`` with the same 3000 ps inside the block, as an input delay of each period less 3000 ps, so the flow's setup exception on it is gone. After stitching, ``flow/scripts/scan_enable_tree.tcl`` removes the placer's buffers from ``scan_en`` and builds a tree of leaf buffers over groups of at most 24 enables and branch buffers over groups of at most 12.

.. list-table:: Scan enable in shift
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - sign-off timing of ``scan_en``
     - none (held by case analysis)
     - setup at SS and hold at FF, against ``clk`` and ``hclk``
   * - fan-out from the port
     - 217 buffers, up to 31 deep
     - 275 buffers in 4 levels, the root included, to 6,024 enables
   * - worst setup at SS, shift
     - +1347.0 ps (timed afterwards with the new constraints)
     - +2364.9 ps, to ``u_cdc/u_config_word_gate/u_icg/SE``
   * - worst hold at FF, shift
     - +27.6 ps (timed afterwards with the new constraints)
     - +56.4 ps, to ``u_tracker/gen_slot[12].valid`` SE

The "after" figures come from ``make paths`` on the closure build (commit 949b5bd), whose worst hold path reads:

.. code-block:: text

   0.0  160.8 v input external delay
  30.4  191.2 v scan_en (in)
  23.0  214.3 v scan_en_root_buffer/Y (BUFx12f_ASAP7_75t_L)
  23.7  237.9 v scan_en_2_1_buffer/Y (BUFx12f_ASAP7_75t_L)
  28.9  266.8 v scan_en_1_14_buffer/Y (BUFx12f_ASAP7_75t_L)
  24.0  290.8 v scan_en_0_181_buffer/Y (BUFx4f_ASAP7_75t_L)
   0.9  291.7 v u_tracker/gen_slot[12].valid$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

The input delay counts from the mean clock arrival (160.8 ps at FF), and the port wire and the tree's four stages add 131 ps. The capturing flop is clocked 64 ps after the mean, which leaves 56.4 ps after 8 ps of uncertainty and the flop's hold time. The tree was not balanced against the clock tree, and its spread of arrival times was not measured.

C2 Clock-path slew
------------------

Cause. Neither mode set a clock-path slew limit, so the inner pins of the trees were held only to the library's 320 ps limits, and the own clock report read clock-pin slew at TT alone. Read against 75 ps, the signed-off tree had three pins over the limit at SS, all on its upper levels:

.. code-block:: text

   func ss: OVER clock=clk slew=98.5 pin=clk_root_buffer/A
   func ss: OVER clock=clk slew=75.1 pin=clk_tap_7_2_buffer/A
   func ss: OVER clock=clk slew=75.0 pin=clk_tap_7_0_buffer/A

The root inverter's input ended a 106 um trunk segment, 29 um of it on M4 at the minimum width. The north-east H-tree node drove four tap inverters, three of them copies at tap 7, over 39 um.

Fix. Both modes set ``set_max_transition -clock_path`` to 75 ps on both clocks, derived in the Cantaloupe-CRE specification, section Clock tree. The trunk is cut at most every 60 um, which gives three inverters to the root, and each of the eight taps gets its own H-tree inverter beside it, so that an H-tree node drives two inverters. The two extra inverters keep the count to every branch even. The own clock report now reads the slew at every pin of both trees, from the clock port through the repeaters and clock gates to the register and macro clock pins, in both modes at SS, TT and FF, and fails where one is over the limit that the mode's constraints set. The planted fault ``slow_clock_tap``, which swaps the tap inverter of tap 3 for an INVx2, shows it failing in every sign-off run.

.. list-table:: Clock trees at SS, own clock report on the final database
   :header-rows: 1

   * - Figure
     - Before
     - After (commit 949b5bd)
   * - worst tree pin, ``clk``
     - 98.5 ps, ``clk_root_buffer/A``
     - 60.9 ps, ``clk_tap_7_1_twig_1_buffer/A``
   * - worst tree pin, ``hclk``
     - 43.3 ps
     - 43.2 ps, ``hclk_entry_buffer/A``
   * - pins over 75 ps, both clocks, any mode and corner
     - 3 at SS, 1 at TT, 1 at FF
     - 0
   * - ``clk`` latest sink, skew
     - 301.5 ps, 32.8 ps
     - 316.1 ps, 31.9 ps
   * - ``clk`` mean arrival
     - 252.4 ps
     - 264.8 ps

The two extra inverters cost 14.6 ps of insertion at SS, within the 350 ps limit, and the port budgets follow the mean. Sign-off's electrical check, which now holds the clock paths to the constraints' 75 ps, passed in both modes at every corner. With the tap fault planted in a copy of the build, the report failed with ``FAIL shift ff clk clock-path slew 112.8 ps over 75.0 ps`` among 11 problems.

C3 Window write enables
-----------------------

The surviving mutant holds bank 0 macro 0's write enable at 1. The check at the macro write ports that the case asks for needs the testbench to reach inside the design, which the sign-off bench may not do, so it is an own test, ``tests/write_ports/run.sh``, run by ``make unit-tests`` in CI. It checks 231,508 writes over the bench's twelve runs and fails all twelve on the mutant (planted fault ``window_write_enable_stuck``). The mutant stays a survivor of the sign-off mutant run, with that reason (run record Window write-port check).

C4 Four-state check on the final netlist
----------------------------------------

``scripts/xcheck_netlist.sh`` runs the four-state reset check on the final netlist with the kit's cell models, and it is one of the own checks. The planted fault ``tx_valid_reset_tied_off`` shows it failing in every sign-off run (run record Four-state reset check on the final netlist).

On the closure build the check passed with no unknown control output bit in 3,320 samples over 400 core cycles after reset, as on the signed-off netlist of commit 7c7ea87.

C5 Hold at global route against extraction
------------------------------------------

Cause. The same routed database of the signed-off run was timed twice at FF, once on a fresh global route with the flow's estimate and once on its extracted wires. Over the 11,347 hold endpoints within 80 ps in both, extraction read 2.4 ps worse on average, but the port groups were worse by more:

.. list-table:: Hold at FF, extraction less global-route estimate, signed-off database
   :header-rows: 1

   * - Start of the path
     - Endpoints
     - Mean, ps
     - Worst, ps
   * - ``scan_in``
     - 8
     - -13.3
     - -30.5
   * - ``scan_en``
     - 167
     - -9.4
     - -13.9
   * - other input ports
     - 295
     - -4.3
     - -24.1
   * - registers
     - 10,877
     - -2.3
     - -23.9

One path, from ``scan_in[5]`` to ``u_retire/gen_entry[13].data[125]``, went from +17.5 ps at global route to -9.0 ps extracted. Stage by stage, its capture clock arrived 32.7 ps later extracted, its reference register 15.6 ps later, and its data 8.4 ps sooner. The clock's extra delay sat in three stages: the trunk into the root inverter (+16.3 ps), the north H-tree node (+7.8 ps) and the north-east tap (+15.5 ps). All three are nets of the trunk's non-default rule, whose wide wires the global-route estimate does not model. The data's lead came from the platform's layer resistance, which is 55% above the extraction rules' figure on M2, 16% on M3 and 13% on M4, so the estimate made long data wires slow, pessimistic for setup and optimistic for hold.

Fix. The routing stage estimates M2 to M7 with ``flow/scripts/layer_rc.tcl``, generated by ``flow/scripts/fit_layer_rc.py``: the extraction rules' resistance and capacitance fitted to 10,780 routed nets of the signed-off run (RMS error 18.9%). On the signed-off database this cut the port groups' setup gap from 15.6 ps to 6.1 ps. The stage reads its constraints once the global routes exist, so that the port budgets' reference register is chosen on a tree with wires, and it repairs setup and hold with the ECO's 15 ps margins. The tree change of C2 takes the heaviest node off the NE branch. The wide wires themselves are still not modelled at global route.

.. list-table:: Worst hold at FF by port group, closure build (commit 949b5bd)
   :header-rows: 1

   * - Start of the path
     - Global route, ps
     - Extracted, ps
     - Gap before, ps
     - Gap after, ps
   * - ``scan_in``
     - +16.7
     - -1.6
     - 25.7
     - 18.3
   * - ``scan_en``
     - +64.4
     - +56.8
     - 10.2
     - 7.6
   * - ``rx_*``
     - +24.5
     - +16.3
     - 7.3
     - 8.2
   * - ``tx_*``
     - +28.6
     - +19.7
     - 18.1
     - 8.9
   * - ``ahb_*``
     - +15.2
     - +13.2
     - 2.6
     - 2.0

The global-route figures are the routing stage's own report and the extracted ones the ECO's report before its repair. The "before" gaps are those of the signed-off database timed both ways as above. The ECO's hold repair fell from 233 endpoints and 242 buffers to 141 endpoints and 138 buffers. Setup moved the other way: on the signed-off run it read +4.4 ps at global route and +15.1 ps extracted, and on the closure build +16.0 ps and +8.6 ps, because the fitted resistance took away the data wires' pessimism that had hidden the trunk's error. The final setup is +16.7 ps at SS, against +14.8 ps before. The remaining gap lies in the wide-wire nets, which the estimate cannot model, so the ECO's hold repair on extracted wires stays in the flow. The layer RC fit comes from the signed-off run's layout, and it was not fitted again on the closure build.

C6 Stages keyed on content
--------------------------

Each stage of the Makefile has a key under build/cre/keys that lists the checksums of the stage's inputs and of the key before it. The key is rewritten only when that list changes, and a stage runs when its key is newer than its output, so new file dates alone run nothing. A failed stage leaves no output (``.DELETE_ON_ERROR``). ``make keys`` adopts a restored build folder that has outputs but no keys, without checking that they came from this checkout. Checked with stub stage commands in a scratch build folder:

.. list-table::
   :header-rows: 1

   * - Case
     - Stages run
   * - empty build folder
     - all ten, in order
   * - second make
     - none
   * - every file of the checkout touched, content unchanged
     - none
   * - flow/scripts/route.tcl changed
     - route, extract, eco, final, gds, views
   * - an RTL file changed
     - all ten from synthesis
   * - eco fails after writing its database
     - eco, whose database is deleted, then eco, final, gds and views on the next make
   * - keys removed, then ``make keys``
     - only a missing output

On a copy of the signed-off build folder, the old Makefile would have rerun every stage, and after ``make keys`` ``make -q gds views`` reported nothing to do. The keys cover files of the repository only, so a change of tools, platform files or a Makefile recipe runs nothing.

C7 Worst paths
--------------

``make paths`` reads the final database with the views' extracted parasitics, one mode and corner to a session, and reports the worst setup at SS and the worst hold at FF of each group, with the full path of each in build/cre/reports/paths_MODE_CORNER_full.rpt.

.. list-table:: Worst setup at SS and hold at FF by group, func, closure build (commit 949b5bd)
   :header-rows: 1

   * - Group
     - Setup, ps
     - Setup path
     - Hold, ps
     - Hold path
   * - SRAM read into the bank mux
     - 711.3
     - ``u_window/gen_bank[0].gen_macro[2].u_sram/u_macro/rdata_out[17]`` to ``u_window/retire_read_data[145]$_DFF_P_/D``
     - 153.5
     - ``u_window/gen_bank[1].gen_macro[2].u_sram/u_macro/rdata_out[42]`` to ``u_window/accum_read_data[170]$_DFF_P_/D``
   * - accept decision and ready
     - 27.1
     - ``rx_data_valid`` to ``u_rx/buffered[1]$_SDFF_PP0_/D``
     - 15.0
     - ``u_tracker/gen_slot[20].accepted[3]$_DFF_P_/QN`` to ``u_tracker/gen_slot[23].accepted[1]$_DFF_P_/SI``
   * - accumulate stages
     - 73.8
     - ``u_window/accum_read_data[124]$_DFF_P_/QN`` to ``gen_lane[3].u_accum/stage1_small[8]$_DFF_P_/D``
     - 15.0
     - ``gen_lane[2].u_accum/stage1_small[2]$_DFF_P_/QN`` to ``gen_lane[2].u_accum/stage1_small[3]$_DFF_P_/SI``
   * - receive port in
     - 16.7
     - ``rx_data_valid`` to ``u_tracker/gen_slot[22].u_entry_gate/u_icg/ENA``
     - 15.9
     - ``rx_hdr_valid`` to ``u_rx/hdr_ready_q$_SDFF_PP0_/D``
   * - receive port out
     - 111.4
     - ``u_core_reset/reset$_DFF_P_/QN`` to ``rx_hdr_ready``
     - 65.1
     - ``u_rx/data_ready_port_q$_DFF_P_/QN`` to ``rx_data_ready``
   * - retire port in
     - 78.2
     - ``tx_ready`` to ``u_retire/gen_entry[0].u_entry_gate/u_icg/ENA``
     - 19.3
     - ``tx_ready`` to ``u_retire/read_pointer[1]$_SDFFE_PP0P_/D``
   * - retire port out
     - 244.1
     - ``u_core_reset/reset$_DFF_P_/QN`` to ``tx_valid``
     - 41.5
     - ``u_retire/tx_data_q[107]$_DFF_P_/QN`` to ``tx_data[107]``
   * - register port
     - 423.3
     - ``u_ahb_regs/access_word[0]$_DFFE_PP_/QN`` to ``ahb_hrdata[14]``
     - 15.9
     - ``ahb_hwdata[0]`` to ``u_cdc/error_clear_pending[0]$_SDFF_PP0_/D``
   * - crossing clk to hclk
     - 1511.4
     - ``u_core_reset/reset$_DFF_P_/QN`` to ``u_cdc/u_core_reset_sync/stage1$_DFF_P_/D``
     - untimed
     - 
   * - crossing hclk to clk
     - 979.2
     - ``u_cdc/config_request$_SDFF_PP0_/QN`` to ``u_cdc/u_config_request_sync/stage1$_DFF_P_/D``
     - untimed
     - 
   * - scan enable
     - untimed
     - 
     - untimed
     - 
   * - scan in
     - 340.8
     - ``scan_in[2]`` to ``u_window/retire_read_data[126]$_DFF_P_/SI``
     - 16.8
     - ``scan_in[5]`` to ``u_retire/gen_entry[13].data[125]$_DFF_P_/SI``
   * - scan out
     - 402.1
     - ``u_retire/gen_entry[2].data[98]$_DFF_P_/QN`` to ``scan_out[4]``
     - 60.7
     - ``u_window/retire_read_data[125]$_DFF_P_/QN`` to ``scan_out[1]``
   * - all
     - 16.7
     - ``rx_data_valid`` to ``u_tracker/gen_slot[22].u_entry_gate/u_icg/ENA``
     - 14.5
     - ``u_retire/gen_entry[6].data[77]$_DFF_P_/QN`` to ``u_retire/gen_entry[2].data[75]$_DFF_P_/SI``

What limits each group:

- The receive port binds setup. ``rx_data_valid`` has 600 ps outside the block and fans out through the accept decision to the entry clock gates of all 32 tracker slots, whose enables must settle a clock-gate setup time ahead of the edge. The accept path into ``u_rx/buffered`` comes next at +27.1 ps.
- The SRAM reads have about 700 ps to spare, because the macro's typical view gives 196 ps from ``rclk`` to data and the bank mux is one gate.
- The accumulate stages bind at +73.8 ps on the read of the window's accumulate register into the lane's first stage.
- The crossings are bounded by ``set_max_delay`` of one receiving period and have more than 900 ps.
- Hold sits near the ECO's 15 ps margin everywhere. The closest paths are scan shifts between retire entries and the ports, whose budgets count from the mean clock arrival. A hold buffer on ``rx_data_valid`` (``u_rx/hold2485``, 29.8 ps) also lies on the worst setup path, so the port's hold and setup pull against each other.

The worst setup path at SS:

.. code-block:: text

    600.0  901.7 ^ input external delay
      1.2  902.9 ^ rx_data_valid (in)
     23.7  926.6 ^ input1727/Y (BUFx2_ASAP7_75t_L)
     29.8  956.4 ^ u_rx/hold2485/Y (BUFx2_ASAP7_75t_L)
     15.6  972.0 v u_rx/_1359_/Y (INVx1_ASAP7_75t_L)
     46.6 1018.6 v u_rx/_1360_/Y (OR3x1_ASAP7_75t_L)
     17.5 1036.1 ^ u_rx/_1361_/Y (INVx2_ASAP7_75t_L)
     33.1 1069.1 ^ u_rx/_2601_/Y (AND2x4_ASAP7_75t_L)
     84.6 1153.8 ^ u_tracker/_3538_/Y (AND4x1_ASAP7_75t_L)
     45.5 1199.3 ^ u_tracker/_3561_/Y (AO221x1_ASAP7_75t_L)
      0.0 1199.4 ^ u_tracker/gen_slot[22].u_entry_gate/u_icg/ENA (ICGx4_ASAP7_75t_L)
          1199.4   data arrival time
      0.1 1296.0 ^ u_tracker/gen_slot[22].u_entry_gate/u_icg/CLK (ICGx4_ASAP7_75t_L)
    -30.0 1266.0   clock uncertainty
    -49.9 1216.0   library setup time
          1216.0   data required time
            16.7   slack (MET)

Closure build and its sign-off
------------------------------

The closure build was rebuilt in place from synthesis with the changes above and signed off with ``signoff run signoff/cre.toml -j 8``. The first sign-off ended SIGNOFF FAIL with four checks failing:

.. list-table::
   :header-rows: 1

   * - Check
     - Failure
     - Fix
   * - crossings
     - ``unlisted/shift``: 63 paths from the register-port inputs to the fabric registers, searched in shift now that ``scan_en`` is free there
     - the register-port inputs join the static shift crossing of the receive and retire inputs
   * - electrical
     - two pins of a 94-load net driven by a BUFx10 at 320 to 334 ps of slew, at SS and FF in both modes
     - the ECO upsizes the drivers of pins within 10% of 320 ps on the extracted wires and splits the loads of a buffer with no larger cell
   * - routing
     - 8 M5 spacing markers, each an ECO net 0.024 um from a wide trunk or H-tree wire, where the LEF asks 0.072 um
     - the ECO reroutes the wide nets with the changed ones
   * - faults
     - ``slow_clock_twig``: the clock report printed "clock-path slew" in its pass line too
     - the pass line was reworded, and the fault weakens a tap inverter, since a weak twig inverter stayed within the limit

The ECO then upsized 13 drivers and split one net in five rounds, and routed 153 changed cells and the wide nets with 0 markers. The second sign-off of the build (commit 949b5bd) ended SIGNOFF PASS with 31 checks passing, among them rebuilt (3 of 3), goals (3 of 3, ``die_area_um2`` 15,607 against 15,700) and faults (11 of 11), and the seven own checks passed. Setup is +16.7 ps at SS and hold +14.5 ps at FF. The release run repeats this build from a clean checkout (run record Release 1.0).
