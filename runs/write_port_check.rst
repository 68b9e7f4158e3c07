Window write-port check
=======================

The one mutant that survives the testbench holds bank 0 macro 0's write enable at 1 (``rtl/cre_sram_128x64.sv`` line 14, pin ``wen_in`` of ``u_window.gen_bank[0].gen_macro[0].u_sram.u_macro``). A bank's write register loads only on a write, so the stuck enable rewrites the last written word with the data that it already holds. After a core reset the stuck enable can also write a word whose write was cut off, but every slot's first row writes its eight words before any row reads them (Cantaloupe-CRE interface, section Receive port). No port can see the mutant, and the testbench judges only the ports.

Own test at the write ports
---------------------------

You run the check with:

.. code-block:: text

   bash tests/write_ports/run.sh

The script builds ``tb/cre_tb.sv`` as committed with the RTL, the models in sim/ and ``tests/write_ports/write_port_check.sv``, with Verilator (``--binary --timing``, 4 build jobs, one simulation thread). It takes the sources and the bench's twelve runs from the sign-off configuration and its design description, adds ``+period_ns`` as sign-off does, and builds into build/write_ports. The build took 31 to 50 s on this machine and the twelve runs about 3 s.

The checker file binds a probe into every ``fakeregfile_128x64``, which reports each write with its address, and a checker into ``cre_top``, which sees only the top-level ports. The probe takes its bank and macro from the ``gen_bank[b].gen_macro[m]`` part of its instance path. The checker works out the owed writes from the ports and the documents alone:

* Headers and beats pair up in order, the n-th header with beats 8n to 8n+7 (Cantaloupe-CRE interface, section Receive port).
* A row writes when d is below 64 and the slot rules accept it. The head is taken as START_TOKEN plus the tokens seen at the retire port since the core reset. That head is never ahead of the block's own and lags it by at most the output FIFO and the retire in flight, so an accepted row, whose d is below 32 at its first beat, stays below 64.
* A row with top-k 0 takes the DEFAULT_TOPK of a CTRL value with ENABLE set, because no row starts under a word with ENABLE clear. A CTRL write counts from 24 ``hclk`` cycles plus 2 ``clk`` cycles after it completes, and a fabric reset from 28 ``hclk`` cycles plus 2 ``clk`` cycles after the last ``hclk`` edge with ``hresetn`` low (Cantaloupe-CRE interface, sections Registers, Start and enable, and Resets). A row with top-k 0 that could meet two such values fails the check.
* Each beat of a writing row owes one write to each of the four macros of bank t[0], at word {t[4:1], beat}, on the seventh ``clk`` edge after its transfer (Cantaloupe-CRE specification, sections Pipeline and Memory).
* Owed writes due from the second ``clk`` edge after ``rst_n`` falls on are lost, since the core is in reset from that edge.

A run fails on a write that no accepted beat owes, on a write to another word than the owed one, on an owed write that does not come at its edge, and on writes still owed at the end. It also fails when a macro has no probe or more than one, when the check is never armed (in the first core reset of the run), and when a macro has no checked write. The script passes only when every run ends with BENCH PASS and the checker's summary shows no error.

Results
-------

.. code-block:: text

   write_ports: test=smoke                   PASS  192 writes checked, bank 0 macros 16 16 16 16, bank 1 macros 32 32 32 32, 6 rows accepted, 0 dropped, 0 writes lost in core resets, 0 errors
   write_ports: test=errors                  PASS  12864 writes checked, bank 0 macros 1672 1672 1672 1672, bank 1 macros 1544 1544 1544 1544, 402 rows accepted, 67 dropped, 0 writes lost in core resets, 0 errors
   write_ports: test=reset_core,seed=3       PASS  41872 writes checked, bank 0 macros 6172 6172 6172 6172, bank 1 macros 4296 4296 4296 4296, 1331 rows accepted, 0 dropped, 308 writes lost in core resets, 0 errors
   write_ports: PASS, 12 runs, 231508 writes checked, every one owed by an accepted beat

The twelve runs made between 192 (``smoke``) and 72,320 (``random``) writes, each of them owed. The core resets of ``reset_both`` and ``reset_core`` lost 88 and 308 owed writes.

Shown failing
-------------

``tests/faults/wen_stuck_bank0_macro0.patch`` ties the write enable of bank 0 macro 0 to 1 in ``rtl/cre_window.sv``. In a copy of the checkout with the patch applied, ``tb/run.sh`` passes all twelve runs, and the own test fails all twelve:

.. code-block:: text

   write_ports: test=smoke                   FAIL  237 checker errors
       write_ports: ERROR clk edge 4: bank 0 macro 0 wrote word 00, which no accepted beat owes
   write_ports: FAIL, 12 of 12 runs failed

With the enable of bank 1 macro 2 tied to 0 instead, the bench fails on the retired sums and the checker reports the first missed write:

.. code-block:: text

   write_ports: ERROR clk edge 78: bank 1 macro 2 did not write word 00 at clk edge 78 for beat 0 of row 1

Sign-off's fault check, run in that copy with only this fault entry (command ``bash tests/write_ports/run.sh``, ``says = "write_ports: FAIL"``), passed: the command exited with 1 and printed ``write_ports: FAIL``.

A first version of the reference took DEFAULT_TOPK at the write and counted the fabric reset's CTRL value. It failed ``registers`` and ``reset_fabric``, which send rows with top-k 0 just after a CTRL write has crossed and while the fabric reset's value (ENABLE clear) is crossing. Those rows are decided as given above.

Sign-off mutant run
-------------------

The check stays out of ``tb/cre_tb.sv``. It was tried there first, in a copy of the checkout, where it caught the mutant (30 of 30), but sign-off's design check then failed:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 5 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/cre_tb.sv:2230 bind fakeregfile_128x64

Sign-off allows no testbench that reaches inside the design, by a hierarchical name under ``dut`` or by ``bind``, because gate-level simulation and the mutants run the same testbench on flat netlists. The mutant run therefore cannot see the write ports, and mutant 12 stays a survivor there, which the mutant bar allows (96.7% against 85%). The own test catches the same fault at the write ports.

.. list-table::
   :header-rows: 1

   * - Check
     - Testbench as committed
     - Check inside the testbench (copy)
   * - design
     - 14 of 14
     - 13 of 14, ``bench/inside`` fails
   * - mutants, all
     - 96.7% (29 of 30), mutant 12 survives
     - 100% (30 of 30), mutant 12 caught by ``test=smoke``
   * - mutants, control
     - 100% (20 of 20)
     - 100% (20 of 20)

Not run
-------

The own test runs on the RTL only, not on the synthesized or final netlist. It was not run on other seeds than the bench's own, and not with Icarus. The head lag bound and the DEFAULT_TOPK window rest on the interface's figures and were not measured against the block's own head.
