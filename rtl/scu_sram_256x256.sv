// Single-port 256x256 SRAM with its read data registered beside the macro.
module scu_sram_256x256 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] macro_rdata;
  logic        read_issued;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // READ REGISTER
  // Loaded only in the cycle after a read, so it holds the last word read.
  always_ff @(posedge clk)
    read_issued <= ce & ~we;

  always_ff @(posedge clk)
    if (read_issued)
      rdata <= macro_rdata;

endmodule
