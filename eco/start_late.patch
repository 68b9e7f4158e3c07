# START_LATE flag of release 1.3 in the register port, applied by make after release 1.1's patch to a copy of the sources
--- a/rtl/cre_ahb_regs.sv
+++ b/rtl/cre_ahb_regs.sv
@@ -78,12 +78,14 @@
   logic write_start;
   logic write_command;
   logic write_error;
+  logic write_status;
 
   assign access_done = access_valid & ~hrst;
   assign write_ctrl = access_done & access_write & (access_word == CTRL);
   assign write_start = access_done & access_write & (access_word == START);
   assign write_command = access_done & access_write & (access_word == COMMAND);
   assign write_error = access_done & access_write & (access_word == ERROR);
+  assign write_status = access_done & access_write & (access_word == STATUS);
 
   // Write CTRL
   always_ff @(posedge hclk) begin
@@ -122,6 +124,19 @@
   assign clear_counters_request = write_command & ahb_hwdata[0];
   assign error_clear_request = {4{write_error}} & ahb_hwdata[3:0];
 
+  // Flag a START write that waits for the next core reset
+  // A set takes priority over a clear on the same edge, as for ERROR.
+  logic start_late;
+
+  always_ff @(posedge hclk) begin
+    if (hrst)
+      start_late <= 1'b0;
+    else if (write_start & snapshot_valid & snapshot_running)
+      start_late <= 1'b1;
+    else if (write_status & ahb_hwdata[2])
+      start_late <= 1'b0;
+  end
+
   // Select the read data
   logic [31:0] read_data;
 
@@ -133,7 +148,7 @@
       STALLS:       read_data = snapshot_stalls;
       WINDOW_DROPS: read_data = snapshot_window_drops;
       HEAD:         read_data = {8'd0, snapshot_head};
-      STATUS:       read_data = {30'd0, snapshot_running, snapshot_valid};
+      STATUS:       read_data = {29'd0, start_late, snapshot_running, snapshot_valid};
       RETIRE_STALLS: read_data = snapshot_retire_stalls;
       default:      read_data = '0;
     endcase
