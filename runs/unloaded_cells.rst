Unloaded cells
==============

The specification's requirement that every cell serves the function was checked on the first sign-off build's final database by counting, for each standard cell with an output, the loads on its output nets. The count is now ``scripts/check_loads.py``, one of the project's own checks in ``make signoff``. On that database it ends as follows.

.. code-block:: text

   by unit: gen_lane\[0\].u_accum 1, ... gen_lane\[7\].u_accum 1, u_rx 11
   check_loads: FAIL, 19 of 43865 cells drive nothing

The 19 cells had three causes:

* The accumulate lanes' ``out_valid`` register drove an open port, because the window carries its own valid beside the bank and address. Its flop stayed in the scan chain, and the inverter from its QN output drove nothing (8 cells). The lane no longer has a valid output, and the lane unit test delays its own valid by the lane's three stages.
* The receive port's ``front_verdict`` and ``second_verdict`` nets carried a keep attribute, but synthesis built the pending verdict from the entries directly, so the ten gates that drove the kept nets had no load. The attribute is removed. The ready candidates keep theirs, because their nets are read.
* ``data_ready_port_q`` was kept as a net. Its flop maps to DFFHQN, whose QN output feeds the port logic directly, so the kept true-polarity net held an inverter with no load. The synthesis script now releases a kept register's output nets after the register cells themselves are marked, and the register copies stay separate.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Unloaded cells
     - Cells (synthesis)
   * - first sign-off build (RTL of commit 952c9d5)
     - 19
     - 37,367
   * - commit 11fee22, synthesis
     - 0
     - 37,494

The synthesized cell count rose by 127, because ABC maps the receive port and the accumulate lanes differently once the kept nets are gone (``u_rx`` 1,523 to 1,565 cells, each accumulate lane 2,020 to 2,031). On the final database of the second clean sign-off run (commit 0f76525, run record Clean sign-off), ``check_loads`` passes with 0 of 44,679 cells unloaded.
