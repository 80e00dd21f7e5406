module start_idle (
  input logic clk,
  input logic rst,
  input logic compute_start,
  input logic gather_idle
);

  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  always @(posedge clk)
    if (reset_seen)
      start_while_idle : assert (!compute_start || gather_idle);

endmodule
