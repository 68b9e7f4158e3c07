Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked only from the requirements and the plan. Each finding below is a failing case worked through the plan. The plan was fixed for every finding except where the table gives the reason for none, and each finding is covered by the test or run named in its last column. A second review of the plan, also from the plan and the requirements alone, added the cases S1 to S4. The cases C1 to C7 came from a reading of the first signed-off layout and its records, and each is closed by the run or check in its last column (run record Closure). The cases H1 to H6 came from reading release 1.0 as chip integration takes it, and from a clean rebuild of it on another machine. The cases E1 to E7 came from a review of the plan of the retire stall counter ECO (Cantaloupe-CRE specification, Retire stall counter), made from that plan and the requirements before its RTL was written. The cases G1 to G4 came from reading release 1.1 as chip integration takes it, with a clean rebuild of it on another machine. The cases P1 to P9 came from a review of the spare cell plan of release 1.2 (Cantaloupe-CRE integration, Spare cells), made from that plan, the requirements and release 1.1's database before the stage was written. The cases K1 to K5 came from reading release 1.2 as chip integration takes it, with a rebuild of it from a fresh clone. The cases L1 to L9 came from a review of the START_LATE register change and its metal-only fix plan (Cantaloupe-CRE specification, Late start flag (release 1.3)), made from that plan, the requirements, the RTL and release 1.2's netlist before the patch was written.

