Protocol models
===============

The ordering rules of the reorder window and the accumulate pipeline are checked with two Murphi models before the tracker, window and retire RTL is written. The message model follows rows, headers and configuration words as whole messages and checks the slot rules, the sender's rules and in-order retire. The pipeline model steps the receive port, lanes, banks and retire sequencer one ``clk`` edge at a time and checks the read-port arbitration, the read-to-write distance and the retire timing. Both are checked with Rumur, an explicit-state checker that reads Murphi.

Running the models
------------------

You run both models with ``make model``, which calls ``murphi/run.sh``. The script needs ``rumur`` (Debian package ``rumur``) and a C compiler. For each model it clears its own folder under ``build/murphi`` (or the folder given as the first argument), generates the verifier, compiles it with ``cc -O2 -mcx16`` and runs it, printing the state count every 20 seconds. It ends with one line per model:

.. code-block:: text

   messages: PASS, 520419 states, 4 s
   pipeline: PASS, 6181274 states, 147 s

``MURPHI_THREADS`` sets the verifier's thread count (default 2) and ``MURPHI_TIMEOUT`` its time limit in seconds (default 300). The script exits non-zero when a tool is missing, a verifier cannot be generated or compiled, a property fails, a cover point is never reached, the verifier runs out of time, or its summary cannot be read. The full log of each run, with the error trace if there is one, is left in the model's folder.

Both models store every state with the head at token 0. When the head advances, every token moves down by one and the slots rotate with their banks, which merges states that differ only by a rotation. Error traces therefore print tokens relative to the head at each step.

Message model
-------------

The message model (``murphi/messages.m``) contains the two-entry header buffer, the tracker entries, the head pointer, a one-row write stage, the link layer, the retire consumer and the configuration crossing. A row is three events: its first beat, where the slot rules are applied, its last beat, and the write of its sums. The next row can start before the previous one is written, and its last beat waits for that write, as in the pipeline.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Window
     - 32 slots
     - 2 slots
   * - Token space, d regions
     - 2^24: window 0 to 31, ahead 32 to 63, beyond 64 to 2^23 - 1, stale above
     - 16: window 0 to 1, ahead 2 to 3, beyond 4 to 7, stale 8 to 15
   * - Top-k
     - 1 to 15
     - 1 to 3
   * - Header buffer
     - 2 entries
     - 2 entries

The link layer sends rows for the two oldest tokens it has not finished, in any interleaving, so every row of token t comes before any row of token t+2. Each row carries any top-k from 1 to 3, so a token can get top-k mismatches in both directions and rows for a full slot, up to three rows in all. The link layer can also send a row seven tokens ahead of the head at any time, which reaches the accept decision beyond the window. The start is modelled from the end of a core reset. The crossing may still hold a word from before the reset with its request high, software writes START and then sets ENABLE, and the core captures words on the rising request with its acknowledge reset high. After the head loads, ENABLE is toggled directly.

The model leaves out the two-cycle latency of the accept decision, the read-port arbitration and the retire sequencer (a complete head token retires in one step). It also leaves out the default top-k register (rows carry their top-k directly), error flags and counters, a core reset in mid-traffic and the crossing once the head has loaded.

Pipeline model
--------------

The pipeline model (``murphi/pipeline.m``) contains every register of the accept and accumulate path as planned: the header buffer, beat counter, latched row action, data ready register and the verdict latched with it, the tracker entries and head, the input register, stages 1 to 5 and the write register as a shift of beat attributes, the bank read ports with the retire/accumulate address mux, the retire sequencer, the reservation pipeline (R-3, R-2 and the retire address register at R-1), the macro output, the retire read register and the output FIFO count. Each rule firing is one ``clk`` edge, and the link layer's header valid, data valid and ``tx_ready`` are chosen freely within the port rules. A bank word holds the number of rows added into it, and a freed slot's words become undefined.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Window
     - 32 slots, two banks
     - 4 slots, two banks (bank = slot[0])
   * - Token space
     - 2^24
     - 16 (window 0 to 3, ahead 4 to 7, dropped 8 to 15)
   * - Top-k
     - 1 to 15
     - 1 to 2
   * - Beats, FIFO, reservation lead, write register
     - 8, 16, 3 edges, edge 6
     - as designed

Four slots is the smallest window in which the reservation lead matters. With two slots each bank holds only the head's slot, no row can read that bank while the head retires, and the model passed even with the reservation cut to R-2.

The model is cut in four ways to finish in under five minutes:

* The link layer sends tokens in order, each token's rows back to back. Interleaving is checked by the message model. With two tokens open at a time the pipeline model passed 23 million states in ten minutes without finishing.
* Once a row's first beat has been transferred, the link layer offers the remaining beats without a gap. Gaps inside a row come only from the data ready. The header and the first beat can be held back for any number of cycles, and the retire consumer stalls freely, so a retire can start at every offset within a row.
* At most one row for a full slot is sent in a run. Out-of-window rows are not sent.
* ENABLE stays set, and no reset is modelled.

A dropped beat enters the input register as a bubble, because it neither reads nor writes, and the row's kind is kept only in the input register, because later stages behave alike for first and later rows.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - Slot ownership: a valid slot holds the token that its window position maps to
     - invariant
     - invariant
   * - Counts: written rows at most accepted rows, at most top-k
     - invariant
     - invariant
   * - A legal row is never dropped, and a row for a full slot or beyond the window is never accepted
     - at the first beat
     - at the first beat
   * - Each accepted row is added once, into its own token's sums, and no row of another token
     - at the write: the slot's words belong to the row's token and hold exactly the earlier rows
     - at each accumulate read: the word holds every earlier row of the token
   * - A token retires only with every accepted row written
     - at retire: the sums hold every accepted row
     - at each retire read: the word holds top-k rows
   * - A freed slot is never written by its old token
     - at the write
     - at the bank write and at the written-count update
   * - Tokens retire in order, each once
     - the retire consumer checks the token of the sums
     - retire reads only the head slot
   * - An accumulate read and a retire read never meet on one bank at one edge
     -
     - at each edge
   * - No stall after accept: no bank conflict, and the FIFO never overflows
     -
     - at each edge
   * - The head loads START only from a word with ENABLE = 1 received after the reset
     - when the head loads
     -
   * - No deadlock: from every reachable state a retire can still happen
     - liveness, head token complete
     - liveness, retire in progress or a beat in the FIFO

In the pipeline model the liveness property includes a beat in the FIFO, because that is the same property (the FIFO fills only through a retire) and it is proved in seconds instead of minutes. Each model also has cover points for the corner cases listed under Testbench cases, and a run fails if one is never reached.

Decisions
---------

The rules left the following points open. The models use the choices below, and the RTL must follow them.

* The first beat of a row applies the verdict that loaded the data ready register, computed from the registers of two edges earlier. It is not recomputed at the first beat, because the head can advance in between and move a row from beyond the window into the just-ahead range after its beat was taken. The drop flag of such a row therefore follows the head and tracker of two edges before its first beat (a row of a token whose slot is freed in that time is flagged as SLOT_FULL).
* The slot's new top-k is the larger of the row's top-k and the accepted count including the row, applied to every added row. For a row with a matching top-k this leaves the top-k unchanged.
* With mismatched top-k values, a token completes only if its link layer sends at least as many rows as the top-k of its last accepted row. A raised top-k on the last row holds the head until another row of that token arrives.
* The retire sequencer starts a token only when its reservation pipeline is empty and the head has advanced, so the first reservation of a token comes four edges after the last reservation of the previous one, and tokens retire at most one per 11 cycles.
* The FIFO room test counts the macro output and the retire read register as in flight, and the FIFO is written one edge after the retire read register.
* The header ready depends on the buffer count register, so no header is taken on the edge at which a full buffer pops its current row.
* The core captures a configuration word on a rising request only. A captured word with ENABLE = 0 updates ENABLE and leaves the head unloaded.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time, 2 threads
     - Result
   * - Message
     - 520,419
     - 1,975,371
     - 4 s
     - pass
   * - Pipeline
     - 6,181,274
     - 35,427,706
     - 142 to 160 s
     - pass
   * - Pipeline, write register at edge 7 (distance 7)
     - 7,554,608
     - 43,047,011
     - 185 s
     - pass

