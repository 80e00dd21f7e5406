`timescale 1ns / 1ps

// Counts the open edges of each clock gate in a window.
module gate_rate (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  real    from_ns;
  real    to_ns;
  longint edges;
  longint open_edges;

  initial begin
    edges      = 0;
    open_edges = 0;
    if (!$value$plusargs("gate_rate_from_ns=%f", from_ns))
      from_ns = 0.0;
    if (!$value$plusargs("gate_rate_to_ns=%f", to_ns))
      to_ns = 1.0e12;
  end

  // An unknown enable counts as open
  always @(posedge clk)
    if ($realtime >= from_ns && $realtime < to_ns) begin
      edges++;
      if (enable !== 1'b0 || test_enable !== 1'b0)
        open_edges++;
    end

  final
    $display("GATE RATE %m %0d %0d", open_edges, edges);

endmodule

bind scu_clock_gate gate_rate u_gate_rate (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
