Cantaloupe-CRE interface
========================

Cantaloupe-CRE takes the rows of one 64-element slice of the hidden dimension from the all-to-all receive link, multiplies each row by its gate, adds it into the token's slot of a 32-token reorder window, and sends each token's 64 sums as BF16, in token order, once the token has all of its top-k contributions. This document gives what you see at the ports and registers, fully enough to verify the block from. The arithmetic and the pipeline are in the specification (Cantaloupe-CRE specification).

Ports
-----

All inputs except the two resets are synchronous to the clock named in the table. Each reset pin is asynchronous and is synchronized inside the block.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``rx_hdr_valid``, ``rx_hdr_ready``
     - in, out
     - 1, 1
     - ``clk``
     - header handshake
   * - ``rx_hdr_data``
     - in
     - 48
     - ``clk``
     - row header
   * - ``rx_data_valid``, ``rx_data_ready``
     - in, out
     - 1, 1
     - ``clk``
     - data handshake
   * - ``rx_data``
     - in
     - 128
     - ``clk``
     - one beat of eight BF16 elements
   * - ``tx_valid``, ``tx_ready``
     - out, in
     - 1, 1
     - ``clk``
     - retire handshake
   * - ``tx_data``
     - out
     - 128
     - ``clk``
     - one beat of eight BF16 sums
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_haddr[7:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8, 8
     - see Test
     - scan chains

``clk`` and ``hclk`` may run at any frequency up to their nominal 900 MHz and 500 MHz, for which the block is timed. The function does not depend on the clock frequencies or their ratio, since both crossings are handshakes. Bounds given in ``hclk`` cycles hold at the nominal frequencies. Either clock may stop outside reset, with no high or low phase shorter than at its nominal frequency. While a clock is stopped, its side sends no new word, the other side keeps the last word that it has captured, and the bounds in ``hclk`` cycles do not apply. Both clocks must run during reset (see Resets).

A transfer on a valid/ready port completes on a rising ``clk`` edge at which both valid and ready are high. Once valid is high, the sender must hold valid and the data until the transfer completes. Ready may rise and fall in any cycle.

Receive port
------------

A row is one header transfer and eight data beats. The header and data handshakes are independent, so the header of the next row can be taken while the beats of the current row stream. Rows are paired with headers in order: the n-th header belongs to beats 8n to 8n+7.

.. list-table:: Header ``rx_hdr_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [23:0]
     - token
     - token index, continuing modulo 2^24
   * - [27:24]
     - top-k
     - number of rows the token will receive, 1 to 15; 0 selects the default top-k register
   * - [31:28]
     - spare
     - ignored
   * - [47:32]
     - gate
     - BF16 gate that multiplies every element of the row

Beat b of a row (b = 0 to 7, in transfer order) carries elements 8b to 8b+7 of the slice. Element e of the beat lies in ``rx_data[16e+15:16e]``. Retire beat b carries the sums of the same elements in the same positions of ``tx_data``.

The block keeps a head pointer, the oldest token that has not been retired. For a row of token t, let d = (t - head) mod 2^24.

.. list-table:: Row handling
   :header-rows: 1

   * - d
     - Row
     - Action
   * - 0 to 31
     - in the window
     - accepted into slot t[4:0], subject to the slot rules below
   * - 32 to 63
     - just ahead
     - waits, with ``rx_data_ready`` low, until the head has advanced far enough
   * - 64 to 2^23 - 1
     - beyond the window
     - accepted and dropped, counted in WINDOW_DROPS, sets ERROR.BEYOND
   * - 2^23 and above
     - stale
     - accepted and dropped, counted in WINDOW_DROPS, sets ERROR.STALE

An accepted or dropped row always takes all eight of its beats. A dropped row changes no slot and no sum.

Slot rules, for a row with d from 0 to 31, applied in this order when its first beat is transferred:

1. If the slot is valid and its accepted-row count equals its top-k, the row is dropped and sets ERROR.SLOT_FULL. It changes nothing else.
2. If the slot is not valid, the row is the token's first contribution. The slot becomes valid with top-k set from the header (or the default, for 0), one accepted row and no written row. The products are written unchanged.
3. Otherwise the row is added. If its top-k (the default, for 0) differs from the slot's, it sets ERROR.TOPK_MISMATCH, and the slot's top-k becomes the larger of the row's top-k and the accepted-row count including this row. The accepted-row count increases by one.

Sums follow arrival order: each element's sum is ((p1 + p2) + p3) + ..., where pi is the product of the i-th accepted row of the token. A token is retired once its slot is valid and all of its top-k rows have been written, that is, once the last beat of its last row has left the pipeline. A token that never receives a row is never retired, and holds the head for good.

The sender must obey three rules, and the block is only specified for traffic that obeys them (a testbench checks its own traffic against them):

* Every token from the start token on receives at least one row.
* Every row of token t is sent before any row of token t+32 or later.
* A token receives at least as many rows as the top-k (or default) that its last row carries. A last row that raises the top-k otherwise leaves the token incomplete, and the head waits for good.

Under these rules a legal row always has d < 64 and waits only for retire, so the port cannot deadlock, and a row with d of 64 or more is an error. The second rule must cover every later token, not only t+32: the stream (0, top-k 2), (1 to 31, top-k 1), (33), (0), (32) sends each token's rows before those of the token 32 later, yet the row of token 33 waits with the head at 0 in front of token 0's last row, for good.

Without contention the port takes one beat per cycle, also across row boundaries, as long as the next row's header is in the block at least two cycles before the current row's last beat is offered. The block can hold two headers. Retire reads block beats for the same memory bank (tokens with the same t[0]) for one cycle each, eight per retired token.

Retire port
-----------

Tokens leave in token order, starting at the start token, eight beats each, with beat b carrying the sums of elements 8b to 8b+7 as BF16 (element e in ``tx_data[16e+15:16e]``). The port has no token index or last flag. The consumer counts eight beats per token. ``tx_data`` is undefined while ``tx_valid`` is low. An output FIFO of 16 beats decouples the port from the window, and a token starts retiring only when the FIFO has room for all of its eight beats.

Registers
---------

The register port is an AHB-Lite slave on ``hclk``. Every transfer is taken as a 32-bit access to the word that contains ``ahb_haddr`` (``ahb_hsize`` and the low two address bits are ignored). ``ahb_hresp`` is always OKAY. Reads of unmapped addresses return 0, and writes to them are ignored. Bits that the register map does not name read 0, and writes to them are ignored. A transfer has no wait state, except right after the fabric reset (see Resets).

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x00
     - CTRL
     - RW
     - [0] ENABLE, [7:4] DEFAULT_TOPK
     - 0x00000080
     - ENABLE lets rows start. DEFAULT_TOPK is used for header top-k 0. A write of 0 to DEFAULT_TOPK leaves the field unchanged, so it never holds 0.
   * - 0x04
     - START
     - RW
     - [23:0] START_TOKEN
     - 0
     - token that the head pointer loads after a core reset
   * - 0x08
     - COMMAND
     - W
     - [0] CLEAR_COUNTERS
     - 0
     - writing 1 clears STALLS, WINDOW_DROPS and RETIRE_STALLS in the core. Reads return 0.
   * - 0x0C
     - ERROR
     - R, W1C
     - [0] BEYOND, [1] STALE, [2] TOPK_MISMATCH, [3] SLOT_FULL
     - 0
     - sticky error bits of the core. Writing 1 to a bit clears it in the core.
   * - 0x10
     - STALLS
     - R
     - [31:0]
     - 0
     - core cycles in which ``rx_data_valid`` was high and ``rx_data_ready`` low, saturating
   * - 0x14
     - WINDOW_DROPS
     - R
     - [31:0]
     - 0
     - rows dropped as beyond the window or stale, saturating
   * - 0x18
     - HEAD
     - R
     - [23:0]
     - 0
     - head pointer
   * - 0x1C
     - STATUS
     - R, W1C
     - [0] SNAPSHOT_VALID, [1] RUNNING, [2] START_LATE
     - 0
     - SNAPSHOT_VALID is set once a snapshot of the core has arrived since the last reset of either side. RUNNING is the core's flag that it has loaded the head pointer since its last reset. START_LATE is set by a START write that completes while SNAPSHOT_VALID and RUNNING both read 1, and cleared by writing 1 to bit 2 (release 1.3; earlier releases read 0 in bit 2 and ignore writes to STATUS). Bits 0 and 1 are read-only.
   * - 0x20
     - RETIRE_STALLS
     - R
     - [31:0]
     - 0
     - core cycles in which ``tx_valid`` was high and ``tx_ready`` low, saturating (release 1.1; release 1.0 reads 0 here)

ERROR, STALLS, WINDOW_DROPS, RETIRE_STALLS, HEAD and STATUS.RUNNING are read from a snapshot of the core's registers, which a free-running crossing refreshes. At the nominal clock frequencies, while SNAPSHOT_VALID reads 1, a snapshot is at most 24 ``hclk`` cycles old when it is read, and a write to CTRL, START, COMMAND or ERROR reaches the core within 24 ``hclk`` cycles. A read that follows a clear (COMMAND or ERROR) can still show the old value until a snapshot taken after the clear has arrived, which is at most 48 ``hclk`` cycles after the write. CTRL and START read back a written value at once.

START_LATE lives in the fabric domain and changes on the edge that completes the START or STATUS write, so a read in the next transfer returns the new value. Because it rests on the snapshot, it is exact only away from a head load and a reset. At the nominal clock frequencies a START write is deferred without setting the flag when it completes within 24 ``hclk`` cycles after the head loads, within 24 ``hclk`` cycles before the head loads (after the fabric has loaded the configuration word that the head loads from), or within 24 ``hclk`` cycles after a fabric reset alone while the core runs. A START write that completes within 5 ``hclk`` cycles after a running core enters reset can set the flag, although the write takes effect when the core restarts. The flag therefore means something only for a START write made while SNAPSHOT_VALID reads 1. After a fabric reset alone, wait until SNAPSHOT_VALID reads 1 before writing START, and clear START_LATE at least 5 ``hclk`` cycles after the core enters reset, for example once ``rst_n`` has risen again.

The core copies ENABLE, DEFAULT_TOPK and START_TOKEN from every configuration word it receives. A word carries the register values of the edge on which it loads, so a value that is overwritten before the next configuration word loads never reaches the core. CLEAR_COUNTERS and the ERROR clear mask are one-shot fields. A write sets them pending in the fabric domain. When the next configuration word is loaded, the pending bits move into that word and leave the pending field on the same edge, and the core acts on them once, when it receives that word. Bits written on that edge or later stay pending for the following word, so no clear is lost however closely writes follow each other.

Start and enable
----------------

After a core reset the head pointer is not yet defined and both receive ready signals stay low. The core ignores any configuration word that was already being offered when its reset ended, and loads the head pointer from START_TOKEN of the first later word that carries ENABLE = 1. Only then does it accept headers and rows, and STATUS.RUNNING reads 1.

To start the block, write START with the token that the link layer will send first, then set CTRL.ENABLE. START can also be written while the core is in reset. A START write after the head has been loaded has no effect until the next core reset.

ENABLE takes effect at row boundaries. While the core's copy of ENABLE is 0, no header is taken and no row starts, but a row whose first beat has been transferred completes, and retire goes on. Setting ENABLE again resumes at the same head pointer. The ENABLE and DEFAULT_TOPK of one configuration word take effect together, for rows whose first beat transfers two or more ``clk`` cycles after the core receives the word, because the decision that admits a first beat is made two cycles before the transfer. A row whose first beat transfers earlier still belongs to the previous word.

Change DEFAULT_TOPK only while no token whose rows carry top-k 0 is incomplete. Rows of one token on both sides of a change carry different top-k values, which slot rule 3 treats as a mismatch: a lower default drops a row as SLOT_FULL, and a higher one leaves the token short and the head waiting.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Accumulate read and retire read on one bank at one edge
     - Never happens. Retire has priority, and the beat that would read that bank is held off by ``rx_data_ready`` for that cycle.
   * - Back-to-back rows of one token
     - Taken at full rate. The second row reads each word after the first row has written it, so the sums follow arrival order.
   * - Header taken while the head advances
     - The decision uses the head of one or two cycles earlier, so a row just entering the window can wait up to two extra cycles. No legal row is dropped.
   * - Row of a token that is retiring or retired
     - Dropped as SLOT_FULL while the token's slot is still valid, and as STALE after the head has passed it. The verdict is the one that admitted the row's first beat, made two cycles before the transfer, so a row admitted just before its slot is freed is dropped as SLOT_FULL.
   * - Top-k mismatch on a full slot
     - The full-slot drop applies first, and the row changes nothing.
   * - Counter event and CLEAR_COUNTERS in one core cycle
     - The clear wins, and the event of that cycle is not counted.
   * - Receive stall and retire stall in one core cycle
     - Both are counted, STALLS and RETIRE_STALLS each by one.
   * - Counter at all ones and a further event
     - The counter stays at 0xFFFFFFFF until it is cleared or reset.
   * - Error event and its ERROR clear in one core cycle
     - The event wins, and the bit stays set.
   * - ENABLE cleared in mid-row
     - The row completes. The next row does not start.
   * - DEFAULT_TOPK changed in mid-row
     - A row with header top-k 0 takes the value of the configuration word whose ENABLE admitted its first beat (see Start and enable). Change DEFAULT_TOPK only while no token whose rows carry top-k 0 is incomplete.
   * - Register write and the next snapshot or configuration word
     - The word loaded on the write's edge carries the old value. The following word carries the new one.
   * - Two one-shot writes in quick succession
     - Both are carried, in one word or in two consecutive words.
   * - START write while SNAPSHOT_VALID and RUNNING read 1
     - START_LATE is set on the write's edge, and the write waits for the next core reset.
   * - START_LATE set and its clear on one edge
     - Cannot happen on the bus, since an edge completes one transfer. The flag would stay set, as for ERROR.
   * - START write, then a write of 1 to STATUS bit 2 in the next transfer
     - The flag is set and then cleared, and reads 0 afterwards.
   * - START write just after the head loads
     - The write waits for the next core reset, and the flag stays clear while the snapshot still shows RUNNING = 0 (up to 24 ``hclk`` cycles).
   * - START write in the first 5 ``hclk`` cycles after the core enters reset
     - The write takes effect when the core restarts, and the flag can be set.
   * - START write during a core reset, once SNAPSHOT_VALID reads 0, or in the first cycle after the reset ends
     - The write takes effect when the core restarts, and the flag stays clear.
   * - START write in the first cycle after a fabric reset ends
     - The flag stays clear, since SNAPSHOT_VALID reads 0 until the next snapshot. With the core running, the write waits for the next core reset.
   * - STATUS read in the transfer after a START or STATUS write
     - Returns the flag as that write left it.

Resets
------

Each reset must be held low for at least 32 ``clk`` cycles and at least 16 ``hclk`` cycles, with both clocks running. This covers each reset synchronizer and the far side's synchronizer and capture latency in both crossings, so a reset of one side cannot tear a word that the other side is capturing.

The core enters reset on the second ``clk`` edge after ``rst_n`` falls and leaves it on the second edge after ``rst_n`` rises (a third edge when the synchronizer resolves late). Transfers can still complete on the first two edges after ``rst_n`` falls. From then on ``rx_hdr_ready``, ``rx_data_ready`` and ``tx_valid`` are low, until the core has loaded its head pointer after the reset (see Start and enable).

.. list-table:: Effect of each reset
   :header-rows: 1

   * - Reset
     - Core domain
     - Fabric domain
   * - ``rst_n`` alone
     - Window, header buffer, pipeline, output FIFO, counters and error bits are cleared. Rows and beats in flight are lost. The head pointer reloads from the first configuration word with ENABLE = 1 that is loaded after the reset.
     - Registers keep their values, START_LATE too. STATUS.SNAPSHOT_VALID reads 0 until the first snapshot taken after the core reset arrives. HEAD, ERROR, the counters and RUNNING keep the last snapshot until then.
   * - ``hresetn`` alone
     - Window, head pointer, counters and error bits are kept. The next configuration word carries the reset values, so ENABLE = 0 stops the receive port at the next row boundary while retire goes on. The first word loaded after the reset reaches the core within 24 ``hclk`` cycles after the fabric domain leaves reset. Until then the core keeps a word loaded before the reset, and rows keep starting while it carries ENABLE = 1 (see Start and enable).
     - Registers return to their reset values, START_LATE is cleared, and pending one-shot fields are dropped. STATUS reads 0 until the next snapshot.
   * - both
     - as for ``rst_n`` alone
     - as for ``hresetn`` alone

With a core reset alone, the link layer and the retire consumer must restart their streams at a row boundary. Write START with the token at which the link layer restarts, before or during the reset. The consumer discards the beats of any partly received token.

The fabric domain enters reset on the second ``hclk`` edge after ``hresetn`` falls. A transfer in progress then is lost, since AHB-Lite masters issue no transfers in reset. From the first ``hclk`` edge after ``hresetn`` falls until ``hresetn`` rises, ``ahb_hreadyout`` is high and ``ahb_hrdata`` is 0. The fabric domain leaves reset two or three ``hclk`` edges after ``hresetn`` rises. An access whose address phase falls in that time is accepted: its data phase is extended with ``ahb_hreadyout`` low until the reset has ended, and then completes normally.

Test
----

Every flop of the block is a scan flop. Chains 0 to 6 hold the flops on ``clk``, and chain 7 those on ``hclk``, so shifting needs no lock-up latch. While ``scan_en`` is high, every clock gate is open and every chain shifts by one flop on each rising edge of its clock, at up to 200 MHz. ASAP7's scan flop has only an inverting output, so a chain passes its data inverted when it holds an odd number of flops. The chain lengths are printed by the stitching step of the flow. In release 1.3, chain 7 holds 215 flops, one more than in release 1.2, because the START_LATE flop sits on it between ``access_word[5]`` and ``access_word[3]``, so chain 7 passes its data inverted and every bit behind the new flop arrives with the opposite polarity. Chains 0 to 6 are as in release 1.2. The memories are not tested by scan. In the RTL, before stitching, ``scan_out`` is tied low.
