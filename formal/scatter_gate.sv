module scatter_gate #(
  parameter bit ASSUME = 1'b0
) (
  input logic       clk,
  input logic       rst,
  input logic [3:0] result_valid,
  input logic       busy,
  input logic       clock_enable
);

  logic reset_seen = 1'b0;
  logic open;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  // The unit's gate passes every edge that brings a result or finds it busy.
  assign open = clock_enable | ~(|result_valid | busy);

  if (ASSUME) begin : g_assume
    always @(posedge clk)
      if (reset_seen)
        gate_open : assume (open);
  end else begin : g_assert
    always @(posedge clk)
      if (reset_seen)
        gate_open : assert (open);
  end

endmodule
