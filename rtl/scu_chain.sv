// Chain port registers that pass every beat east two cycles after it enters.
module scu_chain (
  input  logic        clk,
  input  logic        rst,                 // core reset, synchronous
  input  logic        scan_en,

  // WEST PORT
  input  logic [63:0] cin_data,
  input  logic [7:0]  cin_tag,
  input  logic        cin_valid,

  // EAST PORT
  output logic [63:0] cout_data,
  output logic [7:0]  cout_tag,
  output logic        cout_valid,

  // BEAT TO THE LOADER
  output logic        beat_valid,
  output logic [7:0]  beat_tag,
  output logic [63:0] beat_data,
  output logic        west_valid          // raw west valid bit, for clock enables
);

  logic        west_clk;
  logic        east_clk;
  logic        west_in_reset;
  logic [63:0] west_data;
  logic [7:0]  west_tag;

  // WEST REGISTER
  // The valid bit takes no reset, so that nothing stands between cin_valid
  // and its register. A beat sampled while the core is in reset is dropped
  // through west_in_reset instead.
  always_ff @(posedge clk)
    west_valid <= cin_valid;

  always_ff @(posedge clk)
    west_in_reset <= rst;

  scu_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (cin_valid),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data <= cin_data;
    west_tag  <= cin_tag;
  end

  assign beat_valid = west_valid & ~west_in_reset;
  assign beat_tag   = west_tag;
  assign beat_data  = west_data;

  // EAST REGISTER
  always_ff @(posedge clk)
    if (rst)
      cout_valid <= 1'b0;
    else
      cout_valid <= beat_valid;

  scu_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (west_valid),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    cout_data <= west_data;
    cout_tag  <= west_tag;
  end

endmodule
