// BF16 scale lane

module cre_scale_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_data,
  input  logic [15:0] in_gate,
  output logic        out_valid,
  output logic        out_first,
  output logic [31:0] out_product
);

  // Operand fields
  logic       data_sign;
  logic [7:0] data_exponent;
  logic [6:0] data_fraction;
  logic       gate_sign;
  logic [7:0] gate_exponent;
  logic [6:0] gate_fraction;

  assign data_sign = in_data[15];
  assign data_exponent = in_data[14:7];
  assign data_fraction = in_data[6:0];
  assign gate_sign = in_gate[15];
  assign gate_exponent = in_gate[14:7];
  assign gate_fraction = in_gate[6:0];

  // Classify the operands
  logic data_zero;
  logic data_infinity;
  logic data_nan;
  logic gate_zero;
  logic gate_infinity;
  logic gate_nan;

  assign data_zero = data_exponent == 8'h00;
  assign data_infinity = data_exponent == 8'hff && data_fraction == 7'h00;
  assign data_nan = data_exponent == 8'hff && data_fraction != 7'h00;
  assign gate_zero = gate_exponent == 8'h00;
  assign gate_infinity = gate_exponent == 8'hff && gate_fraction == 7'h00;
  assign gate_nan = gate_exponent == 8'hff && gate_fraction != 7'h00;

  // Decide the special results
  logic product_nan;
  logic product_infinity;
  logic product_zero;

  assign product_nan = data_nan | gate_nan | (data_infinity & gate_zero) | (data_zero & gate_infinity);
  assign product_infinity = data_infinity | gate_infinity;
  assign product_zero = data_zero | gate_zero;

  // Multiply the significands
  logic [15:0] significand_product;

  assign significand_product = {1'b1, data_fraction} * {1'b1, gate_fraction};

  // Add the exponents
  logic [9:0] exponent_sum;

  assign exponent_sum = {2'b00, data_exponent} + {2'b00, gate_exponent} - 10'd127;

  // Stage 1 registers
  logic        stage1_clock;
  logic        stage1_valid;
  logic        stage1_first;
  logic        stage1_sign;
  logic        stage1_nan;
  logic        stage1_infinity;
  logic        stage1_zero;
  logic [15:0] stage1_significand;
  logic [9:0]  stage1_exponent;

  cre_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge clk) begin
    if (rst)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= in_valid;
  end

  always_ff @(posedge stage1_clock) begin
    stage1_first <= in_first;
    stage1_sign <= data_sign ^ gate_sign;
    stage1_nan <= product_nan;
    stage1_infinity <= product_infinity;
    stage1_zero <= product_zero;
    stage1_significand <= significand_product;
    stage1_exponent <= exponent_sum;
  end

  // Normalize by at most one place
  logic        carry;
  logic [9:0]  exponent;
  logic [22:0] fraction;
  logic        overflow;
  logic        underflow;

  assign carry = stage1_significand[15];
  assign exponent = stage1_exponent + {9'd0, carry};
  assign fraction = carry ? {stage1_significand[14:0], 8'h00} : {stage1_significand[13:0], 9'h000};
  assign overflow = !exponent[9] && (exponent[8] || exponent[7:0] == 8'hff);
  assign underflow = exponent[9] || exponent == 10'd0;

  // Select the product
  logic [31:0] product_next;

  always_comb begin
    if (stage1_nan)
      product_next = 32'h7fc00000;
    else if (stage1_infinity)
      product_next = {stage1_sign, 8'hff, 23'h000000};
    else if (stage1_zero)
      product_next = {stage1_sign, 31'h00000000};
    else if (overflow)
      product_next = {stage1_sign, 8'hff, 23'h000000};
    else if (underflow)
      product_next = {stage1_sign, 31'h00000000};
    else
      product_next = {stage1_sign, exponent[7:0], fraction};
  end

  // Product registers
  // The registers drive the ports directly, so that the netlist keeps a single name for them.
  logic product_clock;

  cre_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= stage1_valid;
  end

  always_ff @(posedge product_clock) begin
    out_first <= stage1_first;
    out_product <= product_next;
  end

endmodule
