// Grouped-offset sparse convolution unit, one arrayable macro.
module scu #(
  parameter int COLS = 8
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // CHAIN, WEST AND EAST
  input  logic [63:0] cin_data,
  input  logic [7:0]  cin_tag,
  input  logic        cin_valid,
  output logic [63:0] cout_data,
  output logic [7:0]  cout_tag,
  output logic        cout_valid,

  // RESULTS, NORTH
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  // AHB-LITE, SOUTH
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic        irq_done,

  // SCAN
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

endmodule
