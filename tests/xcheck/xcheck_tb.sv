// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 16;
  localparam int ROWS = 4;
  localparam int BEATS = 8 * ROWS;
  localparam logic [23:0] START_TOKEN = 24'h0000a0;
  localparam int RUN_CYCLES = 400;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;

  logic         rx_hdr_valid = 1'b0;
  logic         rx_hdr_ready;
  logic [47:0]  rx_hdr_data = '0;
  logic         rx_data_valid = 1'b0;
  logic         rx_data_ready;
  logic [127:0] rx_data = '0;
  logic         tx_valid;
  logic         tx_ready = 1'b1;
  logic [127:0] tx_data;

  logic         ahb_hsel = 1'b0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [7:0]   ahb_haddr = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // Take HREADY from this slave only during its own data phase, as the bus multiplexer does
  logic data_phase = 1'b0;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  cre_top dut (.*);

  // Run the clocks at 900 and 500 MHz, out of phase
  always begin
    #0.555 clk = 1'b1;
    #0.556 clk = 1'b0;
  end

  initial begin
    #0.3;
    forever begin
      #1.0 hclk = 1'b1;
      #1.0 hclk = 1'b0;
    end
  end

  // Test one output bit, which must be 0 or 1
  int samples = 0;
  int unknowns = 0;
  int unknowns_in_reset = 0;
  bit armed = 1'b0;
  bit in_reset = 1'b1;

  task automatic check_bit(input logic value, input string name);
    samples++;
    if (value !== 1'b0 && value !== 1'b1) begin
      if (in_reset)
        unknowns_in_reset++;
      else
        unknowns++;
      if (unknowns + unknowns_in_reset <= 10 && in_reset)
        $display("FAIL %s is %b at %0t ps, in reset", name, value, $realtime);
      else if (unknowns + unknowns_in_reset <= 10)
        $display("FAIL %s is %b at %0t ps", name, value, $realtime);
    end
  endtask

  // Count the unknown scan_out bits of a stitched netlist apart
  // A stitched chain ends on any scan flop, often a data register that has no reset, so scan_out is only
  // defined in shift. Before stitching it is tied low and judged with the control outputs.
  bit stitched = 1'b0;
  int scan_samples = 0;
  int scan_unknowns = 0;

  initial stitched = $test$plusargs("stitched");

  task automatic check_outputs();
    check_bit(rx_hdr_ready, "rx_hdr_ready");
    check_bit(rx_data_ready, "rx_data_ready");
    check_bit(tx_valid, "tx_valid");
    check_bit(ahb_hreadyout, "ahb_hreadyout");
    check_bit(ahb_hresp, "ahb_hresp");
    for (int i = 0; i < 8; i++) begin
      if (!stitched) begin
        check_bit(scan_out[i], $sformatf("scan_out[%0d]", i));
      end else begin
        scan_samples++;
        if (scan_out[i] !== 1'b0 && scan_out[i] !== 1'b1)
          scan_unknowns++;
      end
    end
  endtask

  // Sample the outputs at every edge of either clock, before the edge takes effect
  always @(posedge clk or posedge hclk) begin
    if (armed)
      check_outputs();
  end

  // Count the transfers on every port
  int headers = 0;
  int beats = 0;
  int retired = 0;
  int cycles_after_reset = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1)
      cycles_after_reset++;
    if (rx_hdr_valid === 1'b1 && rx_hdr_ready === 1'b1)
      headers++;
    if (rx_data_valid === 1'b1 && rx_data_ready === 1'b1)
      beats++;
    if (tx_valid === 1'b1 && tx_ready === 1'b1)
      retired++;
  end

  // Write or read one register over AHB-Lite
  task automatic ahb_access(input logic write, input logic [7:0] address, input logic [31:0] value,
                            output logic [31:0] read_value);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(posedge hclk);
    #0.1;
    data_phase = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? value : 32'd0;
    do
      @(posedge hclk);
    while (ahb_hreadyout !== 1'b1);
    read_value = ahb_hrdata;
    #0.1;
    data_phase = 1'b0;
  endtask

  // Send the headers of the stream
  task automatic send_headers();
    for (int row = 0; row < ROWS; row++) begin
      @(posedge clk);
      #0.1;
      rx_hdr_valid = 1'b1;
      rx_hdr_data = {16'h3f80, 4'd0, 4'd1, START_TOKEN + 24'(row)};
      do
        @(posedge clk);
      while (rx_hdr_ready !== 1'b1);
      #0.1;
      rx_hdr_valid = 1'b0;
    end
  endtask

  // Send the beats of the stream, small normal BF16 values
  task automatic send_beats();
    for (int beat = 0; beat < BEATS; beat++) begin
      @(posedge clk);
      #0.1;
      rx_data_valid = 1'b1;
      for (int e = 0; e < 8; e++)
        rx_data[16*e +: 16] = {1'($urandom), 8'(120 + $urandom % 16), 7'($urandom)};
      do
        @(posedge clk);
      while (rx_data_ready !== 1'b1);
      #0.1;
      rx_data_valid = 1'b0;
    end
  endtask

  // Wait for a number of core cycles
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Print the figures that the scripts read
  task automatic report_figures();
    $display("FIGURE control_bit_samples %0d", samples);
    $display("FIGURE unknown_in_reset %0d", unknowns_in_reset);
    $display("FIGURE unknown_after_reset %0d", unknowns);
    $display("FIGURE core_cycles_after_reset %0d", cycles_after_reset);
    if (stitched)
      $display("FIGURE scan_out_unknown %0d of %0d, not judged", scan_unknowns, scan_samples);
  endtask

  // Stop a run that hangs
  initial begin
    #5000;
    $display("FAIL watchdog at %0t ps: %0d headers, %0d beats, %0d retired", $realtime, headers, beats, retired);
    report_figures();
    $display("XCHECK FAIL");
    $finish;
  end

  // Hold each reset low for its minimum length from time 0, releasing it between clock edges
  initial begin
    #(CORE_RESET_CYCLES * 1.111 + 0.2) rst_n = 1'b1;
    $display("rst_n released at %0t ps after %0d clk cycles", $realtime, CORE_RESET_CYCLES);
  end

  initial begin
    #(FABRIC_RESET_CYCLES * 2.0) hresetn = 1'b1;
    $display("hresetn released at %0t ps after %0d hclk cycles", $realtime, FABRIC_RESET_CYCLES);
  end

  logic [31:0] status;
  logic [31:0] unused;
  int          unknown_at_start;

  initial begin
    // Confirm that the run starts from unknown state
    #0.01;
    unknown_at_start = 0;
    foreach (scan_out[i])
      if (scan_out[i] !== 1'b0 && scan_out[i] !== 1'b1)
        unknown_at_start++;
    if (rx_hdr_ready !== 1'b0 && rx_hdr_ready !== 1'b1) unknown_at_start++;
    if (rx_data_ready !== 1'b0 && rx_data_ready !== 1'b1) unknown_at_start++;
    if (tx_valid !== 1'b0 && tx_valid !== 1'b1) unknown_at_start++;
    if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1) unknown_at_start++;
    $display("time 0: %0d control output bits unknown before the first clock edge", unknown_at_start);

    // Check from the third edge of each clock, once both reset synchronizers have asserted
    repeat (3) @(posedge hclk);
    armed = 1'b1;
    $display("checking every clock edge from %0t ps, both resets low", $realtime);

    // Wait for both resets to end
    wait (rst_n === 1'b1 && hresetn === 1'b1);
    wait_cycles(4);
    in_reset = 1'b0;

    // Idle after reset, then configure and enable
    wait_cycles(40);
    ahb_access(1'b1, 8'h04, 32'(START_TOKEN), unused);
    ahb_access(1'b1, 8'h00, 32'h0000_0011, unused);
    $display("START and CTRL.ENABLE written at %0t ps", $realtime);

    // Send a short stream of top-1 rows
    fork
      send_headers();
      send_beats();
    join
    $display("stream sent at %0t ps: %0d headers, %0d beats", $realtime, headers, beats);

    // Wait for every token to retire, then idle
    for (int cycle = 0; cycle < 200 && retired < BEATS; cycle++)
      wait_cycles(1);
    ahb_access(1'b0, 8'h1c, 32'd0, status);
    $display("retired %0d beats, STATUS %h at %0t ps", retired, status, $realtime);
    while (cycles_after_reset < RUN_CYCLES)
      wait_cycles(1);

    // Report
    report_figures();
    if (unknown_at_start == 0)
      $display("FAIL no control output started unknown, so the run is not four-state");
    if (headers != ROWS || beats != BEATS || retired != BEATS)
      $display("FAIL stream incomplete: %0d of %0d headers, %0d of %0d beats, %0d of %0d retired",
               headers, ROWS, beats, BEATS, retired, BEATS);
    if (status[1:0] !== 2'b11)
      $display("FAIL STATUS reads %h, not running with a valid snapshot", status);
    if (unknowns == 0 && unknowns_in_reset == 0 && unknown_at_start != 0 && headers == ROWS && beats == BEATS
        && retired == BEATS && status[1:0] === 2'b11)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
