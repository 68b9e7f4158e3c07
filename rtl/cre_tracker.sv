// Slot tracker

module cre_tracker (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        config_valid,
  input  logic        core_enable,
  input  logic [23:0] core_start_token,

  input  logic        row_start,
  input  logic        row_first,
  input  logic [4:0]  row_slot,
  input  logic [3:0]  row_topk,
  input  logic        written_valid,
  input  logic [4:0]  written_slot,
  input  logic        slot_free,

  output logic        running,
  output logic [23:0] head,
  output logic [31:0] slot_valid,
  output logic [31:0] slot_full,
  output logic        head_complete,
  output logic        mismatch_event
);

  // Slot entries
  logic [3:0] slot_topk [32];
  logic [3:0] slot_accepted [32];
  logic [3:0] slot_written [32];

  // Apply the slot rules to the starting row
  // An added row keeps the top-k at or above the rows accepted so far, so that the slot
  // can always complete.
  logic [3:0] start_accepted;
  logic [3:0] start_topk;
  logic [3:0] accepted_next;
  logic [3:0] added_topk;
  logic [3:0] topk_next;
  logic [3:0] written_next;

  assign start_accepted = slot_accepted[row_slot];
  assign start_topk = slot_topk[row_slot];
  assign added_topk = row_topk > start_accepted + 4'd1 ? row_topk : start_accepted + 4'd1;
  assign accepted_next = row_first ? 4'd1 : start_accepted + 4'd1;
  assign topk_next = row_first ? row_topk : added_topk;
  assign written_next = slot_written[written_slot] + 4'd1;

  // Flag a top-k mismatch
  always_ff @(posedge clk) begin
    if (rst)
      mismatch_event <= 1'b0;
    else
      mismatch_event <= row_start & ~row_first & (row_topk != start_topk);
  end

  // Update each slot
  // The row start, which carries rx_data_valid, only opens the clock gates. The data
  // does not depend on it, so the late port input drives no multiplexer here.
  logic [31:0] slot_complete;

  for (genvar s = 0; s < 32; s++) begin : gen_slot
    logic       start_hit;
    logic       written_hit;
    logic       free_hit;
    logic       entry_clock;
    logic       written_clock;
    logic       valid;
    logic [3:0] topk;
    logic [3:0] accepted;
    logic [3:0] written;

    assign start_hit = row_start && row_slot == 5'(s);
    assign written_hit = written_valid && written_slot == 5'(s);
    assign free_hit = slot_free && head[4:0] == 5'(s);

    // Load valid, top-k and accepted count
    cre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (rst | start_hit | free_hit),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      valid <= ~rst & ~free_hit;
      topk <= topk_next;
      accepted <= accepted_next;
    end

    // Count written rows
    // A written row can only belong to a valid slot, whose starting row is never a first
    // contribution, so the written count takes priority without checking the start.
    cre_clock_gate u_written_gate (
      .clk         (clk),
      .enable      (start_hit | written_hit),
      .test_enable (scan_en),
      .gated_clk   (written_clock)
    );

    always_ff @(posedge written_clock) begin
      if (written_hit)
        written <= written_next;
      else if (row_first)
        written <= 4'd0;
    end

    assign slot_valid[s] = valid;
    assign slot_topk[s] = topk;
    assign slot_accepted[s] = accepted;
    assign slot_written[s] = written;
    assign slot_full[s] = valid && accepted == topk;
    assign slot_complete[s] = valid && written == topk;
  end

  assign head_complete = slot_complete[head[4:0]];

  // Load the head from the first enabled configuration word
  logic head_load;
  logic head_clock;

  assign head_load = config_valid & core_enable & ~running;

  cre_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (rst | head_load | slot_free),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (rst)
      head <= '0;
    else if (head_load)
      head <= core_start_token;
    else
      head <= head + 24'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      running <= 1'b0;
    else if (head_load)
      running <= 1'b1;
  end

endmodule
