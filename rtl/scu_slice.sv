// One offset slice of COLS MAC columns that share a feature byte and a pair.
module scu_slice #(
  parameter int COLS = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 root_clk,        // ahead of the unit's gate
  input  logic                 clock_enable,    // the unit gate's enable
  input  logic                 scan_en,

  // OPERANDS
  input  logic                 operand_valid,
  input  logic                 operand_first,
  input  logic                 operand_last,
  input  logic [7:0]           operand_feature,
  input  logic [COLS*8-1:0]    operand_weight,
  input  logic [8:0]           operand_voxel,

  // FINISHED PAIR
  output logic                 result_valid,    // one-cycle pulse
  output logic [8:0]           result_voxel,
  output logic [COLS*32-1:0]   result_values,

  output logic                 busy
);

  logic                  product_valid;
  logic                  product_first;
  logic                  product_last;
  logic [8:0]            product_voxel;
  logic                  sum_done;
  logic [8:0]            sum_voxel;
  logic [COLS-1:0][31:0] accumulator;
  logic                  result_clk;

  // COLUMNS
  for (genvar column = 0; column < COLS; column++) begin : g_column
    scu_mac u_mac (
      .clk           (clk),
      .operand_valid (operand_valid),
      .feature       (operand_feature),
      .weight        (operand_weight[8*column +: 8]),
      .product_valid (product_valid),
      .product_first (product_first),
      .accumulator   (accumulator[column])
    );
  end

  // PRODUCT STAGE
  always_ff @(posedge clk)
    if (rst)
      product_valid <= 1'b0;
    else
      product_valid <= operand_valid;

  always_ff @(posedge clk)
    if (rst)
      product_last <= 1'b0;
    else
      product_last <= operand_valid & operand_last;

  always_ff @(posedge clk)
    if (operand_valid) begin
      product_first <= operand_first;
      product_voxel <= operand_voxel;
    end

  // ACCUMULATE STAGE
  always_ff @(posedge clk)
    if (rst)
      sum_done <= 1'b0;
    else
      sum_done <= product_valid & product_last;

  always_ff @(posedge clk)
    if (product_valid)
      sum_voxel <= product_voxel;

  // RESULT REGISTER
  always_ff @(posedge clk)
    if (rst)
      result_valid <= 1'b0;
    else
      result_valid <= sum_done;

  // The result bank loads once a pair, so it has a gate of its own on the
  // root clock. The gate is open through a reset, as the unit's gate is.
  scu_clock_gate u_result_gate (
    .clk         (root_clk),
    .enable      (rst | (clock_enable & sum_done)),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_voxel  <= sum_voxel;
    result_values <= accumulator;
  end

  assign busy = product_valid | sum_done | result_valid;

endmodule
