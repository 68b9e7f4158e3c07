# RETIRE_STALLS register of release 1.1, applied by make to a copy of the sources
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
