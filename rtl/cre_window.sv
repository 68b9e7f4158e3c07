// Reorder window

module cre_window (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_bank,
  input  logic [6:0]   beat_address,
  input  logic         beat_last,

  input  logic         read_valid,
  input  logic         read_bank,
  input  logic [6:0]   read_address,

  input  logic [255:0] sum_data,

  output logic [255:0] accum_read_data,
  output logic         retire_read_valid,
  output logic [255:0] retire_read_data,
  output logic         written_valid,
  output logic [4:0]   written_slot
);

  // Arbitrate the read ports
  // A retire read takes its bank's address mux. It is reserved three edges ahead, and
  // the receive port holds off any beat that would read the same bank then.
  logic [1:0]   accumulate_read;
  logic [1:0]   retire_read;
  logic [1:0]   read_enable;
  logic [6:0]   bank_read_address [2];
  logic [255:0] bank_read_data [2];

  for (genvar b = 0; b < 2; b++) begin : gen_port
    assign accumulate_read[b] = beat_valid && !beat_first && beat_bank == 1'(b);
    assign retire_read[b] = read_valid && read_bank == 1'(b);
    assign read_enable[b] = accumulate_read[b] | retire_read[b];
    assign bank_read_address[b] = retire_read[b] ? read_address : beat_address;
  end

  // Check that reads never meet
  always @(posedge clk) begin
    if (!rst)
      assert (!(accumulate_read[0] & retire_read[0]) && !(accumulate_read[1] & retire_read[1]));
  end

  // Carry the beat to the write stage
  logic       pipe_valid [5];
  logic       pipe_bank [5];
  logic [6:0] pipe_address [5];
  logic       pipe_last [5];

  always_ff @(posedge clk) begin
    if (rst)
      pipe_valid[0] <= 1'b0;
    else
      pipe_valid[0] <= beat_valid;
    pipe_bank[0] <= beat_bank;
    pipe_address[0] <= beat_address;
    pipe_last[0] <= beat_last;
  end

  for (genvar k = 1; k < 5; k++) begin : gen_pipe
    always_ff @(posedge clk) begin
      if (rst)
        pipe_valid[k] <= 1'b0;
      else
        pipe_valid[k] <= pipe_valid[k-1];
      pipe_bank[k] <= pipe_bank[k-1];
      pipe_address[k] <= pipe_address[k-1];
      pipe_last[k] <= pipe_last[k-1];
    end
  end

  // Count the row written on its last beat
  assign written_valid = pipe_valid[4] & pipe_last[4];
  assign written_slot = {pipe_address[4][6:3], pipe_bank[4]};

  // Write registers
  logic [255:0] bank0_write_data;
  logic [255:0] bank1_write_data;
  logic [1:0]   write_hit;
  logic [1:0]   write_enable;
  logic [6:0]   bank0_write_address;
  logic [6:0]   bank1_write_address;
  logic         bank0_write_clock;
  logic         bank1_write_clock;

  assign write_hit[0] = pipe_valid[4] & ~pipe_bank[4];
  assign write_hit[1] = pipe_valid[4] & pipe_bank[4];

  always_ff @(posedge clk) begin
    if (rst)
      write_enable <= 2'b00;
    else
      write_enable <= write_hit;
  end

  cre_clock_gate u_bank0_write_gate (
    .clk         (clk),
    .enable      (write_hit[0]),
    .test_enable (scan_en),
    .gated_clk   (bank0_write_clock)
  );

  always_ff @(posedge bank0_write_clock) begin
    bank0_write_data <= sum_data;
    bank0_write_address <= pipe_address[4];
  end

  cre_clock_gate u_bank1_write_gate (
    .clk         (clk),
    .enable      (write_hit[1]),
    .test_enable (scan_en),
    .gated_clk   (bank1_write_clock)
  );

  always_ff @(posedge bank1_write_clock) begin
    bank1_write_data <= sum_data;
    bank1_write_address <= pipe_address[4];
  end

  // Memories
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic [255:0] write_data;
    logic [6:0]   write_address;

    assign write_data = b == 0 ? bank0_write_data : bank1_write_data;
    assign write_address = b == 0 ? bank0_write_address : bank1_write_address;

    for (genvar m = 0; m < 4; m++) begin : gen_macro
      cre_sram_128x64 u_sram (
        .clk           (clk),
        .read_enable   (read_enable[b]),
        .read_address  (bank_read_address[b]),
        .read_data     (bank_read_data[b][64*m+63:64*m]),
        .write_enable  (write_enable[b]),
        .write_address (write_address),
        .write_data    (write_data[64*m+63:64*m])
      );
    end
  end

  // Note which bank each read used
  logic accumulate_pending;
  logic accumulate_bank;
  logic retire_pending;
  logic retire_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate_pending <= 1'b0;
      retire_pending <= 1'b0;
    end else begin
      accumulate_pending <= |accumulate_read;
      retire_pending <= read_valid;
    end
    accumulate_bank <= beat_bank;
    retire_bank <= read_bank;
  end

  // Accumulate read register
  logic accumulate_clock;

  cre_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_pending),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clock)
  );

  always_ff @(posedge accumulate_clock) begin
    accum_read_data <= accumulate_bank ? bank_read_data[1] : bank_read_data[0];
  end

  // Retire read register
  logic retire_clock;

  cre_clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (retire_pending),
    .test_enable (scan_en),
    .gated_clk   (retire_clock)
  );

  always_ff @(posedge retire_clock) begin
    retire_read_data <= retire_bank ? bank_read_data[1] : bank_read_data[0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      retire_read_valid <= 1'b0;
    else
      retire_read_valid <= retire_pending;
  end

endmodule
