Cantaloupe-CRE specification
============================

Cantaloupe-CRE sums the expert outputs of a mixture-of-experts layer for one 64-element slice of the hidden dimension. Every row that arrives is one expert's contribution to one token. The engine multiplies the row by its gate, adds it into the token's slot of a 32-token reorder window, and once the token has all of its top-k contributions, sends its 64 sums as BF16, in token order. Each die carries 32 instances, one per slice. The block is built flat, as the single level ``cre`` with top module ``cre_top``, in ASAP7 at 900 MHz.

The ports, registers, reset behaviour and every rule that a user of the block sees are in the Cantaloupe-CRE interface document. This document gives the design behind them: the datapath and its arithmetic, the pipeline, the window and its arbitration, the clocking, the floorplan, and the budgets from which the main sizes follow. Figures measured on a build come from the release 1.0 run (clean sign-off of commit 949b5bd, run record Release 1.0), unless they name another run.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``cre_top``
     - ports, reset synchronizers, the eight lanes and the units below
   * - ``cre_rx``
     - two-entry header buffer, data input register, beat counter, accept decision for both buffered headers, ready registers
   * - ``cre_tracker``
     - per slot a valid bit, top-k, accepted-row and written-row counts; the head pointer; error detection
   * - ``cre_scale_lane``
     - BF16 x BF16 product, exact in FP32, two stages
   * - ``cre_accum_lane``
     - FP32 add with round to nearest even, flush to zero and canonical NaN, first-contribution select, three stages
   * - ``cre_window``
     - bank and word addressing, read-port arbitration, accumulate and retire bank muxes, write registers, eight ``cre_sram_128x64``
   * - ``cre_retire``
     - retire sequencer, FP32 to BF16 rounding, 16-beat output FIFO, ``tx_`` handshake
   * - ``cre_stats``
     - stall and window-drop counters and sticky error bits, core domain
   * - ``cre_ahb_regs``
     - AHB-Lite slave and register file, fabric domain
   * - ``cre_cdc``
     - configuration crossing to the core and status crossing to the fabric
   * - ``cre_sram_128x64``, ``cre_clock_gate``, ``cre_sync``, ``cre_reset_sync``
     - wrappers of the memory macro, the kit's ICG cell, the two-stage synchronizer and the reset synchronizer

The parameter ``LANES`` of ``cre_top`` sets the number of lanes. The beat carries eight elements, and the block is built and verified with ``LANES = 8``, one lane per element. Four lanes would need a stage that splits each beat over two cycles, which halves throughput and is not built.

A slot holds no token tag. A token with d < 32 can only find its slot free or already its own, because the slot's previous owner, token t-32, lies before the head and has been retired. Ownership therefore follows from the window position alone, and the protocol models check it (Cantaloupe-CRE protocol models).

Arithmetic
----------

The rules below are bit-exact. The reference model (``model/cre_model.py``) and the RTL follow them.

BF16 x BF16 product, data element a times row gate b:

1. An input whose exponent field is 0 (zero or subnormal) is taken as a zero of its own sign.
2. If either input is a NaN, or one is infinity and the other zero, the product is the canonical NaN 0x7FC00000.
3. Otherwise, if either input is infinity, the product is infinity with sign sa xor sb.
4. Otherwise, if either input is zero, the product is a zero with sign sa xor sb.
5. Otherwise the 8-bit significands multiply exactly into 16 bits, the exponent is ea + eb - 127, and the result is normalized by at most one place. The FP32 result is exact. A biased exponent of 255 or more gives infinity, and one of 0 or less gives a zero, both with sign sa xor sb.

The product therefore never holds a value that the adder could not produce (finding R10): no subnormal, no non-canonical NaN.

FP32 addition, old sum x plus product p:

1. An input whose exponent field is 0 is taken as a zero of its own sign.
2. If either input is a NaN, or they are infinities of opposite sign, the sum is 0x7FC00000.
3. Otherwise, if either is infinity, the sum is that infinity.
4. Otherwise the exact sum is rounded to 24 significant bits, to nearest with ties to even. An exact zero is +0, except that (-0) + (-0) is -0.
5. A rounded result with a biased exponent above 254 becomes infinity with the sum's sign. A nonzero exact sum below 2^-126 in magnitude becomes a zero with the sign of the exact sum. Both operands are normal or zero, so such a sum is exact, and flushing before or after rounding gives the same result.

The first row of a slot writes the product unchanged, so that a -0 product is stored as -0. Later rows write x + p, in arrival order. The accumulate lane implements the first contribution by adding the product to a zero of the product's own sign, which returns every value that the scale lane can produce bit for bit (normal values, zeros, infinities and the canonical NaN).

FP32 to BF16 at retire: a NaN gives 0x7FC0. Any other value is rounded to nearest even at bit 16, which is the upper half of x + 0x7FFF + x[16]. Infinity stays infinity, and the largest finite values round to infinity.

Pipeline
--------

Lane l handles element l of every beat, so eight lanes take one beat per cycle. The slot of token t is t[4:0]. Bank b holds the slots with slot[0] = b, and a slot's eight words lie at addresses {slot[4:1], beat[2:0]} of its bank. A bank word is 256 bits, the eight FP32 sums of one beat position, spread over four macros: macro m holds lanes 2m and 2m+1, with lane 2m in bits [31:0].