No counterexample was found on the designed rules. The pipeline model also passes with the write register at edge 7, which confirms that one stage can be added for timing.

Each property was shown to fail once on a changed copy of a model. The changed copies are not kept.

.. list-table::
   :header-rows: 1

   * - Change
     - Model
     - Failure
     - Trace
   * - Retire read reserved at R-2
     - pipeline
     - accumulate and retire reads meet on one bank
     - 69 edges. Token 0 is complete, and the second row of token 2 (same bank) is admitted by a ready computed before the reservation. Its first beat reads bank 0 at the edge of the retire read of word 0.
   * - Retire without the valid bit
     - pipeline, message
     - empty head slot retires
     - First edge after start. The empty head slot has written count equal to top-k and starts a retire. In the message model the retired words belong to no token.
   * - Write register at edge 8 (distance 8)
     - pipeline
     - accumulate read misses an earlier row
     - 21 edges. Two rows of one token back to back. The second row reads word 0 at the edge at which the first row writes it and gets the old word.
   * - FIFO room without the reads in flight
     - pipeline
     - output FIFO overflows
     - 64 edges. The consumer stalls, and a token starts with 8 beats in the FIFO while the previous token's last two reads are still in flight. The FIFO overflows on that token's last beat.
   * - Ready always from the current row's verdict
     - pipeline
     - first beat without a verdict
     - 12 edges. After a row's last beat, the next row's first beat is taken without its own accept decision.
   * - Top-k set to the row's top-k
     - message
     - slot counts
     - 8 steps. Token 0 with top-k 2, then a row with top-k 1. Accepted count 2 exceeds top-k 1.
   * - Top-k from the accepted count without this row
     - message
     - slot counts. With that invariant removed: token retired before every accepted row was written
     - 20 steps. Top-k 2, then a row with top-k 1 sets top-k to 1. The first row's write makes written equal top-k, and the token retires while the second row is still in the write stage.
   * - Full-slot drop after the top-k update
     - message
     - contribution lost or counted twice
     - Token with top-k 1 is full, a second row with top-k 1 is dropped, and a third row with top-k 2 is added.
   * - Head loaded from any captured word
     - message
     - head loaded from a word without the start token
     - 3 steps. A word with ENABLE = 0 and the old START is captured.
   * - Acknowledge reset low
     - message
     - head loaded from a word without the start token
     - 1 step. The word requested before the reset is captured.
   * - Link layer stops a token below its last top-k
     - message
     - liveness
     - Token 1 gets top-k 2, then a row with top-k 3, and no third row. The head never completes.
   * - Link layer opens three tokens at a time
     - message
     - legal row dropped
     - 20 steps. A row of token t+2 is sent before token t is finished and reaches the decision beyond the window.

Testbench cases
---------------

Since no counterexample was found on the designed rules, these cases come from the cover points and the decisions above. Each should be a directed testbench case. All but the row with d = 64, which follows from the first decision, are reached in the models.

* The second row of token t+2 offered while token t retires from the same bank, at every offset of the first retire read (reservation holds off a first beat and a row in progress).
* Two rows of one token back to back, with the second row's first beat on the edge after the first row's last beat.
* A retire reserved on the edge at which the last beat of the token's last row is written.
* A row for a full slot while the token waits to retire, and the same row after the head has passed the token (SLOT_FULL, then STALE).
* A row with d = 64 whose first beat is taken on the edge after the head advances (dropped and counted as beyond the window).
* Top-k lowered to the rows already accepted while an earlier row is still being written, top-k raised by a later row, and a raised top-k on a full slot (dropped).
* The output FIFO full with ``tx_ready`` low while the next token is complete.
* A configuration word requested before the core reset ends, and a word with ENABLE = 0 before the START write, neither of which may load the head.
* ENABLE cleared while a row is in progress.
