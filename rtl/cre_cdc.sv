// Configuration and status crossings

module cre_cdc (
  input  logic        clk,
  input  logic        rst,
  input  logic        hclk,
  input  logic        hrst,
  input  logic        scan_en,

  input  logic        cfg_enable,
  input  logic [3:0]  cfg_default_topk,
  input  logic [23:0] cfg_start_token,
  input  logic        clear_counters_request,
  input  logic [3:0]  error_clear_request,
  output logic        snapshot_valid,
  output logic [31:0] snapshot_stalls,
  output logic [31:0] snapshot_window_drops,
  output logic [3:0]  snapshot_errors,
  output logic [23:0] snapshot_head,
  output logic        snapshot_running,

  output logic        core_config_valid,
  output logic        core_enable,
  output logic [3:0]  core_default_topk,
  output logic [23:0] core_start_token,
  output logic        core_clear_counters,
  output logic [3:0]  core_error_clear,
  input  logic [31:0] core_stalls,
  input  logic [31:0] core_window_drops,
  input  logic [3:0]  core_errors,
  input  logic [23:0] core_head,
  input  logic        core_running
);

  // Synchronize the handshake signals
  logic config_request;
  logic config_request_synced;
  logic config_acknowledge;
  logic config_acknowledge_synced;
  logic status_request;
  logic status_request_synced;
  logic status_acknowledge;
  logic status_acknowledge_synced;
  logic core_reset_synced;

  cre_sync u_config_request_sync (
    .clk (clk),
    .d   (config_request),
    .q   (config_request_synced)
  );

  cre_sync u_config_acknowledge_sync (
    .clk (hclk),
    .d   (config_acknowledge),
    .q   (config_acknowledge_synced)
  );

  cre_sync u_status_request_sync (
    .clk (hclk),
    .d   (status_request),
    .q   (status_request_synced)
  );

  cre_sync u_status_acknowledge_sync (
    .clk (clk),
    .d   (status_acknowledge),
    .q   (status_acknowledge_synced)
  );

  cre_sync u_core_reset_sync (
    .clk (hclk),
    .d   (rst),
    .q   (core_reset_synced)
  );

  // Send configuration words from the fabric
  // The word must not load in reset, because the core can still be capturing
  // the word that was offered when the reset began.
  logic config_load;

  assign config_load = ~hrst & ~config_request & ~config_acknowledge_synced;

  always_ff @(posedge hclk) begin
    if (hrst)
      config_request <= 1'b0;
    else
      config_request <= ~config_acknowledge_synced;
  end

  // Collect one-shot requests until the next word loads
  // A request on the load edge stays pending for the following word.
  logic       clear_counters_pending;
  logic [3:0] error_clear_pending;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      clear_counters_pending <= 1'b0;
      error_clear_pending <= '0;
    end else if (config_load) begin
      clear_counters_pending <= clear_counters_request;
      error_clear_pending <= error_clear_request;
    end else begin
      clear_counters_pending <= clear_counters_pending | clear_counters_request;
      error_clear_pending <= error_clear_pending | error_clear_request;
    end
  end

  // Hold the configuration word
  logic        config_word_clock;
  logic        config_word_enable;
  logic [3:0]  config_word_default_topk;
  logic [23:0] config_word_start_token;
  logic        config_word_clear_counters;
  logic [3:0]  config_word_error_clear;

  cre_clock_gate u_config_word_gate (
    .clk         (hclk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_word_clock)
  );

  always_ff @(posedge config_word_clock) begin
    config_word_enable <= cfg_enable;
    config_word_default_topk <= cfg_default_topk;
    config_word_start_token <= cfg_start_token;
    config_word_clear_counters <= clear_counters_pending;
    config_word_error_clear <= error_clear_pending;
  end

  // Receive configuration words in the core
  // The acknowledge resets high, so a word already offered when the reset
  // ends is completed without being captured.
  logic config_capture;

  assign config_capture = config_request_synced & ~config_acknowledge;

  always_ff @(posedge clk) begin
    if (rst)
      config_acknowledge <= 1'b1;
    else
      config_acknowledge <= config_request_synced;
  end

  // Copy the configuration into the core
  logic core_config_clock;

  cre_clock_gate u_core_config_gate (
    .clk         (clk),
    .enable      (rst | config_capture),
    .test_enable (scan_en),
    .gated_clk   (core_config_clock)
  );

  always_ff @(posedge core_config_clock) begin
    if (rst) begin
      core_enable <= 1'b0;
      core_default_topk <= 4'd8;
      core_start_token <= '0;
    end else begin
      core_enable <= config_word_enable;
      core_default_topk <= config_word_default_topk;
      core_start_token <= config_word_start_token;
    end
  end

  // Apply the one-shot fields once per word
  always_ff @(posedge clk) begin
    if (rst) begin
      core_config_valid <= 1'b0;
      core_clear_counters <= 1'b0;
      core_error_clear <= '0;
    end else begin
      core_config_valid <= config_capture;
      core_clear_counters <= config_capture & config_word_clear_counters;
      core_error_clear <= {4{config_capture}} & config_word_error_clear;
    end
  end

  // Send status words from the core
  logic status_load;

  assign status_load = ~rst & ~status_request & ~status_acknowledge_synced;

  always_ff @(posedge clk) begin
    if (rst)
      status_request <= 1'b0;
    else
      status_request <= ~status_acknowledge_synced;
  end

  // Hold the status word
  logic        status_word_clock;
  logic [31:0] status_word_stalls;
  logic [31:0] status_word_window_drops;
  logic [3:0]  status_word_errors;
  logic [23:0] status_word_head;
  logic        status_word_running;

  cre_clock_gate u_status_word_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_word_clock)
  );

  always_ff @(posedge status_word_clock) begin
    status_word_stalls <= core_stalls;
    status_word_window_drops <= core_window_drops;
    status_word_errors <= core_errors;
    status_word_head <= core_head;
    status_word_running <= core_running;
  end

  // Receive status words in the fabric
  logic status_capture;

  assign status_capture = status_request_synced & ~status_acknowledge;

  always_ff @(posedge hclk) begin
    if (hrst)
      status_acknowledge <= 1'b1;
    else
      status_acknowledge <= status_request_synced;
  end

  // Capture the snapshot
  logic snapshot_clock;

  cre_clock_gate u_snapshot_gate (
    .clk         (hclk),
    .enable      (hrst | status_capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    if (hrst) begin
      snapshot_stalls <= '0;
      snapshot_window_drops <= '0;
      snapshot_errors <= '0;
      snapshot_head <= '0;
      snapshot_running <= 1'b0;
    end else begin
      snapshot_stalls <= status_word_stalls;
      snapshot_window_drops <= status_word_window_drops;
      snapshot_errors <= status_word_errors;
      snapshot_head <= status_word_head;
      snapshot_running <= status_word_running;
    end
  end

  // Mark the snapshot valid until either side resets
  always_ff @(posedge hclk) begin
    if (hrst)
      snapshot_valid <= 1'b0;
    else if (status_capture)
      snapshot_valid <= 1'b1;
    else if (core_reset_synced)
      snapshot_valid <= 1'b0;
  end

endmodule
