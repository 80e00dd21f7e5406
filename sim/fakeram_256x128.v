// Simulation model of the 256x128 SRAM macro with the pins of its LEF.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];

  // ACTIVITY
  integer activity_index;

  initial
    activity_index = scu_memory_activity::attach($sformatf("%m"));

  always @(posedge clk)
    scu_memory_activity::clock_edge(activity_index, ce_in, we_in);

  // A write replaces the word, and a read in the same cycle returns the old word
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
