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
