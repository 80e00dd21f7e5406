// Requantizer lane that scales, rounds and saturates one accumulator a cycle.
module scu_requant_lane (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  input  logic               in_last,          // last column of the row
  input  logic [2:0]         in_column,
  input  logic [31:0]        in_value,
  input  logic [15:0]        in_scale,

  input  logic [5:0]         shift,
  input  logic [47:0]        bias_positive,    // 2^(shift-1), 0 at shift 0
  input  logic [47:0]        bias_negative,    // 2^(shift-1) - 1, 0 at shift 0

  output logic               out_valid,
  output logic               out_last,
  output logic [2:0]         out_column,
  output logic [7:0]         out_value
);

  logic [4:0]               valid;
  logic [4:0]               last;
  logic [4:0][2:0]          column;
  logic [31:0]              value;
  logic [15:0]              scale;
  logic [3:0][1:0][15:0]    partial;           // byte i of the value times byte j of the scale
  logic [47:0]              sum_low;
  logic [47:0]              sum_high;
  logic [47:0]              product;
  logic [48:0]              rounded;
  logic signed [48:0]       shifted;
  logic                     shift_out;
  logic [7:0]               saturated;

  // CONTROL PIPELINE
  always_ff @(posedge clk)
    if (rst) begin
      valid <= '0;
      last  <= '0;
    end
    else begin
      valid <= {valid[3:0], in_valid};
      last  <= {last[3:0], in_valid & in_last};
    end

  always_ff @(posedge clk)
    column <= {column[3:0], in_column};

  // OPERANDS
  always_ff @(posedge clk)
    if (in_valid) begin
      value <= in_value;
      scale <= in_scale;
    end

  // PARTIAL PRODUCTS
  for (genvar j = 0; j < 2; j++) begin : g_scale_byte
    for (genvar i = 0; i < 3; i++) begin : g_value_byte
      always_ff @(posedge clk)
        if (valid[0])
          partial[i][j] <= value[8*i +: 8] * scale[8*j +: 8];
    end

    // The top byte of the value carries its sign.
    always_ff @(posedge clk)
      if (valid[0])
        partial[3][j] <= 16'($signed(value[31:24]) * $signed({1'b0, scale[8*j +: 8]}));
  end

  // ROW SUMS
  always_ff @(posedge clk)
    if (valid[1]) begin
      sum_low  <= {16'd0, partial[2][0], partial[0][0]}
                + {{8{partial[3][0][15]}}, partial[3][0], partial[1][0], 8'd0};
      sum_high <= {8'd0, partial[2][1], partial[0][1], 8'd0}
                + {partial[3][1], partial[1][1], 16'd0};
    end

  // PRODUCT
  always_ff @(posedge clk)
    if (valid[2])
      product <= sum_low + sum_high;

  // ROUND
  // Adding 2^(shift-1), less one for a negative product, then shifting right
  // rounds half away from zero.
  always_ff @(posedge clk)
    if (valid[3]) begin
      if (product[47])
        rounded <= {product[47], product} + {1'b0, bias_negative};
      else
        rounded <= {product[47], product} + {1'b0, bias_positive};
    end

  // SHIFT AND SATURATE
  // The product is below 2^47 in magnitude, so a shift of 48 or more gives 0.
  assign shift_out = shift[5] & shift[4];
  assign shifted   = $signed(rounded) >>> shift;

  always_comb begin
    if (shift_out)
      saturated = 8'd0;
    else if (shifted > 49'sd127)
      saturated = 8'h7f;
    else if (shifted < -49'sd128)
      saturated = 8'h80;
    else
      saturated = shifted[7:0];
  end

  always_ff @(posedge clk)
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= valid[4];

  always_ff @(posedge clk)
    if (rst)
      out_last <= 1'b0;
    else
      out_last <= last[4];

  always_ff @(posedge clk)
    if (valid[4]) begin
      out_column <= column[4];
      out_value  <= saturated;
    end

endmodule
