module pair_read (
  input logic       clk,
  input logic       rst,
  input logic [2:0] track_valid,
  input logic [2:0] track_bank,
  input logic       memory_clock_enable,
  input logic       read_issued
);

  logic reset_seen = 1'b0;
  logic loaded;                          // the read register loaded on the last edge

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    loaded <= memory_clock_enable & read_issued;
  end

  always @(posedge clk)
    if (reset_seen)
      used_when_loaded : assert (!(track_valid[2] && track_bank[2]) || loaded);

endmodule
