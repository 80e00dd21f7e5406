// Two-flop synchronizer for a level from another clock domain.
module scu_sync (
  input  logic clk,
  input  logic rst,      // synchronous, of the receiving domain
  input  logic d,
  output logic q
);

  logic first_stage;

  always_ff @(posedge clk)
    if (rst)
      first_stage <= 1'b0;
    else
      first_stage <= d;

  always_ff @(posedge clk)
    if (rst)
      q <= 1'b0;
    else
      q <= first_stage;

endmodule
