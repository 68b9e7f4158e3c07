Timing models against flat timing
=================================

The block's Liberty models, ``cre_top_ss.lib`` and ``cre_top_ff.lib``, are written by OpenSTA's ``write_timing_model`` in one OpenROAD session per corner, from the final database, its extracted parasitics and the functional constraints with no driving cell on ``clk`` and ``hclk``. ``flow/scripts/views_compare.tcl`` then reads the same database, SPEF and constraints in a session of its own at that corner and places 68 values of the model beside flat timing: setup and hold of eight inputs (``rx_hdr_valid``, ``rx_data_valid``, ``rx_data[0]``, ``tx_ready``, ``ahb_hsel``, ``ahb_hwdata[0]``, ``scan_in[0]``, ``scan_in[7]``), the clock-to-output delay of seven outputs (``rx_hdr_ready``, ``rx_data_ready``, ``tx_valid``, ``tx_data[0]``, ``ahb_hrdata[0]``, ``scan_out[0]``, ``scan_out[7]``), and the insertion delay of both clocks, each for a rise and a fall. Every figure is counted from the clock edge at the clock port, as the model counts it. The flat figure is timed once with the constraints' 5% derates and once with the derates removed (nominal). The table goes to ``build/cre/views/compare_ss.rpt`` and ``compare_ff.rpt``, and the script stops with an error when an arc that it looks for is missing from the model. With the ``tx_ready`` setup arc deleted from a copy of the SS model, it ended with ``lacks 2 of the 68 arc values compared`` and exit status 1.

The figures below come from ``make views`` on the closure build of commit 949b5bd, the build of release 1.0. While the script was written, an OpenROAD session on the signed-off database of commit 7c7ea87 and SPEF, with the functional constraints as sign-off reads them, reproduces the sign-off slack of all seven compared outputs at SS to the picosecond (``tx_valid`` 247.119 ps setup and 130.557 ps hold, ``rx_hdr_ready`` 135.516 and 123.467), so the flat figures are sign-off's own timing except for the clock drivers.

Results
-------

The differences are model minus flat, in ps, over the rows of each group. A negative difference on a setup, hold or maximum row means that the model asks less of the chip than flat timing does.

.. list-table::
   :header-rows: 1

   * - Arcs
     - SS, against flat
     - SS, against nominal
     - FF, against flat
     - FF, against nominal
   * - setup, inputs on ``clk``
     - -27.7 to -15.1
     - 0.0
     - -16.8 to -9.9
     - 0.0
   * - hold, inputs on ``clk``
     - -22.9 to -20.9
     - 0.0
     - -14.6 to -13.9
     - 0.0
   * - setup and hold, inputs on ``hclk``
     - -10.9 to -7.7
     - 0.0
     - -6.2 to -5.3
     - 0.0
   * - clock to output, maximum
     - -31.9 to -14.7
     - -1.2 to -0.2
     - -19.9 to -8.9
     - -0.9 to -0.2
   * - clock to output, minimum
     - +28.5 to +303.6
     - +14.3 to +291.1
     - +17.1 to +171.2
     - +8.9 to +159.5
   * - ``clk`` insertion, minimum and maximum
     - +10.2 and -14.5
     - 0.0
     - +7.5 and -10.4
     - 0.0
   * - ``hclk`` insertion, minimum and maximum
     - +3.0 and -4.7
     - 0.0
     - +2.0 and -3.0
     - 0.0

Some rows of the SS table:

.. code-block:: text

   Arc                                  Edge     Model      Flat     Diff   Nominal     Diff
   tx_ready setup                       fall    244.93    269.44   -24.52    244.93    -0.00
   tx_ready hold                        rise    100.75    122.35   -21.60    100.75    -0.00
   tx_valid clock to output max         fall    633.19    665.06   -31.88    633.39    -0.21
   tx_valid clock to output min         fall    633.19    348.02  +285.16    366.34  +266.84
   tx_data[0] clock to output max       rise    388.26    408.89   -20.63    389.42    -1.16
   clk insertion max                    rise    278.66    292.60   -13.93    278.66    +0.00

Causes
------

The model holds nominal delays. ``write_timing_model`` leaves out the constraints' derates, so every value equals the nominal flat figure (to 0.01 ps on the inputs and the insertion delay), and the gap to flat timing is the 5% derate on the data path and the clock path together. On the signed-off database of commit 7c7ea87, a chip-level ``-cell_delay`` derate scaled the model's clock-to-output arcs, which then came within about 2 ps of flat timing (``tx_data[0]`` in a one-instance netlist in ``sta``: 393.82 ps against 395.04 ps flat). The setup and hold values are check arcs, which OpenSTA derates only as a whole by ``-cell_check``, and for hold by the early factor. With both derates at 5% in that netlist, the ``tx_ready`` setup grew from 279.5 to 293.5 ps against 304.7 flat, and its hold shrank from 86.4 to 82.1 ps against 107.6 flat. Allow the differences above as margin at the block's inputs, or time those paths on the flat netlist.

