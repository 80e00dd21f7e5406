module memory_owner #(
  parameter bit ASSUME = 1'b0
) (
  input logic       clk,
  input logic       rst,
  input logic       gather_idle,
  input logic [2:0] pair_track_valid,
  input logic       memory_select
);

  logic reset_seen = 1'b0;
  logic owned;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  assign owned = (gather_idle && pair_track_valid == 3'd0) || memory_select;

  if (ASSUME) begin : g_assume
    always @(posedge clk)
      if (reset_seen)
        engine_owns_memories : assume (owned);
  end else begin : g_assert
    always @(posedge clk)
      if (reset_seen)
        engine_owns_memories : assert (owned);
  end

endmodule
