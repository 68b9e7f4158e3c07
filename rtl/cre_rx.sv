// Receive port

module cre_rx (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         rx_hdr_valid,
  output logic         rx_hdr_ready,
  input  logic [47:0]  rx_hdr_data,
  input  logic         rx_data_valid,
  output logic         rx_data_ready,
  input  logic [127:0] rx_data,

  input  logic         core_enable,
  input  logic [3:0]   core_default_topk,
  input  logic         running,
  input  logic [23:0]  head,
  input  logic [31:0]  slot_valid,
  input  logic [31:0]  slot_full,
  input  logic         reserve_valid,
  input  logic         reserve_bank,

  output logic         row_start,
  output logic         row_first,
  output logic [4:0]   row_slot,
  output logic [3:0]   row_topk,

  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_bank,
  output logic [6:0]   beat_address,
  output logic         beat_last,
  output logic [15:0]  beat_gate,
  output logic [127:0] beat_data,

  output logic         stall_event,
  output logic         window_drop_event,
  output logic         beyond_event,
  output logic         stale_event,
  output logic         slot_full_event
);

  // Row verdict
  typedef struct packed {
    logic first;
    logic add;
    logic beyond;
    logic stale;
    logic full;
  } verdict_t;

  // Ready registers
  // The data ready is replicated, one copy for the port and one for each input register
  // group, and keep stops synthesis from merging the copies.
  logic            hdr_ready_q;
  (* keep *) logic data_ready_port_q;
  (* keep *) logic data_ready_group0_q;
  (* keep *) logic data_ready_group1_q;
  (* keep *) logic data_ready_group2_q;
  (* keep *) logic data_ready_group3_q;

  assign rx_hdr_ready = hdr_ready_q & ~rst;
  assign rx_data_ready = data_ready_port_q & ~rst;

  // Transfers
  // The data transfer is kept as a net so that rx_data_valid, which arrives 600 ps into
  // the cycle, meets only the last gate before each register or clock gate.
  logic            push;
  (* keep *) logic transfer;
  logic [2:0]      beat_count;
  logic            first_beat;
  logic            last_beat;
  logic            pop;

  assign push = rx_hdr_valid & rx_hdr_ready;
  assign transfer = rx_data_valid & rx_data_ready;
  assign first_beat = beat_count == 3'd0;
  assign last_beat = beat_count == 3'd7;
  assign pop = transfer & last_beat;

  // Header buffer pointers
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] buffered;
  logic [1:0] buffered_next;

  always_comb begin
    buffered_next = buffered;
    if (push & ~pop)
      buffered_next = buffered + 2'd1;
    else if (pop & ~push)
      buffered_next = buffered - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      buffered <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      buffered <= buffered_next;
    end
  end

  // Header buffer entries
  logic [23:0] entry_token [2];
  logic [3:0]  entry_topk [2];
  logic [15:0] entry_gate [2];

  for (genvar i = 0; i < 2; i++) begin : gen_entry
    logic        entry_clock;
    logic [23:0] token;
    logic [3:0]  topk;
    logic [15:0] gate;

    cre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      token <= rx_hdr_data[23:0];
      topk <= rx_hdr_data[27:24];
      gate <= rx_hdr_data[47:32];
    end

    assign entry_token[i] = token;
    assign entry_topk[i] = topk;
    assign entry_gate[i] = gate;
  end

  // Classify both entries against the head and the tracker
  logic [1:0] entry_waits;
  logic [1:0] entry_blocked;
  verdict_t   entry_verdict [2];

  for (genvar i = 0; i < 2; i++) begin : gen_verdict
    logic [23:0] distance;
    logic        in_window;
    logic        waits;
    logic        beyond;
    logic        stale;
    logic [4:0]  slot;
    logic        valid;
    logic        full;

    assign distance = entry_token[i] - head;
    assign in_window = distance[23:5] == 19'd0;
    assign waits = distance[23:6] == 18'd0 && distance[5];
    assign stale = distance[23];
    assign beyond = ~stale & ~in_window & ~waits;
    assign slot = entry_token[i][4:0];
    assign valid = slot_valid[slot];
    assign full = slot_full[slot];

    assign entry_waits[i] = waits;
    assign entry_blocked[i] = reserve_valid && reserve_bank == entry_token[i][0];
    assign entry_verdict[i] = {in_window & ~valid, in_window & valid & ~full, beyond, stale, in_window & valid & full};
  end

  // Order the entries
  logic                front_present;
  logic                second_present;
  logic                front_waits;
  logic                second_waits;
  logic                front_blocked;
  logic                second_blocked;
  verdict_t            front_verdict;
  verdict_t            second_verdict;
  logic [23:0]         front_token;
  logic [3:0]          front_topk;
  logic [15:0]         front_gate;

  assign front_present = buffered != 2'd0;
  assign second_present = buffered == 2'd2;
  assign front_waits = entry_waits[read_pointer];
  assign second_waits = entry_waits[~read_pointer];
  assign front_blocked = entry_blocked[read_pointer];
  assign second_blocked = entry_blocked[~read_pointer];
  assign front_verdict = entry_verdict[read_pointer];
  assign second_verdict = entry_verdict[~read_pointer];
  assign front_token = entry_token[read_pointer];
  assign front_topk = entry_topk[read_pointer];
  assign front_gate = entry_gate[read_pointer];

  // Decide the next data ready
  // Both outcomes come from registers, so rx_data_valid only selects between them. The
  // candidates are kept as nets so that synthesis cannot move the late input back into
  // the decision.
  logic                start_allowed;
  logic                front_ok;
  logic                second_ok;
  (* keep *) logic     ready_after_transfer;
  (* keep *) logic     ready_without_transfer;
  logic                data_ready_next;
  verdict_t            pending_next;

  assign start_allowed = core_enable & running;
  assign front_ok = front_present & ~front_waits & ~front_blocked & start_allowed;
  assign second_ok = second_present & ~second_waits & ~second_blocked & start_allowed;
  assign ready_after_transfer = last_beat ? second_ok : ~front_blocked;
  assign ready_without_transfer = first_beat ? front_ok : ~front_blocked;
  assign data_ready_next = transfer ? ready_after_transfer : ready_without_transfer;
  assign pending_next = pop ? second_verdict : front_verdict;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_ready_port_q <= 1'b0;
      data_ready_group0_q <= 1'b0;
      data_ready_group1_q <= 1'b0;
      data_ready_group2_q <= 1'b0;
      data_ready_group3_q <= 1'b0;
    end else begin
      data_ready_port_q <= data_ready_next;
      data_ready_group0_q <= data_ready_next;
      data_ready_group1_q <= data_ready_next;
      data_ready_group2_q <= data_ready_next;
      data_ready_group3_q <= data_ready_next;
    end
  end

  // Decide the next header ready
  always_ff @(posedge clk) begin
    if (rst)
      hdr_ready_q <= 1'b0;
    else
      hdr_ready_q <= start_allowed & (buffered_next != 2'd2);
  end

  // Hold the verdict that goes with the ready
  // The verdict is taken with the ready that admits a first beat, so that a head
  // advance between the decision and the transfer cannot change the row's action.
  verdict_t pending;

  always_ff @(posedge clk) begin
    pending <= pending_next;
  end

  // Count beats and latch the row action
  verdict_t action;
  verdict_t beat_verdict;

  assign beat_verdict = first_beat ? pending : action;

  always_ff @(posedge clk) begin
    if (rst)
      beat_count <= 3'd0;
    else if (transfer)
      beat_count <= beat_count + 3'd1;
  end

  logic action_clock;

  cre_clock_gate u_action_gate (
    .clk         (clk),
    .enable      (transfer & first_beat),
    .test_enable (scan_en),
    .gated_clk   (action_clock)
  );

  always_ff @(posedge action_clock) begin
    action <= pending;
  end

  // Delay the default top-k by one cycle
  // The decision that admits a first beat reads core_enable two edges before the transfer, so
  // the row must take the default top-k of that same cycle. Otherwise a row admitted just before
  // a configuration word with ENABLE 0 arrives would start with that word's default top-k.
  logic [3:0] decision_default_topk;

  always_ff @(posedge clk) begin
    decision_default_topk <= core_default_topk;
  end

  // Start the row in the tracker
  (* keep *) logic start_ready;

  assign start_ready = first_beat & (pending.first | pending.add);
  assign row_start = transfer & start_ready;
  assign row_first = pending.first;
  assign row_slot = front_token[4:0];
  assign row_topk = front_topk == 4'd0 ? decision_default_topk : front_topk;

  // Input register
  logic [3:0] group_enable;

  assign group_enable[0] = rx_data_valid & data_ready_group0_q;
  assign group_enable[1] = rx_data_valid & data_ready_group1_q;
  assign group_enable[2] = rx_data_valid & data_ready_group2_q;
  assign group_enable[3] = rx_data_valid & data_ready_group3_q;

  for (genvar g = 0; g < 4; g++) begin : gen_group
    logic group_clock;

    cre_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clock)
    );

    always_ff @(posedge group_clock) begin
      beat_data[32*g+31:32*g] <= rx_data[32*g+31:32*g];
    end
  end

  // Beat attributes
  logic attribute_clock;

  cre_clock_gate u_attribute_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (attribute_clock)
  );

  always_ff @(posedge attribute_clock) begin
    beat_first <= beat_verdict.first;
    beat_bank <= front_token[0];
    beat_address <= {front_token[4:1], beat_count};
    beat_last <= last_beat;
    beat_gate <= front_gate;
  end

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= transfer & (beat_verdict.first | beat_verdict.add);
  end

  // Register the events
  logic row_begins;

  assign row_begins = transfer & first_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_event <= 1'b0;
      window_drop_event <= 1'b0;
      beyond_event <= 1'b0;
      stale_event <= 1'b0;
      slot_full_event <= 1'b0;
    end else begin
      stall_event <= rx_data_valid & ~data_ready_port_q;
      window_drop_event <= row_begins & (pending.beyond | pending.stale);
      beyond_event <= row_begins & pending.beyond;
      stale_event <= row_begins & pending.stale;
      slot_full_event <= row_begins & pending.full;
    end
  end

endmodule