Each output carries one arc, from the latest path. OpenSTA uses it for minimum delays too, so a hold check at the chip against a block output sees data that changes later than it does. The model lies above the flat minimum by up to 303.6 ps at SS (``ahb_hrdata[0]``), and by 65 to 70 ps on ``tx_data[0]`` and ``scan_out[0]``. Time hold at the block's outputs on the flat netlist and SPEF, which the views include.

The insertion delay that the models carry has no clock driver. Sign-off drives ``clk`` from a BUFx4, which on the database of commit 7c7ea87 moved the flat SS insertion from 187.96 to 203.93 ps (earliest) and from 280.66 to 301.52 ps (latest), and ``hclk`` from 94.13 to 122.32 ps (latest). The chip's own tree replaces that stage.

Output load
-----------

The released models were written with the functional 4 fF on every output. The writer takes the delay at that load and then adds the load of each table entry on top, so 4 fF was counted twice, as the first row below shows. ``flow/scripts/views.tcl`` now writes the models with unloaded outputs. The comparison reads each table at 4 fF plus the model pin's own capacitance, which is how OpenSTA loads it (a one-instance netlist in ``sta`` gave 375.07 ps for ``tx_data[0]``, equal to the table figure).

.. list-table::
   :header-rows: 1

   * - Models
     - SS maximum, against nominal
     - FF maximum, against nominal
   * - released, 4 fF in the constraints
     - +8.6 to +12.2 ps
     - +4.5 to +5.5 ps
   * - unloaded outputs
     - -1.2 to -0.2 ps
     - -0.9 to -0.2 ps

The remaining 1.2 ps is on ``tx_data[0]``, whose port net carries 2.8 fF, which the model holds as a lumped pin capacitance.

Committed views
---------------

The abstract and both models carry a first line that says they are generated by ``make views``: a ``#`` comment in the LEF and a ``/* */`` comment in the Liberty. Neither writer puts a date or a tool version into its file. Two SS sessions with four threads, one with two, gave byte-identical models, as did two runs of the FF session and of the abstract and netlist. The SPEF does carry a ``*DATE`` line, but it is not committed. In a scratch copy of the project with the views in views/, ``signoff run signoff/cre.toml --only rebuilt`` passed all three files. It failed when the committed ``tx_ready`` setup value was raised by 5% (``1 entries differ ... (241.76657 against 230.25388)``), when one LEF pin edge was moved by 0.06 um, and when the FF model was missing from the build. A change of 0.5% passed, as the 1% tolerance allows.

Not checked
-----------

Only the functional mode is modelled, and only the listed arcs are compared. No other port, no shift-mode arc and no output slew table was compared. The behaviour at the chip rests on the one-instance netlist above, not on a chip netlist. The committed views/ are those of the closure build of commit 949b5bd.

Order, constraints and early models
-----------------------------------

Three faults of the release 1.0 views were fixed after the release. The figures below come from ``make views BUILD=build/hv THREADS=4`` on the release 1.0 database in build/cre/final, run with ``-o build/hv/final/cre_top.odb`` so that make took the database as built. The runs named "release" use the release's own views of build/cre/views on the same database and parasitics.

Order of the models
~~~~~~~~~~~~~~~~~~~

A rebuilt SS model listed the two ``scan_en`` timing groups (``related_pin`` ``hclk`` and ``clk``) in the other order, so sign-off's rebuilt check failed on it. ``write_timing_model`` does not fix that order: on the release database the SS session with four threads wrote ``clk`` first, where the release, written with eight, has ``hclk`` first (``build/hv/views/cre_top_ss.lib build/cre/views/cre_top_ss.lib differ: byte 10557, line 385``). The equal runs recorded above were therefore a matter of chance.

Each model and the abstract now pass through flow/scripts/views_order.py, named in the first line of each file. It sorts the pins and buses by name, the timing groups of each pin by related pin, timing type, sense and condition, and the pins and shapes of the abstract by name, layer and position, keeping every line as written. The release SS model and the four-thread one were equal after it. A second run of the model and abstract sessions with two threads (BUILD=build/hv/t2) gave files equal to those of the four-thread run:

.. code-block:: text

   $ for f in cre_top.lef cre_top_ss.lib cre_top_ss_early.lib cre_top_ff.lib cre_top_ff_early.lib; do
       cmp build/hv/views/$f build/hv/t2/views/$f && echo "identical $f"; done
   identical cre_top.lef
   identical cre_top_ss.lib
   identical cre_top_ss_early.lib
   identical cre_top_ff.lib
   identical cre_top_ff_early.lib

