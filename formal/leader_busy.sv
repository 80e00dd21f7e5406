module leader_busy (
  input logic       clk,
  input logic       rst,
  input logic [3:0] slice_busy
);

  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  always @(posedge clk)
    if (reset_seen)
      busy_with_leader : assert (!slice_busy[3] || slice_busy[0]);

endmodule
