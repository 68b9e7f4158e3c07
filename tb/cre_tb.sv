// Combine receive engine testbench

module cre_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Case storage
  localparam int MAX_ROWS = 4096;
  localparam int MAX_BEATS = 8 * MAX_ROWS;
  localparam int MAX_RETIRES = 16384;
  localparam int MAX_TOKENS = MAX_RETIRES / 8;
  localparam int INFO_FIELDS = 8;
  localparam string CASE_DIR = "tests/cases/";

  // Interface figures
  localparam int RESET_CLK_CYCLES = 32;
  localparam int RESET_HCLK_CYCLES = 16;
  localparam int CONFIG_HCLK_CYCLES = 24;
  localparam int SNAPSHOT_HCLK_CYCLES = 24;
  localparam int CLEAR_HCLK_CYCLES = 48;
  localparam int WINDOW_SLOTS = 32;
  localparam int WATCHDOG_CYCLES = 5000;

  // Allowance for the core's own registers between a port and the crossing, in clk cycles
  localparam int CORE_MARGIN_CYCLES = 8;

  // Bench timing
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real CONTROL_SKEW_NS = 0.05;
  localparam real DRIVE_SKEW_NS = 0.1;

  // Register map
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_START = 8'h04;
  localparam logic [7:0] REG_COMMAND = 8'h08;
  localparam logic [7:0] REG_ERROR = 8'h0C;
  localparam logic [7:0] REG_STALLS = 8'h10;
  localparam logic [7:0] REG_WINDOW_DROPS = 8'h14;
  localparam logic [7:0] REG_HEAD = 8'h18;
  localparam logic [7:0] REG_STATUS = 8'h1C;

  localparam logic [31:0] CTRL_RESET = 32'h0000_0080;
  localparam logic [31:0] ERROR_BEYOND = 32'h1;
  localparam logic [31:0] ERROR_STALE = 32'h2;
  localparam logic [31:0] ERROR_TOPK_MISMATCH = 32'h4;
  localparam logic [31:0] ERROR_SLOT_FULL = 32'h8;
  localparam logic [31:0] STATUS_SNAPSHOT_VALID = 32'h1;
  localparam logic [31:0] STATUS_RUNNING = 32'h2;

  // Row kinds
  localparam int ROW_WINDOW = 0;
  localparam int ROW_BEYOND = 1;
  localparam int ROW_STALE = 2;

  // AHB-Lite transfer types
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  localparam logic [15:0] BF16_ONE = 16'h3F80;

  typedef struct {
    int header_gap_permille;
    int header_gap_max;
    int data_gap_permille;
    int data_gap_max;
    int ready_permille;
    int stall_permille;
    int stall_max;
  } traffic_t;

  typedef struct {
    logic [7:0]  addr;
    logic        write;
    logic [31:0] wdata;
    logic [1:0]  trans;
    logic        sel;
    logic [2:0]  size;
  } ahb_item_t;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic         rx_hdr_valid;
  logic         rx_hdr_ready;
  logic [47:0]  rx_hdr_data;
  logic         rx_data_valid;
  logic         rx_data_ready;
  logic [127:0] rx_data;
  logic         tx_valid;
  logic         tx_ready;
  logic [127:0] tx_data;
  logic         ahb_hsel;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [7:0]   ahb_haddr;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  cre_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rx_hdr_valid  (rx_hdr_valid),
    .rx_hdr_ready  (rx_hdr_ready),
    .rx_hdr_data   (rx_hdr_data),
    .rx_data_valid (rx_data_valid),
    .rx_data_ready (rx_data_ready),
    .rx_data       (rx_data),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The block is the only slave, so the bus ready is its own
  assign ahb_hready = ahb_hreadyout;

  // Run settings
  string       test_name;
  int unsigned seed;
  real         clk_period_ns;
  real         clk_high_ns;
  real         clk_low_ns;
  real         hclk_offset_ns;
  real         reset_length_ns;
  real         reset_fall_time;
  longint      cycle_budget;
  bit          clocks_running;
  bit          failed;

  // Seeded random streams
  localparam int RANDOM_HEADER = 0;
  localparam int RANDOM_DATA = 1;
  localparam int RANDOM_RETIRE = 2;
  localparam int RANDOM_CONTROL = 3;
  logic [31:0] random_state [4];

  // Case as read from its files
  logic [48:0]  file_header [MAX_ROWS];
  logic [128:0] file_beat [MAX_BEATS];
  logic [128:0] file_retire [MAX_RETIRES];
  logic [32:0]  file_info [INFO_FIELDS + 1];
  string        case_name;
  int           case_rows;
  int           case_retires;
  int           case_tokens;
  logic [23:0]  case_start;
  logic [3:0]   case_default_topk;
  logic [31:0]  case_error;
  logic [31:0]  case_drops;
  logic [23:0]  case_head;

  // Stream as sent and expected
  logic [47:0]  stream_header [MAX_ROWS];
  logic [127:0] stream_beat [MAX_BEATS];
  logic [127:0] stream_retire [MAX_RETIRES];
  int           stream_kind [MAX_ROWS];
  bit           stream_rule_broken [MAX_ROWS];
  int           stream_token_beats [MAX_TOKENS];
  real          stream_first_beat_time [MAX_ROWS];
  string        stream_name;
  int           stream_rows;
  int           stream_beats;
  int           stream_retires;
  int           stream_tokens;
  logic [23:0]  stream_start;
  logic [31:0]  stream_error;
  logic [31:0]  stream_drops;
  logic [23:0]  stream_head;
  bit           stream_drains;
  int           stream_hold_row;
  longint       stream_hold_until;
  int           token_last_row [int];
  int           head_low [MAX_ROWS];
  int           head_high [MAX_ROWS];

  // Driver and monitor state, clk domain
  longint   clk_cycle;
  traffic_t traffic;
  traffic_t traffic_request;
  bit       restart_request;
  bit       stream_active;
  bit       stream_frozen;
  bit       header_busy;
  bit       beat_busy;
  int       header_next;
  int       beat_next;
  int       header_gap;
  int       beat_gap;
  int       retire_stall;
  int       retire_next;
  longint   first_beat_cycle;
  longint   last_beat_cycle;
  longint   last_transfer_cycle;
  bit       prev_tx_waiting;
  logic [127:0] prev_tx_data;
  int       core_low_edges;
  int       core_high_edges;
  bit       core_reset_seen;
  bit       core_may_start;
  int       enable_edges;
  int       beats_since_reset;
  longint   stall_count;
  bit       stall_exact;
  real      stall_uncertain_until;
  bit       stall_clear_request;

  // Monitor state, hclk domain
  int          fabric_low_edges;
  int          fabric_high_edges;
  bit          fabric_reset_seen;
  bit          bus_data_phase;
  bit          bus_data_write;
  logic [7:0]  bus_data_addr;
  bit          bus_data_after_reset;
  int          ahb_transfers;
  bit          fabric_enable;
  real         disable_bound;
  real         last_write_time;

  // Master queue
  ahb_item_t   ahb_queue [$];
  logic [31:0] ahb_results [$];

  // Work done for the test sequence in one process
  localparam int WORK_NONE = 0;
  localparam int WORK_AHB = 1;
  localparam int WORK_CHECK = 2;
  localparam int WORK_LOAD = 3;
  localparam int WORK_PREPARE = 4;
  localparam int WORK_ANALYSE = 5;
  localparam int WORK_INSERT_ROW = 6;
  int          work_command;
  int          work_count;
  logic [47:0] work_header;

  // Rows and sums added to a stream before it is analysed. Each addition in the worker would
  // take a round through the scheduler, and more than about 100 in one time step do not converge.
  logic [47:0] queued_headers [$];
  logic [15:0] queued_elements [$];
  logic [15:0] queued_sums [$];
  bit          work_now;
  string       work_name;
  logic [23:0] work_base;

  // Report a failure and stop
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL test %s, clk cycle %0d: %s", test_name, clk_cycle, reason);
    end
    $finish;

    // hold the caller so that nothing more is printed before the end of the time step
    forever
      #(1.0);
  endtask

  function automatic int unsigned draw(input int stream, input int unsigned range);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return (range == 0) ? 0 : x % range;
  endfunction

  function automatic traffic_t make_traffic(input int header_gap_permille, input int header_gap_max,
                                            input int data_gap_permille, input int data_gap_max,
                                            input int ready_permille, input int stall_permille,
                                            input int stall_max);
    traffic_t t;
    t.header_gap_permille = header_gap_permille;
    t.header_gap_max = header_gap_max;
    t.data_gap_permille = data_gap_permille;
    t.data_gap_max = data_gap_max;
    t.ready_permille = ready_permille;
    t.stall_permille = stall_permille;
    t.stall_max = stall_max;
    return t;
  endfunction

  function automatic traffic_t full_rate();
    return make_traffic(0, 0, 0, 0, 1000, 0, 0);
  endfunction

  function automatic traffic_t busy_traffic();
    return make_traffic(150, 6, 150, 6, 700, 8, 60);
  endfunction

  // BF16 of a small positive integer, exact below 256
  function automatic logic [15:0] bf16_of_count(input int count);
    int exponent;
    exponent = 0;
    while ((count >> (exponent + 1)) != 0)
      exponent++;
    return {1'b0, 8'(127 + exponent), 7'((count << (7 - exponent)) & 8'h7F)};
  endfunction

  function automatic logic [127:0] repeat_element(input logic [15:0] element);
    return {8{element}};
  endfunction

  // ---------------------------------------------------------------- clocks

  initial begin
    clk = 1'b0;
    wait (clocks_running);
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    wait (clocks_running);
    #(hclk_offset_ns);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0) hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  // ---------------------------------------------------------------- clk domain

  initial begin
    clk_cycle = 0;
    stream_active = 0;
    stream_frozen = 0;
    restart_request = 0;
    header_busy = 0;
    beat_busy = 0;
    header_next = 0;
    beat_next = 0;
    header_gap = 0;
    beat_gap = 0;
    retire_stall = 0;
    retire_next = 0;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    last_transfer_cycle = 0;
    prev_tx_waiting = 0;
    prev_tx_data = '0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_reset_seen = 0;
    core_may_start = 0;
    enable_edges = 0;
    beats_since_reset = 0;
    stall_count = 0;
    stall_exact = 1;
    stall_uncertain_until = 0.0;
    stall_clear_request = 0;
    traffic = full_rate();
    traffic_request = full_rate();
    rx_hdr_valid = 1'b0;
    rx_hdr_data = '0;
    rx_data_valid = 1'b0;
    rx_data = '0;
    tx_ready = 1'b0;
    forever begin
      @(posedge clk);
      sample_clk_edge();
      #(DRIVE_SKEW_NS);
      drive_clk_inputs();
    end
  end

  task automatic sample_clk_edge();
    bit header_fire;
    bit data_fire;
    bit tx_fire;
    bit core_quiet;
    header_fire = rx_hdr_valid && rx_hdr_ready;
    data_fire = rx_data_valid && rx_data_ready;
    tx_fire = tx_valid && tx_ready;
    clk_cycle++;

    // track the core reset
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 3) begin
        core_reset_seen = 1;
        core_may_start = 0;
        beats_since_reset = 0;
      end
    end else begin
      core_high_edges++;
      if (core_high_edges == 1) begin
        core_low_edges = 0;
        stall_count = 0;
        stall_exact = 1;
        stall_uncertain_until = $realtime + 4.0 * clk_period_ns;
      end
    end
    enable_edges = fabric_enable ? enable_edges + 1 : 0;
    if (core_high_edges >= 4 && enable_edges >= 3)
      core_may_start = 1;

    // check that no handshake completes in core reset or before ENABLE can arrive
    if (core_reset_seen) begin
      core_quiet = (!rst_n && core_low_edges >= 3) || (rst_n && core_high_edges <= 3);
      if (core_quiet && (rx_hdr_ready || rx_data_ready || tx_valid))
        fail($sformatf("ready or valid high in core reset (rx_hdr_ready %0b, rx_data_ready %0b, tx_valid %0b)",
                       rx_hdr_ready, rx_data_ready, tx_valid));
      if (!core_may_start && (rx_hdr_ready || rx_data_ready))
        fail("receive ready high after a core reset before ENABLE can have reached the core");
      if (tx_valid && rst_n && beats_since_reset < 8)
        fail($sformatf("tx_valid high after a core reset with only %0d beats received", beats_since_reset));
    end

    // check that no row starts once a cleared ENABLE has arrived
    if (!fabric_enable && $realtime > disable_bound && !stream_frozen) begin
      if (header_fire)
        fail("header taken after ENABLE was cleared");
      if (data_fire && beat_next % 8 == 0)
        fail("row started after ENABLE was cleared");
    end

    // count stalls as the core should
    if (stall_clear_request) begin
      stall_clear_request = 0;
      stall_count = 0;
      stall_uncertain_until = last_write_time + CONFIG_HCLK_CYCLES * HCLK_PERIOD_NS
                              + CORE_MARGIN_CYCLES * clk_period_ns;
    end
    if (rst_n && core_reset_seen && rx_data_valid && !rx_data_ready) begin
      stall_count++;
      if ($realtime <= stall_uncertain_until)
        stall_exact = 0;
    end

    // check that retire beats hold until taken
    if (prev_tx_waiting && rst_n && core_high_edges > 3) begin
      if (!tx_valid)
        fail("tx_valid fell before tx_ready");
      else if (tx_data != prev_tx_data)
        fail("tx_data changed before tx_ready");
    end
    prev_tx_waiting = tx_valid && !tx_ready;
    prev_tx_data = tx_data;

    if (header_fire) begin
      header_busy = 0;
      if (!stream_frozen) begin
        header_next++;
        if (draw(RANDOM_HEADER, 1000) < traffic.header_gap_permille)
          header_gap = 1 + draw(RANDOM_HEADER, traffic.header_gap_max);
      end
    end

    if (data_fire) begin
      beat_busy = 0;
      beats_since_reset++;
      if (!stream_frozen) begin
        if (beat_next % 8 == 0)
          stream_first_beat_time[beat_next / 8] = $realtime;
        if (first_beat_cycle < 0)
          first_beat_cycle = clk_cycle;
        last_beat_cycle = clk_cycle;
        beat_next++;
        if (draw(RANDOM_DATA, 1000) < traffic.data_gap_permille)
          beat_gap = 1 + draw(RANDOM_DATA, traffic.data_gap_max);
      end
    end

    // Judge no retire beat before the first core reset has acted, because the interface lets
    // transfers complete on the first two edges after rst_n falls and a power-up state is random
    if (tx_fire && core_reset_seen)
      check_retire_beat();

    // watch for a stalled run
    if (header_fire || data_fire || tx_fire || ahb_transfers != 0) begin
      last_transfer_cycle = clk_cycle;
      ahb_transfers = 0;
    end
    if (clk_cycle - last_transfer_cycle > WATCHDOG_CYCLES)
      fail($sformatf("no transfer for %0d clk cycles (rows sent %0d of %0d, beats %0d of %0d, retired %0d of %0d)",
                     WATCHDOG_CYCLES, header_next, stream_rows, beat_next, stream_beats,
                     retire_next, stream_retires));
    if (clk_cycle > cycle_budget)
      fail($sformatf("run exceeded its budget of %0d clk cycles", cycle_budget));
  endtask

  task automatic check_retire_beat();
    int token;
    if (!stream_active)
      fail("beat retired with no stream running");
    if (retire_next >= stream_retires)
      fail($sformatf("extra retire beat %0d in %s, data %032h", retire_next, stream_name, tx_data));
    token = retire_next / 8;
    if (retire_next % 8 == 0 && beat_next < stream_token_beats[token])
      fail($sformatf("token %06h of %s retired after %0d beats, before its last row ended at beat %0d",
                     24'(stream_start + token), stream_name, beat_next, stream_token_beats[token]));
    if (tx_data != stream_retire[retire_next])
      fail($sformatf("retire beat %0d (token %06h, beat %0d) of %s: got %032h, expected %032h",
                     retire_next, 24'(stream_start + token), retire_next % 8, stream_name,
                     tx_data, stream_retire[retire_next]));
    retire_next++;
  endtask

  task automatic drive_clk_inputs();
    // restart the streams at a row boundary
    if (restart_request) begin
      restart_request = 0;
      traffic = traffic_request;
      stream_active = 1;
      stream_frozen = 0;
      header_busy = 0;
      beat_busy = 0;
      header_next = 0;
      beat_next = 0;
      header_gap = 0;
      beat_gap = 0;
      retire_next = 0;
      first_beat_cycle = -1;
      last_beat_cycle = -1;
    end

    // offer the next header
    if (!header_busy && stream_active && !stream_frozen) begin
      if (header_gap > 0)
        header_gap--;
      else if (header_next < stream_rows && !(header_next == stream_hold_row && clk_cycle < stream_hold_until)) begin
        if (stream_rule_broken[header_next])
          fail($sformatf("row %0d of %s (token %06h) is sent after a row of token %06h",
                         header_next, stream_name, stream_header[header_next][23:0],
                         24'(stream_header[header_next][23:0] - WINDOW_SLOTS)));
        rx_hdr_data = stream_header[header_next];
        header_busy = 1;
      end
    end
    rx_hdr_valid = header_busy;

    // offer the next beat
    if (!beat_busy && stream_active && !stream_frozen) begin
      if (beat_gap > 0)
        beat_gap--;
      else if (beat_next < stream_beats && !(beat_next / 8 == stream_hold_row && clk_cycle < stream_hold_until)) begin
        rx_data = stream_beat[beat_next];
        beat_busy = 1;
      end
    end
    rx_data_valid = beat_busy;

    // drive retire backpressure
    if (retire_stall > 0) begin
      retire_stall--;
      tx_ready = 1'b0;
    end else if (draw(RANDOM_RETIRE, 1000) < traffic.stall_permille) begin
      retire_stall = 1 + draw(RANDOM_RETIRE, traffic.stall_max);
      tx_ready = 1'b0;
    end else begin
      tx_ready = draw(RANDOM_RETIRE, 1000) < traffic.ready_permille;
    end
  endtask

  // ---------------------------------------------------------------- hclk domain

  initial begin
    fabric_low_edges = 0;
    fabric_high_edges = 0;
    fabric_reset_seen = 0;
    bus_data_phase = 0;
    bus_data_write = 0;
    bus_data_addr = '0;
    bus_data_after_reset = 0;
    ahb_transfers = 0;
    fabric_enable = 0;
    disable_bound = 1.0e30;
    last_write_time = 0.0;
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = '0;
    ahb_hwdata = '0;
    forever begin
      @(posedge hclk);
      sample_hclk_edge();
    end
  end

  task automatic sample_hclk_edge();
    // track the fabric reset
    if (!hresetn) begin
      fabric_low_edges++;
      fabric_high_edges = 0;
      if (fabric_low_edges >= 3)
        fabric_reset_seen = 1;
      fabric_enable = 0;
      disable_bound = 1.0e30;
    end else begin
      if (fabric_low_edges != 0 && !fabric_enable)
        disable_bound = $realtime + (3 + CONFIG_HCLK_CYCLES) * HCLK_PERIOD_NS + CORE_MARGIN_CYCLES * clk_period_ns;
      fabric_high_edges++;
      fabric_low_edges = 0;
    end

    // check the register slave's port rules
    if (fabric_reset_seen) begin
      if (ahb_hresp)
        fail("ahb_hresp signals an error");
      if (!hresetn && fabric_low_edges >= 3) begin
        if (!ahb_hreadyout)
          fail("ahb_hreadyout low in fabric reset");
        if (ahb_hrdata != 0)
          fail($sformatf("ahb_hrdata %08h in fabric reset", ahb_hrdata));
      end
      if (hresetn && !ahb_hreadyout) begin
        if (!(bus_data_phase && bus_data_after_reset))
          fail("ahb_hreadyout low outside the data phase of an access right after the fabric reset");
        if (fabric_high_edges > 6)
          fail("access after the fabric reset held for more than 6 hclk cycles");
      end
    end

    // follow the bus
    if (ahb_hready) begin
      if (bus_data_phase) begin
        ahb_transfers++;
        if (bus_data_write && hresetn)
          record_write(bus_data_addr, ahb_hwdata);
      end
      bus_data_phase = ahb_hsel && ahb_htrans[1];
      bus_data_write = ahb_hwrite;
      bus_data_addr = ahb_haddr;
      bus_data_after_reset = hresetn && fabric_high_edges <= 3;
    end
  endtask

  // Keep the bench's copy of the fabric registers
  task automatic record_write(input logic [7:0] addr, input logic [31:0] data);
    last_write_time = $realtime;
    case (addr & 8'hFC)
      REG_CTRL: begin
        if (data[0] && !fabric_enable)
          disable_bound = 1.0e30;
        if (!data[0] && fabric_enable)
          disable_bound = $realtime + CONFIG_HCLK_CYCLES * HCLK_PERIOD_NS + CORE_MARGIN_CYCLES * clk_period_ns;
        fabric_enable = data[0];
      end
      REG_COMMAND:
        if (data[0])
          stall_clear_request = 1;
      default: ;
    endcase
  endtask

  // ---------------------------------------------------------------- worker

  // Each long task has one call site here, which keeps the compiled bench small
  initial begin
    work_command = WORK_NONE;
    forever begin
      wait (work_command != WORK_NONE);
      case (work_command)
        WORK_AHB: ahb_sequence(work_now);
        WORK_CHECK: check_end_body();
        WORK_LOAD: load_case_body(work_name);
        WORK_PREPARE: prepare_body(work_base);
        WORK_ANALYSE: analyse_stream();
        WORK_INSERT_ROW: insert_row_body(work_count, work_header);
        default: fail($sformatf("unknown work %0d", work_command));
      endcase
      work_command = WORK_NONE;
    end
  end

  task automatic work(input int command);
    work_command = command;
    wait (work_command == WORK_NONE);
  endtask

  // ---------------------------------------------------------------- AHB-Lite master

  function automatic ahb_item_t ahb_item(input logic [7:0] addr, input logic write, input logic [31:0] wdata);
    ahb_item_t item;
    item.addr = addr;
    item.write = write;
    item.wdata = wdata;
    item.trans = HTRANS_NONSEQ;
    item.sel = 1'b1;
    item.size = 3'd2;
    return item;
  endfunction

  task automatic queue_write(input logic [7:0] addr, input logic [31:0] data);
    ahb_queue.push_back(ahb_item(addr, 1'b1, data));
  endtask

  task automatic queue_read(input logic [7:0] addr);
    ahb_queue.push_back(ahb_item(addr, 1'b0, '0));
  endtask

  // Run the queued transfers back to back. With now set, the first address phase starts at once.
  task automatic ahb_sequence(input bit now);
    int count;
    ahb_item_t item;
    ahb_item_t previous;
    count = ahb_queue.size();
    ahb_results.delete();
    if (!now) begin
      @(posedge hclk);
      #(DRIVE_SKEW_NS);
    end
    for (int i = 0; i <= count; i++) begin
      // drive the address phase of this transfer
      if (i < count) begin
        item = ahb_queue[i];
        ahb_hsel = item.sel;
        ahb_htrans = item.trans;
        ahb_hwrite = item.write;
        ahb_haddr = item.addr;
        ahb_hsize = item.size;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        ahb_hwrite = 1'b0;
      end

      // drive the data phase of the one before
      if (i > 0) begin
        previous = ahb_queue[i - 1];
        ahb_hwdata = previous.write ? previous.wdata : 32'h0;
      end

      do
        @(posedge hclk);
      while (!ahb_hready);
      if (i > 0)
        ahb_results.push_back(ahb_hrdata);
      #(DRIVE_SKEW_NS);
    end
    ahb_queue.delete();
  endtask

  task automatic ahb_run(input bit now);
    work_now = now;
    work(WORK_AHB);
  endtask

  task automatic ahb_write(input logic [7:0] addr, input logic [31:0] data);
    queue_write(addr, data);
    ahb_run(0);
  endtask

  task automatic ahb_read(input logic [7:0] addr, output logic [31:0] data);
    queue_read(addr);
    ahb_run(0);
    data = ahb_results[0];
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data != expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, addr, data, expected));
  endtask

  // ---------------------------------------------------------------- waits

  task automatic clk_slot(input int cycles);
    repeat (cycles) @(posedge clk);
    #(CONTROL_SKEW_NS);
  endtask

  task automatic hclk_wait(input int cycles);
    repeat (cycles) @(posedge hclk);
    #(DRIVE_SKEW_NS);
  endtask

  task automatic wait_beats(input int beats);
    while (beat_next < beats && beat_next < stream_beats)
      clk_slot(1);
  endtask

  task automatic wait_stream_done();
    while (retire_next < stream_retires || beat_next < stream_beats || header_next < stream_rows)
      clk_slot(1);
  endtask

  // ---------------------------------------------------------------- cases

  task automatic load_case(input string name);
    work_name = name;
    work(WORK_LOAD);
  endtask

  task automatic load_case_body(input string name);
    string path;
    case_name = name;
    for (int i = 0; i < MAX_ROWS; i++)
      file_header[i] = {1'b1, 48'h0};
    for (int i = 0; i < MAX_BEATS; i++)
      file_beat[i] = {1'b1, 128'h0};
    for (int i = 0; i < MAX_RETIRES; i++)
      file_retire[i] = {1'b1, 128'h0};
    for (int i = 0; i <= INFO_FIELDS; i++)
      file_info[i] = {1'b1, 32'h0};

    path = {CASE_DIR, name, ".info.hex"};
    $readmemh(path, file_info);
    for (int i = 0; i < INFO_FIELDS; i++)
      if (file_info[i][32])
        fail($sformatf("%s has no field %0d", path, i));
    if (!file_info[INFO_FIELDS][32])
      fail($sformatf("%s has more than %0d fields", path, INFO_FIELDS));
    case_rows = file_info[0][31:0];
    case_retires = file_info[1][31:0];
    case_start = file_info[2][23:0];
    case_default_topk = file_info[3][3:0];
    case_error = file_info[4][31:0];
    case_drops = file_info[5][31:0];
    case_head = file_info[6][23:0];
    case_tokens = file_info[7][31:0];
    if (case_rows < 1 || case_rows >= MAX_ROWS)
      fail($sformatf("%s: row count %0d out of range", path, case_rows));
    if (case_tokens < 0 || case_tokens >= MAX_TOKENS || case_retires != 8 * case_tokens)
      fail($sformatf("%s: %0d retire beats for %0d tokens", path, case_retires, case_tokens));
    if (file_info[3][31:0] > 15)
      fail($sformatf("%s: DEFAULT_TOPK %0d out of range", path, file_info[3][31:0]));
    if (case_head != 24'(case_start + case_tokens))
      fail($sformatf("%s: head %06h is not the start %06h plus %0d tokens", path, case_head, case_start, case_tokens));

    path = {CASE_DIR, name, ".hdr.hex"};
    $readmemh(path, file_header);
    for (int i = 0; i < case_rows; i++)
      if (file_header[i][48])
        fail($sformatf("%s has %0d rows, expected %0d", path, i, case_rows));
    if (!file_header[case_rows][48])
      fail($sformatf("%s has more than %0d rows", path, case_rows));

    path = {CASE_DIR, name, ".dat.hex"};
    $readmemh(path, file_beat);
    for (int i = 0; i < 8 * case_rows; i++)
      if (file_beat[i][128])
        fail($sformatf("%s has %0d beats, expected %0d", path, i, 8 * case_rows));
    if (!file_beat[8 * case_rows][128])
      fail($sformatf("%s has more than %0d beats", path, 8 * case_rows));

    path = {CASE_DIR, name, ".exp.hex"};
    $readmemh(path, file_retire);
    for (int i = 0; i < case_retires; i++)
      if (file_retire[i][128])
        fail($sformatf("%s has %0d beats, expected %0d", path, i, case_retires));
    if (!file_retire[case_retires][128])
      fail($sformatf("%s has more than %0d beats", path, case_retires));

    $display("cre_tb: case %s: %0d rows, %0d tokens from %06h, DEFAULT_TOPK %0d, ERROR %0h, WINDOW_DROPS %0d",
             name, case_rows, case_tokens, case_start, case_default_topk, case_error, case_drops);
  endtask

  task automatic prepare_stream(input logic [23:0] base);
    work_base = base;
    work(WORK_PREPARE);
  endtask

  // Copy the loaded case into the stream, with its tokens moved to start at base
  task automatic prepare_body(input logic [23:0] base);
    logic [47:0] header;
    stream_name = case_name;
    stream_rows = case_rows;
    stream_beats = 8 * case_rows;
    stream_retires = case_retires;
    stream_tokens = case_tokens;
    stream_start = base;
    stream_error = case_error;
    stream_drops = case_drops;
    stream_head = 24'(case_head - case_start + base);
    stream_hold_row = -1;
    stream_hold_until = 0;
    queued_headers.delete();
    queued_elements.delete();
    queued_sums.delete();
    for (int i = 0; i < case_rows; i++) begin
      header = file_header[i][47:0];
      header[23:0] = 24'(header[23:0] - case_start + base);
      stream_header[i] = header;
    end
    for (int i = 0; i < stream_beats; i++)
      stream_beat[i] = file_beat[i][127:0];
    for (int i = 0; i < stream_retires; i++)
      stream_retire[i] = file_retire[i][127:0];
  endtask

  // Build a stream row by row, with every element and gate 1.0
  task automatic stream_begin(input string name, input logic [23:0] start);
    stream_name = name;
    stream_rows = 0;
    stream_beats = 0;
    stream_retires = 0;
    stream_tokens = 0;
    stream_start = start;
    stream_error = 0;
    stream_drops = 0;
    stream_head = start;
    stream_hold_row = -1;
    stream_hold_until = 0;
    queued_headers.delete();
    queued_elements.delete();
    queued_sums.delete();
  endtask

  task automatic stream_add_row(input logic [23:0] token, input logic [3:0] topk);
    stream_add_value_row(token, topk, BF16_ONE, BF16_ONE);
  endtask

  // Add a row whose every element is the same value
  task automatic stream_add_value_row(input logic [23:0] token, input logic [3:0] topk, input logic [15:0] gate,
                                      input logic [15:0] element);
    queued_headers.push_back({gate, 4'h0, topk, token});
    queued_elements.push_back(element);
  endtask

  task automatic add_row_body(input logic [47:0] header, input logic [15:0] element);
    stream_header[stream_rows] = header;
    for (int b = 0; b < 8; b++)
      stream_beat[stream_beats + b] = repeat_element(element);
    stream_rows++;
    stream_beats += 8;
  endtask

  task automatic stream_add_token(input int rows);
    stream_add_value_token(bf16_of_count(rows));
  endtask

  // Expect the next token to retire with every sum equal to element
  task automatic stream_add_value_token(input logic [15:0] element);
    queued_sums.push_back(element);
  endtask

  task automatic add_token_body(input logic [15:0] element);
    for (int b = 0; b < 8; b++)
      stream_retire[stream_retires + b] = repeat_element(element);
    stream_retires += 8;
    stream_tokens++;
    stream_head = 24'(stream_start + stream_tokens);
  endtask

  // Insert a row that the block must drop, in front of row position
  task automatic stream_insert_row(input int position, input logic [47:0] header);
    work_count = position;
    work_header = header;
    work(WORK_INSERT_ROW);
  endtask

  task automatic insert_row_body(input int position, input logic [47:0] header);
    for (int i = stream_rows; i > position; i--)
      stream_header[i] = stream_header[i - 1];
    for (int i = stream_beats + 7; i >= 8 * position + 8; i--)
      stream_beat[i] = stream_beat[i - 8];
    stream_header[position] = header;
    for (int b = 0; b < 8; b++)
      stream_beat[8 * position + b] = {8{16'h7FC0 ^ 16'(b)}};
    stream_rows++;
    stream_beats += 8;
  endtask

  // Classify rows, check the sender's rules and find when each token can retire.
  // A row is judged against every head that legal timing allows when it arrives: no lower
  // than any earlier row in the window has forced, no higher than the first token that
  // still has a row to come.
  task automatic analyse_stream();
    logic [23:0] offset;
    logic [23:0] earlier;
    logic [23:0] lowest;
    logic [23:0] distance;
    int low;
    int high;
    int beyond_rows;
    int stale_rows;

    // take in the queued rows and sums
    for (int i = 0; i < queued_headers.size(); i++)
      add_row_body(queued_headers[i], queued_elements[i]);
    for (int i = 0; i < queued_sums.size(); i++)
      add_token_body(queued_sums[i]);
    queued_headers.delete();
    queued_elements.delete();
    queued_sums.delete();

    token_last_row.delete();
    beyond_rows = 0;
    stale_rows = 0;
    stream_drains = 1;
    for (int j = 0; j < stream_tokens; j++)
      stream_token_beats[j] = 0;

    // find rows in the window and the lowest head each one leaves
    low = 0;
    for (int i = 0; i < stream_rows; i++) begin
      offset = 24'(stream_header[i][23:0] - stream_start);
      head_low[i] = low;
      distance = 24'(offset - 24'(low));
      if (distance < 24'(2 * WINDOW_SLOTS)) begin
        stream_kind[i] = ROW_WINDOW;
        if (int'(offset) - (WINDOW_SLOTS - 1) > low)
          low = int'(offset) - (WINDOW_SLOTS - 1);
      end else begin
        stream_kind[i] = ROW_BEYOND;
      end
    end

    // find the highest head at each row
    high = stream_tokens;
    for (int i = stream_rows - 1; i >= 0; i--) begin
      offset = 24'(stream_header[i][23:0] - stream_start);
      if (stream_kind[i] == ROW_WINDOW && int'(offset) < high)
        high = int'(offset);
      head_high[i] = high;
    end

    // classify rows out of the window, which must drop the same way at every such head
    for (int i = 0; i < stream_rows; i++) begin
      offset = 24'(stream_header[i][23:0] - stream_start);
      stream_rule_broken[i] = 0;
      if (stream_kind[i] == ROW_WINDOW) begin
        token_last_row[int'(stream_header[i][23:0])] = i;
        if (offset < 24'(stream_tokens))
          stream_token_beats[offset] = 8 * (i + 1);
        else
          stream_drains = 0;
      end else begin
        lowest = 24'(offset - 24'(head_high[i]));
        distance = 24'(offset - 24'(head_low[i]));
        if (lowest >= 24'(2 * WINDOW_SLOTS) && distance < 24'h800000 && lowest <= distance) begin
          beyond_rows++;
        end else if (lowest >= 24'h800000 && distance >= 24'h800000 && lowest <= distance) begin
          stream_kind[i] = ROW_STALE;
          stale_rows++;
        end else begin
          fail($sformatf("row %0d of %s (token %06h) is dropped or not depending on the head", i, stream_name,
                         stream_header[i][23:0]));
        end
      end
    end

    // check that every token from the start on gets a row
    for (int j = 0; j < stream_tokens; j++)
      if (stream_token_beats[j] == 0)
        fail($sformatf("token %06h of %s gets no row", 24'(stream_start + j), stream_name));

    // mark rows of t that would go before the last row of t-32
    for (int i = 0; i < stream_rows; i++) begin
      if (stream_kind[i] != ROW_WINDOW)
        continue;
      earlier = 24'(stream_header[i][23:0] - WINDOW_SLOTS);
      if (token_last_row.exists(int'(earlier)) && token_last_row[int'(earlier)] > i)
        stream_rule_broken[i] = 1;
    end

    // check the dropped rows against the expected errors and counts
    if ((beyond_rows != 0) != (stream_error[0] == 1'b1) || (stale_rows != 0) != (stream_error[1] == 1'b1))
      fail($sformatf("%s: %0d beyond and %0d stale rows, but ERROR %0h expected", stream_name,
                     beyond_rows, stale_rows, stream_error));
    if (beyond_rows + stale_rows != stream_drops)
      fail($sformatf("%s: %0d rows out of the window, but WINDOW_DROPS %0d expected", stream_name,
                     beyond_rows + stale_rows, stream_drops));
  endtask

  // Check the prepared stream and set its traffic
  task automatic arm_stream(input traffic_t profile);
    work(WORK_ANALYSE);
    traffic_request = profile;
  endtask

  // Start the armed stream at the next drive slot
  task automatic launch_stream();
    restart_request = 1;
    wait (!restart_request);
    clk_slot(1);
    $display("cre_tb: %s: %0d rows from token %06h started at clk cycle %0d", stream_name, stream_rows,
             stream_start, clk_cycle);
  endtask

  task automatic start_stream(input traffic_t profile);
    arm_stream(profile);
    launch_stream();
  endtask

  // Read the counters and status once the latest events have crossed
  task automatic check_end_body();
    logic [31:0] error;
    logic [31:0] drops;
    logic [31:0] head;
    logic [31:0] status;
    logic [31:0] stalls;
    hclk_wait(CLEAR_HCLK_CYCLES);
    queue_read(REG_ERROR);
    queue_read(REG_WINDOW_DROPS);
    queue_read(REG_HEAD);
    queue_read(REG_STATUS);
    queue_read(REG_STALLS);
    ahb_sequence(0);
    error = ahb_results[0];
    drops = ahb_results[1];
    head = ahb_results[2];
    status = ahb_results[3];
    stalls = ahb_results[4];
    if (error != stream_error)
      fail($sformatf("%s: ERROR %08h, expected %08h", stream_name, error, stream_error));
    if (drops != stream_drops)
      fail($sformatf("%s: WINDOW_DROPS %0d, expected %0d", stream_name, drops, stream_drops));
    if (head != {8'h0, stream_head})
      fail($sformatf("%s: HEAD %08h, expected %06h", stream_name, head, stream_head));
    if (status != (STATUS_SNAPSHOT_VALID | STATUS_RUNNING))
      fail($sformatf("%s: STATUS %08h, expected 3", stream_name, status));
    if (stall_exact && stalls != 32'(stall_count))
      fail($sformatf("%s: STALLS %0d, expected %0d", stream_name, stalls, stall_count));
    if (stall_exact)
      $display("cre_tb: %s: %0d beats retired, ERROR %0h, WINDOW_DROPS %0d, HEAD %06h, STALLS %0d",
               stream_name, retire_next, error, drops, head, stalls);
    else
      $display("cre_tb: %s: %0d beats retired, ERROR %0h, WINDOW_DROPS %0d, HEAD %06h, STALLS %0d not checked",
               stream_name, retire_next, error, drops, head, stalls);
  endtask

  task automatic check_end_registers();
    work(WORK_CHECK);
  endtask

  task automatic run_stream(input traffic_t profile);
    start_stream(profile);
    wait_stream_done();
    check_end_registers();
  endtask

  function automatic int beats_per_kcycle();
    longint cycles;
    cycles = last_beat_cycle - first_beat_cycle + 1;
    return int'((64'd1000 * longint'(stream_beats)) / cycles);
  endfunction

  // ---------------------------------------------------------------- resets and configuration

  // Hold both resets from the start for the minimum length. With core_later, rst_n stays low.
  task automatic power_up(input bit core_later);
    rst_n = 1'b0;
    hresetn = 1'b0;
    reset_fall_time = $realtime;
    #(reset_length_ns);
    hclk_wait(1);
    hresetn = 1'b1;
    if (!core_later) begin
      clk_slot(1);
      rst_n = 1'b1;
    end
    clk_slot(4);
  endtask

  task automatic configure(input logic [23:0] start, input logic [3:0] topk);
    queue_write(REG_START, {8'h0, start});
    queue_write(REG_CTRL, {24'h0, topk, 4'h1});
    ahb_run(0);
  endtask

  // Assert rst_n and hold the streams until they restart
  task automatic core_reset_begin();
    reset_fall_time = $realtime;
    rst_n = 1'b0;
    stream_frozen = 1;
  endtask

  // Release rst_n once it has been low for exactly the minimum length
  task automatic core_reset_end();
    if ($realtime > reset_fall_time + reset_length_ns)
      fail("the bench held rst_n beyond the minimum length");
    #(reset_fall_time + reset_length_ns - $realtime);
    rst_n = 1'b1;
  endtask

  // Give the end of a fabric reset that started at fall. Move it 0.1 ns later when it would
  // meet an hclk edge, where the first access after it would race the edge.
  function automatic real fabric_release_time(input real fall);
    real rise;
    real phase;
    rise = fall + reset_length_ns;
    phase = rise - hclk_offset_ns;
    phase = phase - HCLK_PERIOD_NS * $floor(phase / HCLK_PERIOD_NS);
    if (phase < 0.05 || phase > HCLK_PERIOD_NS - 0.05)
      rise = rise + 0.1;
    return rise;
  endfunction

  // Pulse hresetn for the minimum length and run the queued transfers as it rises
  task automatic fabric_reset();
    real rise;
    hresetn = 1'b0;
    rise = fabric_release_time($realtime);
    #(rise - $realtime);
    hresetn = 1'b1;
    if (ahb_queue.size() != 0)
      ahb_run(1);
  endtask

  // ---------------------------------------------------------------- tests

  task automatic test_case(input string name, input traffic_t profile);
    load_case(name);
    configure(case_start, case_default_topk);
    prepare_stream(case_start);
    run_stream(profile);
  endtask

  task automatic test_figure(input string name, input string figure);
    test_case(name, full_rate());
    $display("cre_tb: %s: %0d beats in clk cycles %0d to %0d", name, stream_beats, first_beat_cycle, last_beat_cycle);
    $display("FIGURE %s %0d", figure, beats_per_kcycle());
  endtask

  task automatic test_random();
    logic [23:0] head;
    load_case("random");
    configure(case_start, case_default_topk);

    // run with gaps on both receive channels and light backpressure
    prepare_stream(case_start);
    run_stream(make_traffic(300, 12, 300, 12, 850, 4, 40));
    head = stream_head;

    // run with long retire stalls that back the window up
    prepare_stream(head);
    run_stream(make_traffic(20, 3, 20, 3, 500, 20, 150));
    head = stream_head;

    // run with both at once
    prepare_stream(head);
    run_stream(busy_traffic());
    head = stream_head;

    // run with headers slower than beats, so that beats wait for their header
    prepare_stream(head);
    run_stream(make_traffic(1000, 20, 0, 0, 1000, 0, 0));
  endtask

  task automatic test_errors();
    string names [6];
    logic [23:0] head;
    logic [47:0] header;
    int position;
    names = '{"error_beyond", "error_stale", "error_mismatch_up", "error_mismatch_down", "error_full", "error_default"};

    for (int n = 0; n < 6; n++) begin
      load_case(names[n]);
      if (n == 0) begin
        configure(case_start, case_default_topk);
        head = case_start;
      end else begin
        ahb_write(REG_CTRL, {24'h0, case_default_topk, 4'h1});
        hclk_wait(CONFIG_HCLK_CYCLES);
      end
      prepare_stream(head);
      run_stream(busy_traffic());
      head = stream_head;

      // clear the errors and counters for the next case
      queue_write(REG_ERROR, stream_error);
      queue_write(REG_COMMAND, 32'h1);
      ahb_run(0);
      hclk_wait(CLEAR_HCLK_CYCLES);
      expect_register(REG_ERROR, 32'h0, {names[n], " cleared by W1C"});
      expect_register(REG_WINDOW_DROPS, 32'h0, {names[n], " cleared by COMMAND"});
      expect_register(REG_STALLS, 32'h0, {names[n], " cleared by COMMAND"});
      if (!stream_drains)
        fail($sformatf("%s leaves tokens in the window", names[n]));
    end

    // send headers with a flipped high token bit, which must be dropped rather than wait
    load_case("smoke");
    ahb_write(REG_CTRL, {24'h0, case_default_topk, 4'h1});
    prepare_stream(head);
    position = 0;
    for (int i = 1; i < stream_rows; i++)
      if (stream_header[i][23:0] != stream_header[i - 1][23:0] && position == 0)
        position = i;
    header = stream_header[position];
    header[23] = ~header[23];
    stream_insert_row(position, header);
    header[23] = ~header[23];
    header[22] = ~header[22];
    stream_insert_row(position + 1, header);
    stream_error = header[22] ? (ERROR_BEYOND | ERROR_STALE) : ERROR_STALE;
    stream_drops = 2;
    run_stream(busy_traffic());
    clear_errors();

    // drop a second row for a full slot on every slot, while an earlier token holds the head
    for (int round = 0; round < 2; round++) begin
      head = stream_head;
      stream_begin("slot_full", head);
      stream_add_row(head, 4'd2);
      for (int t = 1; t < WINDOW_SLOTS; t++) begin
        stream_add_row(24'(head + t), 4'd1);
        stream_add_row(24'(head + t), 4'd1);
      end
      stream_add_row(head, 4'd2);
      stream_add_token(2);
      for (int t = 1; t < WINDOW_SLOTS; t++)
        stream_add_token(1);
      stream_error = ERROR_SLOT_FULL;
      run_stream(busy_traffic());
      clear_errors();
    end

    // change top-k up and down on every slot
    for (int round = 0; round < 2; round++) begin
      head = stream_head;
      stream_begin("topk_mismatch", head);
      for (int t = 0; t < WINDOW_SLOTS; t++) begin
        if ((t + round) % 2 == 0) begin
          stream_add_row(24'(head + t), 4'd2);
          stream_add_row(24'(head + t), 4'd3);
          stream_add_row(24'(head + t), 4'd3);
          stream_add_token(3);
        end else begin
          stream_add_row(24'(head + t), 4'd3);
          stream_add_row(24'(head + t), 4'd2);
          stream_add_token(2);
        end
      end
      stream_error = ERROR_TOPK_MISMATCH;
      run_stream(busy_traffic());
      clear_errors();
    end
  endtask

  // Clear the error bits and counters and check that they read 0
  task automatic clear_errors();
    queue_write(REG_ERROR, 32'hF);
    queue_write(REG_COMMAND, 32'h1);
    ahb_run(0);
    hclk_wait(CLEAR_HCLK_CYCLES);
    queue_read(REG_ERROR);
    queue_read(REG_WINDOW_DROPS);
    queue_read(REG_STALLS);
    ahb_run(0);
    if (ahb_results[0] != 0 || ahb_results[1] != 0 || ahb_results[2] != 0)
      fail($sformatf("%s: after the clears ERROR %08h, WINDOW_DROPS %0d, STALLS %0d", stream_name, ahb_results[0],
                     ahb_results[1], ahb_results[2]));
  endtask

  // Special values in every lane. An entry holds the first row's gate and element, the second
  // row's gate and element, and the expected sum. A second gate of zero marks a token of one row.
  task automatic test_special_values();
    logic [23:0] head;
    logic [15:0] table_entry [20][5];
    table_entry = '{
      '{16'h3F80, 16'h3F80, 16'h3F80, 16'h7F80, 16'h7F80},  // finite plus infinity
      '{16'h3F80, 16'h3F80, 16'h3F80, 16'hFF80, 16'hFF80},  // finite plus negative infinity
      '{16'h3F80, 16'h7F80, 16'h3F80, 16'hFF80, 16'h7FC0},  // opposite infinities
      '{16'h3F80, 16'h3F80, 16'h3F80, 16'hFFA0, 16'h7FC0},  // negative NaN input
      '{16'h7F80, 16'h0000, 16'h0000, 16'h0000, 16'h7FC0},  // zero times infinity
      '{16'h3F80, 16'h3F80, 16'h3F80, 16'hBF80, 16'h0000},  // exact cancellation
      '{16'h0000, 16'hBF80, 16'h8000, 16'h3F80, 16'h8000},  // negative zero plus negative zero
      '{16'h3F80, 16'h0001, 16'h8000, 16'h3F80, 16'h0000},  // subnormal plus negative zero
      '{16'h3F80, 16'h8001, 16'h0000, 16'h0000, 16'h8000},  // negative subnormal kept as negative zero
      '{16'h4000, 16'h7F00, 16'h0000, 16'h0000, 16'h7F80},  // product overflow
      '{16'h3F00, 16'h0080, 16'h0000, 16'h0000, 16'h0000},  // product below the normal range
      '{16'hBF00, 16'h0080, 16'h0000, 16'h0000, 16'h8000},  // negative product below the normal range
      '{16'h3F80, 16'h7F7F, 16'h3F80, 16'h7F7F, 16'h7F80},  // sum overflow
      '{16'h3F80, 16'h0180, 16'h3F80, 16'h8170, 16'h0000},  // sum flushed to zero
      '{16'h3F80, 16'h8180, 16'h3F80, 16'h0170, 16'h8000},  // sum flushed to negative zero
      '{16'h3F80, 16'h3F80, 16'h3F80, 16'h3B80, 16'h3F80},  // BF16 tie kept even
      '{16'h3F80, 16'h3F81, 16'h3F80, 16'h3B80, 16'h3F82},  // BF16 tie rounded up
      '{16'h3F80, 16'h7F7F, 16'h3F80, 16'h7B00, 16'h7F80},  // BF16 carry to infinity
      '{16'h3F80, 16'h7F80, 16'h3F80, 16'h3F80, 16'h7F80},  // infinity first, then finite
      '{16'h3F80, 16'hC000, 16'h3F00, 16'h4000, 16'hBF80}   // negative sum
    };
    head = stream_head;
    stream_begin("special_values", head);
    for (int t = 0; t < 20; t++) begin
      if (table_entry[t][2] == 16'h0000) begin
        stream_add_value_row(24'(head + t), 4'd1, table_entry[t][0], table_entry[t][1]);
      end else begin
        stream_add_value_row(24'(head + t), 4'd2, table_entry[t][0], table_entry[t][1]);
        stream_add_value_row(24'(head + t), 4'd2, table_entry[t][2], table_entry[t][3]);
      end
      stream_add_value_token(table_entry[t][4]);
    end
    run_stream(busy_traffic());

    // cancel 1 + 2^-k against 1 for every alignment and normalization depth, with alternating signs
    head = stream_head;
    stream_begin("cancellation", head);
    for (int k = 1; k <= 27; k++) begin
      logic [15:0] sign;
      logic [15:0] tiny;
      sign = (k % 2 == 0) ? 16'h8000 : 16'h0000;
      tiny = {1'b0, 8'(127 - k), 7'h0};
      stream_add_value_row(24'(head + k - 1), 4'd3, BF16_ONE, sign ^ BF16_ONE);
      stream_add_value_row(24'(head + k - 1), 4'd3, BF16_ONE, sign ^ tiny);
      stream_add_value_row(24'(head + k - 1), 4'd3, BF16_ONE, sign ^ 16'hBF80);
      stream_add_value_token(k < 24 ? sign ^ tiny : 16'h0000);
    end
    run_stream(busy_traffic());
  endtask

  task automatic test_ordering();
    load_case("ahead");
    configure(case_start, case_default_topk);
    prepare_stream(case_start);
    run_stream(full_rate());

    // delay the start token's first row after a core reset
    load_case("late_first");
    ahb_write(REG_CTRL, {24'h0, case_default_topk, 4'h1});
    ahb_write(REG_START, {8'h0, case_start});
    clk_slot(1);
    core_reset_begin();
    core_reset_end();
    prepare_stream(case_start);
    for (int i = 0; i < stream_rows && stream_hold_row < 0; i++)
      if (stream_header[i][23:0] == case_start)
        stream_hold_row = i;
    if (stream_hold_row < 1)
      fail("late_first: the start token's first row is not behind other rows");
    stream_hold_until = clk_cycle + 400;
    run_stream(full_rate());
  endtask

  // ---------------------------------------------------------------- register port

  task automatic test_registers();
    logic [31:0] data;
    logic [23:0] head;
    real event_time;
    int rows;
    int counted;
    int low_bound;
    int high_bound;

    // read the reset values with the core still in reset
    power_up(1);
    hclk_wait(2 * RESET_HCLK_CYCLES);
    queue_read(REG_CTRL);
    queue_read(REG_START);
    queue_read(REG_COMMAND);
    queue_read(REG_ERROR);
    queue_read(REG_STALLS);
    queue_read(REG_WINDOW_DROPS);
    queue_read(REG_HEAD);
    queue_read(REG_STATUS);
    queue_read(8'h20);
    queue_read(8'hFC);
    ahb_run(0);
    if (ahb_results[0] != CTRL_RESET)
      fail($sformatf("CTRL resets to %08h", ahb_results[0]));
    for (int i = 1; i < 10; i++)
      if (ahb_results[i] != 0)
        fail($sformatf("register read %0d after reset gives %08h", i, ahb_results[i]));
    $display("cre_tb: registers: reset values read with the core in reset");

    // write START with the core in reset
    ahb_write(REG_START, 32'h0000_0040);
    hclk_wait(CLEAR_HCLK_CYCLES);
    expect_register(REG_STATUS, 32'h0, "STATUS with the core in reset");
    clk_slot(1);
    rst_n = 1'b1;
    clk_slot(10);

    // offer a row before ENABLE, which must wait
    stream_begin("enable", 24'h40);
    stream_add_row(24'h40, 4'd1);
    stream_add_token(1);
    start_stream(full_rate());
    hclk_wait(CLEAR_HCLK_CYCLES + 8);
    if (header_next != 0 || beat_next != 0)
      fail("a row was taken with ENABLE clear");
    expect_register(REG_STATUS, STATUS_SNAPSHOT_VALID, "STATUS with ENABLE clear");

    // check that ENABLE reaches the core within its latency
    ahb_write(REG_CTRL, 32'h0000_0031);
    event_time = last_write_time;
    wait_beats(1);
    if (stream_first_beat_time[0] - event_time > CONFIG_HCLK_CYCLES * HCLK_PERIOD_NS + CORE_MARGIN_CYCLES * clk_period_ns)
      fail($sformatf("first beat taken %.1f ns after ENABLE was written", stream_first_beat_time[0] - event_time));
    wait_stream_done();
    check_end_registers();
    $display("cre_tb: registers: ENABLE latency %.1f ns, STALLS counted %0d cycles", stream_first_beat_time[0] - event_time,
             stall_count);

    // write DEFAULT_TOPK of 0, which keeps the old value
    ahb_write(REG_CTRL, 32'h0000_0001);
    expect_register(REG_CTRL, 32'h0000_0031, "CTRL after DEFAULT_TOPK write of 0");
    head = stream_head;
    stream_begin("default_topk", head);
    for (int r = 0; r < 3; r++)
      stream_add_row(head, 4'd0);
    stream_add_token(3);
    run_stream(full_rate());
    ahb_write(REG_CTRL, 32'h0000_0021);
    hclk_wait(CONFIG_HCLK_CYCLES);
    head = stream_head;
    stream_begin("default_topk", head);
    for (int t = 0; t < 4; t++) begin
      stream_add_row(24'(head + t), 4'd0);
      stream_add_row(24'(head + t), 4'd0);
      stream_add_token(2);
    end
    run_stream(full_rate());

    // check read-back, narrow accesses and ignored transfers
    queue_write(REG_CTRL, 32'hFFFF_FFFF);
    queue_read(REG_CTRL);
    queue_write(REG_START, 32'hFFFF_FFFF);
    queue_read(REG_START);
    queue_write(REG_COMMAND, 32'h0);
    queue_read(REG_COMMAND);
    ahb_run(0);
    if (ahb_results[1] != 32'h0000_00F1 || ahb_results[3] != 32'h00FF_FFFF || ahb_results[5] != 0)
      fail($sformatf("read-back CTRL %08h, START %08h, COMMAND %08h", ahb_results[1], ahb_results[3], ahb_results[5]));
    ahb_queue.push_back(ahb_item(8'h05, 1'b1, 32'h0012_3456));
    ahb_queue[0].size = 3'd0;
    ahb_queue.push_back(ahb_item(8'h03, 1'b1, 32'h0000_0051));
    ahb_queue[1].size = 3'd1;
    ahb_queue.push_back(ahb_item(8'h06, 1'b0, 32'h0));
    ahb_queue.push_back(ahb_item(8'h01, 1'b0, 32'h0));
    ahb_run(0);
    if (ahb_results[2] != 32'h0012_3456 || ahb_results[3] != 32'h0000_0051)
      fail($sformatf("narrow accesses: START %08h, CTRL %08h", ahb_results[2], ahb_results[3]));
    ahb_queue.push_back(ahb_item(REG_CTRL, 1'b1, 32'h0000_00E0));
    ahb_queue[0].sel = 1'b0;
    ahb_queue.push_back(ahb_item(REG_CTRL, 1'b1, 32'h0000_00E0));
    ahb_queue[1].trans = HTRANS_IDLE;
    ahb_queue.push_back(ahb_item(REG_CTRL, 1'b1, 32'h0000_00E0));
    ahb_queue[2].trans = HTRANS_BUSY;
    ahb_queue.push_back(ahb_item(REG_START, 1'b1, 32'h0000_0777));
    ahb_queue[3].trans = HTRANS_SEQ;
    queue_write(8'h20, 32'hFFFF_FFFF);
    queue_write(8'h80, 32'hFFFF_FFFF);
    queue_write(8'hFC, 32'hFFFF_FFFF);
    queue_write(REG_STALLS, 32'hFFFF_FFFF);
    queue_write(REG_HEAD, 32'hFFFF_FFFF);
    queue_read(REG_CTRL);
    queue_read(REG_START);
    queue_read(8'h20);
    queue_read(8'h80);
    queue_read(8'hFC);
    ahb_run(0);
    if (ahb_results[9] != 32'h0000_0051 || ahb_results[10] != 32'h0000_0777)
      fail($sformatf("ignored transfers: CTRL %08h, START %08h", ahb_results[9], ahb_results[10]));
    for (int i = 11; i < 14; i++)
      if (ahb_results[i] != 0)
        fail($sformatf("unmapped read %0d gives %08h", i - 11, ahb_results[i]));
    hclk_wait(CLEAR_HCLK_CYCLES);
    expect_register(REG_HEAD, {8'h0, stream_head}, "HEAD after writes to START and HEAD");
    $display("cre_tb: registers: read-back and ignored transfers checked");

    // raise every error bit
    head = stream_head;
    stream_begin("errors", head);
    stream_add_row(head, 4'd2);
    stream_add_row(24'(head + 1), 4'd1);
    stream_add_row(24'(head + 1), 4'd1);
    stream_add_row(head, 4'd3);
    stream_add_row(head, 4'd3);
    stream_add_row(24'(head + 24'h1000), 4'd1);
    stream_add_row(24'(head - 24'h1000), 4'd1);
    stream_add_token(3);
    stream_add_token(1);
    stream_error = ERROR_BEYOND | ERROR_STALE | ERROR_TOPK_MISMATCH | ERROR_SLOT_FULL;
    stream_drops = 2;
    run_stream(full_rate());

    // measure the snapshot age from dropped rows at a spread of phases
    for (int count = 3; count < 15; count++) begin
      head = stream_head;
      hclk_wait(1 + draw(RANDOM_CONTROL, 16));
      stream_begin("snapshot_age", head);
      stream_add_row(24'(head + 24'h1000 + count), 4'd1);
      stream_error = ERROR_BEYOND;
      stream_drops = 1;
      start_stream(full_rate());
      wait_beats(1);
      event_time = stream_first_beat_time[0] + CORE_MARGIN_CYCLES * clk_period_ns + SNAPSHOT_HCLK_CYCLES * HCLK_PERIOD_NS;
      while ($realtime < event_time)
        hclk_wait(1);
      ahb_read(REG_WINDOW_DROPS, data);
      if (data != count)
        fail($sformatf("WINDOW_DROPS %0d, %.1f ns after a dropped row, expected %0d", data,
                       $realtime - stream_first_beat_time[0], count));
      wait_stream_done();
    end
    $display("cre_tb: registers: snapshot age within %0d hclk cycles at 12 phases", SNAPSHOT_HCLK_CYCLES);

    // write two clears back to back, then at growing spacings
    queue_write(REG_ERROR, ERROR_BEYOND);
    queue_write(REG_ERROR, ERROR_STALE);
    ahb_run(0);
    hclk_wait(CLEAR_HCLK_CYCLES);
    expect_register(REG_ERROR, ERROR_TOPK_MISMATCH | ERROR_SLOT_FULL, "ERROR after two W1C writes");
    queue_write(REG_COMMAND, 32'h1);
    queue_write(REG_ERROR, ERROR_TOPK_MISMATCH | ERROR_SLOT_FULL);
    ahb_run(0);
    hclk_wait(CLEAR_HCLK_CYCLES);
    expect_register(REG_ERROR, 32'h0, "ERROR after COMMAND and W1C");
    expect_register(REG_WINDOW_DROPS, 32'h0, "WINDOW_DROPS after COMMAND and W1C");
    for (int spacing = 0; spacing < 14; spacing++) begin
      head = stream_head;
      stream_begin("clears", head);
      stream_add_row(24'(head + 24'h2000), 4'd1);
      stream_add_row(24'(head + 24'h900000), 4'd1);
      stream_error = ERROR_BEYOND | ERROR_STALE;
      stream_drops = 2;
      start_stream(full_rate());
      wait_stream_done();
      hclk_wait(CONFIG_HCLK_CYCLES + 8);
      if (spacing % 2 == 0) begin
        queue_write(REG_ERROR, ERROR_BEYOND);
        for (int i = 0; i < spacing; i++)
          ahb_queue.push_back(ahb_item(REG_CTRL, 1'b1, 32'h0));
        for (int i = 0; i < spacing; i++)
          ahb_queue[i + 1].trans = HTRANS_IDLE;
        queue_write(REG_ERROR, ERROR_STALE);
        ahb_run(0);
        hclk_wait(CLEAR_HCLK_CYCLES);
        expect_register(REG_ERROR, 32'h0, $sformatf("ERROR after W1C writes %0d cycles apart", spacing + 1));
        expect_register(REG_WINDOW_DROPS, 32'h2, $sformatf("WINDOW_DROPS kept by W1C writes %0d cycles apart", spacing + 1));
        ahb_write(REG_COMMAND, 32'h1);
      end else begin
        queue_write(REG_COMMAND, 32'h1);
        for (int i = 0; i < spacing; i++)
          ahb_queue.push_back(ahb_item(REG_CTRL, 1'b1, 32'h0));
        for (int i = 0; i < spacing; i++)
          ahb_queue[i + 1].trans = HTRANS_IDLE;
        queue_write(REG_ERROR, ERROR_BEYOND | ERROR_STALE);
        ahb_run(0);
        hclk_wait(CLEAR_HCLK_CYCLES);
        expect_register(REG_ERROR, 32'h0, $sformatf("ERROR after COMMAND and W1C %0d cycles apart", spacing + 1));
        expect_register(REG_WINDOW_DROPS, 32'h0, $sformatf("WINDOW_DROPS after COMMAND and W1C %0d cycles apart", spacing + 1));
      end
    end
    $display("cre_tb: registers: one-shot clears at 14 spacings delivered");

    // race a counter clear and an error clear against a run of dropped rows
    head = stream_head;
    rows = 40;
    stream_begin("clear_race", head);
    for (int r = 0; r < rows; r++)
      stream_add_row(24'(head + 24'h3000 + r), 4'd1);
    stream_error = ERROR_BEYOND;
    stream_drops = rows;
    start_stream(full_rate());
    wait_beats(8 * 12);
    ahb_write(REG_COMMAND, 32'h1);
    event_time = last_write_time;
    wait_beats(8 * 25);
    ahb_write(REG_ERROR, ERROR_BEYOND);
    wait_stream_done();
    hclk_wait(CLEAR_HCLK_CYCLES);
    low_bound = 0;
    high_bound = 0;
    for (int r = 0; r < rows; r++) begin
      if (stream_first_beat_time[r] > event_time + CONFIG_HCLK_CYCLES * HCLK_PERIOD_NS + CORE_MARGIN_CYCLES * clk_period_ns)
        low_bound++;
      if (stream_first_beat_time[r] > event_time - CORE_MARGIN_CYCLES * clk_period_ns)
        high_bound++;
    end
    ahb_read(REG_WINDOW_DROPS, data);
    counted = int'(data);
    if (counted < low_bound || counted > high_bound)
      fail($sformatf("WINDOW_DROPS %0d after a racing clear, expected %0d to %0d", counted, low_bound, high_bound));
    expect_register(REG_ERROR, ERROR_BEYOND, "ERROR after a W1C racing new events");
    queue_write(REG_ERROR, ERROR_BEYOND);
    queue_write(REG_COMMAND, 32'h1);
    ahb_run(0);
    hclk_wait(CLEAR_HCLK_CYCLES);
    expect_register(REG_ERROR, 32'h0, "ERROR after the race");
    $display("cre_tb: registers: racing clear left %0d of %0d drops (bounds %0d to %0d)", counted, rows, low_bound, high_bound);

    // clear ENABLE in mid-stream, which stops at a row boundary, then resume
    head = stream_head;
    stream_begin("pause", head);
    for (int t = 0; t < 40; t++) begin
      stream_add_row(24'(head + t), 4'd1);
      stream_add_token(1);
    end
    start_stream(make_traffic(0, 0, 100, 3, 900, 0, 0));
    wait_beats(8 * 10 + 3);
    ahb_write(REG_CTRL, 32'h0000_0010);
    hclk_wait(CONFIG_HCLK_CYCLES + 40);
    if (beat_next % 8 != 0)
      fail($sformatf("stream stopped at beat %0d, inside a row", beat_next));
    if (beat_next == stream_beats)
      fail("stream did not stop with ENABLE clear");
    $display("cre_tb: registers: ENABLE clear stopped the stream after %0d rows", beat_next / 8);
    ahb_write(REG_CTRL, 32'h0000_0011);
    wait_stream_done();
    check_end_registers();

    // leave errors and counts set for the core reset to clear
    head = stream_head;
    stream_begin("before_reset", head);
    stream_add_row(24'(head + 24'h4000), 4'd1);
    stream_add_row(24'(head + 24'hC00000), 4'd1);
    stream_error = ERROR_BEYOND | ERROR_STALE;
    stream_drops = 2;
    run_stream(make_traffic(0, 0, 300, 4, 1000, 0, 0));

    // check STATUS and HEAD across a core reset with START rewritten
    ahb_write(REG_START, 32'h00F0_0000);
    clk_slot(1);
    core_reset_begin();
    hclk_wait(8);
    ahb_read(REG_STATUS, data);
    if (data[0])
      fail($sformatf("STATUS %08h in a core reset, expected SNAPSHOT_VALID clear", data));
    core_reset_end();
    hclk_wait(CLEAR_HCLK_CYCLES + CONFIG_HCLK_CYCLES);
    expect_register(REG_STATUS, STATUS_SNAPSHOT_VALID | STATUS_RUNNING, "STATUS after a core reset");
    expect_register(REG_HEAD, 32'h00F0_0000, "HEAD after a core reset");
    stream_begin("after_reset", 24'hF00000);
    stream_add_row(24'hF00000, 4'd0);
    stream_add_token(1);
    run_stream(full_rate());
  endtask

  // ---------------------------------------------------------------- resets in traffic

  function automatic int random_point();
    return 8 + int'(draw(RANDOM_CONTROL, stream_beats / 2));
  endfunction

  // Reset the core in mid-traffic, then run the restart case from start on both streams
  task automatic core_reset_round(input int offset, input bit start_during, input logic [23:0] start,
                                  input traffic_t profile);
    wait_beats(random_point());
    if (!start_during) begin
      ahb_write(REG_START, {8'h0, start});
      clk_slot(offset);
    end else begin
      clk_slot(1 + draw(RANDOM_CONTROL, 8));
    end
    core_reset_begin();

    // reconfigure once the last transfers of the old streams are in
    clk_slot(3);
    if (case_name != "restart")
      load_case("restart");
    ahb_write(REG_CTRL, {24'h0, case_default_topk, 4'h1});
    if (start_during)
      ahb_write(REG_START, {8'h0, start});
    prepare_stream(start);
    core_reset_end();
    start_stream(profile);
    wait_stream_done();
    check_end_registers();
  endtask

  task automatic test_reset_core();
    logic [23:0] start;
    load_case("random");
    configure(case_start, case_default_topk);
    prepare_stream(case_start);
    start_stream(busy_traffic());

    // write START before the reset, then during it
    core_reset_round(5, 0, 24'h00ABC0, busy_traffic());
    load_case("random");
    ahb_write(REG_CTRL, {24'h0, case_default_topk, 4'h1});
    hclk_wait(CONFIG_HCLK_CYCLES);
    prepare_stream(stream_head);
    start_stream(busy_traffic());
    core_reset_round(0, 1, 24'h00ABC0, busy_traffic());

    // sweep the reset over the crossing handshakes
    for (int offset = 1; offset <= 30; offset++) begin
      start = 24'(24'h00ABC0 + 24'h081020 * offset);
      prepare_stream(stream_head);
      start_stream(busy_traffic());
      core_reset_round(offset, 0, start, busy_traffic());
    end
    $display("cre_tb: reset_core: 32 rounds checked");
  endtask

  // Reset the fabric in mid-traffic and write CTRL and read it back as the reset ends
  task automatic fabric_reset_round(input int offset, input logic [31:0] ctrl);
    ahb_write(REG_CTRL, ctrl);
    hclk_wait(offset);
    queue_write(REG_CTRL, ctrl);
    queue_read(REG_CTRL);
    queue_read(REG_START);
    fabric_reset();
    if (ahb_results[1] != ctrl || ahb_results[2] != 0)
      fail($sformatf("first access after the fabric reset: CTRL %08h, START %08h", ahb_results[1], ahb_results[2]));

    // check that snapshots resume with the core's state
    hclk_wait(CLEAR_HCLK_CYCLES);
    queue_read(REG_STATUS);
    queue_read(REG_ERROR);
    queue_read(REG_WINDOW_DROPS);
    ahb_run(0);
    if (ahb_results[0] != (STATUS_SNAPSHOT_VALID | STATUS_RUNNING) || ahb_results[1] != 0 || ahb_results[2] != 0)
      fail($sformatf("after the fabric reset: STATUS %08h, ERROR %08h, WINDOW_DROPS %08h", ahb_results[0],
                     ahb_results[1], ahb_results[2]));
  endtask

  task automatic test_reset_fabric();
    logic [31:0] ctrl;
    int stopped;
    load_case("random");
    ctrl = {24'h0, case_default_topk, 4'h1};
    configure(case_start, case_default_topk);
    prepare_stream(case_start);
    start_stream(busy_traffic());

    // pause after a fabric reset, which stops the engine at a row boundary
    wait_beats(random_point());
    hclk_wait(1);
    fabric_reset();
    hclk_wait(3 + CONFIG_HCLK_CYCLES + 40);
    stopped = beat_next;
    hclk_wait(20);
    if (beat_next != stopped || stopped % 8 != 0)
      fail($sformatf("engine did not stop at a row boundary after the fabric reset (beats %0d, then %0d)",
                     stopped, beat_next));
    queue_read(REG_CTRL);
    queue_read(REG_START);
    queue_read(REG_STATUS);
    ahb_run(0);
    if (ahb_results[0] != CTRL_RESET || ahb_results[1] != 0 || ahb_results[2] != (STATUS_SNAPSHOT_VALID | STATUS_RUNNING))
      fail($sformatf("after the fabric reset: CTRL %08h, START %08h, STATUS %08h", ahb_results[0], ahb_results[1],
                     ahb_results[2]));
    $display("cre_tb: reset_fabric: engine stopped after %0d rows", stopped / 8);
    ahb_write(REG_CTRL, ctrl);

    // sweep the reset over the crossing handshakes, restarting the case when it runs out
    for (int offset = 0; offset < 30; offset++) begin
      if (stream_beats - beat_next < 320) begin
        wait_stream_done();
        check_end_registers();
        prepare_stream(stream_head);
        start_stream(busy_traffic());
      end
      wait_beats(beat_next + 40);
      fabric_reset_round(offset, ctrl);
    end
    wait_stream_done();
    check_end_registers();
    $display("cre_tb: reset_fabric: 31 rounds checked");
  endtask

  task automatic test_reset_both();
    logic [23:0] start;
    load_case("random");
    configure(case_start, case_default_topk);
    prepare_stream(case_start);
    start_stream(busy_traffic());
    for (int round = 0; round < 8; round++) begin
      wait_beats(random_point());
      clk_slot(1 + draw(RANDOM_CONTROL, 4));
      hresetn = 1'b0;
      core_reset_begin();
      clk_slot(3);
      if (case_name != "restart")
        load_case("restart");
      start = (round == 0) ? case_start : 24'(draw(RANDOM_CONTROL, 32'h0100_0000));
      prepare_stream(start);
      arm_stream(busy_traffic());
      queue_write(REG_START, {8'h0, start});
      queue_write(REG_CTRL, {24'h0, case_default_topk, 4'h1});
      #(fabric_release_time(reset_fall_time) - $realtime);
      hresetn = 1'b1;
      rst_n = 1'b1;
      restart_request = 1;
      ahb_run(1);
      wait_stream_done();
      check_end_registers();
      prepare_stream(stream_head);
      start_stream(busy_traffic());
    end
    wait_stream_done();
    check_end_registers();
    $display("cre_tb: reset_both: 8 rounds checked");
  endtask

  // ---------------------------------------------------------------- setup

  // Cycle budget of each run, about three times what it needs
  function automatic longint test_budget(input string name);
    case (name)
      "random": return 120000;
      "reset_core": return 70000;
      "reset_fabric": return 55000;
      "errors": return 30000;
      "registers", "reset_both", "workload": return 20000;
      "uncontended", "top1": return 12000;
      "fpedge", "ordering": return 8000;
      default: return 2000;
    endcase
  endfunction

  function automatic int unsigned name_hash(input string name);
    int unsigned h;
    h = 32'h811C_9DC5;
    for (int i = 0; i < name.len(); i++)
      h = (h ^ name[i]) * 32'h0100_0193;
    return h;
  endfunction

  initial begin : control
    int period_ps;
    failed = 0;
    clocks_running = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    stream_hold_row = -1;
    stream_hold_until = 0;
    stream_rows = 0;
    stream_beats = 0;
    stream_retires = 0;
    reset_fall_time = 0.0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.111;
    for (int i = 0; i < 4; i++)
      random_state[i] = ((seed ^ name_hash(test_name)) * (2 * i + 1)) ^ (32'h9E37_79B9 * (i + 1)) | 32'h1;
    for (int i = 0; i < 8; i++)
      void'(draw(i % 4, 1));

    // set clk high and low in whole picoseconds, and hclk at a seeded offset
    period_ps = int'(clk_period_ns * 1000.0);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    clk_period_ns = period_ps / 1000.0;
    hclk_offset_ns = (37 + draw(RANDOM_CONTROL, 1900)) / 1000.0;
    reset_length_ns = RESET_CLK_CYCLES * clk_period_ns;
    if (reset_length_ns < RESET_HCLK_CYCLES * HCLK_PERIOD_NS)
      reset_length_ns = clk_period_ns * $ceil(RESET_HCLK_CYCLES * HCLK_PERIOD_NS / clk_period_ns);
    cycle_budget = test_budget(test_name);
    $display("cre_tb: test %s, seed %0d, clk %.3f ns, hclk 2.000 ns from %.3f ns, resets %.3f ns",
             test_name, seed, clk_period_ns, hclk_offset_ns, reset_length_ns);
    clocks_running = 1;

    case (test_name)
      "smoke": begin
        power_up(0);
        test_case("smoke", full_rate());
      end
      "random": begin
        power_up(0);
        test_random();
      end
      "workload": begin
        power_up(0);
        test_figure("workload", "beats_per_kcycle");
      end
      "uncontended": begin
        power_up(0);
        test_figure("uncontended", "uncontended_beats_per_kcycle");
        if (beats_per_kcycle() < 1000)
          fail($sformatf("uncontended traffic took %0d beats in %0d cycles, not one beat per cycle", stream_beats,
                         last_beat_cycle - first_beat_cycle + 1));
      end
      "top1": begin
        power_up(0);
        test_figure("top1", "top1_beats_per_kcycle");
      end
      "fpedge": begin
        power_up(0);
        test_case("fpedge", busy_traffic());
        test_special_values();
      end
      "errors": begin
        power_up(0);
        test_errors();
      end
      "registers":
        test_registers();
      "ordering": begin
        power_up(0);
        test_ordering();
      end
      "reset_core": begin
        power_up(0);
        test_reset_core();
      end
      "reset_fabric": begin
        power_up(0);
        test_reset_fabric();
      end
      "reset_both": begin
        power_up(0);
        test_reset_both();
      end
      default:
        fail({"unknown test ", test_name});
    endcase

    clk_slot(20);
    $display("cre_tb: test %s done at clk cycle %0d", test_name, clk_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
