// Reset synchronizer: asserts at once and releases after two clock edges.
module scu_reset_sync (
  input  logic clk,
  input  logic rst_n,        // asynchronous, active low
  output logic rst           // active high, released synchronously
);

  logic [1:0] release_stages;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      release_stages <= 2'b00;
    else
      release_stages <= {release_stages[0], 1'b1};

  assign rst = ~release_stages[1];

endmodule
