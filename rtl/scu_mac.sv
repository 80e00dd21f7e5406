// One MAC column with a signed 8x8 multiply and a 32-bit accumulator.
module scu_mac (
  input  logic               clk,
  input  logic               operand_valid,
  input  logic signed [7:0]  feature,
  input  logic signed [7:0]  weight,
  input  logic               product_valid,
  input  logic               product_first,    // first channel of a pair
  output logic signed [31:0] accumulator
);

  logic signed [15:0] product;
  logic signed [31:0] product_wide;

  // MULTIPLY
  always_ff @(posedge clk)
    if (operand_valid)
      product <= feature * weight;

  // ACCUMULATE
  assign product_wide = {{16{product[15]}}, product};

  always_ff @(posedge clk)
    if (product_valid) begin
      if (product_first)
        accumulator <= product_wide;
      else
        accumulator <= accumulator + product_wide;
    end

endmodule
