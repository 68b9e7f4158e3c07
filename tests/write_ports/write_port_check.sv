// Window write port check

package write_port_log;

  typedef struct {
    int         bank;
    int         macro;
    logic [6:0] address;
  } macro_write_t;

  macro_write_t writes [$];
  int           probes [8];
  int           stray_probes;

  // Take in a probe at a macro's write port
  function automatic void add_probe(input int bank, input int macro, input string path);
    if (bank < 0 || bank > 1 || macro < 0 || macro > 3) begin
      stray_probes++;
      $display("write_ports: ERROR no bank and macro in the probe path %s", path);
    end else begin
      probes[4 * bank + macro]++;
    end
  endfunction

  function automatic void note_write(input int bank, input int macro, input logic [6:0] address);
    if (bank >= 0 && macro >= 0)
      writes.push_back('{bank, macro, address});
  endfunction

endpackage

// Probe at one macro's write port

module write_port_probe (
  input logic       wclk,
  input logic       wen_in,
  input logic [6:0] waddr_in
);

  int bank;
  int macro;

  // Read the digit after key, or -1
  function automatic int index_after(input string path, input string key);
    for (int i = 0; i + key.len() < path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key && path[i + key.len()] >= "0" && path[i + key.len()] <= "9")
        return int'(path[i + key.len()]) - int'("0");
    return -1;
  endfunction

  // Find the bank and macro from the generate names in the instance path
  initial begin
    string path;
    path = $sformatf("%m");
    bank = index_after(path, "gen_bank[");
    macro = index_after(path, "gen_macro[");
    write_port_log::add_probe(bank, macro, path);
  end

  always @(posedge wclk)
    if (wen_in)
      write_port_log::note_write(bank, macro, waddr_in);

endmodule

// Owed writes from the ports of cre_top

module write_port_check (
  input logic        clk,
  input logic        rst_n,
  input logic        hclk,
  input logic        hresetn,
  input logic        rx_hdr_valid,
  input logic        rx_hdr_ready,
  input logic [47:0] rx_hdr_data,
  input logic        rx_data_valid,
  input logic        rx_data_ready,
  input logic        tx_valid,
  input logic        tx_ready,
  input logic        ahb_hsel,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [7:0]  ahb_haddr,
  input logic [31:0] ahb_hwdata,
  input logic        ahb_hready
);

  // Figures from the interface and the specification
  localparam int WRITE_EDGE = 7;
  localparam int WINDOW_REACH = 64;
  localparam int CONFIG_HCLK_CYCLES = 24;
  localparam int DECISION_CLK_CYCLES = 2;
  localparam int FABRIC_RELEASE_HCLK_CYCLES = 4;
  localparam logic [3:0] RESET_DEFAULT_TOPK = 4'd8;
  localparam int SHOWN_ERRORS = 10;

  typedef struct {
    longint     edge_due;
    logic [6:0] address;
    int         row;
    int         beat;
  } owed_write_t;

  // Core state as seen at the ports
  longint      clk_edge = 0;
  int          core_low_edges = 0;
  int          core_low_at_edge [longint];
  bit          armed = 0;
  logic [47:0] headers [$];
  int          rows_started = 0;
  int          beat_in_row = 0;
  bit          row_writes;
  logic [47:0] row_header;
  bit          head_known = 0;
  logic [23:0] head_base;
  longint      retire_beats = 0;
  int          token_rows [int];
  int          token_topk [int];
  owed_write_t owed [8][$];

  // Fabric registers as written
  bit          bus_data_phase = 0;
  bit          bus_data_write = 0;
  logic [7:0]  bus_data_addr = '0;
  bit          ctrl_enable = 0;
  logic [3:0]  default_topk = RESET_DEFAULT_TOPK;
  logic [15:0] topk_candidates = '0;
  realtime     topk_settled_time = 0.0;
  logic [23:0] start_token = '0;
  realtime     last_clk_time = 0.0;
  realtime     clk_period = 0.0;
  realtime     last_hclk_time = 0.0;
  realtime     hclk_period = 0.0;

  // Results
  longint      writes_checked [8] = '{default: 0};
  longint      writes_lost = 0;
  int          rows_accepted = 0;
  int          rows_dropped = 0;
  int          errors = 0;

  function automatic void report(input string text);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("write_ports: ERROR clk edge %0d: %s", clk_edge, text);
  endfunction

  // Decide on a row's first beat whether it writes, by the row handling and slot rules
  function automatic bit row_accepted(input logic [47:0] header, input int row);
    int          token;
    int          topk;
    logic [23:0] distance;
    token = int'(header[23:0]);
    if (!head_known) begin
      report($sformatf("row %0d (token %06h) starts before any header was taken", row, header[23:0]));
      return 0;
    end

    // drop rows beyond the window and stale ones
    // The head is taken as the start token plus the tokens seen at the retire port, which is
    // never ahead of the block's own. An accepted row has d below 32 at its first beat, and
    // the lag is at most the output FIFO and the retire in flight, so the margin to 64 holds.
    distance = 24'(header[23:0] - head_base - 24'(retire_beats / 8));
    if (int'(distance) >= WINDOW_REACH)
      return 0;

    // take the top-k, which a recent DEFAULT_TOPK write leaves open
    if (header[27:24] != 0) begin
      topk = int'(header[27:24]);
    end else begin
      if ($realtime >= topk_settled_time)
        topk_candidates = ctrl_enable ? 16'(1) << default_topk : 16'(0);
      if ($countones(topk_candidates) != 1)
        report($sformatf("row %0d (token %06h) has top-k 0, and the core can hold DEFAULT_TOPK values %04h with ENABLE set",
                         row, header[23:0], topk_candidates));
      topk = 0;
      for (int k = 1; k < 16; k++)
        if (topk_candidates[k])
          topk = k;
    end

    // apply the slot rules
    if (!token_rows.exists(token)) begin
      token_rows[token] = 1;
      token_topk[token] = topk;
      return 1;
    end
    if (token_rows[token] == token_topk[token])
      return 0;
    token_rows[token]++;
    token_topk[token] = (topk > token_rows[token]) ? topk : token_rows[token];
    return 1;
  endfunction

  // Forget the core's state once it is in reset
  function automatic void clear_core();
    headers.delete();
    beat_in_row = 0;
    head_known = 0;
    retire_beats = 0;
    token_rows.delete();
    token_topk.delete();
  endfunction

  // Follow the receive and retire ports
  always @(posedge clk) begin
    clk_edge++;
    if (last_clk_time > 0.0)
      clk_period = $realtime - last_clk_time;
    last_clk_time = $realtime;
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
    core_low_at_edge[clk_edge] = core_low_edges;
    core_low_at_edge.delete(clk_edge - 2 * WRITE_EDGE);

    // Transfers still complete on the first two edges after rst_n falls
    if (core_low_edges >= 3)
      clear_core();
    if (core_low_edges >= 4)
      armed = 1;

    if (rx_hdr_valid && rx_hdr_ready) begin
      if (!head_known) begin
        head_base = start_token;
        head_known = 1;
      end
      headers.push_back(rx_hdr_data);
    end

    // owe one write to every macro of the bank for each beat of an accepted row
    if (rx_data_valid && rx_data_ready) begin
      if (beat_in_row == 0) begin
        if (headers.size() == 0) begin
          report("first beat of a row transferred with no header taken");
          row_writes = 0;
        end else begin
          row_header = headers.pop_front();
          row_writes = row_accepted(row_header, rows_started);
          if (row_writes)
            rows_accepted++;
          else
            rows_dropped++;
        end
        rows_started++;
      end
      if (row_writes && armed)
        for (int m = 0; m < 4; m++)
          owed[4 * int'(row_header[0]) + m].push_back('{clk_edge + longint'(WRITE_EDGE),
                                                       {row_header[4:1], 3'(beat_in_row)},
                                                       rows_started - 1, beat_in_row});
      beat_in_row = (beat_in_row + 1) % 8;
    end

    if (tx_valid && tx_ready)
      retire_beats++;
  end

  // Note a CTRL value that the core holds only once it has crossed
  // Until then a row with top-k 0 may take the DEFAULT_TOPK of any value with ENABLE set since
  // the last settled one, because a row starts only under a word with ENABLE set.
  function automatic void set_ctrl(input bit enable, input logic [3:0] topk, input int hclk_cycles);
    realtime settled;
    if ($realtime >= topk_settled_time)
      topk_candidates = ctrl_enable ? 16'(1) << default_topk : 16'(0);
    if (enable == ctrl_enable && topk == default_topk && $realtime >= topk_settled_time)
      return;
    if (enable)
      topk_candidates |= 16'(1) << topk;
    ctrl_enable = enable;
    default_topk = topk;
    settled = $realtime + hclk_cycles * hclk_period + DECISION_CLK_CYCLES * clk_period;
    if (settled > topk_settled_time)
      topk_settled_time = settled;
  endfunction

  // Follow the register writes
  always @(posedge hclk) begin
    if (last_hclk_time > 0.0)
      hclk_period = $realtime - last_hclk_time;
    last_hclk_time = $realtime;

    // reset CTRL and START, which the core learns only once the fabric is out of reset
    if (!hresetn) begin
      start_token = '0;
      set_ctrl(0, RESET_DEFAULT_TOPK, FABRIC_RELEASE_HCLK_CYCLES + CONFIG_HCLK_CYCLES);
    end

    if (ahb_hready) begin
      if (bus_data_phase && bus_data_write && hresetn) begin
        if ((bus_data_addr & 8'hFC) == 8'h00)
          set_ctrl(ahb_hwdata[0], (ahb_hwdata[7:4] != 0) ? ahb_hwdata[7:4] : default_topk, CONFIG_HCLK_CYCLES);
        if ((bus_data_addr & 8'hFC) == 8'h04)
          start_token = ahb_hwdata[23:0];
      end
      bus_data_phase = ahb_hsel && ahb_htrans[1];
      bus_data_write = ahb_hwrite;
      bus_data_addr = ahb_haddr;
    end
  end

  // Match the writes of each clk edge against the owed ones, half a cycle later
  always @(negedge clk) begin
    write_port_log::macro_write_t made;
    owed_write_t owed_write;
    int index;
    while (write_port_log::writes.size() != 0) begin
      made = write_port_log::writes.pop_front();
      if (!armed)
        continue;
      index = 4 * made.bank + made.macro;
      writes_checked[index]++;
      if (owed[index].size() == 0 || owed[index][0].edge_due != clk_edge) begin
        report($sformatf("bank %0d macro %0d wrote word %02h, which no accepted beat owes",
                         made.bank, made.macro, made.address));
        continue;
      end
      owed_write = owed[index].pop_front();
      if (made.address != owed_write.address)
        report($sformatf("bank %0d macro %0d wrote word %02h, but beat %0d of row %0d owes word %02h",
                         made.bank, made.macro, made.address, owed_write.beat, owed_write.row, owed_write.address));
    end

    // Check that every owed write came. Writes due once the core is in reset, from the second
    // edge after rst_n falls, are lost.
    for (int i = 0; i < 8; i++)
      while (owed[i].size() != 0 && owed[i][0].edge_due <= clk_edge) begin
        owed_write = owed[i].pop_front();
        if (core_low_at_edge.exists(owed_write.edge_due) && core_low_at_edge[owed_write.edge_due] >= 2)
          writes_lost++;
        else
          report($sformatf("bank %0d macro %0d did not write word %02h at clk edge %0d for beat %0d of row %0d",
                           i / 4, i % 4, owed_write.address, owed_write.edge_due, owed_write.beat, owed_write.row));
      end
  end

  // Sum up at the end of the run
  final begin
    longint total;
    int pending;
    total = 0;
    pending = 0;
    for (int i = 0; i < 8; i++) begin
      total += writes_checked[i];
      pending += owed[i].size();
      if (write_port_log::probes[i] != 1)
        report($sformatf("bank %0d macro %0d has %0d probes", i / 4, i % 4, write_port_log::probes[i]));
    end
    if (write_port_log::stray_probes != 0)
      report($sformatf("%0d probes outside the window", write_port_log::stray_probes));
    if (!armed)
      report("the check was never armed by a core reset");
    if (pending != 0)
      report($sformatf("%0d writes still owed at the end", pending));
    $display("write_ports: %0d writes checked, bank 0 macros %0d %0d %0d %0d, bank 1 macros %0d %0d %0d %0d, %0d rows accepted, %0d dropped, %0d writes lost in core resets, %0d errors",
             total, writes_checked[0], writes_checked[1], writes_checked[2], writes_checked[3],
             writes_checked[4], writes_checked[5], writes_checked[6], writes_checked[7],
             rows_accepted, rows_dropped, writes_lost, errors);
  end

endmodule

bind cre_top write_port_check u_write_port_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .hclk          (hclk),
  .hresetn       (hresetn),
  .rx_hdr_valid  (rx_hdr_valid),
  .rx_hdr_ready  (rx_hdr_ready),
  .rx_hdr_data   (rx_hdr_data),
  .rx_data_valid (rx_data_valid),
  .rx_data_ready (rx_data_ready),
  .tx_valid      (tx_valid),
  .tx_ready      (tx_ready),
  .ahb_hsel      (ahb_hsel),
  .ahb_htrans    (ahb_htrans),
  .ahb_hwrite    (ahb_hwrite),
  .ahb_haddr     (ahb_haddr),
  .ahb_hwdata    (ahb_hwdata),
  .ahb_hready    (ahb_hready)
);

bind fakeregfile_128x64 write_port_probe u_write_port_probe (
  .wclk     (wclk),
  .wen_in   (wen_in),
  .waddr_in (waddr_in)
);
