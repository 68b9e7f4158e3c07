// FP32 accumulate lane

module cre_accum_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_product,
  input  logic [31:0] in_sum,
  output logic [31:0] out_sum
);

  // Select the old sum
  // A first contribution adds the product to a zero of its own sign, which returns every
  // product that the scale lane can produce bit for bit, a negative zero included.
  logic [31:0] old_sum;

  assign old_sum = in_first ? {in_product[31], 31'h00000000} : in_sum;

  // Operand fields
  logic        old_sign;
  logic [7:0]  old_exponent;
  logic [22:0] old_fraction;
  logic        product_sign;
  logic [7:0]  product_exponent;
  logic [22:0] product_fraction;

  assign old_sign = old_sum[31];
  assign old_exponent = old_sum[30:23];
  assign old_fraction = old_sum[22:0];
  assign product_sign = in_product[31];
  assign product_exponent = in_product[30:23];
  assign product_fraction = in_product[22:0];

  // Classify the operands
  logic old_normal;
  logic old_infinity;
  logic old_nan;
  logic product_normal;
  logic product_infinity;
  logic product_nan;
  logic sum_nan;
  logic sum_infinity;

  assign old_normal = old_exponent != 8'h00;
  assign old_infinity = old_exponent == 8'hff && old_fraction == 23'h000000;
  assign old_nan = old_exponent == 8'hff && old_fraction != 23'h000000;
  assign product_normal = product_exponent != 8'h00;
  assign product_infinity = product_exponent == 8'hff && product_fraction == 23'h000000;
  assign product_nan = product_exponent == 8'hff && product_fraction != 23'h000000;
  assign sum_nan = old_nan | product_nan | (old_infinity & product_infinity & (old_sign ^ product_sign));
  assign sum_infinity = old_infinity | product_infinity;

  // Compare the magnitudes
  // The raw compare may order two flushed operands either way, which is harmless because both
  // significands are then zero.
  logic        product_larger;

  assign product_larger = in_product[30:0] > old_sum[30:0];

  // Swap by magnitude
  logic [23:0] old_significand;
  logic [23:0] product_significand;
  logic [23:0] big_significand;
  logic [23:0] small_significand;
  logic [7:0]  big_exponent;
  logic        big_sign;

  assign old_significand = old_normal ? {1'b1, old_fraction} : 24'h000000;
  assign product_significand = product_normal ? {1'b1, product_fraction} : 24'h000000;
  assign big_significand = product_larger ? product_significand : old_significand;
  assign small_significand = product_larger ? old_significand : product_significand;
  assign big_exponent = product_larger ? product_exponent : old_exponent;
  assign big_sign = product_larger ? product_sign : old_sign;

  // Find the alignment shift
  logic [7:0] old_lead;
  logic [7:0] product_lead;
  logic [7:0] distance;
  logic [4:0] shift;

  assign old_lead = old_exponent - product_exponent;
  assign product_lead = product_exponent - old_exponent;
  assign distance = product_larger ? product_lead : old_lead;
  assign shift = distance[7:5] != 3'b000 ? 5'd31 : distance[4:0];

  // Align the smaller significand
  // Guard and round bits are kept, and every bit shifted past them is folded into the sticky bit.
  logic [26:0] small_extended;
  logic [26:0] small_shifted;
  logic [26:0] lost_mask;
  logic        sticky;

  assign small_extended = {small_significand, 3'b000};
  assign small_shifted = small_extended >> shift;
  assign lost_mask = ~(27'h7ffffff << shift);
  assign sticky = (small_extended & lost_mask) != 27'h0000000;

  // Stage 1 registers
  logic        stage1_clock;
  logic        stage1_valid;
  logic        stage1_sign;
  logic        stage1_subtract;
  logic        stage1_nan;
  logic        stage1_infinity;
  logic [7:0]  stage1_exponent;
  logic [23:0] stage1_big;
  logic [26:0] stage1_small;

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
    stage1_sign <= big_sign;
    stage1_subtract <= old_sign ^ product_sign;
    stage1_nan <= sum_nan;
    stage1_infinity <= sum_infinity;
    stage1_exponent <= big_exponent;
    stage1_big <= big_significand;
    stage1_small <= {small_shifted[26:1], small_shifted[0] | sticky};
  end

  // Add the significands
  // The larger magnitude is always the minuend, so the difference never goes negative.
  logic [27:0] big_operand;
  logic [27:0] small_operand;
  logic [27:0] significand_sum;

  assign big_operand = {1'b0, stage1_big, 3'b000};
  assign small_operand = {1'b0, stage1_small} ^ {28{stage1_subtract}};
  assign significand_sum = big_operand + small_operand + {27'd0, stage1_subtract};

  // Count the leading zeros
  logic [31:0]     count_input;
  logic [15:0]     pair_valid;
  logic [15:0]     pair_count;
  logic [7:0]      quad_valid;
  logic [7:0][1:0] quad_count;
  logic [3:0]      octet_valid;
  logic [3:0][2:0] octet_count;
  logic [1:0]      half_valid;
  logic [1:0][3:0] half_count;
  logic            sum_nonzero;
  logic [4:0]      leading_zeros;

  assign count_input = {significand_sum, 4'h0};

  for (genvar i = 0; i < 16; i++) begin : g_pair
    assign pair_valid[i] = count_input[2*i+1] | count_input[2*i];
    assign pair_count[i] = !count_input[2*i+1];
  end

  for (genvar i = 0; i < 8; i++) begin : g_quad
    assign quad_valid[i] = pair_valid[2*i+1] | pair_valid[2*i];
    assign quad_count[i] = pair_valid[2*i+1] ? {1'b0, pair_count[2*i+1]} : {1'b1, pair_count[2*i]};
  end

  for (genvar i = 0; i < 4; i++) begin : g_octet
    assign octet_valid[i] = quad_valid[2*i+1] | quad_valid[2*i];
    assign octet_count[i] = quad_valid[2*i+1] ? {1'b0, quad_count[2*i+1]} : {1'b1, quad_count[2*i]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_half
    assign half_valid[i] = octet_valid[2*i+1] | octet_valid[2*i];
    assign half_count[i] = octet_valid[2*i+1] ? {1'b0, octet_count[2*i+1]} : {1'b1, octet_count[2*i]};
  end

  assign sum_nonzero = half_valid[1] | half_valid[0];
  assign leading_zeros = half_valid[1] ? {1'b0, half_count[1]} : {1'b1, half_count[0]};

  // Stage 2 registers
  logic        stage2_clock;
  logic        stage2_valid;
  logic        stage2_sign;
  logic        stage2_subtract;
  logic        stage2_nan;
  logic        stage2_infinity;
  logic        stage2_zero;
  logic [8:0]  stage2_exponent;
  logic [4:0]  stage2_count;
  logic [26:0] stage2_significand;

  cre_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge clk) begin
    if (rst)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  // Store the larger exponent plus one, which is the exponent of a sum that carries out
  always_ff @(posedge stage2_clock) begin
    stage2_sign <= stage1_sign;
    stage2_subtract <= stage1_subtract;
    stage2_nan <= stage1_nan;
    stage2_infinity <= stage1_infinity;
    stage2_zero <= !sum_nonzero;
    stage2_exponent <= {1'b0, stage1_exponent} + 9'd1;
    stage2_count <= leading_zeros;
    stage2_significand <= significand_sum[26:0];
  end

  // Normalize
  logic [26:0] normalized;
  logic [9:0]  exponent;

  assign normalized = stage2_significand << stage2_count;
  assign exponent = {1'b0, stage2_exponent} - {5'd0, stage2_count};

  // Round to nearest even
  // The increment carries from the fraction into the exponent field, so a carry out of the
  // largest finite value already encodes infinity.
  logic        round_up;
  logic [30:0] unrounded;
  logic [30:0] rounded;
  logic        overflow;
  logic        underflow;

  assign round_up = normalized[3] & (normalized[4] | normalized[2:0] != 3'b000);
  assign unrounded = {exponent[7:0], normalized[26:4]};
  assign rounded = unrounded + {30'd0, round_up};
  assign overflow = exponent == 10'd255;
  assign underflow = exponent[9] || exponent == 10'd0;

  // Select the sum
  logic [31:0] sum_next;

  always_comb begin
    if (stage2_nan)
      sum_next = 32'h7fc00000;
    else if (stage2_infinity)
      sum_next = {stage2_sign, 8'hff, 23'h000000};
    else if (stage2_zero)
      sum_next = {stage2_sign & !stage2_subtract, 31'h00000000};
    else if (underflow)
      sum_next = {stage2_sign, 31'h00000000};
    else if (overflow)
      sum_next = {stage2_sign, 8'hff, 23'h000000};
    else
      sum_next = {stage2_sign, rounded};
  end

  // Sum registers
  // The registers drive the ports directly, so that the netlist keeps a single name for them.
  logic sum_clock;

  cre_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    out_sum <= sum_next;
  end

endmodule
