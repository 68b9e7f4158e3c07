// Reset synchronizer

module cre_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  output logic reset
);

  logic stage1;
  logic stage2;

  // Synchronize both edges because no scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= ~reset_n_pin;
    stage2 <= stage1;
  end

  assign reset = stage2;

endmodule
