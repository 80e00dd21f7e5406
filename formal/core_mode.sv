module core_mode (
  input logic clk,
  input logic rst,
  input logic scan_en
);

  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  // Power-up reset, held until an edge has sampled it
  always_comb assume (reset_seen | rst);

  always_comb assume (!scan_en);

endmodule
