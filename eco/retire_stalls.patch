# RETIRE_STALLS register of release 1.1 and its tests, applied by make to a copy of the sources
diff --git a/rtl/cre_ahb_regs.sv b/rtl/cre_ahb_regs.sv
index 0483690..5ad1e4b 100644
--- a/rtl/cre_ahb_regs.sv
+++ b/rtl/cre_ahb_regs.sv
@@ -21,6 +21,7 @@ module cre_ahb_regs (
   output logic [3:0]  error_clear_request,
   input  logic        snapshot_valid,
   input  logic [31:0] snapshot_stalls,
+  input  logic [31:0] snapshot_retire_stalls,
   input  logic [31:0] snapshot_window_drops,
   input  logic [3:0]  snapshot_errors,
   input  logic [23:0] snapshot_head,
@@ -35,6 +36,7 @@ module cre_ahb_regs (
   localparam logic [5:0] WINDOW_DROPS = 6'h05;
   localparam logic [5:0] HEAD = 6'h06;
   localparam logic [5:0] STATUS = 6'h07;
+  localparam logic [5:0] RETIRE_STALLS = 6'h08;
 
   // Capture the address phase
   // These flops have no reset, so that an access in the first cycles after
@@ -132,6 +134,7 @@ module cre_ahb_regs (
       WINDOW_DROPS: read_data = snapshot_window_drops;
       HEAD:         read_data = {8'd0, snapshot_head};
       STATUS:       read_data = {30'd0, snapshot_running, snapshot_valid};
+      RETIRE_STALLS: read_data = snapshot_retire_stalls;
       default:      read_data = '0;
     endcase
   end
diff --git a/rtl/cre_cdc.sv b/rtl/cre_cdc.sv
index de4e397..7c94a59 100644
--- a/rtl/cre_cdc.sv
+++ b/rtl/cre_cdc.sv
@@ -14,6 +14,7 @@ module cre_cdc (
   input  logic [3:0]  error_clear_request,
   output logic        snapshot_valid,
   output logic [31:0] snapshot_stalls,
+  output logic [31:0] snapshot_retire_stalls,
   output logic [31:0] snapshot_window_drops,
   output logic [3:0]  snapshot_errors,
   output logic [23:0] snapshot_head,
@@ -26,6 +27,7 @@ module cre_cdc (
   output logic        core_clear_counters,
   output logic [3:0]  core_error_clear,
   input  logic [31:0] core_stalls,
+  input  logic [31:0] core_retire_stalls,
   input  logic [31:0] core_window_drops,
   input  logic [3:0]  core_errors,
   input  logic [23:0] core_head,
@@ -192,6 +194,7 @@ module cre_cdc (
   // Hold the status word
   logic        status_word_clock;
   logic [31:0] status_word_stalls;
+  logic [31:0] status_word_retire_stalls;
   logic [31:0] status_word_window_drops;
   logic [3:0]  status_word_errors;
   logic [23:0] status_word_head;
@@ -206,6 +209,7 @@ module cre_cdc (
 
   always_ff @(posedge status_word_clock) begin
     status_word_stalls <= core_stalls;
+    status_word_retire_stalls <= core_retire_stalls;
     status_word_window_drops <= core_window_drops;
     status_word_errors <= core_errors;
     status_word_head <= core_head;
@@ -237,12 +241,14 @@ module cre_cdc (
   always_ff @(posedge snapshot_clock) begin
     if (hrst) begin
       snapshot_stalls <= '0;
+      snapshot_retire_stalls <= '0;
       snapshot_window_drops <= '0;
       snapshot_errors <= '0;
       snapshot_head <= '0;
       snapshot_running <= 1'b0;
     end else begin
       snapshot_stalls <= status_word_stalls;
+      snapshot_retire_stalls <= status_word_retire_stalls;
       snapshot_window_drops <= status_word_window_drops;
       snapshot_errors <= status_word_errors;
       snapshot_head <= status_word_head;
diff --git a/rtl/cre_stats.sv b/rtl/cre_stats.sv
index fc635dc..25e219f 100644
--- a/rtl/cre_stats.sv
+++ b/rtl/cre_stats.sv
@@ -5,11 +5,13 @@ module cre_stats (
   input  logic        rst,
   input  logic        scan_en,
   input  logic        stall_event,
+  input  logic        retire_stall_event,
   input  logic        window_drop_event,
   input  logic [3:0]  error_event,
   input  logic        clear_counters,
   input  logic [3:0]  error_clear,
   output logic [31:0] stalls,
+  output logic [31:0] retire_stalls,
   output logic [31:0] window_drops,
   output logic [3:0]  errors
 );
@@ -35,6 +37,26 @@ module cre_stats (
       stalls <= stalls + 32'd1;
   end
 
+  // Count retire stalls
+  logic retire_stalls_clock;
+  logic retire_stalls_enable;
+
+  assign retire_stalls_enable = rst | clear_counters | (retire_stall_event & ~&retire_stalls);
+
+  cre_clock_gate u_retire_stalls_gate (
+    .clk         (clk),
+    .enable      (retire_stalls_enable),
+    .test_enable (scan_en),
+    .gated_clk   (retire_stalls_clock)
+  );
+
+  always_ff @(posedge retire_stalls_clock) begin
+    if (rst | clear_counters)
+      retire_stalls <= '0;
+    else
+      retire_stalls <= retire_stalls + 32'd1;
+  end
+
   // Count window drops
   logic window_drops_clock;
   logic window_drops_enable;
diff --git a/rtl/cre_top.sv b/rtl/cre_top.sv
index d65721c..fe6035a 100644
--- a/rtl/cre_top.sv
+++ b/rtl/cre_top.sv
@@ -59,6 +59,7 @@ module cre_top #(
   logic [3:0]  error_clear_request;
   logic        snapshot_valid;
   logic [31:0] snapshot_stalls;
+  logic [31:0] snapshot_retire_stalls;
   logic [31:0] snapshot_window_drops;
   logic [3:0]  snapshot_errors;
   logic [23:0] snapshot_head;
@@ -85,6 +86,7 @@ module cre_top #(
     .error_clear_request    (error_clear_request),
     .snapshot_valid         (snapshot_valid),
     .snapshot_stalls        (snapshot_stalls),
+    .snapshot_retire_stalls (snapshot_retire_stalls),
     .snapshot_window_drops  (snapshot_window_drops),
     .snapshot_errors        (snapshot_errors),
     .snapshot_head          (snapshot_head),
@@ -99,6 +101,7 @@ module cre_top #(
   logic        core_clear_counters;
   logic [3:0]  core_error_clear;
   logic [31:0] core_stalls;
+  logic [31:0] core_retire_stalls;
   logic [31:0] core_window_drops;
   logic [3:0]  core_errors;
   logic [23:0] head;
@@ -117,6 +120,7 @@ module cre_top #(
     .error_clear_request    (error_clear_request),
     .snapshot_valid         (snapshot_valid),
     .snapshot_stalls        (snapshot_stalls),
+    .snapshot_retire_stalls (snapshot_retire_stalls),
     .snapshot_window_drops  (snapshot_window_drops),
     .snapshot_errors        (snapshot_errors),
     .snapshot_head          (snapshot_head),
@@ -128,6 +132,7 @@ module cre_top #(
     .core_clear_counters    (core_clear_counters),
     .core_error_clear       (core_error_clear),
     .core_stalls            (core_stalls),
+    .core_retire_stalls     (core_retire_stalls),
     .core_window_drops      (core_window_drops),
     .core_errors            (core_errors),
     .core_head              (head),
@@ -303,16 +308,24 @@ module cre_top #(
   );
 
   // Counters and error bits
+  // A retire stall is counted from the port values, so nothing counts while the core's reset
+  // holds tx_valid low.
+  logic retire_stall_event;
+
+  assign retire_stall_event = tx_valid & ~tx_ready;
+
   cre_stats u_stats (
-    .clk               (clk),
-    .rst               (core_reset),
-    .scan_en           (scan_en),
-    .stall_event       (stall_event),
-    .window_drop_event (window_drop_event),
+    .clk                (clk),
+    .rst                (core_reset),
+    .scan_en            (scan_en),
+    .stall_event        (stall_event),
+    .retire_stall_event (retire_stall_event),
+    .window_drop_event  (window_drop_event),
     .error_event       ({slot_full_event, mismatch_event, stale_event, beyond_event}),
     .clear_counters    (core_clear_counters),
     .error_clear       (core_error_clear),
     .stalls            (core_stalls),
+    .retire_stalls     (core_retire_stalls),
     .window_drops      (core_window_drops),
     .errors            (core_errors)
   );
diff --git a/tb/cre_tb.sv b/tb/cre_tb.sv
index 258f0cb..63fbc0a 100644
--- a/tb/cre_tb.sv
+++ b/tb/cre_tb.sv
@@ -1,5 +1,10 @@
 // Combine receive engine testbench
 
+// Case folder, relative to the folder the bench runs in
+`ifndef CASE_DIR
+`define CASE_DIR "tests/cases/"
+`endif
+
 module cre_tb;
 
   timeunit 1ns;
@@ -11,7 +16,7 @@ module cre_tb;
   localparam int MAX_RETIRES = 16384;
   localparam int MAX_TOKENS = MAX_RETIRES / 8;
   localparam int INFO_FIELDS = 8;
-  localparam string CASE_DIR = "tests/cases/";
+  localparam string CASE_DIR = `CASE_DIR;
 
   // Interface figures
   localparam int RESET_CLK_CYCLES = 32;
@@ -25,6 +30,9 @@ module cre_tb;
   // Allowance for the core's own registers between a port and the crossing, in clk cycles
   localparam int CORE_MARGIN_CYCLES = 8;
 
+  // Cycles by which either counter may see its port event late, which the ports cannot resolve
+  localparam int EVENT_DELAY_CYCLES = 1;
+
   // Bench timing
   localparam real HCLK_PERIOD_NS = 2.0;
   localparam real CONTROL_SKEW_NS = 0.05;
@@ -39,6 +47,7 @@ module cre_tb;
   localparam logic [7:0] REG_WINDOW_DROPS = 8'h14;
   localparam logic [7:0] REG_HEAD = 8'h18;
   localparam logic [7:0] REG_STATUS = 8'h1C;
+  localparam logic [7:0] REG_RETIRE_STALLS = 8'h20;
 
   localparam logic [31:0] CTRL_RESET = 32'h0000_0080;
   localparam logic [31:0] ERROR_BEYOND = 32'h1;
@@ -229,6 +238,18 @@ module cre_tb;
   bit       stall_exact;
   real      stall_uncertain_until;
   bit       stall_clear_request;
+  longint   retire_stall_count;
+  bit       retire_stall_exact;
+  real      retire_stall_uncertain_until;
+  real      retire_stall_last_time;
+  longint   receive_stall_total;
+  longint   retire_stall_total;
+  longint   both_stall_total;
+  int       both_stall_run;
+  bit       retire_scripted;
+  int       retire_hold [MAX_RETIRES];
+  int       retire_script_beat;
+  int       retire_waited;
 
   // Monitor state, hclk domain
   int          fabric_low_edges;
@@ -379,6 +400,19 @@ module cre_tb;
     stall_exact = 1;
     stall_uncertain_until = 0.0;
     stall_clear_request = 0;
+    retire_stall_count = 0;
+    retire_stall_exact = 1;
+    retire_stall_uncertain_until = 0.0;
+    retire_stall_last_time = 0.0;
+    receive_stall_total = 0;
+    retire_stall_total = 0;
+    both_stall_total = 0;
+    both_stall_run = 0;
+    retire_scripted = 0;
+    retire_script_beat = 0;
+    retire_waited = 0;
+    for (int i = 0; i < MAX_RETIRES; i++)
+      retire_hold[i] = 0;
     traffic = full_rate();
     traffic_request = full_rate();
     rx_hdr_valid = 1'b0;
@@ -399,6 +433,8 @@ module cre_tb;
     bit data_fire;
     bit tx_fire;
     bit core_quiet;
+    bit receive_stall;
+    bit retire_stall_seen;
     header_fire = rx_hdr_valid && rx_hdr_ready;
     data_fire = rx_data_valid && rx_data_ready;
     tx_fire = tx_valid && tx_ready;
@@ -420,6 +456,9 @@ module cre_tb;
         stall_count = 0;
         stall_exact = 1;
         stall_uncertain_until = $realtime + 4.0 * clk_period_ns;
+        retire_stall_count = 0;
+        retire_stall_exact = 1;
+        retire_stall_uncertain_until = $realtime + 4.0 * clk_period_ns;
       end
     end
     enable_edges = fabric_enable ? enable_edges + 1 : 0;
@@ -452,12 +491,30 @@ module cre_tb;
       stall_count = 0;
       stall_uncertain_until = last_write_time + CONFIG_HCLK_CYCLES * HCLK_PERIOD_NS
                               + CORE_MARGIN_CYCLES * clk_period_ns;
+      retire_stall_count = 0;
+      retire_stall_uncertain_until = stall_uncertain_until;
     end
-    if (rst_n && core_reset_seen && rx_data_valid && !rx_data_ready) begin
+    receive_stall = rst_n && core_reset_seen && rx_data_valid && !rx_data_ready;
+    retire_stall_seen = rst_n && core_reset_seen && tx_valid && !tx_ready;
+    if (receive_stall) begin
       stall_count++;
+      receive_stall_total++;
       if ($realtime <= stall_uncertain_until)
         stall_exact = 0;
     end
+    if (retire_stall_seen) begin
+      retire_stall_count++;
+      retire_stall_total++;
+      retire_stall_last_time = $realtime;
+      if ($realtime <= retire_stall_uncertain_until)
+        retire_stall_exact = 0;
+    end
+    if (receive_stall && retire_stall_seen) begin
+      both_stall_total++;
+      both_stall_run++;
+    end else begin
+      both_stall_run = 0;
+    end
 
     // check that retire beats hold until taken
     if (prev_tx_waiting && rst_n && core_high_edges > 3) begin
@@ -497,6 +554,10 @@ module cre_tb;
     // transfers complete on the first two edges after rst_n falls and a power-up state is random
     if (tx_fire && core_reset_seen)
       check_retire_beat();
+    if (tx_fire && retire_scripted) begin
+      retire_script_beat++;
+      retire_waited = 0;
+    end
 
     // watch for a stalled run
     if (header_fire || data_fire || tx_fire || ahb_transfers != 0) begin
@@ -572,8 +633,17 @@ module cre_tb;
     end
     rx_data_valid = beat_busy;
 
-    // drive retire backpressure
-    if (retire_stall > 0) begin
+    // drive retire backpressure, from the script when one is set
+    if (retire_scripted) begin
+      if (tx_valid && retire_script_beat < MAX_RETIRES && retire_waited < retire_hold[retire_script_beat]) begin
+        retire_waited++;
+        tx_ready = 1'b0;
+      end else if (tx_valid) begin
+        tx_ready = 1'b1;
+      end else begin
+        tx_ready = draw(RANDOM_RETIRE, 2) == 0;
+      end
+    end else if (retire_stall > 0) begin
       retire_stall--;
       tx_ready = 1'b0;
     end else if (draw(RANDOM_RETIRE, 1000) < traffic.stall_permille) begin
@@ -1115,18 +1185,21 @@ module cre_tb;
     logic [31:0] head;
     logic [31:0] status;
     logic [31:0] stalls;
+    logic [31:0] retire_stalls;
     hclk_wait(CLEAR_HCLK_CYCLES);
     queue_read(REG_ERROR);
     queue_read(REG_WINDOW_DROPS);
     queue_read(REG_HEAD);
     queue_read(REG_STATUS);
     queue_read(REG_STALLS);
+    queue_read(REG_RETIRE_STALLS);
     ahb_sequence(0);
     error = ahb_results[0];
     drops = ahb_results[1];
     head = ahb_results[2];
     status = ahb_results[3];
     stalls = ahb_results[4];
+    retire_stalls = ahb_results[5];
     if (error != stream_error)
       fail($sformatf("%s: ERROR %08h, expected %08h", stream_name, error, stream_error));
     if (drops != stream_drops)
@@ -1143,6 +1216,12 @@ module cre_tb;
     else
       $display("cre_tb: %s: %0d beats retired, ERROR %0h, WINDOW_DROPS %0d, HEAD %06h, STALLS %0d not checked",
                stream_name, retire_next, error, drops, head, stalls);
+    if (retire_stall_exact && retire_stalls != 32'(retire_stall_count))
+      fail($sformatf("%s: RETIRE_STALLS %0d, expected %0d", stream_name, retire_stalls, retire_stall_count));
+    if (retire_stall_exact)
+      $display("cre_tb: %s: RETIRE_STALLS %0d", stream_name, retire_stalls);
+    else
+      $display("cre_tb: %s: RETIRE_STALLS %0d not checked", stream_name, retire_stalls);
   endtask
 
   task automatic check_end_registers();
@@ -1291,6 +1370,7 @@ module cre_tb;
       expect_register(REG_ERROR, 32'h0, {names[n], " cleared by W1C"});
       expect_register(REG_WINDOW_DROPS, 32'h0, {names[n], " cleared by COMMAND"});
       expect_register(REG_STALLS, 32'h0, {names[n], " cleared by COMMAND"});
+      expect_register(REG_RETIRE_STALLS, 32'h0, {names[n], " cleared by COMMAND"});
       if (!stream_drains)
         fail($sformatf("%s leaves tokens in the window", names[n]));
     end
@@ -1363,10 +1443,11 @@ module cre_tb;
     queue_read(REG_ERROR);
     queue_read(REG_WINDOW_DROPS);
     queue_read(REG_STALLS);
+    queue_read(REG_RETIRE_STALLS);
     ahb_run(0);
-    if (ahb_results[0] != 0 || ahb_results[1] != 0 || ahb_results[2] != 0)
-      fail($sformatf("%s: after the clears ERROR %08h, WINDOW_DROPS %0d, STALLS %0d", stream_name, ahb_results[0],
-                     ahb_results[1], ahb_results[2]));
+    if (ahb_results[0] != 0 || ahb_results[1] != 0 || ahb_results[2] != 0 || ahb_results[3] != 0)
+      fail($sformatf("%s: after the clears ERROR %08h, WINDOW_DROPS %0d, STALLS %0d, RETIRE_STALLS %0d", stream_name,
+                     ahb_results[0], ahb_results[1], ahb_results[2], ahb_results[3]));
   endtask
 
   // Special values in every lane. An entry holds the first row's gate and element, the second
@@ -1470,12 +1551,13 @@ module cre_tb;
     queue_read(REG_WINDOW_DROPS);
     queue_read(REG_HEAD);
     queue_read(REG_STATUS);
-    queue_read(8'h20);
+    queue_read(REG_RETIRE_STALLS);
+    queue_read(8'h24);
     queue_read(8'hFC);
     ahb_run(0);
     if (ahb_results[0] != CTRL_RESET)
       fail($sformatf("CTRL resets to %08h", ahb_results[0]));
-    for (int i = 1; i < 10; i++)
+    for (int i = 1; i < 11; i++)
       if (ahb_results[i] != 0)
         fail($sformatf("register read %0d after reset gives %08h", i, ahb_results[i]));
     $display("cre_tb: registers: reset values read with the core in reset");
@@ -1556,22 +1638,25 @@ module cre_tb;
     ahb_queue[2].trans = HTRANS_BUSY;
     ahb_queue.push_back(ahb_item(REG_START, 1'b1, 32'h0000_0777));
     ahb_queue[3].trans = HTRANS_SEQ;
-    queue_write(8'h20, 32'hFFFF_FFFF);
+    queue_write(REG_RETIRE_STALLS, 32'hFFFF_FFFF);
     queue_write(8'h80, 32'hFFFF_FFFF);
     queue_write(8'hFC, 32'hFFFF_FFFF);
     queue_write(REG_STALLS, 32'hFFFF_FFFF);
     queue_write(REG_HEAD, 32'hFFFF_FFFF);
     queue_read(REG_CTRL);
     queue_read(REG_START);
-    queue_read(8'h20);
+    queue_read(REG_RETIRE_STALLS);
+    queue_read(8'h24);
     queue_read(8'h80);
     queue_read(8'hFC);
     ahb_run(0);
     if (ahb_results[9] != 32'h0000_0051 || ahb_results[10] != 32'h0000_0777)
       fail($sformatf("ignored transfers: CTRL %08h, START %08h", ahb_results[9], ahb_results[10]));
-    for (int i = 11; i < 14; i++)
+    if (!retire_stall_exact || ahb_results[11] != 32'(retire_stall_count))
+      fail($sformatf("RETIRE_STALLS %08h after a write to it, expected %0d", ahb_results[11], retire_stall_count));
+    for (int i = 12; i < 15; i++)
       if (ahb_results[i] != 0)
-        fail($sformatf("unmapped read %0d gives %08h", i - 11, ahb_results[i]));
+        fail($sformatf("unmapped read %0d gives %08h", i - 12, ahb_results[i]));
     hclk_wait(CLEAR_HCLK_CYCLES);
     expect_register(REG_HEAD, {8'h0, stream_head}, "HEAD after writes to START and HEAD");
     $display("cre_tb: registers: read-back and ignored transfers checked");
@@ -1745,6 +1830,288 @@ module cre_tb;
     run_stream(full_rate());
   endtask
 
+  // ---------------------------------------------------------------- retire stall counter
+
+  // Start the retire script at its first beat. Beat k is held off for retire_hold[k] cycles of tx_valid.
+  task automatic retire_script_start();
+    retire_script_beat = 0;
+    retire_waited = 0;
+    retire_scripted = 1;
+  endtask
+
+  function automatic longint retire_script_total(input int beats);
+    longint total;
+    total = 0;
+    for (int k = 0; k < beats; k++)
+      total += retire_hold[k];
+    return total;
+  endfunction
+
+  // Tokens added to the stream but not yet analysed
+  function automatic int stream_tokens_queued();
+    return queued_sums.size();
+  endfunction
+
+  // Build a stream of single-row tokens from the current head
+  task automatic stream_of_tokens(input string name, input int tokens);
+    logic [23:0] head;
+    head = stream_head;
+    stream_begin(name, head);
+    for (int t = 0; t < tokens; t++) begin
+      stream_add_row(24'(head + t), 4'd1);
+      stream_add_token(1);
+    end
+  endtask
+
+  // Check the bench's count against the script and the register
+  task automatic check_retire_script(input longint start_count, input string what);
+    longint expected;
+    logic [31:0] data;
+    expected = retire_script_total(stream_retires);
+    if (retire_stall_count - start_count != expected)
+      fail($sformatf("%s: %0d retire stall cycles seen at the ports, the script holds %0d", what,
+                     retire_stall_count - start_count, expected));
+    if (!retire_stall_exact)
+      fail($sformatf("%s: the retire stall count is not exact", what));
+    ahb_read(REG_RETIRE_STALLS, data);
+    if (data != 32'(retire_stall_count))
+      fail($sformatf("%s: RETIRE_STALLS %0d, expected %0d", what, data, retire_stall_count));
+    $display("cre_tb: %s: %0d retire stall cycles from the script, RETIRE_STALLS %0d", what, expected, data);
+  endtask
+
+  task automatic wait_retire_hold(input int beat, input int cycles);
+    longint limit;
+    limit = clk_cycle + 4000;
+    while (!(retire_script_beat == beat && retire_waited >= cycles)) begin
+      if (clk_cycle > limit)
+        fail($sformatf("retire beat %0d was not held for %0d cycles", beat, cycles));
+      clk_slot(1);
+    end
+  endtask
+
+  task automatic test_retire_stalls();
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] kept;
+    logic [31:0] stalls;
+    longint start_count;
+    longint receive_mark;
+    longint retire_mark;
+    longint retire_at_bound;
+    longint both_mark;
+    longint mark_cycle;
+    longint expected_difference;
+    longint offset;
+    real bound_time;
+
+    // run the smoke case with the retire port always ready
+    test_case("smoke", full_rate());
+    if (retire_stall_count != 0)
+      fail($sformatf("%0d retire stall cycles seen with tx_ready high", retire_stall_count));
+
+    // hold each beat off for a known number of cycles, one hold long enough to fill the output FIFO
+    stream_of_tokens("retire_pattern", 12);
+    for (int k = 0; k < 8 * stream_tokens_queued(); k++)
+      retire_hold[k] = (5 * k + 2) % 7;
+    retire_hold[20] = 45;
+    start_count = retire_stall_count;
+    retire_script_start();
+    run_stream(full_rate());
+    check_retire_script(start_count, "retire_pattern");
+
+    // measure the snapshot age from the last held cycle at a spread of phases
+    for (int round = 0; round < 10; round++) begin
+      hclk_wait(1 + draw(RANDOM_CONTROL, 16));
+      stream_of_tokens("retire_age", 1);
+      for (int k = 0; k < 8; k++)
+        retire_hold[k] = 0;
+      retire_hold[round % 8] = 3 + round;
+      retire_script_start();
+      start_stream(full_rate());
+      while (retire_next <= round % 8)
+        clk_slot(1);
+      bound_time = retire_stall_last_time + CORE_MARGIN_CYCLES * clk_period_ns + SNAPSHOT_HCLK_CYCLES * HCLK_PERIOD_NS;
+      while ($realtime < bound_time)
+        hclk_wait(1);
+      ahb_read(REG_RETIRE_STALLS, data);
+      if (!retire_stall_exact || data != 32'(retire_stall_count))
+        fail($sformatf("RETIRE_STALLS %0d, %.1f ns after the last retire stall, expected %0d", data,
+                       $realtime - retire_stall_last_time, retire_stall_count));
+      wait_stream_done();
+    end
+    $display("cre_tb: retire_stalls: snapshot age within %0d hclk cycles at 10 phases", SNAPSHOT_HCLK_CYCLES);
+
+    // back the window up behind a held beat, so that both counters count in the same cycles
+    stream_of_tokens("retire_backlog", 48);
+    for (int k = 0; k < 8 * stream_tokens_queued(); k++)
+      retire_hold[k] = k % 3;
+    retire_hold[0] = 500;
+    start_count = retire_stall_count;
+    both_mark = both_stall_total;
+    retire_script_start();
+    run_stream(full_rate());
+    check_retire_script(start_count, "retire_backlog");
+    if (both_stall_total - both_mark < 100)
+      fail($sformatf("only %0d cycles with both stalls", both_stall_total - both_mark));
+    $display("cre_tb: retire_stalls: %0d cycles with a receive and a retire stall, both counted",
+             both_stall_total - both_mark);
+
+    // write the read-only register, then clear the counters with the ports idle
+    if (retire_stall_count == 0)
+      fail("no retire stalls to clear");
+    queue_write(REG_RETIRE_STALLS, 32'h0);
+    queue_write(REG_RETIRE_STALLS, 32'hFFFF_FFFF);
+    queue_read(REG_RETIRE_STALLS);
+    ahb_run(0);
+    if (ahb_results[2] != 32'(retire_stall_count))
+      fail($sformatf("RETIRE_STALLS %0d after writes to it, expected %0d", ahb_results[2], retire_stall_count));
+    ahb_write(REG_COMMAND, 32'h1);
+    hclk_wait(CLEAR_HCLK_CYCLES);
+    expect_register(REG_RETIRE_STALLS, 32'h0, "RETIRE_STALLS cleared by COMMAND");
+    expect_register(REG_STALLS, 32'h0, "STALLS cleared by COMMAND");
+    if (!retire_stall_exact || retire_stall_count != 0)
+      fail("retire stalls seen around an idle clear");
+
+    // count again, then reset the core alone with the count standing still
+    stream_of_tokens("retire_before_reset", 4);
+    for (int k = 0; k < 8 * stream_tokens_queued(); k++)
+      retire_hold[k] = 1 + k % 5;
+    start_count = retire_stall_count;
+    retire_script_start();
+    run_stream(full_rate());
+    check_retire_script(start_count, "retire_before_reset");
+    kept = 32'(retire_stall_count);
+    ahb_write(REG_START, {8'h0, stream_head});
+    clk_slot(1);
+    core_reset_begin();
+    hclk_wait(8);
+    queue_read(REG_RETIRE_STALLS);
+    queue_read(REG_STATUS);
+    ahb_run(0);
+    if (ahb_results[0] != kept || ahb_results[1][0])
+      fail($sformatf("in a core reset: RETIRE_STALLS %0d, STATUS %08h, expected %0d and SNAPSHOT_VALID clear",
+                     ahb_results[0], ahb_results[1], kept));
+    core_reset_end();
+    ahb_read(REG_RETIRE_STALLS, data);
+    if (data != kept && data != 0)
+      fail($sformatf("RETIRE_STALLS %0d in the first access after the core reset, expected %0d or 0", data, kept));
+    hclk_wait(CLEAR_HCLK_CYCLES + CONFIG_HCLK_CYCLES);
+    expect_register(REG_STATUS, STATUS_SNAPSHOT_VALID | STATUS_RUNNING, "STATUS after a core reset");
+    expect_register(REG_RETIRE_STALLS, 32'h0, "RETIRE_STALLS after a core reset");
+    $display("cre_tb: retire_stalls: core reset cleared a count of %0d", kept);
+
+    // reset the core alone while a beat is held, then restart both streams
+    stream_of_tokens("retire_reset_core", 40);
+    for (int k = 0; k < 8 * stream_tokens_queued(); k++)
+      retire_hold[k] = k % 4;
+    retire_hold[12] = 300;
+    retire_script_start();
+    start_stream(full_rate());
+    wait_retire_hold(12, 20);
+    ahb_write(REG_START, 32'h0000_5000);
+    clk_slot(1);
+    start_count = retire_stall_count;
+    core_reset_begin();
+    hclk_wait(8);
+    ahb_read(REG_RETIRE_STALLS, data);
+    if (data > 32'(start_count + 3))
+      fail($sformatf("RETIRE_STALLS %0d in a core reset, beyond the %0d stalls before it", data, start_count));
+    core_reset_end();
+    ahb_read(REG_RETIRE_STALLS, data);
+    if (data > 32'(start_count + 3))
+      fail($sformatf("RETIRE_STALLS %0d in the first access after the core reset, beyond %0d", data, start_count));
+    stream_begin("retire_after_reset", 24'h005000);
+    for (int t = 0; t < 6; t++) begin
+      stream_add_row(24'(24'h005000 + t), 4'd1);
+      stream_add_token(1);
+    end
+    for (int k = 0; k < 8 * stream_tokens_queued(); k++)
+      retire_hold[k] = (3 * k) % 5;
+    start_count = retire_stall_count;
+    retire_script_start();
+    run_stream(full_rate());
+    check_retire_script(start_count, "retire_after_reset");
+    if (start_count != 0)
+      fail($sformatf("the bench counted %0d retire stalls before the restart", start_count));
+
+    // reset the fabric alone with the count standing still, with accesses as the reset ends
+    kept = 32'(retire_stall_count);
+    queue_read(REG_RETIRE_STALLS);
+    queue_read(REG_STATUS);
+    queue_write(REG_CTRL, 32'h0000_0081);
+    fabric_reset();
+    data = ahb_results[0];
+    status = ahb_results[1];
+    if (status[0] == 1'b0 && data != 0)
+      fail($sformatf("RETIRE_STALLS %0d right after the fabric reset with no snapshot", data));
+    if (status[0] == 1'b1 && data != 0 && data != kept)
+      fail($sformatf("RETIRE_STALLS %0d right after the fabric reset, expected 0 or %0d", data, kept));
+    hclk_wait(CLEAR_HCLK_CYCLES);
+    expect_register(REG_STATUS, STATUS_SNAPSHOT_VALID | STATUS_RUNNING, "STATUS after a fabric reset");
+    expect_register(REG_RETIRE_STALLS, kept, "RETIRE_STALLS kept through a fabric reset");
+    $display("cre_tb: retire_stalls: fabric reset kept a count of %0d", kept);
+
+    // reset the fabric alone while a beat is held, and count on through it
+    stream_of_tokens("retire_reset_fabric", 8);
+    for (int k = 0; k < 8 * stream_tokens_queued(); k++)
+      retire_hold[k] = (k + 1) % 3;
+    retire_hold[9] = 120;
+    start_count = retire_stall_count;
+    retire_script_start();
+    start_stream(full_rate());
+    wait_retire_hold(9, 10);
+    queue_write(REG_CTRL, 32'h0000_0081);
+    queue_read(REG_RETIRE_STALLS);
+    fabric_reset();
+    if (ahb_results[1] != 0 && (ahb_results[1] < kept || ahb_results[1] > 32'(retire_stall_count)))
+      fail($sformatf("RETIRE_STALLS %0d right after the fabric reset, expected 0 or %0d to %0d", ahb_results[1],
+                     kept, retire_stall_count));
+    wait_stream_done();
+    check_end_registers();
+    check_retire_script(start_count, "retire_reset_fabric");
+
+    // clear the counters while both count in every cycle. The clear cycle is not seen at the ports,
+    // but both counters clear in it, so their difference is known up to the event delays.
+    stream_of_tokens("retire_clear_race", 48);
+    for (int k = 0; k < 8 * stream_tokens_queued(); k++)
+      retire_hold[k] = k % 2;
+    retire_hold[0] = 700;
+    retire_script_start();
+    start_stream(full_rate());
+    while (both_stall_run < 16) begin
+      if (retire_next > 0)
+        fail("the backlog drained before both stalls ran together");
+      clk_slot(1);
+    end
+    receive_mark = receive_stall_total;
+    retire_mark = retire_stall_total;
+    mark_cycle = clk_cycle;
+    ahb_write(REG_COMMAND, 32'h1);
+    bound_time = last_write_time + CONFIG_HCLK_CYCLES * HCLK_PERIOD_NS + CORE_MARGIN_CYCLES * clk_period_ns;
+    while ($realtime < bound_time)
+      clk_slot(1);
+    retire_at_bound = retire_stall_total;
+    if (both_stall_run < clk_cycle - mark_cycle + 16)
+      fail("both stalls did not run through the time of the clear");
+    wait_stream_done();
+    hclk_wait(CLEAR_HCLK_CYCLES);
+    queue_read(REG_STALLS);
+    queue_read(REG_RETIRE_STALLS);
+    ahb_run(0);
+    stalls = ahb_results[0];
+    data = ahb_results[1];
+    expected_difference = (retire_stall_total - retire_mark) - (receive_stall_total - receive_mark);
+    offset = (longint'(data) - longint'(stalls)) - expected_difference;
+    if (offset < -EVENT_DELAY_CYCLES || offset > EVENT_DELAY_CYCLES)
+      fail($sformatf("after a clear racing both counters: RETIRE_STALLS %0d, STALLS %0d, difference off by %0d",
+                     data, stalls, offset));
+    if (longint'(data) > retire_stall_total - retire_mark + EVENT_DELAY_CYCLES || longint'(data) < retire_stall_total - retire_at_bound)
+      fail($sformatf("RETIRE_STALLS %0d after a racing clear, expected %0d to %0d", data,
+                     retire_stall_total - retire_at_bound, retire_stall_total - retire_mark + EVENT_DELAY_CYCLES));
+    $display("cre_tb: retire_stalls: racing clear left RETIRE_STALLS %0d and STALLS %0d, offset %0d", data, stalls, offset);
+    retire_scripted = 0;
+  endtask
+
   // ---------------------------------------------------------------- resets in traffic
 
   function automatic int random_point();
@@ -1913,6 +2280,7 @@ module cre_tb;
       "reset_core": return 70000;
       "reset_fabric": return 55000;
       "errors": return 30000;
+      "retire_stalls": return 20000;
       "registers", "reset_both", "workload": return 20000;
       "uncontended", "top1": return 12000;
       "fpedge", "ordering": return 8000;
@@ -2019,6 +2387,10 @@ module cre_tb;
         power_up(0);
         test_reset_both();
       end
+      "retire_stalls": begin
+        power_up(0);
+        test_retire_stalls();
+      end
       default:
         fail({"unknown test ", test_name});
     endcase
diff --git a/tb/run.sh b/tb/run.sh
index 48e36e8..4148d96 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -39,7 +39,11 @@ for model in ("sim/fakeregfile_128x64.sv", "sim/ICGx1_ASAP7_75t_L.sv"):
         files.append(model)
 files += bench["files"]
 options = ["+incdir+" + path for path in (design.get("inc") or []) + (bench.get("inc") or [])]
-options += ["+define+" + name for name in (design.get("defines") or []) + (bench.get("defines") or [])]
+for defines in (design.get("defines"), bench.get("defines")):
+    if isinstance(defines, dict):
+        options += ["+define+%s=%s" % (name, value) for name, value in defines.items()]
+    else:
+        options += ["+define+" + name for name in defines or []]
 runs = bench.get("plusargs") or []
 if not runs:
     sys.exit("design.json lists no bench runs")
diff --git a/tests/fabric/fabric_tb.sv b/tests/fabric/fabric_tb.sv
index 9837517..f8eba55 100644
--- a/tests/fabric/fabric_tb.sv
+++ b/tests/fabric/fabric_tb.sv
@@ -139,6 +139,7 @@ module fabric_tb;
   logic [3:0]  error_clear_request;
   logic        snapshot_valid;
   logic [31:0] snapshot_stalls;
+  logic [31:0] snapshot_retire_stalls;
   logic [31:0] snapshot_window_drops;
   logic [3:0]  snapshot_errors;
   logic [23:0] snapshot_head;
@@ -151,12 +152,14 @@ module fabric_tb;
   logic        core_clear_counters;
   logic [3:0]  core_error_clear;
   logic [31:0] core_stalls;
+  logic [31:0] core_retire_stalls;
   logic [31:0] core_window_drops;
   logic [3:0]  core_errors;
   logic [23:0] core_head = 24'd0;
   logic        core_running = 1'b0;
 
   logic        stall_event;
+  logic        retire_stall_event;
   logic        window_drop_event;
   logic [3:0]  error_event;
 
@@ -181,6 +184,7 @@ module fabric_tb;
     .error_clear_request    (error_clear_request),
     .snapshot_valid         (snapshot_valid),
     .snapshot_stalls        (snapshot_stalls),
+    .snapshot_retire_stalls (snapshot_retire_stalls),
     .snapshot_window_drops  (snapshot_window_drops),
     .snapshot_errors        (snapshot_errors),
     .snapshot_head          (snapshot_head),
@@ -200,6 +204,7 @@ module fabric_tb;
     .error_clear_request    (error_clear_request),
     .snapshot_valid         (snapshot_valid),
     .snapshot_stalls        (snapshot_stalls),
+    .snapshot_retire_stalls (snapshot_retire_stalls),
     .snapshot_window_drops  (snapshot_window_drops),
     .snapshot_errors        (snapshot_errors),
     .snapshot_head          (snapshot_head),
@@ -211,6 +216,7 @@ module fabric_tb;
     .core_clear_counters    (core_clear_counters),
     .core_error_clear       (core_error_clear),
     .core_stalls            (core_stalls),
+    .core_retire_stalls     (core_retire_stalls),
     .core_window_drops      (core_window_drops),
     .core_errors            (core_errors),
     .core_head              (core_head),
@@ -218,17 +224,19 @@ module fabric_tb;
   );
 
   cre_stats u_stats (
-    .clk               (clk),
-    .rst               (rst),
-    .scan_en           (scan_en),
-    .stall_event       (stall_event),
-    .window_drop_event (window_drop_event),
-    .error_event       (error_event),
-    .clear_counters    (core_clear_counters),
-    .error_clear       (core_error_clear),
-    .stalls            (core_stalls),
-    .window_drops      (core_window_drops),
-    .errors            (core_errors)
+    .clk                (clk),
+    .rst                (rst),
+    .scan_en            (scan_en),
+    .stall_event        (stall_event),
+    .retire_stall_event (retire_stall_event),
+    .window_drop_event  (window_drop_event),
+    .error_event        (error_event),
+    .clear_counters     (core_clear_counters),
+    .error_clear        (core_error_clear),
+    .stalls             (core_stalls),
+    .retire_stalls      (core_retire_stalls),
+    .window_drops       (core_window_drops),
+    .errors             (core_errors)
   );
 
   // Derive the crossing bounds
@@ -256,21 +264,25 @@ module fabric_tb;
 
   // Drive the core events
   int unsigned stall_rate = 300;
+  int unsigned retire_stall_rate = 400;
   int unsigned drop_rate = 100;
   int unsigned error_rate = 20;
   bit          events_on = 1'b1;
   bit          race_clears = 1'b0;
   logic        stall_random = 1'b0;
+  logic        retire_stall_random = 1'b0;
   logic        drop_random = 1'b0;
   logic [3:0]  error_random = 4'd0;
   logic [3:0]  race_mask = 4'hf;
 
   assign stall_event = stall_random | (race_clears & core_clear_counters);
+  assign retire_stall_event = retire_stall_random | (race_clears & core_clear_counters);
   assign window_drop_event = drop_random | (race_clears & core_clear_counters);
   assign error_event = error_random | ({4{race_clears}} & core_error_clear & race_mask);
 
-  // Record the time of each core head value
+  // Record the time of each core head value, and the last time of each retire stall count
   longint head_edge [65536];
+  longint retire_value_edge [logic [31:0]];
 
   // Model and check the core side
   bit     checks_on = 1'b0;
@@ -280,10 +292,12 @@ module fabric_tb;
   int     running_delay = 0;
 
   logic [31:0] model_stalls = '0;
+  logic [31:0] model_retire_stalls = '0;
   logic [31:0] model_window_drops = '0;
   logic [3:0]  model_errors = '0;
 
   int     race_clear_count = 0;
+  int     race_retire_count = 0;
   int     race_error_count = 0;
   int     config_captures = 0;
   int     status_loads = 0;
@@ -309,6 +323,7 @@ module fabric_tb;
   longint      status_time = 0;
   longint      status_previous_time = 0;
   logic [31:0] status_stalls;
+  logic [31:0] status_retire_stalls;
   logic [31:0] status_window_drops;
   logic [3:0]  status_errors;
   logic [23:0] status_head;
@@ -329,6 +344,8 @@ module fabric_tb;
       // Check the counters against the model
       if (core_stalls !== model_stalls)
         fail($sformatf("STALLS %h, model %h", core_stalls, model_stalls));
+      if (core_retire_stalls !== model_retire_stalls)
+        fail($sformatf("RETIRE_STALLS %h, model %h", core_retire_stalls, model_retire_stalls));
       if (core_window_drops !== model_window_drops)
         fail($sformatf("WINDOW_DROPS %h, model %h", core_window_drops, model_window_drops));
       if (core_errors !== model_errors)
@@ -368,12 +385,15 @@ module fabric_tb;
     // Count the races between clears and events
     if (!rst && core_clear_counters && stall_event)
       race_clear_count++;
+    if (!rst && core_clear_counters && retire_stall_event)
+      race_retire_count++;
     if (!rst && (core_error_clear & error_event) != 4'd0)
       race_error_count++;
 
     // Update the counter model
     if (rst) begin
       model_stalls = '0;
+      model_retire_stalls = '0;
       model_window_drops = '0;
       model_errors = '0;
     end else begin
@@ -381,6 +401,10 @@ module fabric_tb;
         model_stalls = '0;
       else if (stall_event && model_stalls != 32'hffffffff)
         model_stalls = model_stalls + 1;
+      if (core_clear_counters)
+        model_retire_stalls = '0;
+      else if (retire_stall_event && model_retire_stalls != 32'hffffffff)
+        model_retire_stalls = model_retire_stalls + 1;
       if (core_clear_counters)
         model_window_drops = '0;
       else if (window_drop_event && model_window_drops != 32'hffffffff)
@@ -398,6 +422,7 @@ module fabric_tb;
       status_time = $time;
       status_captured = 1'b0;
       status_stalls = core_stalls;
+      status_retire_stalls = core_retire_stalls;
       status_window_drops = core_window_drops;
       status_errors = core_errors;
       status_head = core_head;
@@ -412,6 +437,7 @@ module fabric_tb;
     end
 
     head_edge[core_head[15:0]] = $time;
+    retire_value_edge[core_retire_stalls] = $time;
     rst_previous = rst;
     clk_previous_edge = $time;
 
@@ -423,6 +449,7 @@ module fabric_tb;
       running_delay--;
     core_running <= !rst && running_delay == 0;
     stall_random <= events_on && $urandom_range(999) < stall_rate;
+    retire_stall_random <= events_on && $urandom_range(999) < retire_stall_rate;
     drop_random <= events_on && $urandom_range(999) < drop_rate;
     for (int i = 0; i < 4; i++)
       error_random[i] <= events_on && $urandom_range(999) < error_rate;
@@ -474,11 +501,12 @@ module fabric_tb;
   bit          capture_check = 1'b0;
   longint      snapshot_word_time = 0;
   longint      snapshot_capture_time = 0;
-  logic [92:0] snapshot_previous;
+  logic [124:0] snapshot_previous;
   int          held_cycles = 0;
   int          held_worst = 0;
   int          extended_accesses = 0;
   int          head_reads = 0;
+  int          retire_reads = 0;
 
   function automatic logic [31:0] expected_read(logic [7:0] address);
     case (address[7:2])
@@ -489,6 +517,7 @@ module fabric_tb;
       6'h05:   return snapshot_window_drops;
       6'h06:   return {8'd0, snapshot_head};
       6'h07:   return {30'd0, snapshot_running, snapshot_valid};
+      6'h08:   return snapshot_retire_stalls;
       default: return 32'd0;
     endcase
   endfunction
@@ -500,13 +529,14 @@ module fabric_tb;
     logic        enable_before;
     logic [3:0]  default_topk_before;
     logic [23:0] start_token_before;
-    logic [92:0] snapshot_now;
+    logic [124:0] snapshot_now;
     transfer_t   next;
 
     this_clear = 1'b0;
     this_mask = 4'd0;
     this_config_write = 1'b0;
-    snapshot_now = {snapshot_stalls, snapshot_window_drops, snapshot_errors, snapshot_head, snapshot_running};
+    snapshot_now = {snapshot_stalls, snapshot_retire_stalls, snapshot_window_drops, snapshot_errors, snapshot_head,
+                    snapshot_running};
 
     if (checks_on) begin
       // Check the port outputs
@@ -522,9 +552,11 @@ module fabric_tb;
 
       // Check the captured snapshot
       if (capture_check) begin
-        if (snapshot_now !== {status_stalls, status_window_drops, status_errors, status_head, status_running})
+        if (snapshot_now !== {status_stalls, status_retire_stalls, status_window_drops, status_errors, status_head,
+                              status_running})
           fail($sformatf("snapshot %h, status word %h", snapshot_now,
-                         {status_stalls, status_window_drops, status_errors, status_head, status_running}));
+                         {status_stalls, status_retire_stalls, status_window_drops, status_errors, status_head,
+                          status_running}));
       end else if (hrst_previous) begin
         if (snapshot_now !== '0 || snapshot_valid !== 1'b0)
           fail("snapshot not cleared by the fabric reset");
@@ -598,6 +630,13 @@ module fabric_tb;
             if ($time - head_edge[ahb_hrdata[15:0]] > snapshot_age_bound)
               fail($sformatf("HEAD read %0d ps old", $time - head_edge[ahb_hrdata[15:0]]));
           end
+          if (checks_on && data_address[7:2] == 6'h08 && snapshot_valid) begin
+            retire_reads++;
+            if (!retire_value_edge.exists(ahb_hrdata))
+              fail($sformatf("RETIRE_STALLS read %h, a count the core never held", ahb_hrdata));
+            else if ($time - retire_value_edge[ahb_hrdata] > snapshot_age_bound)
+              fail($sformatf("RETIRE_STALLS read %0d ps old", $time - retire_value_edge[ahb_hrdata]));
+          end
         end
         done_id = data_id;
       end
@@ -743,8 +782,10 @@ module fabric_tb;
       if (traffic_on && !master_in_reset && transfers.size() < 2) begin
         choice = $urandom_range(99);
         data = $urandom();
-        if (choice < 30)
+        if (choice < 20)
           address = 8'h18 | 8'($urandom_range(3));
+        else if (choice < 30)
+          address = 8'h20 | 8'($urandom_range(3));
         else if (choice < 45)
           address = {3'b000, 3'($urandom_range(7)), 2'($urandom_range(3))};
         else if (choice < 55)
@@ -1010,8 +1051,9 @@ module fabric_tb;
     end
     race_clears = 1'b0;
     error_rate = 20;
-    if (race_clear_count == 0 || race_error_count == 0)
-      fail($sformatf("races not reached: %0d counter, %0d error", race_clear_count, race_error_count));
+    if (race_clear_count == 0 || race_retire_count == 0 || race_error_count == 0)
+      fail($sformatf("races not reached: %0d counter, %0d retire counter, %0d error", race_clear_count, race_retire_count,
+                     race_error_count));
 
     // Check W1C and the clear bound with the events stopped
     step("W1C and counter clear against the read bound");
@@ -1049,31 +1091,50 @@ module fabric_tb;
     ahb_read(8'h14, read_value);
     if (read_value !== 32'd0)
       fail($sformatf("WINDOW_DROPS reads %h %0d cycles after the clear", read_value, clear_wait));
+    ahb_read(8'h20, read_value);
+    if (read_value !== 32'd0)
+      fail($sformatf("RETIRE_STALLS reads %h %0d cycles after the clear", read_value, clear_wait));
 
-    // Saturate both counters
+    // Saturate the counters
     step("counter saturation");
     @(negedge clk);
     force u_stats.stalls = 32'hfffffffd;
+    force u_stats.retire_stalls = 32'hfffffffc;
     force u_stats.window_drops = 32'hfffffffe;
     model_stalls = 32'hfffffffd;
+    model_retire_stalls = 32'hfffffffc;
     model_window_drops = 32'hfffffffe;
     @(negedge clk);
     release u_stats.stalls;
+    release u_stats.retire_stalls;
     release u_stats.window_drops;
     stall_rate = 1000;
+    retire_stall_rate = 1000;
     drop_rate = 1000;
     events_on = 1'b1;
     repeat (8) @(posedge clk);
     events_on = 1'b0;
     repeat (2) @(posedge clk);
-    if (core_stalls !== 32'hffffffff || core_window_drops !== 32'hffffffff)
-      fail($sformatf("counters %h %h did not saturate", core_stalls, core_window_drops));
+    if (core_stalls !== 32'hffffffff || core_retire_stalls !== 32'hffffffff || core_window_drops !== 32'hffffffff)
+      fail($sformatf("counters %h %h %h did not saturate", core_stalls, core_retire_stalls, core_window_drops));
     repeat (60) @(posedge hclk);
     ahb_read(8'h10, read_value);
     if (read_value !== 32'hffffffff)
       fail($sformatf("STALLS reads %h when saturated", read_value));
+    ahb_read(8'h20, read_value);
+    if (read_value !== 32'hffffffff)
+      fail($sformatf("RETIRE_STALLS reads %h when saturated", read_value));
+
+    // Clear from all ones with an event in the cycle of the clear
+    race_clears = 1'b1;
     ahb_write(8'h08, 32'h1);
+    repeat (clear_wait) @(posedge hclk);
+    race_clears = 1'b0;
+    ahb_read(8'h20, read_value);
+    if (read_value !== 32'd0)
+      fail($sformatf("RETIRE_STALLS reads %h after a clear from all ones", read_value));
     stall_rate = 300;
+    retire_stall_rate = 400;
     drop_rate = 100;
     events_on = 1'b1;
 
@@ -1114,8 +1175,10 @@ module fabric_tb;
       fail("one-shot requests left pending in the crossing");
 
     // Report the figures
-    step($sformatf("configuration words %0d, status words %0d, head reads %0d, races %0d counter %0d error",
-                   config_captures, status_loads, head_reads, race_clear_count, race_error_count));
+    step($sformatf("configuration words %0d, status words %0d, head reads %0d, retire stall reads %0d",
+                   config_captures, status_loads, head_reads, retire_reads));
+    step($sformatf("races %0d counter, %0d retire counter, %0d error", race_clear_count, race_retire_count,
+                   race_error_count));
     step($sformatf("extended accesses %0d, longest extension %0d cycles", extended_accesses, held_worst));
     step($sformatf("core reset phases hit: configuration %0d %0d %0d %0d, status %0d %0d %0d %0d",
                    core_phase_hits[0][0], core_phase_hits[0][1], core_phase_hits[0][2], core_phase_hits[0][3],
@@ -1139,7 +1202,7 @@ module fabric_tb;
       fail("handshake timing beyond the derived bounds");
     if (nominal && (config_latency_worst > 24 * hclk_ps || snapshot_age_worst > 24 * hclk_ps))
       fail("handshake timing beyond 24 hclk cycles");
-    if (config_captures < 100 || head_reads < 100 || held_worst != 2)
+    if (config_captures < 100 || head_reads < 100 || retire_reads < 50 || held_worst != 2)
       fail("too little coverage of the crossing or the port");
 
     if (errors == 0)
