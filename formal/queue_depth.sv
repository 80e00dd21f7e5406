module queue_depth (
  input logic            clk,
  input logic            rst,
  input logic [3:0][1:0] queue_count,
  input logic [3:0][1:0] queue_load
);

  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  // A reset opens the entry gates, so the load term is judged outside one.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    always @(posedge clk)
      if (reset_seen) begin
        count_below_two : assert (queue_count[slice] < 2'd2);
        if (!rst)
          entry_one_idle : assert (!queue_load[slice][1]);
      end
  end

endmodule
