// Retire sequencer and output FIFO

module cre_retire (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [4:0]   head_slot,
  input  logic         head_complete,

  output logic         reserve_valid,
  output logic         reserve_bank,
  output logic         read_valid,
  output logic         read_bank,
  output logic [6:0]   read_address,
  output logic         slot_free,

  input  logic         retire_read_valid,
  input  logic [255:0] retire_read_data,

  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [127:0] tx_data_q
);

  // Output FIFO of 15 entries and the output register, 16 beats in all
  localparam int FIFO_ENTRIES = 15;
  localparam int TOKEN_BEATS = 8;
  localparam int CAPACITY = FIFO_ENTRIES + 1;

  // Output handshake
  logic tx_valid_q;
  logic take;

  assign tx_valid = tx_valid_q & ~rst;
  assign take = tx_valid & tx_ready;

  // Count beats committed to the FIFO, in flight or stored
  logic       sequencing;
  logic [2:0] next_word;
  logic       middle_valid;
  logic       busy;
  logic       start;
  logic [4:0] credits;

  assign busy = sequencing | reserve_valid | middle_valid | read_valid;
  assign start = ~busy & head_complete & (credits <= 5'(CAPACITY - TOKEN_BEATS));

  always_ff @(posedge clk) begin
    if (rst)
      credits <= 5'd0;
    else if (start)
      credits <= credits + 5'(TOKEN_BEATS) - {4'd0, take};
    else
      credits <= credits - {4'd0, take};
  end

  // Reserve eight reads of the head slot
  // The reservation leads the read by three edges, so that the receive port can hold
  // off a beat that would read the same bank. The head does not move until the last
  // read, so the reads take their slot straight from it.
  logic [2:0] reserve_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      sequencing <= 1'b0;
      reserve_valid <= 1'b0;
    end else if (start) begin
      sequencing <= 1'b1;
      reserve_valid <= 1'b1;
    end else begin
      sequencing <= sequencing & (next_word != 3'd7);
      reserve_valid <= sequencing;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      next_word <= 3'd1;
      reserve_word <= 3'd0;
    end else begin
      next_word <= next_word + 3'd1;
      reserve_word <= next_word;
    end
  end

  assign reserve_bank = head_slot[0];

  // Carry the reservation to the retire address register
  logic [2:0] middle_word;
  logic [2:0] read_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      middle_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      middle_valid <= reserve_valid;
      read_valid <= middle_valid;
    end
    middle_word <= reserve_word;
    read_word <= middle_word;
  end

  assign read_bank = head_slot[0];
  assign read_address = {head_slot[4:1], read_word};

  // Free the slot on the last read
  assign slot_free = read_valid & (read_word == 3'd7);

  // Round the sums to BF16
  logic [127:0] rounded;

  for (genvar l = 0; l < 8; l++) begin : gen_round
    logic [31:0] value;
    logic        nan;
    logic [31:0] biased;

    assign value = retire_read_data[32*l+31:32*l];
    assign nan = value[30:23] == 8'hff && value[22:0] != 23'd0;
    assign biased = value + 32'h00007fff + {31'd0, value[16]};
    assign rounded[16*l+15:16*l] = nan ? 16'h7fc0 : biased[31:16];
  end

  // FIFO pointers
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] stored;
  logic       empty;
  logic       out_free;
  logic       fifo_write;
  logic       fifo_read;
  logic       out_load;

  assign empty = stored == 4'd0;
  assign out_free = ~tx_valid_q | take;
  assign fifo_read = out_free & ~empty;
  assign fifo_write = retire_read_valid & ~(out_free & empty);
  assign out_load = out_free & (~empty | retire_read_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      stored <= 4'd0;
    end else begin
      if (fifo_write)
        write_pointer <= write_pointer == 4'(FIFO_ENTRIES - 1) ? 4'd0 : write_pointer + 4'd1;
      if (fifo_read)
        read_pointer <= read_pointer == 4'(FIFO_ENTRIES - 1) ? 4'd0 : read_pointer + 4'd1;
      stored <= stored + {3'd0, fifo_write} - {3'd0, fifo_read};
    end
  end

  // FIFO entries
  logic [127:0] entry_data [FIFO_ENTRIES];

  for (genvar e = 0; e < FIFO_ENTRIES; e++) begin : gen_entry
    logic         entry_clock;
    logic [127:0] data;

    cre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fifo_write && write_pointer == 4'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= rounded;
    end

    assign entry_data[e] = data;
  end

  // Output register
  // A beat goes straight to the output register when the FIFO is empty. The register
  // is the port itself, so that it keeps its name through synthesis.
  logic output_clock;

  cre_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    tx_data_q <= empty ? rounded : entry_data[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (rst)
      tx_valid_q <= 1'b0;
    else if (out_free)
      tx_valid_q <= ~empty | retire_read_valid;
  end

endmodule
