module result_rounds #(
  parameter bit ASSUME     = 1'b0,
  parameter int ROUND      = 8,          // edges from one round of results to the next
  parameter bit ALL_SLICES = 1'b0        // every round holds all four slices
) (
  input logic       clk,
  input logic       rst,
  input logic [3:0] result_valid,
  input logic [3:0] slice_busy,
  input logic       compute_active
);

  logic       reset_seen = 1'b0;
  logic [3:0] since      = 4'(ROUND);    // edges since the last round, saturating
  logic       spaced;
  logic       busy;
  logic       active;

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    if (|result_valid)
      since <= 4'd1;
    else if (since != 4'(ROUND))
      since <= since + 4'd1;
  end

  // RULES
  assign spaced = ~|result_valid | (since == 4'(ROUND));
  assign busy   = (result_valid & ~slice_busy) == 4'd0;
  assign active = ~|result_valid | compute_active;

  if (ASSUME) begin : g_assume
    always @(posedge clk)
      if (reset_seen) begin
        rounds_spaced : assume (spaced);
        rounds_busy   : assume (busy);
        rounds_active : assume (active);
      end
  end else begin : g_assert
    always @(posedge clk)
      if (reset_seen) begin
        rounds_spaced : assert (spaced);
        rounds_busy   : assert (busy);
        rounds_active : assert (active);
        if (ALL_SLICES)
          rounds_together : assert (result_valid == 4'h0 || result_valid == 4'hf);
      end
  end

endmodule
