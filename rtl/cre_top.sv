// Combine receive engine

module cre_top #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         rx_hdr_valid,
  output logic         rx_hdr_ready,
  input  logic [47:0]  rx_hdr_data,
  input  logic         rx_data_valid,
  output logic         rx_data_ready,
  input  logic [127:0] rx_data,

  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [127:0] tx_data,

  input  logic         ahb_hsel,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [7:0]   ahb_haddr,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Tie scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule
