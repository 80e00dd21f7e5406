// Accumulator bank of the derivative scu_acc192: the 192-bit word of six
// columns in a 256x128 SRAM (columns 0 to 3) and a 256x64 SRAM (columns 4
// and 5), with the read data registered beside the macros.
//
// The module keeps the name, ports and read timing of the 256x256 wrapper
// that the engine instantiates as u_acc0 and u_acc1, so that the engine is
// unchanged: data two edges after the address, loaded only on the edge
// after a read. The engine writes bits 255:192 with zeros and never reads
// them, so they are not stored, and they read as zeros.
module scu_sram_256x256 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [127:0] low_rdata;
  logic [63:0]  high_rdata;
  logic [191:0] stored;
  logic         read_issued;

  // Both macros take one address, chip enable and write enable on every edge.
  fakeram_256x128 u_macro_low (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[127:0]),
    .rd_out  (low_rdata)
  );

  fakeram_256x64 u_macro_high (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[191:128]),
    .rd_out  (high_rdata)
  );

  // READ REGISTER
  // Loaded only in the cycle after a read, so it holds the last word read.
  always_ff @(posedge clk)
    read_issued <= ce & ~we;

  always_ff @(posedge clk)
    if (read_issued)
      stored <= {high_rdata, low_rdata};

  assign rdata = {64'd0, stored};

endmodule