Testbench runs are named by their plusargs (``+test=NAME``) in design.json. Model checks are the two Murphi models of the Cantaloupe-CRE protocol models document, run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Row A (token 6) streams with the head at 5, and row B (token 37, d = 32) waits in the second buffer entry. A ready computed from the front header alone either costs a cycle at every row boundary (0.889 beats per cycle uncontended, 0.80 at top-8) or admits B's first beat unchecked into token 5's slot.
     - serious
     - Both buffered headers are decided every cycle, and the ready after a row's last beat takes the second header's verdict.
     - ``uncontended`` (FIGURE uncontended_beats_per_kcycle, goal 1000), ``ahead`` case in run ``ordering``
   * - R2
     - A retire reservation made at R-2 is too late for a beat admitted by the ready loaded at R-2, so both reads meet on one bank at edge R and the pipeline adds the wrong word.
     - serious
     - A retire read at edge R is reserved in a register loaded at R-3.
     - pipeline model; bank-conflict assertion in ``cre_window``; ``workload`` with bit-exact sums
   * - R3
     - After reset slot 0 has written count 0 and top-k 0, so "written equals top-k" holds, retire sends uninitialized memory as token 0 and advances the head.
     - serious
     - Retire also needs the head slot's valid bit.
     - ``late_first`` case in run ``ordering``; mutants of the valid term
   * - R4
     - Ready followed only buffer occupancy, so headers and beats were taken and lost in reset, and ``tx_valid`` sent a beat in reset.
     - serious
     - ``rx_hdr_ready``, ``rx_data_ready`` and ``tx_valid`` are gated at the port by the core's internal reset.
     - port assertion in the testbench, in ``reset_core`` and ``reset_both``
   * - R5
     - ``rst_n`` pulses in mid-row, and the rest of the row is paired with the next header. With the sender at token 5000 and the head reset to 0 every row waits for good.
     - serious
     - The link layer and the consumer restart at a row boundary with a core reset, and the head loads the start token register before the port accepts anything.
     - ``reset_core``, with a transfer offered in the first cycle after the reset
   * - R6
     - (a) rows (0,a), (32,x), (0,b) deadlock; (b) a flipped high token bit waits forever; (c) top-k 3 then 2 with two rows never completes; (d) default top-k 0 drops every row.
     - serious
     - The sender's rule, rows with d of 64 or more dropped and flagged, top-k never below the accepted rows, and a default top-k that cannot be 0.
     - ``errors`` (error_beyond, error_stale, error_mismatch_up, error_mismatch_down, error_full, error_default), ``registers`` (DEFAULT_TOPK write of 0), message model deadlock check
   * - R7
     - (a) a counter-clear toggle reset by ``hresetn`` alone clears the counters; (b) a clear mask in every word clears new errors, and two clears cancel; (c) a short ``rst_n`` reloads the core's word while the fabric captures it.
     - serious
     - One-shot fields travel in exactly one word, held words and synchronizers have no reset, each reset's minimum length covers the far side, and a status bit shows a fresh snapshot.
     - ``reset_core``, ``reset_fabric`` and ``reset_both`` at the minimum length and at every offset over a handshake round trip; ``registers`` (clears racing events)
   * - R8
     - A trunk fed from one end puts 80 to 95 ps between its first and last tap, and ungated and gated leaves differ by 45 to 70 ps.
     - serious
     - Trunk to the centre, balanced H-tree, skew budget split into parts, insertion estimated at 300 to 340 ps.
     - the project's clock report (insertion and skew at every corner); sign-off's clocks check
   * - R9
     - At 52% overall the lane channel starts at 58 to 67% and the other regions near 15 to 20%.
     - serious
     - Macro columns at the core edges, an 80 um channel, the tracker in the north strip, and every region sized from the first synthesis.
     - the floorplan check's region densities
   * - R10
     - A product of 2^-128 stored by the first-row bypass retires as a BF16 subnormal, and 2^100 x 2^100 has no FP32 value.
     - minor
     - The scale lane flushes products below the normal range to a signed zero and overflows to infinity.
     - ``fpedge``; lane unit test
   * - R11
     - One macro's two clock pins load a leaf like about 108 flops and raise its slew toward the 60 ps limit.
     - minor
     - Each macro clock pin gets its own buffer at leaf depth.
     - the clock script's slew figures; sign-off's clock slew
   * - R12
     - The columns left 53.6 um, not 48; only M6 runs east and west over a column; the retire read to the east strip was 62 um against 40.
     - minor
     - Figures corrected, and the retire read register stands in the channel.
     - placed timing of the memory read paths
   * - R13
     - A write whose data phase meets the fabric reset is lost while the master sees OKAY.
     - minor
     - None, because AHB-Lite masters issue no transfers in reset. The interface states the outcome.
     - ``reset_fabric`` (access in the first cycle after the reset)
   * - R14
     - In-order top-1 traffic runs at about 0.67 beats per cycle, because retire of t meets the rows of t+2 on the same bank.
     - minor
     - None, since no requirement covers top-1. The specification states the figure.
     - ``top1`` (FIGURE top1_beats_per_kcycle)
   * - S1
     - The first configuration word arrives before software writes START, so the head loads the reset value and rows from token 1000 are dropped. A START written during a core-only reset is lost behind an old word that the fabric still offers.
     - serious
     - The core's acknowledge resets high, so it never captures a word already offered when its reset ends, and the head loads from the first later word that carries ENABLE = 1. No row is accepted before that.
     - ``reset_core`` (START before and during the reset), ``random`` (START near the top of the token space), message model
   * - S2
     - A lowered top-k equal to the accepted count lets a slot retire while its last row is still being added. A full slot with a larger header top-k is both "added" and "dropped".
     - serious
     - The full-slot drop is applied first and changes nothing. An added row stores the larger of its top-k and the accepted count including itself.
     - ``errors`` (error_mismatch_down, error_full), message model
   * - S3
     - An AHB write in the first cycle after ``hresetn`` rises is taken while the register file is still in reset and lost with OKAY.
     - serious
     - Address-phase capture is kept out of the internal reset, and the data phase of such an access waits with ``ahb_hreadyout`` low until the reset ends.
     - ``reset_fabric`` (write and read in the first cycle after the reset)
   * - S4
     - A second clear written while the first is crossing waits in the pending field and is removed with the first when that word is acknowledged.
     - serious
     - Pending one-shot bits move into the word when it loads and leave the pending field on that edge. Later writes stay pending for the next word.
     - ``registers`` (two clears back to back)
   * - C1
     - The functional mode held ``scan_en`` at 0 and the shift mode at 1 by case analysis, so no path from the ``scan_en`` port to a scan flop or a clock gate's test enable was timed at sign-off. A late enable at the shift-to-capture edge would go unseen.
     - serious
     - The shift mode times ``scan_en`` against both chain clocks with 2000 of the 5000 ps outside the block, setup and hold. The flow builds its fan-out tree and times it with the same 3000 ps inside the block.
     - sign-off slack in shift at SS and FF; worst ``scan_en`` paths in the record (``make paths``)
   * - C2
     - Neither mode set a clock-path slew limit, so the tree's inner pins were held only to the library's limits, and the own clock report read clock-pin slew at TT alone.
     - serious
     - Both modes set ``set_max_transition -clock_path`` to 75 ps. The trunk was cut into shorter segments and each tap got its own H-tree inverter, and the clock report holds every pin of both trees to the limit at every corner and mode.
     - own clock report (``scripts/check_clocks.py``) and its planted fault ``slow_clock_tap``; sign-off's electrical check
   * - C3
     - Bank 0 macro 0's write enable stuck at 1 survived the mutants, because the macro rewrites a word with the data that it holds.
     - minor
     - None in the design. The sign-off bench may not reach inside the design, so an own test checks every macro write against the writes that the accepted beats owe.
     - ``tests/write_ports/run.sh`` and its planted fault ``window_write_enable_stuck``; the mutant stays a survivor of the sign-off run
   * - C4
     - The four-state reset check ran on the RTL only, so a reset lost in synthesis, scan insertion or the ECO would not show.
     - minor
     - The same check runs on the final netlist with the kit's cell models.
     - ``scripts/xcheck_netlist.sh`` and its planted fault ``tx_valid_reset_tied_off``
   * - C5
     - The global-route hold estimate read the scan input ports about 20 ps better than extraction, and the cause was not traced.
     - minor
     - Traced stage by stage to the clock trunk and H-tree, whose wide wires the estimate does not model, and to the platform's layer resistance on M2 to M4. The routing stage now estimates with layer RC fitted to this design's extraction, chooses the port budgets' reference register after the wires exist, and repairs hold with the ECO's margin.
     - hold at FF by port group at global route and after extraction (route and ECO logs)
   * - C6
     - Stages followed file dates, so a checkout laid anew over a restored build folder reran every stage.
     - minor
     - Each stage is keyed on the checksums of its inputs and of the stage before it.
     - stub runs of the Makefile (run record Closure)
   * - C7
     - The records showed no worst paths.
     - minor
     - ``make paths`` reports the worst setup at SS and hold at FF of each group in both modes from the views' extracted parasitics.
     - build/cre/reports/paths_*.rpt, excerpts in the record
   * - H1
     - A clean rebuild of release 1.0 on another machine failed the rebuilt check: its SS model listed ``scan_en``'s timing groups against ``hclk`` and ``clk`` in the other order, because the model writer's order changes with the thread count.
     - serious
     - ``flow/scripts/views_order.py`` sorts every pin's timing groups and the abstract's pins and shapes after the writer, and each view's header names it.
     - views written with 2, 4 and 8 threads from one database are byte-identical; rebuilt check of both configurations (run record Views)
   * - H2
     - ``build`` was a tracked link to an absolute folder, so a fresh clone on a machine without it stopped at its first mkdir, and CI wrote into a working build where the folder existed.
     - serious
     - ``build`` is untracked and ignored, and make creates it as a plain folder.
     - ``.ci/run`` from a fresh clone with no build folder (run record Release 1.1)
   * - H3
     - The handed-over constraints sourced sign-off's ``sdc.tcl``, which is not among the views, so they stopped at the chip.
     - serious
     - The views stage writes the constraints of each mode and corner with the reference register's clock pin written out.
     - ``make handoff`` (``tests/handoff/run.sh``), with /opt/signoff hidden, on both releases' views
   * - H4
     - Each output's one arc came from its latest path and also served as the minimum, so the models read clock-to-output hold up to 321 ps optimistic at SS.
     - serious
     - An early model per corner takes every output's tables from the earliest path. The comparison covers every interface arc, minimum and maximum, and the integration notes give the chip-level derates for the block's OCV.
     - views comparison (1,572 arcs a corner, at most 3 ps optimism) and derate check of ``make views`` (run record Views)
   * - H5
     - Sign-off's DRC draw checked 36 of the release layout's 170 windows, and the extra draws had run on an earlier layout.
     - minor
     - Thirteen further draws on the release layout. The windows that none reached lie over the macros and their halos, and are listed.
     - DRC draws with seeds 5 to 17, 123 of 170 windows (run record DRC draws)
   * - H6
     - The README's layout picture was 1.1 MB.
     - minor
     - ``make picture`` writes a 48-colour copy of 176 KB for the README.
     - runs/img/layout.png
   * - E1
     - The plan hung the new clock gate on the nearest leaf net of the ``clk`` tree. Most leaf nets lie behind another clock gate, so with the leaf of the STALLS gate, a cycle with a retire stall and no receive stall gives the new gate no edge and the count is lost. On an ungated leaf the new sinks would sit a gate and a buffer (about 54 ps) below the latest leaf, over the insertion and skew limits.
     - serious
     - The new gate hangs on the nearest tree net that already drives clock gates, the ungated level that also clocks the STALLS gate, and each of the three gates drives its new sinks through two new 16-sink leaf buffers. These are listed among the frozen exceptions.
     - ``retire_stalls`` run on the ECO netlist (gate simulation), equivalence, own clock report on the ECO database
   * - E2
     - Appending all 64 new ``clk`` flops to the chain whose end lies nearest makes that chain 879 flops long against 814, which breaks the scan balance target of two.
     - serious
     - The new flops are spliced into chains 0 to 6 by location, nine or ten to a chain, and chain 7 takes the 32 ``hclk`` flops.
     - scan flush and chain lengths on the ECO database
   * - E3
     - Swapping the new flops as the release does puts 97 new scan enable pins on the port net, unbuffered and outside the tree that delays ``scan_en`` past each register's clock.
     - serious
     - Each new pin joins the nearest leaf of the scan enable tree that has fewer than 32 loads, so that it is delayed like the pins around it.
     - ``shift`` setup and hold at SS and FF in the ECO's sign-off
   * - E4
     - The frozen exceptions missed the nets that gain loads (``tx_ready``, ``tx_valid``), the chain links and the read data cone.
     - serious
     - Each is listed by name with its reason in the ECO's configuration.
     - frozen check of the ECO's sign-off
   * - E5
     - "Changed cone" was not defined. Gate names differ between the two netlists, so a structural compare flags equal cones and can copy about 1,300 cells.
     - minor
     - The changed endpoints follow from the RTL change (new flops, the new gate's enable, ``ahb_hrdata``), and only their cones are copied.
     - copied-cone count in the ECO log against the cells_added goal
   * - E6
     - "Decodes word 0x08" read as COMMAND's offset.
     - minor
     - The specification says offset 0x20 (word index 8).
     - ``retire_stalls`` run: 0x08 reads 0 and 0x20 the count
   * - E7
     - The fabric unit test compares a 93-bit snapshot and expects 0 at 0x20, so the crossing of the new bits would go unchecked.
     - minor
     - The unit test compares all 125 bits, expects the count at 0x20, and runs its reset sweeps with retire stalls active.
     - fabric unit test of the ECO
   * - G1
     - The README and the ECO's record gave hclk 133.7 ps, 31.6 ps and a tree-pin slew of 61.0 ps for release 1.1, where the release build's clock report gives 134.2 ps, 32.2 ps and 61.8 ps.
     - minor
     - The figures came from a check run on an earlier build of the ECO database. The README takes every figure from the release build's own reports, which ``make figures`` writes into runs/figures.
     - clock reports of the in-place and the clean build of one commit compared byte for byte, and runs/figures rewritten by the clean build (run record Release 1.2)
   * - G2
     - The goal ``cells_moved - cells_resized`` read -1 on release 1.1, so one unresized start cell could move and the goal would still pass.
     - minor
     - The goal bounds ``cells_moved`` by the two resized movers that the frozen table names, and the frozen placement check fails on any other.
     - goals of signoff/cre_eco.toml in the clean run (run record Release 1.2)
   * - G3
     - ``make signoff`` recorded the figures instead of comparing them, so a rebuild that moved a figure rewrote runs/signoff.csv.
     - minor
     - ``make signoff`` compares, and ``make record`` records.
     - record check of every configuration in the clean run (run record Release 1.2)
   * - G4
     - The README's picture showed release 1.0 before fill, not the released layout.
     - minor
     - ``make picture`` takes the final database of the release that the README declares.
     - runs/img/layout.png from release 1.2's final database
   * - P1
     - A status bit crosses into ``hclk``, so it needs three flops, and an error bit with its clear six. The plan counted one flop a bit and gave the east north strip eight flops.
     - serious
     - The fix table counts the flops of each crossing, and every group holds two flops and a clock gate, which gives the north strip 24 flops.
     - spare plan report (cells per type), run record Release 1.2
   * - P2
     - Eighteen logic groups lacked the second drive strength, the XNOR2, the clock gate and the second flop.
     - serious
     - All 40 groups hold the full list, 600 cells.
     - spare plan report and the cells_added goal of signoff/cre_spare.toml
   * - P3
     - Two groups had no fill long enough for a flop within 4 um of their targets, and the 20 um rule held with under 1 um of margin.
     - serious
     - The channel columns moved to x = 33.0 and 63.7 um, and a cell searches 6 and 8 um when 4 um holds no room. The plan lists every group with a cell beyond 4 um and fails above 20 um for any cell type.
     - spare plan report (worst distance per cell type)
   * - P4
     - A fix that uses the spare clock gate would leave its scan enable tied low, so its flops would not shift.
     - serious
     - The metal-only fix procedure moves the gate's SE to the scan enable tree with the flop's.
     - not run in release 1.2: no fix uses a spare yet, and the procedure's scan flush belongs to the release that makes the first fix
   * - P5
     - The plan had no sign-off configuration, and a spare flop with its clock tied low is an unclocked register to timing.
     - serious
     - signoff/cre_spare.toml signs off the spare database, with [frozen] from release 1.1 and equivalence against release 1.1's synthesis netlist. Sign-off's timing took the spare flops, whose clocks are tied, without an unclocked-register failure.
     - ``signoff run signoff/cre_spare.toml``: constrained 19 of 19, equiv 6 of 6, frozen 8 of 8 (run record Release 1.2)
   * - P6
     - The plan said neither how the 80 tie nets are routed in a routed block nor how "no start net rerouted" is checked.
     - serious
     - The tie nets are routed in a scratch copy in which every start wire is special wiring of its own net, widened by the extra spacing of its non-default rule, so that the router cannot move it. The wires are copied back, and the stage compares every start net's wire with release 1.1's. The scratch router misses some corner-spacing and end-of-line rules against special wiring, so the router's own check runs on the result, and each new marker moves the spare beside it in the next round (Cantaloupe-CRE integration, Spare cells).
     - splice step of the spare stage (45,559 start nets compared, 0 changed), the nets_rerouted goal (80, the new tie nets), and the compare run against release 1.0's database, which fails with 417 changed nets
   * - P7
     - A flop driven straight from the spare clock gate skips the leaf buffer and is clocked about 28 ps early, against 11.5 ps of hold.
     - minor
     - The fix procedure puts the group's BUFx2 between gate and flop.
     - not run in release 1.2, as for P4
   * - P8
     - A fix that cuts a chained tie net can leave the pins behind the cut floating.
     - minor
     - The procedure cuts only the stub to the pin it takes, and sign-off's routing check and the own unloaded-cell check fail on a floating spare input.
     - planted fault ``spare_floating_input`` of signoff/cre_spare.toml
   * - P9
     - The plan named the reset synchronizers instead of the reset nets and left out the core reset's ``hclk`` copy.
     - minor
     - The procedure names ``core_reset``, ``fabric_reset`` and ``u_cdc/core_reset_synced``, and warns that neither reaches far into the channel's east side.
     - Cantaloupe-CRE integration, Spare cells
   * - K1
     - One invocation of ``make -k -j2 signoff`` in a fresh clone with no build folder stopped the spare stage before it began (no rule to make build/cre/slices.tsv, which placement writes as a by-product) and signed off releases 1.0 and 1.1 alone. The clean run of release 1.2 took three invocations, which hid this.
     - serious
     - A rule now names the list as an output of the placement stage, ordered after the placed database, and fails when placement did not write it. A dry run of ``make -k signoff`` in a fresh clone now reaches every stage, and no other prerequisite lacks a rule. No key and no layout changes, so release 1.2's layout is the same.
     - release run of commit 1a269d7, one invocation of ``make -k -j2 signoff THREADS=8`` in a fresh clone with an empty build folder, which built and signed off all four releases (run record Release 1.3, Release run)
   * - K2
     - The spare stage of release 1.2 passed only in the last of its 8 rounds, because the scratch router misses corner-spacing and end-of-line rules against special wiring.
     - medium
     - Release 1.3's fix routes its nets in the final database itself. Only the changed nets carry guides, so the router reads every other wire as it stands, with its full rules, and changes the shape of no other wire. The stage then compares every other net's wire and every cell with release 1.2 and stops on a difference. There are no rounds. Release 1.2's stage stays as it is, since it repeats exactly.
     - route step of the fix (239 markers after the first pass, 9 after the second, 0 after the third, in 440 s at 8 threads; 45,619 other nets and 192,952 cells unchanged, 18 wires of them written back with their start encoding)
   * - K3
     - The key of release 1.1's ECO covers every file under tb/, tests/, model/ and sim/, so a new test reruns the ECO of 1.1 and the spare stage of 1.2, and its patch stage keys on every eco/patch*.tcl.
     - medium
     - Release 1.3 changes no file under rtl/, tb/, tests/, model/, sim/, constraints/, flow/ or spare/, and no eco/patch*.tcl. Its scripts are in metal/, and its RTL and test changes are the patches eco/start_late.patch and eco/start_late_tests.patch, applied to a copy after release 1.1's patch. The keys of releases 1.0 to 1.2 were left as they are, not narrowed.
     - ``make -n signoff`` in the in-place build writes no key and starts no stage of any release; the rebuilt checks of signoff/cre.toml, signoff/cre_eco.toml and signoff/cre_spare.toml (9 of 9 each)
   * - K4
     - Row P6 said that the tie nets are routed with every start wire as an obstruction, while the stage holds the start wires as special wiring.
     - minor
     - Row P6 corrected.
     - this table
   * - K5
     - spare/repair.tcl reads the constraints and both corners' parasitics twice without a reason.
     - minor
     - Left as it is, because a change would rebuild release 1.2 through its key. The second reads have no effect on the figures. The fix's own check, metal/check.tcl, reads each once. The comment or the removal goes in with the next change of the spare stage.
     - not run: no spare stage change in release 1.3
   * - L1
     - After a fabric reset alone with the core running, a START write in the first transfer falls in the fourth window and is deferred without the flag, although the plan advised writing START before ENABLE as if that kept every write out of the windows.
     - serious
     - The interface and the specification say that the flag means something only for a START write made while SNAPSHOT_VALID reads 1, and that software waits for SNAPSHOT_VALID after a fabric reset before it writes START.
     - the fabric reset case of run ``registers`` (36 START writes from 0 to 35 cycles after a fabric reset, also alone as ``+test=late_fabric_reset``) and the register-port unit test's fabric reset step
   * - L2
     - Clearing START_LATE once SNAPSHOT_VALID reads 0 after a core reset depends on a state that lasts about 18 ``hclk`` cycles at the minimum reset length, which a slow poll misses.
     - medium
     - The rule is now by time: clear the flag at least 5 ``hclk`` cycles after the core enters reset, for example once ``rst_n`` has risen.
     - the core reset case of run ``registers`` (40 START writes swept across the core reset's start, a clear after the reset, the flag kept through resets in mid-traffic, also alone as ``+test=late_core_reset``)
   * - L3
     - The own clock report fails whenever any spare is on a clock tree, so the fix would fail it by construction.
     - medium
     - scripts/check_clocks.py takes the fix's plan (``--used-spares``) and accepts exactly the spares that it names. Any other spare on a tree still fails.
     - the clock report on the fix's database, and planted fault ``metal_unused_spare_on_clock_tree``
   * - L4
     - The plan had no verification or sign-off plan: no equivalence, no directed tests, no scan flush or hold check, no [frozen] exceptions and no check of the base layers.
     - medium
     - Cantaloupe-CRE specification, Late start flag (release 1.3), Verification, and signoff/cre_metal.toml give them.
     - ``signoff run signoff/cre_metal.toml``
   * - L5
     - The mask change list was undefined, and the tie nets of release 1.2 run on M2 to M6.
     - minor
     - The router takes M2 to M7 only. The stage writes the list of changed GDS layers from a layer-by-layer XOR with release 1.2's GDS, and fails on any difference below M1.
     - metal/masks.py in the fix's report and own checks, and planted fault ``metal_base_layer_changed``
   * - L6
     - Chain 7 grows from 214 to 215 flops, so it passes data inverted, and the interface's Test section did not say so.
     - minor
     - The interface gives the new length and polarity for release 1.3.
     - scan flush on the fix's database
   * - L7
     - The rule for the new hop did not exclude a hop out of a synchronizer's first stage. Release 1.0's stitching already has one such hop: ``u_cdc/u_core_reset_sync/stage1`` drives the scan input of ``u_cdc/u_config_acknowledge_sync/stage1``, against the specification's rule that each first stage is followed directly by its second.
     - minor
     - The fix never takes a hop out of a first stage. The existing hop is listed as an open item, since only a new stitching can change it, and in functional mode the scan input is not selected, so it adds no metastable path.
     - map step of the fix (hop between two address registers), and the open items of the README's Status section
   * - L8
     - The plan's example of an existing term, the net that enables the START clock gate, also carries the fabric reset.
     - minor
     - The specification names the terms that the stage finds by function instead.
     - map step of the fix (every term resolved by simulation to a net of that function)
   * - L9
     - 60 of chain 7's 214 hops already carry hold buffers, 19 of them two, and the plan allowed one spare BUFx2 on the new hop.
     - minor
     - The procedure allows up to two BUFx2 or BUFx2 and INVx1 pairs. The fix takes the hop between two address registers on the flop's own clock leaf, where no skew arises.
     - hold on both new hops in the fix's check and in sign-off
