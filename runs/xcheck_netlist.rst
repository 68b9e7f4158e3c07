Four-state reset check on the final netlist
===========================================

The four-state check on the RTL cannot see a reset that synthesis, scan stitching or the ECO on the routed database has lost. ``scripts/xcheck_netlist.sh`` runs the same testbench on the final netlist (``$BUILD/final/cre_top.v``) in Icarus. It is one of the own checks in ``scripts/own_checks.sh``. You can run it alone with::

   BUILD=build/cre bash scripts/xcheck_netlist.sh

What it simulates
-----------------

The standard cells are simulated with the kit's own Verilog models from ``$FLOW_HOME/platforms/asap7/verilog/stdcell``. The kit provides them for the RVT cells only. At run time ``tests/xcheck/cell_models.py`` writes ``build/checks/xcheck_netlist/cells.v`` with the model of every cell type in the netlist, renamed from the ``_R`` suffix to the netlist's ``_L`` or ``_SL`` suffix. It takes the flops and clock gates from the kit's UDP-based SEQ models, not from ORFS's simplified ``dff.v``, and writes empty models for taps, fillers and decaps. The window macros use the project's model ``sim/fakeregfile_128x64.sv``. A cell type that has neither a kit model nor a project model stops the check. The kit models cover both clock gates in the netlist (ICGx4 and ICGx8DC), so the project's ICG model is not used.

The testbench is ``tests/xcheck/xcheck_tb.sv``, run with ``+stitched``. The stimulus is the same as on the RTL:

* ``scan_en`` is held low and ``scan_in`` at 0.
* ``rst_n`` is held low for 32 ``clk`` cycles and ``hresetn`` for 16 ``hclk`` cycles from time 0 (Cantaloupe-CRE interface, Resets).
* After reset, START and CTRL.ENABLE are written over AHB-Lite and four top-1 rows are sent. The run lasts until all 32 beats have retired and 400 core cycles have passed since reset.

No flop is initialized. A flop that has no reset stays unknown until it is written, because a UDP output starts at X. From the third ``hclk`` edge on, every edge of either clock samples ``rx_hdr_ready``, ``rx_data_ready``, ``tx_valid``, ``ahb_hreadyout`` and ``ahb_hresp``. The check fails if any of these bits is unknown, in reset or after it. It also fails if no output starts unknown, if the stream does not complete, or if STATUS does not read RUNNING with a valid snapshot.

``scan_out`` is counted but not judged on the netlist. In the RTL it is tied low (Cantaloupe-CRE interface, Test), so the RTL check judges it with the control outputs. After stitching, each ``scan_out`` bit follows the last flop of its chain, and in the functional mode it carries that flop's data. Chains 1 to 6 end on registers that have no reset, as the table shows. Chain 0 ends on an accumulate-lane stage register that stays unknown until the stream reaches it.

.. list-table:: Last flop of each chain
   :header-rows: 1

   * - Chain
     - Flop
     - Unknown after reset
   * - 0
     - ``gen_lane[1].u_accum/stage1_small[19]``
     - until 119 ns
   * - 1
     - ``u_window/retire_read_data[125]``
     - until 144 ns
   * - 2, 3, 4
     - ``u_retire/gen_entry[8].data[48]``, ``gen_entry[6].data[18]``, ``gen_entry[2].data[98]``
     - to the end of the run
   * - 5
     - ``u_tracker/gen_slot[24].written[3]``
     - to the end of the run
   * - 6
     - ``u_rx/gen_entry[0].gate[15]``
     - until 114 ns
   * - 7
     - ``u_ahb_regs/access_word[4]``
     - never

Result on the signed-off netlist
--------------------------------

The check was run on a copy of the release build's final netlist (44,679 cells, of which 5,884 are scan flops, 212 are clock gates and 8 are macros), with ``BUILD=/tmp/c4build``. The RTL check was run again with the same testbench for comparison.

.. code-block:: text

     78 cell types: 77 kit models, 0 empty physical models, project models sim/fakeregfile_128x64.sv
     time 0: 12 control output bits unknown before the first clock edge
     stream sent at 185081 ps: 4 headers, 32 beats
     retired 32 beats, STATUS 00000003 at 211400 ps
     FIGURE scan_out_unknown 3165 of 5312, not judged
   xcheck_netlist: PASS, no unknown control output bit in 3320 samples over 400 core cycles after reset

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - Final netlist
   * - control output samples
     - 8,632 (``scan_out`` included)
     - 3,320
   * - unknown in reset, after reset
     - 0, 0
     - 0, 0
   * - ``scan_out`` samples unknown
     - judged, 0
     - 3,165 of 5,312, not judged
   * - core cycles after reset
     - 400
     - 400
   * - last beat retired
     - 211,400 ps
     - 211,400 ps
   * - compile and run time
     - under 1 s
     - 5 s and 6 s

Every event that the testbench prints falls at the same time in both runs, so the zero-delay netlist shows no race through its clock tree in this stimulus.

Shown failing
-------------

The fault ``tx_valid_reset`` in ``tests/faults/plant.py`` edits the netlist in a copy of the build. It finds ``u_retire/tx_valid_q``, follows its D input back to the driving gate, and ties to 0 the input of that gate which ``core_reset`` reaches through buffers only. On this netlist that input is B of the AOI21 ``u_retire/_10859_``. The test was run on a relative copy of the build:

.. code-block:: text

   BUILD=build/checks/xcheck_netlist_fault_build python3 tests/faults/plant.py tx_valid_reset
   plant: reset input B of \u_retire/_10859_ (AOI21x1_ASAP7_75t_L), which drives D of \u_retire/tx_valid_q$_SDFFE_PP0P_, tied low in ...
   BUILD=build/checks/xcheck_netlist_fault_build bash scripts/xcheck_netlist.sh
     FAIL tx_valid is x at 37300 ps, in reset
     FAIL tx_valid is x at 145300 ps
     FAIL watchdog at 5000000 ps: 3 headers, 13 beats, 0 retired
   xcheck_netlist: FAIL, 20384 unknown control bits after reset and 2 in reset, of 34955 samples

The unknown ``tx_valid`` spreads to both receive ready signals once the stream starts, and the run stops at the 5 us watchdog after 38 s. The check also fails, with its own FAIL line and exit 1, on these inputs:

* a missing netlist
* a missing kit model folder (``FLOW_HOME`` pointed elsewhere)
* a netlist cell type that has no model
* ``iverilog`` missing from the path

A netlist with a tap, a filler and a decap added passes, with 3 empty physical models.

Limits
------

The run is zero-delay. Icarus ignores the models' specify blocks unless it runs with ``-gspecify``, so no timing check or glitch is simulated, and the X that a setup or hold violation would produce is not modelled. The result does not cover the following:

* Only one reset sequence is run, with both resets low together from time 0. A reset of one domain alone, a reset in mid-traffic and a reset released in each cycle of a crossing are covered on the RTL by the testbench, not here.
* Only the five control outputs are judged. Internal registers may stay unknown as long as no control output shows it, and ``tx_data``, ``ahb_hrdata`` and ``scan_out`` are not judged.
* The kit's RVT models stand in for the LVT and SLVT cells, which have the same function. The macro model is the project's behavioural model, not the kit's.
* Gate-level X pessimism can report an unknown output that the silicon would not have. It was not seen here. Metastability in the reset and crossing synchronizers is not modelled.
* Only the signed-off netlist and one planted fault were run. ``scripts/own_checks.sh`` was not run as a whole with the new check.
