// AHB-Lite register file

module cre_ahb_regs (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [7:0]  ahb_haddr,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        cfg_enable,
  output logic [3:0]  cfg_default_topk,
  output logic [23:0] cfg_start_token,
  output logic        clear_counters_request,
  output logic [3:0]  error_clear_request,
  input  logic        snapshot_valid,
  input  logic [31:0] snapshot_stalls,
  input  logic [31:0] snapshot_window_drops,
  input  logic [3:0]  snapshot_errors,
  input  logic [23:0] snapshot_head,
  input  logic        snapshot_running
);

  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] START = 6'h01;
  localparam logic [5:0] COMMAND = 6'h02;
  localparam logic [5:0] ERROR = 6'h03;
  localparam logic [5:0] STALLS = 6'h04;
  localparam logic [5:0] WINDOW_DROPS = 6'h05;
  localparam logic [5:0] HEAD = 6'h06;
  localparam logic [5:0] STATUS = 6'h07;

  // Capture the address phase
  // These flops have no reset, so that an access in the first cycles after
  // hresetn rises is kept until the reset ends.
  logic       access_valid;
  logic       access_write;
  logic [5:0] access_word;

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      access_valid <= ahb_hsel & ahb_htrans[1];
      access_write <= ahb_hwrite;
      access_word <= ahb_haddr[7:2];
    end
  end

  // Extend the data phase until the reset ends
  // Cut the wait off after two cycles, the longest that the reset synchronizer
  // takes to release. An access flop that powers up set would otherwise hold
  // the bus for the whole reset.
  logic       access_held;
  logic [1:0] held_cycles;

  assign access_held = access_valid & hrst & ~held_cycles[1];

  always_ff @(posedge hclk) begin
    if (access_held)
      held_cycles <= held_cycles + 2'd1;
    else
      held_cycles <= 2'd0;
  end

  assign ahb_hreadyout = ~access_held;
  assign ahb_hresp = 1'b0;

  // Decode the data phase
  logic access_done;
  logic write_ctrl;
  logic write_start;
  logic write_command;
  logic write_error;

  assign access_done = access_valid & ~hrst;
  assign write_ctrl = access_done & access_write & (access_word == CTRL);
  assign write_start = access_done & access_write & (access_word == START);
  assign write_command = access_done & access_write & (access_word == COMMAND);
  assign write_error = access_done & access_write & (access_word == ERROR);

  // Write CTRL
  always_ff @(posedge hclk) begin
    if (hrst)
      cfg_enable <= 1'b0;
    else if (write_ctrl)
      cfg_enable <= ahb_hwdata[0];
  end

  // Keep the old default when a zero is written
  always_ff @(posedge hclk) begin
    if (hrst)
      cfg_default_topk <= 4'd8;
    else if (write_ctrl & (ahb_hwdata[7:4] != 4'd0))
      cfg_default_topk <= ahb_hwdata[7:4];
  end

  // Write START
  logic start_clock;

  cre_clock_gate u_start_gate (
    .clk         (hclk),
    .enable      (hrst | write_start),
    .test_enable (scan_en),
    .gated_clk   (start_clock)
  );

  always_ff @(posedge start_clock) begin
    if (hrst)
      cfg_start_token <= '0;
    else
      cfg_start_token <= ahb_hwdata[23:0];
  end

  // Pass COMMAND and ERROR writes on as one-shot requests
  assign clear_counters_request = write_command & ahb_hwdata[0];
  assign error_clear_request = {4{write_error}} & ahb_hwdata[3:0];

  // Select the read data
  logic [31:0] read_data;

  always_comb begin
    case (access_word)
      CTRL:         read_data = {24'd0, cfg_default_topk, 3'd0, cfg_enable};
      START:        read_data = {8'd0, cfg_start_token};
      ERROR:        read_data = {28'd0, snapshot_errors};
      STALLS:       read_data = snapshot_stalls;
      WINDOW_DROPS: read_data = snapshot_window_drops;
      HEAD:         read_data = {8'd0, snapshot_head};
      STATUS:       read_data = {30'd0, snapshot_running, snapshot_valid};
      default:      read_data = '0;
    endcase
  end

  assign ahb_hrdata = (access_valid & ~access_write) ? read_data : '0;

endmodule
