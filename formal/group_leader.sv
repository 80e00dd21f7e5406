module group_leader (
  input logic             clk,
  input logic             rst,
  input logic             load_group,
  input logic [3:0][10:0] fetch_count
);

  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  // Slot 0 holds the group's leader, whose list is the longest.
  always @(posedge clk)
    if (reset_seen && load_group)
      leader_longest : assume (fetch_count[1] <= fetch_count[0] && fetch_count[2] <= fetch_count[0]
                               && fetch_count[3] <= fetch_count[0]);

endmodule
