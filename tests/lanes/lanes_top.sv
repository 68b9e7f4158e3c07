// Lane test top

module lanes_top (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        valid,
  input  logic        scale_first,
  input  logic [15:0] data,
  input  logic [15:0] gate,
  input  logic        accum_first,
  input  logic [31:0] product,
  input  logic [31:0] sum,
  input  logic [31:0] chain_sum,
  output logic        scale_valid,
  output logic        scale_first_out,
  output logic [31:0] scale_product,
  output logic        accum_valid,
  output logic [31:0] accum_sum,
  output logic        chain_valid,
  output logic [31:0] chain_result
);

  // Lanes on their own
  cre_scale_lane u_scale (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (valid),
    .in_first    (scale_first),
    .in_data     (data),
    .in_gate     (gate),
    .out_valid   (scale_valid),
    .out_first   (scale_first_out),
    .out_product (scale_product)
  );

  cre_accum_lane u_accum (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (valid),
    .in_first   (accum_first),
    .in_product (product),
    .in_sum     (sum),
    .out_sum    (accum_sum)
  );

  // Scale lane into accumulate lane
  logic        chain_product_valid;
  logic        chain_product_first;
  logic [31:0] chain_product;
  logic [31:0] read_delay;
  logic [31:0] read_sum;

  cre_scale_lane u_chain_scale (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (valid),
    .in_first    (scale_first),
    .in_data     (data),
    .in_gate     (gate),
    .out_valid   (chain_product_valid),
    .out_first   (chain_product_first),
    .out_product (chain_product)
  );

  // Delay the old sum to the product edge, as the window read register does
  always_ff @(posedge clk) begin
    read_delay <= chain_sum;
    read_sum <= read_delay;
  end

  cre_accum_lane u_chain_accum (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (chain_product_valid),
    .in_first   (chain_product_first),
    .in_product (chain_product),
    .in_sum     (read_sum),
    .out_sum    (chain_result)
  );

  // Delay the valid by the accumulate lane's three stages
  // The lane has no valid output, because the window carries its own valid with the address.
  logic [2:0] accum_valid_delay;
  logic [2:0] chain_valid_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      accum_valid_delay <= 3'b000;
      chain_valid_delay <= 3'b000;
    end else begin
      accum_valid_delay <= {accum_valid_delay[1:0], valid};
      chain_valid_delay <= {chain_valid_delay[1:0], chain_product_valid};
    end
  end

  assign accum_valid = accum_valid_delay[2];
  assign chain_valid = chain_valid_delay[2];

endmodule