Edges are counted for one beat. Edge 0 is the ``clk`` edge at which the beat's transfer completes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - -2
     -
     - the registers that the accept decision reads (header buffer, tracker, head, retire reservation) hold their values
   * - -1
     - ready
     - the data ready register loads the decision computed from them
   * - 0
     - accept
     - the beat enters the input register with its row's slot, bank, word address, gate and flags. On a row's first beat the tracker applies the slot rules and the row's action is latched for its other beats.
   * - 1
     - read
     - the beat's bank samples the read address, which is driven from the input register through the retire and accumulate address mux. Multiplier stage 1 is registered.
   * - 2
     - mux
     - the read data passes the bank mux into the accumulate read register. The product is registered.
   * - 3
     - add 1
     - exponent compare, swap, alignment shift
   * - 4
     - add 2
     - significand add, leading-zero count
   * - 5
     - add 3
     - normalize, round, special values, first-contribution select, sum register
   * - 6
     - write
     - the write register of the beat's bank loads the sum with its address. On a row's last beat the slot's written-row count increases.
   * - 7
     -
     - the bank samples the write

The plan's pipeline had the sum sampled by the write port at edge 6. A write register per bank was added at edge 6, so that the sum does not cross the lane channel to both macro columns in the cycle that also normalizes and rounds. The registers stand level with each bank's write data pins.

A word is read at edge 1 and written at edge 7, a read-to-write distance of six cycles. The next row of the same token transfers each beat at least eight cycles after the previous row's beat, so it reads the word at edge 9 or later, after the write. The distance may grow to seven without a bypass. At eight, a read and a write of the same word would meet on one edge, and the macro returns the old word then, so that distance would need a write-to-read bypass, which the design does not contain. The pipeline after the accept stage never stalls, and all throttling is done by the two ready registers.

First-row beats need no read data and do not read. Dropped rows neither read nor write.

Accept decision
---------------

In every cycle both buffered headers are decided from registers: d against the head pointer, and the tracker entry of each header's slot. A row in progress keeps the action latched at its first beat, so that its own update of the slot cannot change its verdict. The data ready for the next cycle takes the second header's verdict when the current row's last beat is offered in this cycle (beat count 7, ``rx_data_valid`` high and the ready register high), and otherwise the current row's verdict. Rows therefore follow each other with no gap when the next header is in the buffer two cycles before the last beat (finding R1).

The data ready is low for the next cycle when the selected row must wait, when the selected row has not started and the core is disabled or has not loaded its head, when no header is buffered for it, when the core is in reset, or when a retire read is reserved for the selected row's bank (see Window arbitration). The header ready takes a header when the buffer has room and the core is enabled, running and not in reset. Both ready outputs and ``tx_valid`` are also gated at the port by the core's internal reset (finding R4).

The compare, the stall merge and the ready register close in one cycle. The path starts at registers, except ``rx_data_valid``, which arrives 600 ps after the clock from the link layer across the die. That input only selects between two precomputed verdicts, which leaves it a mux, the replicated register's setup and the uncertainty in the remaining 1111 - 600 - 30 - 56 = 425 ps. The data ready register is replicated: one copy drives the port, and one copy drives each 32-bit group of input register enables (four groups), so that no copy fans out to more than about 50 loads. The copies carry a keep attribute through synthesis.

Window arbitration
------------------

Each bank has one read port. An accumulate read uses the bank of its beat, so at most one bank per cycle. Retire reads have priority. A beat that reads at edge R was admitted by the ready register loaded at edge R-2, which was computed from registers loaded at edge R-3. A retire read at edge R is therefore reserved in a register loaded at edge R-3, and the decision holds off the beat that would read the same bank for that one cycle (finding R2). Beats for the other bank pass. An assertion in ``cre_window`` fails if an accumulate read and a retire read ever meet on one bank at one edge.

Memory
------

The window is two banks of four ``fakeregfile_128x64`` macros (128 words of 64 bits, one read and one write port, 64 Kbit in total), reached through ``cre_sram_128x64``. Both macro clocks are ``clk``, and the bit masks are tied high. The kit ships only a typical Liberty view (218 ps clock to read data, 50 ps setup and hold) and a Verilog model with the wrong ports, so the project's own model (``sim/fakeregfile_128x64.sv``) carries the LEF's pins. In that model a read and a write of the same word on one edge return the old word, and read data holds until the next read. The design relies on neither. Sign-off derates the macros by 10%, and every figure that rests on the macro's timing is an estimate.

Retire
------

The sequencer starts a token when the head slot is valid, its written-row count equals its top-k, and the output FIFO has room for eight more beats, counting the reads in flight. An empty head slot never retires (finding R3). The sequencer reserves eight consecutive reads, words 0 to 7 of the head slot. The retire address register drives the bank's read address for the read at edge R, the data enters the retire read register at R+1, is rounded to BF16 and enters the FIFO. On edge R of the eighth read the slot is freed and the head pointer advances, and only then can token head+32 use the slot. The written-row count is updated at edge 6 of a row's last beat, so the earliest reservation is loaded at edge 7 and the first retire read is at edge 10, after the last write at edge 7.

The FIFO holds 16 beats. A token needs eight, and about four more beats are in flight between a reservation and the FIFO, so 16 beats let the next token start while the previous one drains at one beat per cycle.

The tracker's top-k rules keep a slot completable whatever the headers say (finding R6 and the interface's slot rules). The full-slot drop is applied first and changes nothing. An added row stores the larger of its own top-k and the accepted count including itself, so the written count cannot reach top-k while a row is still being added.

Throughput
----------

Without contention the port takes one beat per cycle across row boundaries. In in-order top-8 traffic each token's retire reads its own bank while the next token's rows stream into the other bank, so no beat is blocked, and the uncontended figure is 1000 beats per 1000 cycles.

Under sustained top-8 traffic a token brings 64 beats and costs eight retire reads. If every retire read blocked a beat, the port would still take 64 of every 72 cycles, 889 beats per 1000 cycles, against the required 850. This holds only with no gap at row boundaries (finding R1). Out-of-order traffic blocks about half of the retire reads, since half of them meet a beat for the same bank.

The sequencer starts a token only after the head has advanced, so at most one token retires every 11 cycles. In-order top-1 traffic is slower, about 670 beats per 1000 cycles, because the retire of token t meets the rows of token t+2 on the same bank (finding R14). No requirement covers it, and the testbench prints its figure for the record.

Clocks, resets and crossings
----------------------------

``clk`` drives the receive port, lanes, window, tracker, retire and counters. ``hclk`` drives the register file. Each reset pin passes through ``cre_reset_sync`` in its own domain, a two-stage synchronizer for both edges, because no ASAP7 scan flop has an asynchronous reset. Every flop that has a reset uses a synchronous one, and the clocks must run during reset. Datapath registers have no reset, since their valid bits are reset.

The two crossings are free-running four-phase handshakes, each carrying a held word. The sender loads its word and raises its request on the same edge, while its request and the synchronized acknowledge are both low. The receiver captures the word when the synchronized request is high and its acknowledge low, and raises the acknowledge. The request resets to 0 and the receiver's acknowledge resets to 1. After a reset of the receiving side, a word whose request was already high is therefore completed without being captured, and the first word captured was loaded after the reset ended. That is how the core ignores a stale configuration word and loads the head from the start token written before or during its reset. Held words and synchronizer flops have no reset.

A round trip takes at most three edges of each synchronizer plus one edge to act, on each of four legs, which at 500 MHz and 900 MHz is about 8 ``hclk`` cycles plus 9 ``clk`` cycles, or 13 ``hclk`` cycles. A snapshot is read at most one round trip plus one capture latency after it was loaded, about 17 ``hclk`` cycles. The interface bounds both the snapshot age and the configuration latency at 24 ``hclk`` cycles. The function does not depend on the clock frequencies or their ratio, since both crossings are handshakes. Bounds given in ``hclk`` cycles hold at the nominal frequencies.

The minimum reset length of 32 ``clk`` and 16 ``hclk`` cycles covers the reset synchronizer (three edges), the far side's request synchronizer and acknowledge (four edges of the other clock) and the return of the acknowledge (four edges), about 8 ``clk`` plus 8 ``hclk`` cycles, with margin (finding R7). The core reset is also synchronized into ``hclk`` to clear STATUS.SNAPSHOT_VALID.

Test
----

Every flop is a scan flop. The flow swaps each DFFHQN for the SDFH of the same drive after the floorplan and stitches the chains by location after global placement, with its own odb scripts, because ASAP7's scan flop has only QN and the flow's own scan insertion does not serve this kit. Chains 0 to 6 hold the ``clk`` flops and chain 7 the ``hclk`` flops, so no lock-up latch is needed. Each synchronizer's first stage is followed directly by its second stage, so that the first stage drives nothing but the next flop, and no chain ends on a first stage. Clock gates are ICG cells behind ``cre_clock_gate`` with ``scan_en`` on the test enable. The scan ports stand in the RTL, with outputs tied low until stitching. In ``shift`` the functional ports are not timed, ``scan_en`` is timed like a chain input (see Timing budgets), and the macros are not tested by scan.

Floorplan
---------

The outline is portrait, 1.7 high for 1 wide, with the core at 52% utilization at the start of placement: the cell area with scan flops, the taps and the macros, over the core area. The plan's first estimate was about 100 by 170 um. The floorplan script derives the outline from the synthesized netlist on every build. It counts each flop at the area of the scan flop that will replace it, adds the macros and an estimate of the taps, divides by 0.52, and rounds the width to whole sites (0.054 um) and the height to whole rows (0.27 um). The core stands 2.16 um inside the die on every side.

.. list-table:: Outline, from the netlist of the release 1.0 run
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Cells after the scan swap
     - 5,224.9 um2
     - 4,750.3 um2 as synthesized, with each of the 5,884 flops counted as its SDFH
   * - Macros
     - 2,247.2 um2
     - 8 x 8.36 x 33.60 um
   * - Taps, estimated
     - 67.9 um2
     - 582 rows with four cells of 0.029 um2 each
   * - Core area at 52%
     - 14,499.9 um2
     - (5,224.9 + 2,247.2 + 67.9) / 0.52
   * - Core width
     - 92.34 um (1,710 sites)
     - sqrt(14,499.9 / 1.7) = 92.35 um, rounded to sites
   * - Core height
     - 157.14 um (582 rows)
     - 14,499.9 / 92.34 = 157.03 um, rounded to rows
   * - Core
     - 92.34 x 157.14 um, 14,510 um2
     - aspect 1.70
   * - Die
     - 96.66 x 161.46 um, 15,607 um2
     - the core and 2.16 um on every side
   * - Utilization at the floorplan
     - 51.85%
     - 7,524.0 um2 of cells, macros and the 1,781 tap and end cap cells actually inserted, over 14,510 um2

This die is the outline at RTL freeze, and a goal of the sign-off limits holds it to at most 15,700 um2. Each um2 of cells adds about 2 um2 of die (1/0.52 for the core, and about 4% more for the margin), so the remaining 93 um2 allow about 47 um2 (0.9%) more cell area before the rounding to whole sites and rows is counted.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - Bank 0 column
     - flush with the west core edge, 15.434 um wide with its halo
     - four macros stacked on a 34.56 um pitch (128 rows), mirrored so that their pins face east
   * - Bank 1 column
     - flush with the east core edge, 15.434 um wide with its halo
     - four macros, unmirrored, pins facing west
   * - Lane channel
     - between the column halos, 61.472 um wide
     - four bands, band m level with macro m, each with the ``rx_data`` input register for elements 2m and 2m+1 at its west side, lanes 2m and 2m+1 with their read and write registers, the retire read and rounding of those elements, and the ``tx_data`` register at its east side
   * - North strip
     - above the columns, 16.74 um high
     - header buffer, accept logic, tracker, retire sequencer, FIFO control, counters, crossings, register file

The columns stand at the core edges because rows narrower than about 14 um beside a macro get no tap cells. Port pins in front of a column reach the channel on M6, the only horizontal layer that is free over the macros (their obstructions cover M1 to M4).