The release's own SS and FF models and abstract, written with eight threads, were also equal to these once given the same first line and ordered.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The handed-over constraints were copies of constraints/cre_func.sdc and cre_shift.sdc, which source /opt/signoff/sdc.tcl for ``at_mean_arrival``. flow/scripts/views_sdc.tcl now reads each mode's constraints at each corner as sign-off does and writes cre_top_MODE_CORNER.sdc with the chosen register clock pin as the ``-reference_pin`` of every port delay. The pins are the ones that sign-off's constraints of the release run show (``u_retire/gen_entry[5].data[63]$_DFF_P_/CLK`` and ``u_cdc/snapshot_window_drops[2]$_SDFF_PP0_/CLK`` at SS, ``gen_lane[3].u_scale/out_product[27]$_SDFF_PP1_/CLK`` and ``u_cdc/snapshot_window_drops[25]$_SDFF_PP0_/CLK`` at FF), in both modes. One file per mode is not enough, because the functional constraints resolved at SS and read at FF moved the slack of the sampled ports by up to 1.13 ps.

tests/handoff/run.sh times 19 ports of the four interfaces in both modes at SS and FF, first with the project's constraints on the final database, then with the written constraints on cre_top.v and the SPEF under ``unshare --mount`` with an empty folder over /opt/signoff, where any ``source`` outside the views fails. It passed with ``152 passed, 0 failed``: every setup and hold slack was equal to 0.1 ps, and in fact to the last digit (``rx_data_valid`` +16.672 ps setup in func at SS, ``scan_en`` +2364.878 ps setup in shift at SS and +56.375 ps hold at FF, the figures of the release's sign-off). With the line ``source /opt/signoff/sdc.tcl`` put back into a copy of the func SS file it stopped at once:

.. code-block:: text

   FAIL: build/hv/bad_source/cre_top_func_ss.sdc sources /opt/signoff/sdc.tcl, which is not among the views
   FAIL: build/hv/bad_source/cre_top_func_ss.sdc did not time with the views alone

Early models
~~~~~~~~~~~~

The writer gives each output one arc, from its latest path, which the timer also takes as the minimum. flow/scripts/views_early.tcl now times every output flat without derates at the seven loads of the table, reading the SPEF again after each load change because OpenSTA otherwise keeps the port nets reduced at the first load (with 1.44 fF set after a first update, ``tx_data[0]`` stayed at 377.72 ps and read 382.01 ps once the SPEF was read again). flow/scripts/views_early.py writes the earliest arrivals and their slews into a copy of the late model, cre_top_CORNER_early.lib. In a chip of one instance, OpenSTA took the minimum from the library read with ``-min`` (``tx_valid`` 363.93 ps, the early table at 4.14 fF, against 633.19 ps late).

flow/scripts/views_compare.tcl now compares all 1,572 interface arcs of each corner with nominal flat timing and stops above 3 ps of optimism. With the release models it stopped (``344 of 1572 arcs are optimistic by more than 3.0 ps``). flow/scripts/views_derate.tcl times both models as one instance with ±5% on its cell delays and clock uncertainty margins at its clock pins (28 and 25 ps setup and hold on ``clk``, 13 and 16 ps on ``hclk`` at SS, 18, 18, 9 and 10 ps at FF), against flat timing with the sign-off derates. With the release models it stopped on the same 344 arcs, at up to 304.9 ps on ``ahb_hrdata[4]``.

.. list-table:: Worst optimism of the models, ps (positive where the model asks less of the chip)
   :header-rows: 1

   * - Arcs
     - Release, SS
     - Release, FF
     - Now, SS
     - Now, FF
   * - clock to output, minimum, against nominal flat
     - +321.0 (``ahb_hrdata[4]``)
     - +183.2 (``ahb_hrdata[4]``)
     - -0.00
     - -0.00
   * - clock to output, maximum, against nominal flat
     - +1.21
     - +1.06
     - +1.21 (``tx_data[40]``)
     - +1.06 (``tx_data[35]``)
   * - input setup and hold, against nominal flat
     - +0.00
     - +0.00
     - +0.00
     - +0.00
   * - clock to output with derates, against flat with the sign-off derates
     - +304.9
     - not run
     - +1.27
     - +1.11
   * - input checks with margins, against flat with the sign-off derates
     - not run
     - not run
     - -0.12
     - -0.04

Some lines of compare_ss.rpt:

.. code-block:: text

   Port                   Clock Arc    Edge     Model   Nominal  Optimism   Derated
   tx_valid               clk   max    rise    624.08    624.30     +0.21    655.51
   tx_valid               clk   max    fall    633.19    633.39     +0.21    665.06
   tx_valid               clk   min    rise    363.93    363.93     -0.01    345.74
   tx_valid               clk   min    fall    366.33    366.34     -0.01    348.02
   ahb_hrdata[4]          hclk  min    rise    243.46    243.47     -0.01    231.29
   ahb_hrdata[4]          hclk  min    fall    241.38    241.39     -0.02    229.32
   rx_data[0]             clk   setup  rise    -16.21    -16.21     +0.00      3.90
   rx_data[0]             clk   setup  fall     -3.81     -3.81     +0.00     17.20
   tx_data[40]            clk   max    rise    388.31    389.52     +1.21    409.00

Not checked
~~~~~~~~~~~

The derates were checked on a chip of one instance with ideal ports, not on a chip netlist. The output tables carry no clock slew index, and both models are written with no driver on the clock ports. The reset inputs are not compared. The check of the hand-off constraints covers 19 ports, not every port. The new view files are not yet under views/.
