// Scan chain flush

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MAX_SHIFTS = 8192;
  localparam int EXTRA_SHIFTS = 64;
  localparam real HALF_PERIOD = 2.5;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;

  logic         rx_hdr_valid = 1'b0;
  logic         rx_hdr_ready;
  logic [47:0]  rx_hdr_data = '0;
  logic         rx_data_valid = 1'b0;
  logic         rx_data_ready;
  logic [127:0] rx_data = '0;
  logic         tx_valid;
  logic         tx_ready = 1'b0;
  logic [127:0] tx_data;

  logic         ahb_hsel = 1'b0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [7:0]   ahb_haddr = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  cre_top dut (.*);

  // Shift both clocks at 200 MHz, hclk a quarter period behind
  always #(HALF_PERIOD) clk = ~clk;

  initial begin
    #(HALF_PERIOD / 2);
    forever #(HALF_PERIOD) hclk = ~hclk;
  end

  // Chain table from the database
  logic [31:0] entries [0:CHAINS-1];
  int          length [CHAINS];
  bit          inverted [CHAINS];
  bit          on_hclk [CHAINS];
  int          shifts_total = 0;
  bit          running = 1'b0;

  // Pattern into each chain and what its scan output showed
  bit   sent [CHAINS][MAX_SHIFTS];
  logic observed [CHAINS][MAX_SHIFTS];
  bit   [CHAINS-1:0] done = '0;

  // Shift each chain on its own clock, driving scan_in between edges and sampling scan_out before each edge
  for (genvar i = 0; i < CHAINS; i++) begin : gen_chain
    wire chain_clock = on_hclk[i] ? hclk : clk;
    int  shifts = 0;

    always @(posedge chain_clock) begin
      if (running && shifts < shifts_total) begin
        observed[i][shifts] = scan_out[i];
        shifts++;
        if (shifts == shifts_total)
          done[i] = 1'b1;
      end
    end

    always @(negedge chain_clock) begin
      if (running && shifts < shifts_total)
        scan_in[i] = sent[i][shifts];
    end
  end

  // Stop a run that hangs
  initial begin
    #((MAX_SHIFTS + 100) * 2 * HALF_PERIOD);
    $display("FAIL watchdog at %0t ps, chains done %b", $realtime, done);
    $display("SCAN FAIL");
    $finish;
  end

  string       chains_file;
  int          longest = 0;
  logic [31:0] lfsr;
  int          failures = 0;
  int          early;
  int          wrong;
  int          first_known;
  int          first_wrong;
  string       clock_name [2] = '{"clk", "hclk"};

  initial begin
    // Read the chain table
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("FAIL no +chains=FILE given");
      $display("SCAN FAIL");
      $finish;
    end
    for (int i = 0; i < CHAINS; i++)
      entries[i] = 'x;
    $readmemh(chains_file, entries);
    for (int i = 0; i < CHAINS; i++) begin
      if ((^entries[i]) === 1'bx || entries[i][31:2] == 0) begin
        $display("FAIL chain %0d has no entry in %s", i, chains_file);
        $display("SCAN FAIL");
        $finish;
      end
      length[i] = int'(entries[i][31:2]);
      on_hclk[i] = entries[i][1];
      inverted[i] = entries[i][0];
      if (length[i] > longest)
        longest = length[i];
    end
    shifts_total = longest + EXTRA_SHIFTS;
    if (shifts_total > MAX_SHIFTS) begin
      $display("FAIL the longest chain, %0d flops, needs more than %0d shifts", longest, MAX_SHIFTS);
      $display("SCAN FAIL");
      $finish;
    end

    // Make a different pseudo-random pattern for each chain
    for (int i = 0; i < CHAINS; i++) begin
      lfsr = 32'hace1_0001 + 32'(i) * 32'h9e37_79b9;
      for (int k = 0; k < shifts_total; k++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sent[i][k] = lfsr[0];
      end
      scan_in[i] = sent[i][0];
    end
    $display("shifting %0d bits into each of %0d chains, longest %0d flops, scan_en high", shifts_total, CHAINS,
             longest);
    running = 1'b1;

    // Shift until every chain has seen all of its pattern
    wait (&done);
    $display("shifted at %0t ps", $realtime);

    // Before the pattern arrives the output shows the unknown start state, then the pattern, inverted or not
    for (int i = 0; i < CHAINS; i++) begin
      early = 0;
      wrong = 0;
      first_known = -1;
      first_wrong = -1;
      for (int k = 0; k < shifts_total; k++) begin
        if (first_known < 0 && (observed[i][k] === 1'b0 || observed[i][k] === 1'b1))
          first_known = k;
        if (k < length[i]) begin
          if (observed[i][k] === 1'b0 || observed[i][k] === 1'b1)
            early++;
        end else if (observed[i][k] !== (sent[i][k - length[i]] ^ inverted[i])) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = k;
        end
      end
      if (early == 0 && wrong == 0)
        $display("chain %0d: %4d flops on %s, inversion %0d, %0d bits flushed", i, length[i], clock_name[on_hclk[i]],
                 inverted[i], shifts_total - length[i]);
      else begin
        failures++;
        $display("FAIL chain %0d: %0d flops expected, first known bit after %0d shifts, %0d known too early, %0d wrong from shift %0d",
                 i, length[i], first_known, early, wrong, first_wrong);
      end
    end
    $display("FIGURE chains_flushed %0d", CHAINS - failures);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