The height of the north strip and the halos of the columns are set from the netlist, so that every region starts at the block's density (finding R9). The lanes, the window and retire (4,408.8 um2 of cells after the scan swap) go to the channel, and the other units (816.1 um2) to the north strip. A column holds nothing but its four macros, so its halo is the keep-out that brings the macros to 52% of the column.

.. list-table:: Regions, from the same netlist
   :header-rows: 1

   * - Size
     - Value
     - Derivation
   * - Macro pitch
     - 34.56 um (128 rows)
     - a macro is 33.60 um high, which leaves 0.96 um between macros
   * - Macro stack
     - 137.28 um
     - 3 x 34.56 + 33.60
   * - North strip
     - 16.74 um
     - 816.1 / (0.52 x 92.34) = 17.00 um, less the rounding of the columns
   * - Column height
     - 140.40 um (520 rows)
     - 157.14 - 17.00 = 140.14 um, rounded up to rows
   * - Top halo
     - 3.12 um
     - 140.40 - 137.28, at least 1.08 um
   * - Column width
     - 15.434 um
     - 4 x 280.9 um2 / (0.52 x 140.40 um) = 15.39 um, with the halo rounded up to sites
   * - Side halo
     - 7.074 um (131 sites)
     - 15.39 - 8.36 = 7.03 um, rounded up to sites, at least 2.16 um
   * - Lane channel
     - 61.472 um
     - 92.34 - 2 x 15.434

At the floorplan of that run the columns start at 51.85%, the channel at 51.61% and the north strip at 53.21%, all within 5 points of the block's 51.85%.

In each band the slice script places the lane registers as 32-bit columns, one bit per row, so that a column is 32 rows (8.64 um) high. A macro's 64 read data pins lie on a 0.144 um pitch over its lowest 9.1 um, with lane 2m in the lower half, and its 64 write data pins over the next 9.1 um. The input, read and output registers and the multiplier stages stand on rows 0 to 31 of the band, level with the read data, and the write registers and the adder stages on rows 35 to 66, level with the write data. No bit then lies more than 4.6 um above or below its macro pin. Columns stand at least 2.16 um apart, room for the widest scan flop (SDFHx4, 1.674 um), because repair can upsize a fixed flop.

.. list-table:: Slice columns in each band
   :header-rows: 1

   * - Registers
     - Columns
     - Place
   * - ``rx_data`` input register
     - 1
     - 0.54 um inside the bank 0 halo, at the read level
   * - bank 0 write registers
     - 2
     - 0.54 and 2.70 um inside the bank 0 halo, at the write level
   * - multiplier stages
     - 4
     - spread between the input register and the read registers
   * - accumulate and retire read registers
     - 4
     - centred in the channel, 2.16 um apart
   * - adder stages
     - 10
     - spread between the write registers of the two banks
   * - bank 1 write registers
     - 2
     - mirror images of bank 0's, inside the bank 1 halo
   * - ``tx_data`` output register
     - 1
     - 0.54 um inside the bank 1 halo, at the read level

The read registers take data from both banks through the bank mux, so they stand at the centre of the channel, 33 to 42 um from the macro pins of either column. The release 1.0 run placed 722 flops in each band, 2,888 in all. The script finds the registers by query, from the ``rx_data`` and ``tx_data`` port bits and from the macros' data pins through the netlist, and the lane stages by their lane's instance and their depth in its pipeline. It places and fixes them before global placement and reruns on every build. Every lane register bit must stay within 2 um of its scripted site after routing.

Clock tree
----------

The clock enters at the southwest corner, where the chip's clock spine ends. A trunk on M7 runs from the pin to the centre of the block and splits there into a balanced H-tree, so that every tap has the same trunk delay. An inverter drives the trunk at least every 60 um, which gives three inverters from the pin to the root, and the H-tree ends in one inverter beside each of the eight taps, so that no H-tree node drives more than two inverters. Both keep the upper tree within the clock-path slew limit below, and the inverter count to every sink stays even. The trunk and the H-tree are routed with a non-default rule: five times the minimum width on M5 to M7, with the 0.072 um spacing that the LEF asks beside wide wires, and the minimum width at double spacing on M4, because a wide M4 stub leaves notches at the inverters' via pads. Leaf trees hang from the taps. Each macro clock pin gets its own buffer at leaf depth, matched to the registers that feed and capture it, because one macro's two clock pins (25 fF each) load a leaf as much as about a hundred flops (finding R11).

The farthest sink is about 255 um from the pin along the trunk and tree, and a path to it passes about a dozen stages. The table takes a late ``clk`` path of the release 1.0 run as timed at SS after its clock tree stage, with placement parasitics.

.. list-table:: Insertion delay of a late ``clk`` path at SS
   :header-rows: 1

   * - Stage
     - Delay (ps)
   * - port and entry inverter
     - 35.2
   * - trunk (about 108 um on M7), its repeater and the root inverter
     - 70.8
   * - H-tree, two levels and the tap's own inverter
     - 85.3
   * - tap and twig inverters
     - 40.2
   * - pad buffer
     - 33.1
   * - clock gate
     - 26.3
   * - leaf buffer and wire to the clock pin
     - 27.8
   * - total, against 350
     - 318.7

After routing, the run's own clock report gives 316.1 ps at the latest ``clk`` sink at SS, 255.9 ps at TT and 227.6 ps at FF, with a mean arrival of 264.8 ps at SS. That leaves 33.9 ps of the 350 ps limit at SS (finding R8). The trunk repeater and the tap's H-tree inverter, which the slew limit asked for, cost about 15 ps of that at SS.

The 80 ps skew budget is shared as 20 ps between taps, 40 ps within leaf trees, and 20 ps for clock gates and on-chip variation. The routed tree of the run has 31.9 ps of skew at SS and 25.7 ps at FF by the own report, and sign-off measures 26.5 ps. Registers on port paths must stay within 5% of the period (56 ps) of the mean clock arrival at every corner, because the port budgets count from that mean. The farthest port register of the run lies 11.6 ps from it at SS.

Every pin of both clock trees, from the clock port through the repeaters and clock gates to the register and macro clock pins, must have a slew of at most 75 ps at every corner. Sign-off limits the slew at register clock pins to 60 ps at the typical corner. Delays at the slow corner are about 1.25 times those at the typical one (the routed ``clk`` tree's insertion is 316.1 ps at SS against 255.9 ps at TT, a ratio of 1.24), so 60 x 1.25 = 75 ps keeps the typical edge rate at SS. The limit also covers the pins inside the tree, because a slow edge at a repeater or clock gate adds delay and on-chip variation to every sink behind it, which the skew budget does not carry. One figure serves every corner, and the tree is built to meet it at SS. Both constraint files set it with ``set_max_transition -clock_path``, and the project's clock report reads the slew at every pin of both trees in both modes at SS, TT and FF and fails where one is over. The routed tree of the release 1.0 run meets it. Its clock report reads 35.7 ps at the register clock pins at SS, and 60.9 ps at SS and 60.8 ps at FF at the worst pin of the ``clk`` tree, the input of a twig inverter at tap 7. The worst pin of the ``hclk`` tree reads 43.2 ps at SS. The trunk repeater and the H-tree inverter at each tap were added to meet it (run record Closure).

Power grid
----------

M1 and M2 carry the row rails. M5 straps run north to south across the whole core and pick up the macros' M4 supply pins, which run east to west across each macro. An M8 and M9 mesh carries the block's supply pins on M9. Signals route on M2 to M7.

The static drop budget is 3% of the supply on each rail, which sign-off measures at the typical corner's 0.70 V with the power of the sustained workload. The macros have only a typical view, so their power is that view's figure plus 2 mW for each macro as an estimate. In a hierarchy the limit is shared between the levels, since their drops add. This block is one level, so it takes the whole 3%, measured from its M9 pins.

.. list-table:: Static IR drop budget
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Limit
     - 21.0 mV per rail
     - 3% of 0.70 V
   * - Block power
     - 70.8 mW, about 101 mA per rail
     - sustained top-8 workload at the typical corner
   * - Each macro
     - 7.0 mW, 10 mA
     - 5.0 mW from its typical view and the 2 mW estimate
   * - Row rails
     - M1 and M2, 0.018 um, on every row
     - no cell is more than 2.7 um along its rail from an M5 strap of each net
   * - M5 straps
     - 0.12 um, a pair every 5.4 um
     - one or two straps of each net cross each 8.36 um wide macro and meet its M4 pins
   * - M8 straps
     - 0.544 um on a 10.8 um pitch
     - no wider, because each stacked via leaves an M6 pad as tall as the strap is wide (rule M6.W.2)
   * - M9 mesh
     - 1.6 um on a 21.6 um pitch, five straps of each net
     - the block's supply pins
   * - Worst drop
     - 16.4 mV (2.34%) on VDD, 14.7 mV (2.10%) on VSS
     - at the supply pins of bank 1's macro 2 on VDD and of bank 0's macro 2 on VSS, release 1.0 run
   * - Headroom
     - 28%
     - 21.0 / 16.4, since the static drop scales with the current

The worst drop of each rail lies at a macro, so it rests mostly on the macros' estimated power.

Timing budgets
--------------

A port delay is the time spent outside the block, counted from the mean clock arrival at the block's registers. The minimum is 0 ps on every port. The time left inside is the period less the outside delay and the setup uncertainty, from which the 5% on-chip variation still comes off.

.. list-table:: Port budgets
   :header-rows: 1

   * - Mode
     - Ports
     - Clock, period (ps)
     - Outside, max (ps)
     - Inside, less uncertainty (ps)
   * - ``func``
     - ``rx_*``
     - ``clk``, 1111
     - 600
     - 481
   * - ``func``
     - ``tx_*``
     - ``clk``, 1111
     - 450
     - 631
   * - ``func``
     - ``ahb_*``
     - ``hclk``, 2000
     - 1000
     - 940
   * - ``func``
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``, 1111
     - 444
     - 637
   * - ``func``
     - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``, 2000
     - 800
     - 1140
   * - ``shift``
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``, 5000
     - 2000
     - 2970
   * - ``shift``
     - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``, 5000
     - 2000
     - 2940
   * - ``shift``
     - ``scan_en``
     - ``clk`` and ``hclk``, 5000
     - 2000
     - 2970 and 2940

The receive port has the largest outside share of a core period, because the link layer sits across the die. Only 481 ps remain inside, so the receive input and output registers stand within about 15 um of their pins, and the accept decision has the 425 ps worked out under Accept decision. The worst setup path of the release 1.0 run starts at ``rx_data_valid`` and ends at the enables of the tracker's slot clock gates, with +16.7 ps at SS. The scan ports have 0.4 of the period outside in both modes: 2000 of 5000 ps in ``shift``, and in ``func`` 0.4 x 1111 = 444 ps on ``clk`` and 0.4 x 2000 = 800 ps on ``hclk``, because a scan flop times its scan input in every mode. In ``shift`` the functional ports are not timed. Each reset pin is asynchronous and is bounded to one period of its own clock up to its synchronizer, with no hold check.

``scan_en`` selects the scan input of every flop and opens every clock gate, and it changes only between shift and capture. It is timed in ``shift``, for setup and hold at SS and FF, against the clock of each chain: ``clk`` for chains 0 to 6 and ``hclk`` for chain 7. Its input budget is that of the scan inputs, 2000 ps of the 5000 ps shift period, counted from the mean clock arrival at the registers, with a minimum of 0 ps. That leaves 3000 ps, less the setup uncertainty, for its fan-out tree to every scan flop and clock gate. Because ``scan_en`` may change as soon as the mean clock arrival, its tree must delay it, at each register clocked after the mean, by at least that register's lateness (up to 51 ps on ``clk`` at SS and 40 ps at FF in the routed tree of the release 1.0 run), its hold time and the 8 ps hold uncertainty. The flow reads only the functional constraints, which hold ``scan_en`` low for sign-off. From placement on, the flow sets it free and times it with the same 3000 ps inside the block, expressed in the functional periods: its input delay is the period less 3000 ps (-1889 ps on ``clk`` and -1000 ps on ``hclk``). The fan-out tree that the flow builds for ``scan_en`` is therefore sized and hold-repaired against the shift budget. After stitching, the flow removes the placer's buffers from ``scan_en`` and builds the tree from leaf buffers over groups of at most 24 enables and branch buffers over groups of at most 12. In the release 1.0 run it has 275 buffers in four levels to 6,024 enables, and ``scan_en`` has +2364.9 ps of setup at SS and +56.4 ps of hold at FF in ``shift``.

.. list-table:: Other budgets
   :header-rows: 1

   * - Budget
     - Figure
   * - Core period
     - 1111 ps, less 30 ps setup uncertainty and 5% on-chip variation on cells and nets, about 1025 ps for logic and wire
   * - Fabric period
     - 2000 ps, less 60 ps setup uncertainty
   * - Insertion delay and skew
     - at most 350 and 80 ps at SS, 316.1 and 31.9 ps as routed (see Clock tree)
   * - Clock-path slew
     - at most 75 ps at every pin of both clock trees, at every corner, 60.9 ps as routed
   * - Memory read stage
     - 218 ps plus 10%, the bank mux and about 40 um of wire into the read register, which stands at the centre of the channel
   * - Macro inputs
     - 50 ps hold at every corner, so room for about five hold buffers an input near the pins
   * - Static IR drop
     - 3% per rail, with 2 mW added to each macro (see Power grid)
   * - SLVT
     - at most 28% of cells, LVT first, SLVT only where repair needs it
   * - Repair margins
     - setup 10 ps after the clock tree and 15 ps on global routes, hold 15 ps after the clock tree, on global routes and in the ECO on the extracted routed wires, because the global-route estimate does not model the wide wires of the trunk and H-tree and reads the scan input ports up to about 18 ps better than extraction

Size
----

The plan estimated about 50,000 cells at eight lanes, about 60% of them in the lanes. The first synthesis of the whole RTL (run record Trial synthesis) gives 38,635 cells, 5,888 of them flops, and 7,076 um2 including the macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - accumulate lanes (8)
     - 16,697
     - 1,152
   * - scale lanes (8)
     - 5,696
     - 464
   * - ``cre_retire``
     - 6,683
     - 2,082
   * - ``cre_window``
     - 3,400
     - 1,094
   * - ``cre_tracker``
     - 3,252
     - 442
   * - ``cre_rx``
     - 1,613
     - 268
   * - ``cre_cdc``, ``cre_stats``, ``cre_ahb_regs``, synchronizers
     - 1,294
     - 386

The lanes hold 58% of the cells, as planned, but the adders and multipliers map to fewer cells than the plan assumed. ``LANES`` is set to 8, the largest accepted value and therefore the one nearest 50,000 cells. The planned size of the block is corrected to about 39,000 cells after synthesis, growing by the repair buffers and the clock tree to about 45,000 at routing. No function is added or removed to reach a size. Macro area is 2,247 um2.

.. list-table:: Cell count at ``LANES = 8``
   :header-rows: 1

   * - Figure
     - Cells
     - Source
   * - plan estimate
     - about 50,000
     - the plan
   * - first synthesis
     - 38,635
     - run record Trial synthesis
   * - planned size after synthesis
     - about 39,000
     - the first synthesis, rounded
   * - locked cell figure
     - 78,000
     - twice the planned size
   * - last synthesis
     - 37,494 (34,905 logic cells)
     - release 1.0 run
   * - placed and routed
     - 44,397
     - the same run

The sign-off limits set the block's cell figure to 78,000, twice the planned size, as a ceiling that leaves room for the repair buffers and the clock tree, and sign-off's size check holds the synthesized netlist against it. The last synthesis is 37,494 cells, 48% of that figure. The routed block holds 44,397 cells, 18% more than synthesis, mostly hold buffers, with the clock tree and the ``scan_en`` tree (run record Clock tree).

Verification
------------

The reference model replays the testbench's arrival order and gives bit-exact sums, error bits and counters. The self-checking testbench drives the case files that the model's generator writes, and compares every retire beat and the final registers. Its runs cover ordinary traffic, each error case, backpressure on both sides, each reset alone in mid-traffic, both together, and a sustained top-8 workload that prints ``FIGURE beats_per_kcycle`` and gives the activity for power. The window and the pipeline are model-checked in Murphi before the tracker, window and retire RTL is written (Cantaloupe-CRE protocol models).

Retire stall counter (release 1.1)
----------------------------------

STALLS counts only receive-side stalls, so software cannot tell a slow retire consumer from a window wait. Release 1.1 adds RETIRE_STALLS at offset 0x20 (Cantaloupe-CRE interface, Registers), which counts the core cycles in which ``tx_valid`` is high and ``tx_ready`` low. It is built as a functional ECO on the final database of release 1.0, whose RTL and scripts stay as they are.

The counter is a copy of the STALLS counter in ``cre_stats``, with its own clock gate, the same saturation and the same clear that wins over an event of its cycle. Its event is the port value of ``tx_valid`` and ``tx_ready``, so no count is taken while the core's reset holds ``tx_valid`` low. The count rides the existing status crossing as 32 more bits of the held status word, loaded by the same clock gate as the other counters, and is captured into a 32-bit snapshot register by the same snapshot gate. It therefore has the age bound and the reset behaviour of STALLS. The register port decodes offset 0x20 (word index 8) for it. The change adds 96 flops (32 counter and 32 status-word flops on ``clk``, 32 snapshot flops on ``hclk``), one clock gate and about 150 gates of increment, saturation and read selection.

.. list-table:: RTL change
   :header-rows: 1

   * - Module
     - Change
   * - ``cre_top``
     - event ``tx_valid & ~tx_ready``, counter and snapshot wiring
   * - ``cre_stats``
     - RETIRE_STALLS counter and its clock gate
   * - ``cre_cdc``
     - status word and snapshot widened by 32 bits
   * - ``cre_ahb_regs``
     - read selection of word 0x08

The ECO is a scripted stage on release 1.0's final database, with the RTL and testbench change kept as a patch in eco/ that make applies to a copy of the sources:

#. Resynthesize the patched RTL with the release's synthesis script.
#. Copy the cones of the changed endpoints from the new netlist into the database. The endpoints follow from the RTL change: the 96 new flops, the new clock gate's enable and the read data outputs ``ahb_hrdata``. A cone ends at registers, ports and macros, which are matched by name. Gates that then drive nothing are removed.
#. Swap each new flop for its scan twin. Splice the 64 new ``clk`` flops into chains 0 to 6 by location, nine or ten to a chain, so that the chain lengths stay within two of each other, and the 32 ``hclk`` flops into chain 7, so that no chain mixes clocks. Connect each new scan enable pin to the nearest leaf of the scan enable tree that has fewer than 32 loads, so that every new pin is delayed like the others, at the cost of up to eight loads more on a leaf than the tree was built with.
#. Hang the new clock gate on the nearest net of the ``clk`` tree that already drives clock gates, the ungated level that also clocks the STALLS gate, because a register leaf net can belong to another gate and would then miss events, and would add a stage of insertion delay. Give its gated clock, and the gated clocks of the status-word and snapshot gates, which gain 32 sinks each, two new leaf buffers of 16 sinks each, so that every clock pin meets the clock-path slew limit and the insertion and skew limits.
#. Place only the new cells, with every start cell locked, route incrementally, repair setup, hold and slew on extracted wires, fill and stream the GDS.

Ports, pins, pin order, outline, placement and the clock tree of release 1.0 are frozen. The exceptions are listed by name pattern with their reasons in the ECO's sign-off configuration: the removed cone gates, the resized cells of the repair, the clock nets of the three gates and their new buffers, the new scan links and scan enable buffers, and the nets of ``tx_valid``, ``tx_ready`` and the read data that gain loads. The ECO's own targets are at most 600 cells added, no start cell moved other than by a resize, and at most 2,000 nets rerouted. Equivalence is proved against the resynthesized patched RTL. The testbench checks the new register against its own count of retire stalls in every run, and a directed run checks counting, saturation, the clear against an event and each reset alone.

Late start flag (release 1.3)
-----------------------------

A START write after the head has been loaded waits for the next core reset, and software cannot see that. Release 1.3 adds STATUS bit 2, START_LATE, a sticky flag in the fabric domain (Cantaloupe-CRE interface, Registers). It is built as a metal-only fix on release 1.2's final database, with the spare cells of the north strip, and every cell of the base layers stays where it is.

Rule
~~~~

The fabric domain knows that the core is running only from the snapshot, and knows of a core reset only through the ``hclk`` copy of the core reset, which clears STATUS.SNAPSHOT_VALID. The flag therefore follows the two STATUS bits that a read would return:

* START_LATE is set on the ``hclk`` edge that completes a write to START while STATUS.SNAPSHOT_VALID and STATUS.RUNNING are both 1.
* It is cleared on the edge that completes a write to STATUS with bit 2 at 1, and by the fabric reset. A core reset alone leaves it as it is.
* A set and a clear on one edge leave it set, as for ERROR. Every edge completes at most one transfer, so the bus cannot bring a START write and a STATUS write to one edge, and the priority is kept for the register's own consistency only.
* Bits 0 and 1 of STATUS stay read-only. Releases 1.0 to 1.2 read 0 in bit 2 and ignore writes to STATUS.

Windows
~~~~~~~

The snapshot lags the core, so the flag is exact only away from a head load and a reset. The bounds below are in ``hclk`` cycles at 500 MHz and 900 MHz and follow from the crossing figures of Clocks, resets and crossings (a snapshot is at most 24 ``hclk`` cycles old while SNAPSHOT_VALID reads 1, a configuration word reaches the core within 24 ``hclk`` cycles, and a synchronizer takes two ``hclk`` edges, three when it resolves late).

.. list-table::
   :header-rows: 1

   * - Window
     - START write in it
     - Flag
     - Length
   * - after the head loads, until the first snapshot loaded after that edge arrives
     - waits for the next core reset
     - not set
     - up to 24 cycles after the head loads
   * - before the head loads, after the fabric has loaded the configuration word that the head loads from
     - waits for the next core reset
     - not set
     - up to 24 cycles before the head loads
   * - after the core enters reset, until STATUS.SNAPSHOT_VALID reads 0
     - takes effect when the core restarts
     - set
     - up to 5 cycles after the core enters reset
   * - after a fabric reset alone with the core running, until the first snapshot arrives
     - waits for the next core reset
     - not set
     - up to 24 cycles after the fabric domain leaves reset

The third window is five cycles long for this reason. A status word that the core loaded on the edge on which it entered reset can still be captured by the fabric up to four ``hclk`` edges later, and sets SNAPSHOT_VALID again for one cycle, because a capture takes precedence over the clear. The clear by the synchronized core reset then follows on the next edge. Outside the four windows the flag is set exactly when a START write waits for the next core reset. The flag therefore means something only for a START write made while STATUS.SNAPSHOT_VALID reads 1. Write START before setting ENABLE after a core reset. After a fabric reset alone, wait until SNAPSHOT_VALID reads 1 before writing START, because the first transfer after the reset falls in the fourth window. Clear START_LATE at least 5 ``hclk`` cycles after the core enters reset, for example once ``rst_n`` has risen again, and not by waiting for SNAPSHOT_VALID to read 0, which lasts only about 18 cycles at the minimum reset length.

RTL change
~~~~~~~~~~

The change is one flop and its logic in ``cre_ahb_regs``, applied as a patch in eco/ on top of release 1.1's patch.

.. list-table::
   :header-rows: 1

   * - Signal
     - Function
   * - ``write_status``
     - ``access_done & access_write`` and word 0x07
   * - ``start_late`` (flop on ``hclk``)
     - reset by ``hrst``, set by ``write_start & snapshot_valid & snapshot_running``, else cleared by ``write_status & ahb_hwdata[2]``
   * - STATUS read data
     - ``{29'd0, start_late, snapshot_running, snapshot_valid}``

Metal-only fix
~~~~~~~~~~~~~~

The fix is a scripted stage on release 1.2's final database (Cantaloupe-CRE integration, Spare cells). It resynthesizes the patched RTL, compares the new netlist with release 1.1's to find the changed endpoints, and stops unless they are exactly the new flop and ``ahb_hrdata[2]``. It then builds the two cones from spare gates of the north strip. Each gate input is an existing net that the stage finds by its function over the register port's flops and ports, by simulation of the final netlist, so that no synthesis name is written into the script. The flop's scan output is inverted, so ``q`` below is the inverse of its QN net.

.. list-table::
   :header-rows: 1

   * - Net
     - Function
     - Gate
   * - ``w12``
     - ``access_word[1] & access_word[2]``
     - NOR2 of the two QN nets
   * - ``not_w7_low``
     - ``~(w12 & access_word[0])``
     - NAND2
   * - ``not_write_upper``
     - ``~(access_word[5:3] == 0 & access_valid & access_write)``
     - NAND2
   * - ``not_read_upper``
     - ``~(access_word[5:3] == 0 & access_valid & ~access_write)``
     - NAND2
   * - ``status_write``
     - ``NOR(not_w7_low, not_write_upper)``
     - NOR2
   * - ``status_read``
     - ``NOR(not_w7_low, not_read_upper)``
     - NOR2
   * - ``keep``
     - ``~(status_write & ahb_hwdata[2]) & q``
     - AOI22, one input pair on QN and the tie-high net
   * - ``not_running``
     - ``~(snapshot_valid & snapshot_running)``
     - NAND2
   * - ``not_start_write``
     - ``~(access_word == 1 & access_valid & access_write)``
     - NAND2
   * - ``set``
     - ``NOR(not_start_write, not_running)``
     - NOR2
   * - ``hold_or_set_n``
     - ``NOR(set, keep)``
     - NOR2
   * - D of the spare flop
     - ``NOR(fabric_reset, hold_or_set_n)``
     - NOR2
   * - ``q``
     - the flop's value
     - INV of QN
   * - ``ahb_hrdata[2]``
     - ``old_read_data[2] | (status_read & q)``
     - AO22 between the read multiplexer and the output buffer, one input pair on the old net and the tie-high net

A term that the final netlist already has as a net is taken from there instead of a new gate. In release 1.2 these are the word 1 decode, ``access_valid & access_write``, ``access_valid & ~access_write`` with the upper word bits 0, and the upper word bits 0 alone. The net that enables the START clock gate is not the START decode, since it also carries the fabric reset. ``fabric_reset`` is taken from the nearest buffer of the fabric reset net, since no flop has an asynchronous reset. The spare flop takes its clock from the ``hclk`` leaf net of the register port's address registers, its scan enable from the nearest leaf of the scan enable tree with fewer than 32 loads, and its place on chain 7 between the two neighbouring flops whose hop it lengthens least, taken from the hops whose both flops sit on the flop's own clock leaf where there is one. The hop then grows by one flop, and the chain's polarity behind the new flop flips. A hop out of a synchronizer's first stage is never taken, so that every first stage keeps its place on the chain. A hop that misses hold at FF gets up to two spare BUFx2, or BUFx2 and INVx1 pairs, from the neighbouring groups, since 60 of chain 7's 214 hops in release 1.2 already carry hold buffers and 19 of them two.

Only the spare inputs that the fix takes leave their tie nets. Each tie net that loses a pin is routed again as a whole, so that every pin left on it stays connected, and so are the nets that gain or change a pin, on the signal layers. Every other wire stays as in release 1.2. No cell is added, removed, moved or resized, and no fill changes. A timing or electrical miss is fixed with further spares and metal, or the stage stops, because a repair would change cells of the base layers.

Verification
~~~~~~~~~~~~

The register-port unit test and the top-level testbench run on the patched sources and cover the rule, each window, a START write during and right after each reset, and a STATUS read right after each write. The top-level testbench also runs on release 1.3's final netlist, with coverage and mutants. The fix has its own sign-off configuration, signoff/cre_metal.toml, with the same limits. Its [frozen] table starts from release 1.2's final database and keeps ports, pins, pin order, outline, the base layers and the clock tree, with the new sink named as the exception. Its goals allow no cell added, removed, moved or resized, and bound the rerouted nets at the figure that the fix gives, so that one stray net fails. Equivalence is proved against the resynthesized patched RTL. The own checks run on the fix's database: the scan flush through all eight chains (chain 7 then holds 215 flops and passes data inverted), the four-state checks, the SLVT share, the unloaded-cell check with the used spares checked as logic, the slice sites, the clock report with the used spare flop named as the only spare on a tree, and a layer-by-layer XOR of the GDS against release 1.2's, which fails on any difference below the first metal.
