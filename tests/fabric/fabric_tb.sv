// Register port and crossing test

`timescale 1ps/1ps

module fabric_tb;

  // Read the run settings
  int unsigned clk_ps;
  int unsigned hclk_ps;
  int unsigned seed;
  int unsigned window_ps;
  int unsigned traffic_ns;
  int unsigned attempts;
  int unsigned require_phases;
  bit          nominal;

  initial begin
    clk_ps = 1111;
    hclk_ps = 2000;
    seed = 1;
    window_ps = 200;
    traffic_ns = 20000;
    attempts = 100;
    require_phases = 1;
    void'($value$plusargs("clk_ps=%d", clk_ps));
    void'($value$plusargs("hclk_ps=%d", hclk_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("window_ps=%d", window_ps));
    void'($value$plusargs("traffic_ns=%d", traffic_ns));
    void'($value$plusargs("attempts=%d", attempts));
    void'($value$plusargs("require_phases=%d", require_phases));
    nominal = clk_ps == 1111 && hclk_ps == 2000;
  end

  // Report failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("FAIL %0t ps: %s", $time, message);
    if (errors >= 20) begin
      $display("FABRIC FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  function automatic void step(string message);
    $display("[%0t ps] %s", $time, message);
  endfunction

  // Generate both clocks with a random phase
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #1;
    void'($urandom(seed));
    #($urandom_range(clk_ps));
    forever begin
      clk = 1'b1;
      #(clk_ps / 2);
      clk = 1'b0;
      #(clk_ps - clk_ps / 2);
    end
  end

  initial begin
    #1;
    #($urandom_range(hclk_ps));
    forever begin
      hclk = 1'b1;
      #(hclk_ps / 2);
      hclk = 1'b0;
      #(hclk_ps - hclk_ps / 2);
    end
  end

  // Synchronize the reset pins
  // Model of cre_reset_sync with a late resolution at random when the pin
  // changes just before an edge, so each reset takes two or three edges.
  logic   rst_n = 1'b0;
  logic   hresetn = 1'b0;
  logic   rst_stage = 1'b1;
  logic   rst = 1'b1;
  logic   hrst_stage = 1'b1;
  logic   hrst = 1'b1;
  longint rst_n_changed = 0;
  longint hresetn_changed = 0;
  longint rst_rise_time = 0;
  longint rst_fall_time = 0;
  longint hrst_fall_time = 0;

  // Drive the pins through these, which note the time of each change
  function automatic void drive_rst_n(logic value);
    rst_n = value;
    rst_n_changed = $time;
  endfunction

  function automatic void drive_hresetn(logic value);
    hresetn = value;
    hresetn_changed = $time;
  endfunction

  always @(posedge clk) begin
    if (!($time - rst_n_changed < longint'(window_ps) && $urandom_range(1) == 1))
      rst_stage <= ~rst_n;
    rst <= rst_stage;
    if (rst_stage && !rst)
      rst_rise_time = $time;
    if (!rst_stage && rst)
      rst_fall_time = $time;
  end

  always @(posedge hclk) begin
    if (!($time - hresetn_changed < longint'(window_ps) && $urandom_range(1) == 1))
      hrst_stage <= ~hresetn;
    hrst <= hrst_stage;
    if (!hrst_stage && hrst)
      hrst_fall_time = $time;
  end

  // Connect the units as the top level does
  logic        ahb_hsel = 1'b0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [7:0]  ahb_haddr = 8'h00;
  logic [31:0] ahb_hwdata = 32'h0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;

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

  logic        core_config_valid;
  logic        core_enable;
  logic [3:0]  core_default_topk;
  logic [23:0] core_start_token;
  logic        core_clear_counters;
  logic [3:0]  core_error_clear;
  logic [31:0] core_stalls;
  logic [31:0] core_window_drops;
  logic [3:0]  core_errors;
  logic [23:0] core_head = 24'd0;
  logic        core_running = 1'b0;

  logic        stall_event;
  logic        window_drop_event;
  logic [3:0]  error_event;

  cre_ahb_regs u_regs (
    .hclk                   (hclk),
    .hrst                   (hrst),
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

  cre_cdc u_cdc (
    .clk                    (clk),
    .rst                    (rst),
    .hclk                   (hclk),
    .hrst                   (hrst),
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
    .core_head              (core_head),
    .core_running           (core_running)
  );

  cre_stats u_stats (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .stall_event       (stall_event),
    .window_drop_event (window_drop_event),
    .error_event       (error_event),
    .clear_counters    (core_clear_counters),
    .error_clear       (core_error_clear),
    .stalls            (core_stalls),
    .window_drops      (core_window_drops),
    .errors            (core_errors)
  );

  // Derive the crossing bounds
  // A change crosses in at most four edges of the far clock: up to one
  // period to the first edge, one edge lost to a late resolution, the
  // second stage, and the register that reacts.
  longint round_trip_bound;
  longint config_latency_bound;
  longint snapshot_age_bound;
  longint clear_visible_bound;
  longint snapshot_return_bound;

  initial begin
    #2;
    round_trip_bound = 8 * longint'(clk_ps) + 8 * longint'(hclk_ps);
    config_latency_bound = round_trip_bound + 4 * longint'(clk_ps);
    snapshot_age_bound = round_trip_bound + 4 * longint'(hclk_ps);
    clear_visible_bound = config_latency_bound + longint'(clk_ps) + snapshot_age_bound + longint'(hclk_ps);
    snapshot_return_bound = 2 * snapshot_age_bound + 4 * longint'(hclk_ps);
  end

  function automatic real in_hclk(longint ps);
    return real'(ps) / real'(hclk_ps);
  endfunction

  // Drive the core events
  int unsigned stall_rate = 300;
  int unsigned drop_rate = 100;
  int unsigned error_rate = 20;
  bit          events_on = 1'b1;
  bit          race_clears = 1'b0;
  logic        stall_random = 1'b0;
  logic        drop_random = 1'b0;
  logic [3:0]  error_random = 4'd0;
  logic [3:0]  race_mask = 4'hf;

  assign stall_event = stall_random | (race_clears & core_clear_counters);
  assign window_drop_event = drop_random | (race_clears & core_clear_counters);
  assign error_event = error_random | ({4{race_clears}} & core_error_clear & race_mask);

  // Record the time of each core head value
  longint head_edge [65536];

  // Model and check the core side
  bit     checks_on = 1'b0;
  logic   rst_previous = 1'b1;
  longint core_reset_last_edge = 0;
  longint clk_previous_edge = 0;
  int     running_delay = 0;

  logic [31:0] model_stalls = '0;
  logic [31:0] model_window_drops = '0;
  logic [3:0]  model_errors = '0;

  int     race_clear_count = 0;
  int     race_error_count = 0;
  int     config_captures = 0;
  int     status_loads = 0;

  // Last configuration word loaded by the fabric
  bit          word_loaded = 1'b0;
  bit          word_captured = 1'b0;
  longint      word_time = 0;
  longint      word_previous_time = 0;
  bit          word_previous_usable = 1'b0;
  logic        word_enable;
  logic [3:0]  word_default_topk;
  logic [23:0] word_start_token;
  logic        word_clear_counters;
  logic [3:0]  word_error_clear;
  longint      word_oldest_write = -1;
  longint      config_latency_worst = 0;
  longint      config_latency_measured = 0;

  // Last status word loaded by the core
  bit          status_captured = 1'b0;
  bit          status_previous_captured = 1'b0;
  longint      status_time = 0;
  longint      status_previous_time = 0;
  logic [31:0] status_stalls;
  logic [31:0] status_window_drops;
  logic [3:0]  status_errors;
  logic [23:0] status_head;
  logic        status_running;
  longint      snapshot_age_worst = 0;
  longint      snapshot_age_measured = 0;

  always @(posedge clk) begin
    if (checks_on) begin
      // Check the reset values of the core outputs
      if (rst_previous) begin
        if (core_enable !== 1'b0 || core_default_topk !== 4'd8 || core_start_token !== 24'd0)
          fail($sformatf("core configuration after reset is %b %h %h", core_enable, core_default_topk, core_start_token));
        if (core_config_valid !== 1'b0 || core_clear_counters !== 1'b0 || core_error_clear !== 4'd0)
          fail("core pulses active after reset");
      end

      // Check the counters against the model
      if (core_stalls !== model_stalls)
        fail($sformatf("STALLS %h, model %h", core_stalls, model_stalls));
      if (core_window_drops !== model_window_drops)
        fail($sformatf("WINDOW_DROPS %h, model %h", core_window_drops, model_window_drops));
      if (core_errors !== model_errors)
        fail($sformatf("ERROR %h, model %h", core_errors, model_errors));

      // Check each received configuration word
      if (core_config_valid === 1'b1) begin
        config_captures++;
        if (!word_loaded || word_captured)
          fail("configuration word captured twice or never loaded");
        if (word_time <= core_reset_last_edge - 3 * longint'(clk_ps))
          fail("configuration word offered before the core reset ended was captured");
        if (clk_previous_edge - word_time <= 2 * longint'(clk_ps))
          fail($sformatf("configuration word captured %0d ps after its load", clk_previous_edge - word_time));
        if (core_enable !== word_enable || core_default_topk !== word_default_topk || core_start_token !== word_start_token)
          fail($sformatf("core configuration %b %h %h, word %b %h %h", core_enable, core_default_topk, core_start_token,
                         word_enable, word_default_topk, word_start_token));
        if (core_clear_counters !== word_clear_counters || core_error_clear !== word_error_clear)
          fail($sformatf("one-shot fields %b %h, word %b %h", core_clear_counters, core_error_clear,
                         word_clear_counters, word_error_clear));
        word_captured = 1'b1;
        if (word_previous_usable) begin
          if (clk_previous_edge - word_previous_time > config_latency_worst)
            config_latency_worst = clk_previous_edge - word_previous_time;
        end
        if (word_oldest_write >= 0) begin
          if (clk_previous_edge - word_oldest_write > config_latency_measured)
            config_latency_measured = clk_previous_edge - word_oldest_write;
          if (clk_previous_edge - word_oldest_write > config_latency_bound)
            fail($sformatf("register write reached the core after %0d ps", clk_previous_edge - word_oldest_write));
        end
      end else if (core_clear_counters !== 1'b0 || core_error_clear !== 4'd0) begin
        fail("one-shot pulse without a configuration word");
      end
    end

    // Count the races between clears and events
    if (!rst && core_clear_counters && stall_event)
      race_clear_count++;
    if (!rst && (core_error_clear & error_event) != 4'd0)
      race_error_count++;

    // Update the counter model
    if (rst) begin
      model_stalls = '0;
      model_window_drops = '0;
      model_errors = '0;
    end else begin
      if (core_clear_counters)
        model_stalls = '0;
      else if (stall_event && model_stalls != 32'hffffffff)
        model_stalls = model_stalls + 1;
      if (core_clear_counters)
        model_window_drops = '0;
      else if (window_drop_event && model_window_drops != 32'hffffffff)
        model_window_drops = model_window_drops + 1;
      model_errors = (model_errors & ~core_error_clear) | error_event;
    end

    // Record each status word
    if (u_cdc.status_load) begin
      if (rst)
        fail("status word loaded in reset");
      status_loads++;
      status_previous_time = status_time;
      status_previous_captured = status_captured;
      status_time = $time;
      status_captured = 1'b0;
      status_stalls = core_stalls;
      status_window_drops = core_window_drops;
      status_errors = core_errors;
      status_head = core_head;
      status_running = core_running;
    end

    // Discard write latencies that a core reset interrupts
    if (rst) begin
      core_reset_last_edge = $time;
      word_oldest_write = -1;
      oldest_write = -1;
    end

    head_edge[core_head[15:0]] = $time;
    rst_previous = rst;
    clk_previous_edge = $time;

    // Drive the next events
    core_head <= core_head + 24'd1;
    if (rst)
      running_delay = 20;
    else if (running_delay > 0)
      running_delay--;
    core_running <= !rst && running_delay == 0;
    stall_random <= events_on && $urandom_range(999) < stall_rate;
    drop_random <= events_on && $urandom_range(999) < drop_rate;
    for (int i = 0; i < 4; i++)
      error_random[i] <= events_on && $urandom_range(999) < error_rate;
  end

  // Bus model
  // One master and this slave, with an optional second slave that inserts
  // wait states, so ahb_hready can be low while this slave is idle.
  typedef struct {
    bit          foreign;
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [2:0]  size;
    int          id;
  } transfer_t;

  transfer_t   transfers [$];
  int          next_id = 1;
  int          done_id = 0;
  logic [31:0] read_results [int];
  bit          master_in_reset = 1'b1;

  bit          address_valid = 1'b0;
  bit          address_foreign = 1'b0;
  bit          address_write = 1'b0;
  logic [7:0]  address_address = 8'h00;
  logic [31:0] address_data = 32'h0;
  int          address_id = 0;
  bit          data_valid = 1'b0;
  bit          data_foreign = 1'b0;
  bit          data_write = 1'b0;
  logic [7:0]  data_address = 8'h00;
  logic [31:0] data_data = 32'h0;
  int          data_id = 0;
  int          data_wait = 0;

  assign ahb_hready = (data_valid && data_foreign) ? data_wait == 0 : ahb_hreadyout;

  // Register model
  logic        model_enable = 1'b0;
  logic [3:0]  model_default_topk = 4'd8;
  logic [23:0] model_start_token = 24'd0;
  logic        pending_clear_counters = 1'b0;
  logic [3:0]  pending_error_clear = 4'd0;
  longint      oldest_write = -1;
  longint      hrst_last_edge = 0;
  logic        hrst_previous = 1'b1;
  bit          capture_check = 1'b0;
  longint      snapshot_word_time = 0;
  longint      snapshot_capture_time = 0;
  logic [92:0] snapshot_previous;
  int          held_cycles = 0;
  int          held_worst = 0;
  int          extended_accesses = 0;
  int          head_reads = 0;

  function automatic logic [31:0] expected_read(logic [7:0] address);
    case (address[7:2])
      6'h00:   return {24'd0, model_default_topk, 3'd0, model_enable};
      6'h01:   return {8'd0, model_start_token};
      6'h03:   return {28'd0, snapshot_errors};
      6'h04:   return snapshot_stalls;
      6'h05:   return snapshot_window_drops;
      6'h06:   return {8'd0, snapshot_head};
      6'h07:   return {30'd0, snapshot_running, snapshot_valid};
      default: return 32'd0;
    endcase
  endfunction

  always @(posedge hclk) begin
    logic        this_clear;
    logic [3:0]  this_mask;
    bit          this_config_write;
    logic        enable_before;
    logic [3:0]  default_topk_before;
    logic [23:0] start_token_before;
    logic [92:0] snapshot_now;
    transfer_t   next;

    this_clear = 1'b0;
    this_mask = 4'd0;
    this_config_write = 1'b0;
    snapshot_now = {snapshot_stalls, snapshot_window_drops, snapshot_errors, snapshot_head, snapshot_running};

    if (checks_on) begin
      // Check the port outputs
      if (ahb_hresp !== 1'b0)
        fail("ahb_hresp high");
      if ((data_valid && !data_foreign && hrst) != !ahb_hreadyout)
        fail($sformatf("ahb_hreadyout %b with access %b in reset %b", ahb_hreadyout, data_valid && !data_foreign, hrst));
      if (!(data_valid && !data_foreign && !data_write) && ahb_hrdata !== 32'd0)
        fail($sformatf("ahb_hrdata %h outside a read", ahb_hrdata));
      if (cfg_enable !== model_enable || cfg_default_topk !== model_default_topk || cfg_start_token !== model_start_token)
        fail($sformatf("registers %b %h %h, model %b %h %h", cfg_enable, cfg_default_topk, cfg_start_token,
                       model_enable, model_default_topk, model_start_token));

      // Check the captured snapshot
      if (capture_check) begin
        if (snapshot_now !== {status_stalls, status_window_drops, status_errors, status_head, status_running})
          fail($sformatf("snapshot %h, status word %h", snapshot_now,
                         {status_stalls, status_window_drops, status_errors, status_head, status_running}));
      end else if (hrst_previous) begin
        if (snapshot_now !== '0 || snapshot_valid !== 1'b0)
          fail("snapshot not cleared by the fabric reset");
      end else if (snapshot_now !== snapshot_previous) begin
        fail("snapshot changed without a capture");
      end

      // Check SNAPSHOT_VALID against both resets
      if (snapshot_valid === 1'b1) begin
        if (snapshot_capture_time <= hrst_last_edge)
          fail("SNAPSHOT_VALID set without a capture since the fabric reset");
        if (rst_rise_time > snapshot_word_time && $time - rst_rise_time > 4 * longint'(hclk_ps) + 2 * longint'(clk_ps))
          fail("SNAPSHOT_VALID still set after the core reset");
      end else if (!rst && !hrst && $time - rst_fall_time > snapshot_return_bound && $time - hrst_fall_time > snapshot_return_bound) begin
        fail("SNAPSHOT_VALID not set after both resets ended");
      end
    end
    capture_check = 1'b0;
    snapshot_previous = snapshot_now;

    // Count the extended data phases
    if (!ahb_hreadyout) begin
      held_cycles++;
      if (held_cycles > held_worst)
        held_worst = held_cycles;
    end else if (held_cycles > 0) begin
      extended_accesses++;
      held_cycles = 0;
    end

    enable_before = model_enable;
    default_topk_before = model_default_topk;
    start_token_before = model_start_token;

    // Complete the data phase and start the next address phase
    if (ahb_hready) begin
      if (data_valid && !data_foreign) begin
        if (hrst) begin
          if (checks_on)
            fail("access completed in reset");
        end else if (data_write) begin
          case (data_address[7:2])
            6'h00: begin
              model_enable = data_data[0];
              if (data_data[7:4] != 4'd0)
                model_default_topk = data_data[7:4];
              this_config_write = 1'b1;
            end
            6'h01: begin
              model_start_token = data_data[23:0];
              this_config_write = 1'b1;
            end
            6'h02: begin
              this_clear = data_data[0];
              this_config_write = 1'b1;
            end
            6'h03: begin
              this_mask = data_data[3:0];
              this_config_write = 1'b1;
            end
            default: ;
          endcase
        end else begin
          if (ahb_hrdata !== expected_read(data_address))
            fail($sformatf("read %h returned %h, expected %h", data_address, ahb_hrdata, expected_read(data_address)));
          read_results[data_id] = ahb_hrdata;
          if (checks_on && data_address[7:2] == 6'h06 && snapshot_valid) begin
            head_reads++;
            if ($time - head_edge[ahb_hrdata[15:0]] > snapshot_age_measured)
              snapshot_age_measured = $time - head_edge[ahb_hrdata[15:0]];
            if ($time - head_edge[ahb_hrdata[15:0]] > snapshot_age_bound)
              fail($sformatf("HEAD read %0d ps old", $time - head_edge[ahb_hrdata[15:0]]));
          end
        end
        done_id = data_id;
      end

      data_valid <= address_valid;
      data_foreign <= address_foreign;
      data_write <= address_write;
      data_address <= address_address;
      data_data <= address_data;
      data_id <= address_id;
      data_wait <= address_foreign ? $urandom_range(3) : 0;
      ahb_hwdata <= address_valid && address_write ? address_data : $urandom();

      if (!master_in_reset && transfers.size() > 0) begin
        next = transfers.pop_front();
        address_valid <= 1'b1;
        address_foreign <= next.foreign;
        address_write <= next.write;
        address_address <= next.address;
        address_data <= next.data;
        address_id <= next.id;
        ahb_hsel <= !next.foreign;
        ahb_htrans <= $urandom_range(1) ? 2'b10 : 2'b11;
        ahb_hwrite <= next.write;
        ahb_haddr <= next.address;
        ahb_hsize <= next.size;
      end else begin
        address_valid <= 1'b0;
        address_foreign <= 1'b0;
        address_id <= 0;
        ahb_hsel <= $urandom_range(1);
        ahb_htrans <= 2'b00;
        ahb_hwrite <= $urandom_range(1);
        ahb_haddr <= $urandom();
        ahb_hsize <= $urandom();
      end
    end else if (data_valid && data_foreign && data_wait > 0) begin
      data_wait <= data_wait - 1;
    end

    // Check the one-shot requests
    if (checks_on && (clear_counters_request !== this_clear || error_clear_request !== this_mask))
      fail($sformatf("one-shot requests %b %h, expected %b %h", clear_counters_request, error_clear_request, this_clear, this_mask));

    // Follow the configuration words
    if (hrst) begin
      pending_clear_counters = 1'b0;
      pending_error_clear = 4'd0;
      oldest_write = -1;
      if (u_cdc.config_load)
        fail("configuration word loaded in reset");
    end else if (u_cdc.config_load) begin
      word_loaded = 1'b1;
      word_previous_usable = word_captured && word_time > core_reset_last_edge && word_time > hrst_last_edge;
      word_previous_time = word_time;
      word_time = $time;
      word_captured = 1'b0;
      word_enable = enable_before;
      word_default_topk = default_topk_before;
      word_start_token = start_token_before;
      word_clear_counters = pending_clear_counters;
      word_error_clear = pending_error_clear;
      word_oldest_write = oldest_write;
      pending_clear_counters = this_clear;
      pending_error_clear = this_mask;
      oldest_write = -1;
    end else begin
      pending_clear_counters = pending_clear_counters | this_clear;
      pending_error_clear = pending_error_clear | this_mask;
    end
    if (this_config_write && oldest_write < 0)
      oldest_write = $time;

    // Follow the status words
    if (u_cdc.status_capture && !hrst) begin
      if (status_captured)
        fail("status word captured twice");
      if (status_time <= hrst_last_edge - 3 * longint'(hclk_ps))
        fail("status word offered before the fabric reset ended was captured");
      if ($time - status_time <= 2 * longint'(hclk_ps))
        fail($sformatf("status word captured %0d ps after its load", $time - status_time));
      if (status_previous_captured && status_previous_time > hrst_last_edge && status_previous_time > core_reset_last_edge) begin
        if ($time - status_previous_time > snapshot_age_worst)
          snapshot_age_worst = $time - status_previous_time;
      end
      status_captured = 1'b1;
      snapshot_word_time = status_time;
      snapshot_capture_time = $time;
      capture_check = 1'b1;
    end

    // Reset the register model
    if (hrst) begin
      hrst_last_edge = $time;
      model_enable = 1'b0;
      model_default_topk = 4'd8;
      model_start_token = 24'd0;
    end
    hrst_previous = hrst;
  end

  // Queue bus transfers
  function automatic int queue_transfer(bit foreign, bit write, logic [7:0] address, logic [31:0] data);
    transfer_t item;
    item.foreign = foreign;
    item.write = write;
    item.address = address;
    item.data = data;
    item.size = $urandom_range(2);
    item.id = next_id;
    next_id++;
    transfers.push_back(item);
    return item.id;
  endfunction

  task automatic ahb_write(logic [7:0] address, logic [31:0] data);
    int id;
    id = queue_transfer(1'b0, 1'b1, address, data);
    wait (done_id >= id);
  endtask

  task automatic ahb_read(logic [7:0] address, output logic [31:0] data);
    int id;
    id = queue_transfer(1'b0, 1'b0, address, 32'd0);
    wait (done_id >= id);
    data = read_results[id];
  endtask

  task automatic bus_idle();
    wait (transfers.size() == 0 && !address_valid && !data_valid);
  endtask

  // Run random register traffic
  bit traffic_on = 1'b0;

  initial begin
    logic [7:0]  address;
    logic [31:0] data;
    int          choice;

    forever begin
      @(posedge hclk);
      if (traffic_on && !master_in_reset && transfers.size() < 2) begin
        choice = $urandom_range(99);
        data = $urandom();
        if (choice < 30)
          address = 8'h18 | 8'($urandom_range(3));
        else if (choice < 45)
          address = {3'b000, 3'($urandom_range(7)), 2'($urandom_range(3))};
        else if (choice < 55)
          address = 8'($urandom_range(255));
        else if (choice < 65)
          address = 8'h00;
        else if (choice < 75)
          address = 8'h04;
        else if (choice < 80)
          address = 8'h08;
        else if (choice < 85)
          address = 8'h0c;
        else
          address = 8'h1c;
        if (choice >= 55 && choice < 85)
          void'(queue_transfer(1'b0, 1'b1, address, data));
        else if ($urandom_range(9) == 0)
          void'(queue_transfer(1'b1, $urandom_range(1), address, data));
        else
          void'(queue_transfer(1'b0, 1'b0, address, data));
        repeat ($urandom_range(3)) @(posedge hclk);
      end
    end
  end

  // Drive the reset pins
  longint reset_ps;
  int     core_phase_hits [2][4];
  int     fabric_phase_hits [2][4];
  logic   rst_acting = 1'b0;
  logic   hrst_acting = 1'b0;

  initial begin
    #2;
    reset_ps = 32 * longint'(clk_ps);
    if (16 * longint'(hclk_ps) > reset_ps)
      reset_ps = 16 * longint'(hclk_ps);
  end

  function automatic int config_phase();
    return {u_cdc.config_request, u_cdc.config_acknowledge} == 2'b00 ? 0 :
           {u_cdc.config_request, u_cdc.config_acknowledge} == 2'b10 ? 1 :
           {u_cdc.config_request, u_cdc.config_acknowledge} == 2'b11 ? 2 : 3;
  endfunction

  function automatic int status_phase();
    return {u_cdc.status_request, u_cdc.status_acknowledge} == 2'b00 ? 0 :
           {u_cdc.status_request, u_cdc.status_acknowledge} == 2'b10 ? 1 :
           {u_cdc.status_request, u_cdc.status_acknowledge} == 2'b11 ? 2 : 3;
  endfunction

  // Record the handshake phases in which each reset takes hold
  int core_start_phase [2];
  int fabric_start_phase [2];

  always @(posedge clk) begin
    if (rst && !rst_acting) begin
      core_start_phase[0] = config_phase();
      core_start_phase[1] = status_phase();
    end
    rst_acting <= rst;
  end

  always @(posedge hclk) begin
    if (hrst && !hrst_acting) begin
      fabric_start_phase[0] = config_phase();
      fabric_start_phase[1] = status_phase();
    end
    hrst_acting <= hrst;
  end

  // Release hresetn with an access in its first cycle
  task automatic release_fabric(bit write_first);
    logic [31:0] value;
    logic [31:0] data;
    int          id_read;
    int          id_status;

    @(negedge hclk);
    transfers.delete();
    value = $urandom();
    if (write_first)
      void'(queue_transfer(1'b0, 1'b1, 8'h04, value));
    id_read = queue_transfer(1'b0, 1'b0, write_first ? 8'h04 : 8'h00, 32'd0);
    id_status = queue_transfer(1'b0, 1'b0, 8'h1c, 32'd0);
    master_in_reset = 1'b0;
    @(posedge hclk);

    // Release late in the cycle at times, so the synchronizer can take a third edge
    if ($urandom_range(1) == 1)
      #($urandom_range(hclk_ps - 2) + 1);
    else
      #(hclk_ps - 1 - $urandom_range(window_ps / 2));
    drive_hresetn(1'b1);
    wait (done_id >= id_status);
    data = read_results[id_read];
    if (write_first && data !== {8'd0, value[23:0]})
      fail($sformatf("START written in the first cycle after hresetn reads %h", data));
    if (!write_first && data !== 32'h80)
      fail($sformatf("CTRL read in the first cycle after hresetn gives %h", data));
    if (read_results[id_status][0] !== 1'b0 && snapshot_capture_time <= hrst_fall_time)
      fail("SNAPSHOT_VALID set right after the fabric reset");
  endtask

  // Assert hresetn, which returns the master to IDLE at once
  task automatic assert_fabric();
    master_in_reset = 1'b1;
    transfers.delete();
    address_valid = 1'b0;
    address_foreign = 1'b0;
    ahb_htrans = 2'b00;
    drive_hresetn(1'b0);
  endtask

  // Pulse one or both resets at the minimum length
  task automatic pulse_reset(int which);
    longint start;
    int     id;

    start = $time;
    if (which != 1)
      drive_rst_n(1'b0);
    if (which != 0)
      assert_fabric();

    // Read STATUS while only the core is in reset
    if (which == 0) begin
      #(6 * longint'(hclk_ps) + 4 * longint'(clk_ps));
      id = queue_transfer(1'b0, 1'b0, 8'h1c, 32'd0);
      wait (done_id >= id);
      if (read_results[id][0] !== 1'b0)
        fail("SNAPSHOT_VALID set during the core reset");
    end

    wait ($time >= start + reset_ps);
    if (which == 2)
      #($urandom_range(3 * clk_ps));
    if (which != 1)
      drive_rst_n(1'b1);
    if (which != 0)
      release_fabric($urandom_range(1));
  endtask

  // Wait for a snapshot taken after the last reset
  task automatic wait_snapshot();
    logic [31:0] data;
    longint      start;

    start = $time;
    do begin
      ahb_read(8'h1c, data);
      if ($time - start > snapshot_return_bound + 40 * longint'(hclk_ps)) begin
        fail("no snapshot after the reset");
        break;
      end
    end while (data[0] !== 1'b1);
  endtask

  // Wait for one phase of a handshake
  task automatic wait_phase(int handshake, int phase);
    do
      @(posedge clk or posedge hclk);
    while ((handshake == 0 ? config_phase() : status_phase()) != phase);
  endtask

  // Hit one handshake phase with one reset
  task automatic reset_in_phase(int which, int handshake, int phase);
    int tried;
    int got;

    for (tried = 1; tried <= attempts; tried++) begin
      wait_phase(handshake, (phase + 3) % 4);
      #($urandom_range(round_trip_bound / 2));
      pulse_reset(which);
      got = which == 0 ? core_start_phase[handshake] : fabric_start_phase[handshake];
      if (which == 0)
        core_phase_hits[handshake][got]++;
      else
        fabric_phase_hits[handshake][got]++;
      repeat ($urandom_range(40, 10)) @(posedge hclk);
      if (got == phase)
        break;
    end
    if (tried > attempts && require_phases != 0)
      fail($sformatf("reset %0d never took hold in phase %0d of handshake %0d", which, phase, handshake));
  endtask

  // Run the test
  int          clear_wait;
  int          late_resolutions;
  logic [31:0] read_value;
  logic [31:0] write_value;

  initial begin
    #3;
    step($sformatf("settings: clk %0d ps, hclk %0d ps, seed %0d, resolution window %0d ps", clk_ps, hclk_ps, seed, window_ps));
    step($sformatf("derived bounds: configuration latency %.2f, snapshot age %.2f, clear visible %.2f hclk cycles",
                   in_hclk(config_latency_bound), in_hclk(snapshot_age_bound), in_hclk(clear_visible_bound)));
    if (nominal && (config_latency_bound > 24 * hclk_ps || snapshot_age_bound > 24 * hclk_ps || clear_visible_bound > 48 * hclk_ps))
      fail("derived bounds exceed the interface limits");

    // Wait 48 cycles for a clear to show at the nominal clocks, else the derived bound
    clear_wait = nominal ? 48 : int'(clear_visible_bound / hclk_ps) + 1;

    // Power up with both resets asserted
    step("power-up reset");
    #(reset_ps + 3 * longint'(hclk_ps) + 3 * longint'(clk_ps));
    if (ahb_hreadyout !== 1'b1)
      fail("ahb_hreadyout low in reset after power-up");
    @(posedge hclk);
    checks_on = 1'b1;

    // Check the reset values with the core still in reset
    step("reset values, with an access in the first cycle after hresetn");
    release_fabric(1'b0);
    ahb_read(8'h00, read_value);
    if (read_value !== 32'h00000080)
      fail($sformatf("CTRL reset value %h", read_value));
    for (int address = 8'h04; address < 8'h24; address += 4) begin
      ahb_read(8'(address), read_value);
      if (read_value !== 32'd0)
        fail($sformatf("register %h reset value %h", address, read_value));
    end
    drive_rst_n(1'b1);
    wait_snapshot();

    // Read back CTRL and START
    step("read-back of CTRL and START");
    for (int i = 0; i < 40; i++) begin
      write_value = $urandom();
      if (i % 4 == 0)
        write_value[7:4] = 4'd0;
      ahb_write({6'h00, 2'($urandom_range(3))}, write_value);
      ahb_read(8'h00, read_value);
      ahb_write({6'h01, 2'($urandom_range(3))}, ~write_value);
      ahb_read(8'h04, read_value);
      ahb_write(8'h20 | 8'($urandom_range(223)), write_value);
      ahb_read(8'h20 | 8'($urandom_range(223)), read_value);
      ahb_write(8'h10 | 8'($urandom_range(15)), write_value);
      ahb_read(8'h08, read_value);
    end
    bus_idle();

    // Measure latency and age under random traffic
    step("random traffic for latency and snapshot age");
    traffic_on = 1'b1;
    #(longint'(traffic_ns) * 1000);
    traffic_on = 1'b0;
    bus_idle();

    // Write clears back to back while events race them
    step("back-to-back clears racing new events");
    race_clears = 1'b1;
    error_rate = 200;
    for (int i = 0; i < 60; i++) begin
      race_mask = 4'($urandom());
      void'(queue_transfer(1'b0, 1'b1, 8'h08, 32'd1));
      void'(queue_transfer(1'b0, 1'b1, 8'h08, 32'd1));
      void'(queue_transfer(1'b0, 1'b1, 8'h0c, 32'($urandom_range(15))));
      void'(queue_transfer(1'b0, 1'b1, 8'h0c, 32'($urandom_range(15))));
      bus_idle();
      repeat ($urandom_range(12)) @(posedge hclk);
    end
    race_clears = 1'b0;
    error_rate = 20;
    if (race_clear_count == 0 || race_error_count == 0)
      fail($sformatf("races not reached: %0d counter, %0d error", race_clear_count, race_error_count));

    // Check W1C and the clear bound with the events stopped
    step("W1C and counter clear against the read bound");
    events_on = 1'b0;
    repeat (4) @(posedge clk);
    ahb_write(8'h0c, 32'hf);
    ahb_write(8'h08, 32'h1);
    repeat (clear_wait) @(posedge hclk);
    ahb_read(8'h0c, read_value);
    if (read_value !== 32'd0)
      fail($sformatf("ERROR reads %h %0d cycles after clearing all bits", read_value, clear_wait));
    @(posedge clk);
    force error_random = 4'b0101;
    @(posedge clk);
    @(posedge clk);
    release error_random;
    repeat (60) @(posedge hclk);
    ahb_read(8'h0c, read_value);
    if (read_value !== 32'h5)
      fail($sformatf("ERROR reads %h after setting bits 0 and 2", read_value));
    ahb_write(8'h0c, 32'h1);
    repeat (clear_wait) @(posedge hclk);
    ahb_read(8'h0c, read_value);
    if (read_value !== 32'h4)
      fail($sformatf("ERROR reads %h %0d cycles after clearing bit 0", read_value, clear_wait));
    ahb_write(8'h0c, 32'hf);
    ahb_write(8'h08, 32'h1);
    repeat (clear_wait) @(posedge hclk);
    ahb_read(8'h0c, read_value);
    if (read_value !== 32'd0)
      fail($sformatf("ERROR reads %h %0d cycles after clearing all bits", read_value, clear_wait));
    ahb_read(8'h10, read_value);
    if (read_value !== 32'd0)
      fail($sformatf("STALLS reads %h %0d cycles after the clear", read_value, clear_wait));
    ahb_read(8'h14, read_value);
    if (read_value !== 32'd0)
      fail($sformatf("WINDOW_DROPS reads %h %0d cycles after the clear", read_value, clear_wait));

    // Saturate both counters
    step("counter saturation");
    @(negedge clk);
    force u_stats.stalls = 32'hfffffffd;
    force u_stats.window_drops = 32'hfffffffe;
    model_stalls = 32'hfffffffd;
    model_window_drops = 32'hfffffffe;
    @(negedge clk);
    release u_stats.stalls;
    release u_stats.window_drops;
    stall_rate = 1000;
    drop_rate = 1000;
    events_on = 1'b1;
    repeat (8) @(posedge clk);
    events_on = 1'b0;
    repeat (2) @(posedge clk);
    if (core_stalls !== 32'hffffffff || core_window_drops !== 32'hffffffff)
      fail($sformatf("counters %h %h did not saturate", core_stalls, core_window_drops));
    repeat (60) @(posedge hclk);
    ahb_read(8'h10, read_value);
    if (read_value !== 32'hffffffff)
      fail($sformatf("STALLS reads %h when saturated", read_value));
    ahb_write(8'h08, 32'h1);
    stall_rate = 300;
    drop_rate = 100;
    events_on = 1'b1;

    // Reset each side alone in each phase of both handshakes
    traffic_on = 1'b1;
    for (int which = 0; which < 2; which++) begin
      for (int handshake = 0; handshake < 2; handshake++) begin
        for (int phase = 0; phase < 4; phase++) begin
          step($sformatf("%s reset alone in phase %0d of the %s handshake", which == 0 ? string'("core") : string'("fabric"),
                         phase, handshake == 0 ? string'("configuration") : string'("status")));
          reset_in_phase(which, handshake, phase);
          traffic_on = 1'b0;
          bus_idle();
          wait_snapshot();
          traffic_on = 1'b1;
        end
      end
    end

    // Reset both sides together
    for (int i = 0; i < 6; i++) begin
      step("both resets together");
      repeat ($urandom_range(30)) @(posedge clk);
      pulse_reset(2);
      traffic_on = 1'b0;
      bus_idle();
      wait_snapshot();
      traffic_on = 1'b1;
    end

    // Let the traffic settle and check that nothing is left pending
    traffic_on = 1'b0;
    bus_idle();
    repeat (80) @(posedge hclk);
    if (pending_clear_counters !== 1'b0 || pending_error_clear !== 4'd0)
      fail("one-shot requests left pending");
    if (u_cdc.clear_counters_pending !== 1'b0 || u_cdc.error_clear_pending !== 4'd0)
      fail("one-shot requests left pending in the crossing");

    // Report the figures
    step($sformatf("configuration words %0d, status words %0d, head reads %0d, races %0d counter %0d error",
                   config_captures, status_loads, head_reads, race_clear_count, race_error_count));
    step($sformatf("extended accesses %0d, longest extension %0d cycles", extended_accesses, held_worst));
    step($sformatf("core reset phases hit: configuration %0d %0d %0d %0d, status %0d %0d %0d %0d",
                   core_phase_hits[0][0], core_phase_hits[0][1], core_phase_hits[0][2], core_phase_hits[0][3],
                   core_phase_hits[1][0], core_phase_hits[1][1], core_phase_hits[1][2], core_phase_hits[1][3]));
    step($sformatf("fabric reset phases hit: configuration %0d %0d %0d %0d, status %0d %0d %0d %0d",
                   fabric_phase_hits[0][0], fabric_phase_hits[0][1], fabric_phase_hits[0][2], fabric_phase_hits[0][3],
                   fabric_phase_hits[1][0], fabric_phase_hits[1][1], fabric_phase_hits[1][2], fabric_phase_hits[1][3]));
    $display("FIGURE config_latency_hclk %.2f worst %.2f bound %.2f", in_hclk(config_latency_measured),
             in_hclk(config_latency_worst), in_hclk(config_latency_bound));
    $display("FIGURE snapshot_age_hclk %.2f worst %.2f bound %.2f", in_hclk(snapshot_age_measured),
             in_hclk(snapshot_age_worst), in_hclk(snapshot_age_bound));
`ifdef LATE_SYNC
    late_resolutions = u_cdc.u_config_request_sync.late_count + u_cdc.u_config_acknowledge_sync.late_count +
                       u_cdc.u_status_request_sync.late_count + u_cdc.u_status_acknowledge_sync.late_count +
                       u_cdc.u_core_reset_sync.late_count;
    step($sformatf("late resolutions in the crossing synchronizers: %0d", late_resolutions));
    if (late_resolutions == 0)
      fail("no synchronizer resolved late");
`endif
    if (config_latency_worst > config_latency_bound || snapshot_age_worst > snapshot_age_bound)
      fail("handshake timing beyond the derived bounds");
    if (nominal && (config_latency_worst > 24 * hclk_ps || snapshot_age_worst > 24 * hclk_ps))
      fail("handshake timing beyond 24 hclk cycles");
    if (config_captures < 100 || head_reads < 100 || held_worst != 2)
      fail("too little coverage of the crossing or the port");

    if (errors == 0)
      $display("FABRIC PASS");
    else
      $display("FABRIC FAIL (%0d errors)", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #3;
    #(longint'(traffic_ns) * 1000 + 100000 * longint'(hclk_ps + clk_ps));
    $display("FABRIC FAIL (watchdog)");
    $finish;
  end

endmodule
