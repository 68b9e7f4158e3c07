// Combine receive engine

module cre_top #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         rx_hdr_valid,
  output logic         rx_hdr_ready,
  input  logic [47:0]  rx_hdr_data,
  input  logic         rx_data_valid,
  output logic         rx_data_ready,
  input  logic [127:0] rx_data,

  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [127:0] tx_data,

  input  logic         ahb_hsel,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [7:0]   ahb_haddr,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Reset synchronizers
  logic core_reset;
  logic fabric_reset;

  cre_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .reset       (core_reset)
  );

  cre_reset_sync u_fabric_reset (
    .clk         (hclk),
    .reset_n_pin (hresetn),
    .reset       (fabric_reset)
  );

  // Register file
  logic        cfg_enable;
  logic [3:0]  cfg_default_topk;
  logic [23:0] cfg_start_token;
  logic        clear_counters_request;
  logic [3:0]  error_clear_request;
  logic        snapshot_valid;
  logic [31:0] snapshot_stalls;
  logic [31:0] snapshot_window_drops;
  logic [3:0]  snapshot_errors;
  logic [23:0] snapshot_head;
  logic        snapshot_running;

  cre_ahb_regs u_ahb_regs (
    .hclk                   (hclk),
    .hrst                   (fabric_reset),
    .scan_en                (scan_en),
    .ahb_hsel               (ahb_hsel),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_haddr              (ahb_haddr),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hrdata             (ahb_hrdata),
    .ahb_hresp              (ahb_hresp),
    .cfg_enable             (cfg_enable),
    .cfg_default_topk       (cfg_default_topk),
    .cfg_start_token        (cfg_start_token),
    .clear_counters_request (clear_counters_request),
    .error_clear_request    (error_clear_request),
    .snapshot_valid         (snapshot_valid),
    .snapshot_stalls        (snapshot_stalls),
    .snapshot_window_drops  (snapshot_window_drops),
    .snapshot_errors        (snapshot_errors),
    .snapshot_head          (snapshot_head),
    .snapshot_running       (snapshot_running)
  );

  // Clock crossings
  logic        core_config_valid;
  logic        core_enable;
  logic [3:0]  core_default_topk;
  logic [23:0] core_start_token;
  logic        core_clear_counters;
  logic [3:0]  core_error_clear;
  logic [31:0] core_stalls;
  logic [31:0] core_window_drops;
  logic [3:0]  core_errors;
  logic [23:0] head;
  logic        running;

  cre_cdc u_cdc (
    .clk                    (clk),
    .rst                    (core_reset),
    .hclk                   (hclk),
    .hrst                   (fabric_reset),
    .scan_en                (scan_en),
    .cfg_enable             (cfg_enable),
    .cfg_default_topk       (cfg_default_topk),
    .cfg_start_token        (cfg_start_token),
    .clear_counters_request (clear_counters_request),
    .error_clear_request    (error_clear_request),
    .snapshot_valid         (snapshot_valid),
    .snapshot_stalls        (snapshot_stalls),
    .snapshot_window_drops  (snapshot_window_drops),
    .snapshot_errors        (snapshot_errors),
    .snapshot_head          (snapshot_head),
    .snapshot_running       (snapshot_running),
    .core_config_valid      (core_config_valid),
    .core_enable            (core_enable),
    .core_default_topk      (core_default_topk),
    .core_start_token       (core_start_token),
    .core_clear_counters    (core_clear_counters),
    .core_error_clear       (core_error_clear),
    .core_stalls            (core_stalls),
    .core_window_drops      (core_window_drops),
    .core_errors            (core_errors),
    .core_head              (head),
    .core_running           (running)
  );

  // Receive port
  logic [31:0]  slot_valid;
  logic [31:0]  slot_full;
  logic         reserve_valid;
  logic         reserve_bank;
  logic         row_start;
  logic         row_first;
  logic [4:0]   row_slot;
  logic [3:0]   row_topk;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_bank;
  logic [6:0]   beat_address;
  logic         beat_last;
  logic [15:0]  beat_gate;
  logic [127:0] beat_data;
  logic         stall_event;
  logic         window_drop_event;
  logic         beyond_event;
  logic         stale_event;
  logic         slot_full_event;

  cre_rx u_rx (
    .clk               (clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .rx_hdr_valid      (rx_hdr_valid),
    .rx_hdr_ready      (rx_hdr_ready),
    .rx_hdr_data       (rx_hdr_data),
    .rx_data_valid     (rx_data_valid),
    .rx_data_ready     (rx_data_ready),
    .rx_data           (rx_data),
    .core_enable       (core_enable),
    .core_default_topk (core_default_topk),
    .running           (running),
    .head              (head),
    .slot_valid        (slot_valid),
    .slot_full         (slot_full),
    .reserve_valid     (reserve_valid),
    .reserve_bank      (reserve_bank),
    .row_start         (row_start),
    .row_first         (row_first),
    .row_slot          (row_slot),
    .row_topk          (row_topk),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_bank         (beat_bank),
    .beat_address      (beat_address),
    .beat_last         (beat_last),
    .beat_gate         (beat_gate),
    .beat_data         (beat_data),
    .stall_event       (stall_event),
    .window_drop_event (window_drop_event),
    .beyond_event      (beyond_event),
    .stale_event       (stale_event),
    .slot_full_event   (slot_full_event)
  );

  // Slot tracker
  logic       written_valid;
  logic [4:0] written_slot;
  logic       slot_free;
  logic       head_complete;
  logic       mismatch_event;

  cre_tracker u_tracker (
    .clk              (clk),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .config_valid     (core_config_valid),
    .core_enable      (core_enable),
    .core_start_token (core_start_token),
    .row_start        (row_start),
    .row_first        (row_first),
    .row_slot         (row_slot),
    .row_topk         (row_topk),
    .written_valid    (written_valid),
    .written_slot     (written_slot),
    .slot_free        (slot_free),
    .running          (running),
    .head             (head),
    .slot_valid       (slot_valid),
    .slot_full        (slot_full),
    .head_complete    (head_complete),
    .mismatch_event   (mismatch_event)
  );

  // Lanes
  logic [255:0] accum_read_data;
  logic [255:0] sum_data;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic        product_valid;
    logic        product_first;
    logic [31:0] product;

    cre_scale_lane u_scale (
      .clk         (clk),
      .rst         (core_reset),
      .scan_en     (scan_en),
      .in_valid    (beat_valid),
      .in_first    (beat_first),
      .in_data     (beat_data[16*l+15:16*l]),
      .in_gate     (beat_gate),
      .out_valid   (product_valid),
      .out_first   (product_first),
      .out_product (product)
    );

    cre_accum_lane u_accum (
      .clk        (clk),
      .rst        (core_reset),
      .scan_en    (scan_en),
      .in_valid   (product_valid),
      .in_first   (product_first),
      .in_product (product),
      .in_sum     (accum_read_data[32*l+31:32*l]),
      .out_sum    (sum_data[32*l+31:32*l])
    );
  end

  // Window
  logic         read_valid;
  logic         read_bank;
  logic [6:0]   read_address;
  logic         retire_read_valid;
  logic [255:0] retire_read_data;

  cre_window u_window (
    .clk               (clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_bank         (beat_bank),
    .beat_address      (beat_address),
    .beat_last         (beat_last),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_address      (read_address),
    .sum_data          (sum_data),
    .accum_read_data   (accum_read_data),
    .retire_read_valid (retire_read_valid),
    .retire_read_data  (retire_read_data),
    .written_valid     (written_valid),
    .written_slot      (written_slot)
  );

  // Retire
  cre_retire u_retire (
    .clk               (clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .head_slot         (head[4:0]),
    .head_complete     (head_complete),
    .reserve_valid     (reserve_valid),
    .reserve_bank      (reserve_bank),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_address      (read_address),
    .slot_free         (slot_free),
    .retire_read_valid (retire_read_valid),
    .retire_read_data  (retire_read_data),
    .tx_valid          (tx_valid),
    .tx_ready          (tx_ready),
    .tx_data_q         (tx_data)
  );

  // Counters and error bits
  cre_stats u_stats (
    .clk               (clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .stall_event       (stall_event),
    .window_drop_event (window_drop_event),
    .error_event       ({slot_full_event, mismatch_event, stale_event, beyond_event}),
    .clear_counters    (core_clear_counters),
    .error_clear       (core_error_clear),
    .stalls            (core_stalls),
    .window_drops      (core_window_drops),
    .errors            (core_errors)
  );

  // Tie scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule
