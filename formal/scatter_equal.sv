module scatter_equal #(
  parameter int COLS   = 6,              // the engine's
  parameter int COLUMN = scatter_column::COLUMN
) (
  input logic                    root_clk,
  input logic                    rst,
  input logic                    unit_enable,
  input logic                    scan_en,
  input logic [3:0]              result_valid,
  input logic [3:0][8:0]         result_voxel,
  input logic [3:0][COLS*32-1:0] result_values,
  input logic [1:0][COLS*32-1:0] acc_rdata
);

  logic                    clk;
  logic                    clock_enable;
  logic                    reset_seen = 1'b0;

  logic [1:0]              old_ce;
  logic [1:0]              old_we;
  logic [1:0][7:0]         old_addr;
  logic [1:0][COLS*32-1:0] old_wdata;
  logic                    old_busy;
  logic [1:0]              new_ce;
  logic [1:0]              new_we;
  logic [1:0][7:0]         new_addr;
  logic [1:0][COLS*32-1:0] new_wdata;
  logic                    new_busy;

  // UNIT GATE
  // Open through a reset, as the engine's scatter gate is
  assign clock_enable = rst | unit_enable;

  scu_clock_gate u_gate (
    .clk         (root_clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  // UNITS
  // A unit whose bank gates hang below its unit gate has no root_clk or
  // clock_enable port, and .* then leaves those two signals unread.
  scu_scatter_2_1 #(
    .COLS (COLS)
  ) u_old (
    .*,
    .acc_ce    (old_ce),
    .acc_we    (old_we),
    .acc_addr  (old_addr),
    .acc_wdata (old_wdata),
    .busy      (old_busy)
  );

  scu_scatter #(
    .COLS (COLS)
  ) u_new (
    .*,
    .acc_ce    (new_ce),
    .acc_we    (new_we),
    .acc_addr  (new_addr),
    .acc_wdata (new_wdata),
    .busy      (new_busy)
  );

  // RULES
  // Only the spacing rule reaches the scatter ports. The gate rule takes the
  // place of the slice and compute terms.
  core_mode u_mode (
    .clk     (root_clk),
    .rst,
    .scan_en
  );

  result_rounds #(
    .ASSUME (1'b1)
  ) u_rounds (
    .clk            (root_clk),
    .rst,
    .result_valid,
    .slice_busy     (4'hf),
    .compute_active (1'b1)
  );

  scatter_gate #(
    .ASSUME (1'b1)
  ) u_gate_rule (
    .clk          (root_clk),
    .rst,
    .result_valid,
    .busy         (new_busy),
    .clock_enable
  );

  // OUTPUTS
  always @(posedge root_clk)
    if (rst)
      reset_seen <= 1'b1;

  always @(posedge root_clk)
    if (reset_seen) begin
      acc_ce_equal   : assert (new_ce == old_ce);
      acc_we_equal   : assert (new_we == old_we);
      acc_addr_equal : assert (new_addr == old_addr);
      busy_equal     : assert (new_busy == old_busy);
    end

  // The sum registers have no reset and the engine reads them only with the
  // write enable, so the write data are judged on write edges. One column at
  // a time keeps the other five out of the proof.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always @(posedge root_clk)
      if (reset_seen && old_we[bank])
        acc_wdata_equal : assert (new_wdata[bank][32*COLUMN +: 32] == old_wdata[bank][32*COLUMN +: 32]);
  end

  // STEPS
  // Asserted beside the outputs because PDR then finds the proof in about
  // half the time. Each holds for the compared column only.
  for (genvar slice = 0; slice < 4; slice++) begin : g_queue_step
    always @(posedge root_clk)
      if (reset_seen) begin
        full_step : assert (u_new.queue_full[slice] == (u_old.queue_count[slice] != 2'd0)
                            && u_old.queue_count[slice] != 2'd2);
        if (u_new.queue_full[slice])
          entry_step : assert (u_new.queue_voxel[slice] == u_old.queue_voxel[slice][0]
                               && u_new.queue_values[slice][32*COLUMN +: 32] == u_old.queue_values[slice][0][32*COLUMN +: 32]);
      end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_step
    always @(posedge root_clk)
      if (reset_seen) begin
        valid_step : assert (u_new.write_slot == u_old.write_slot
                             && u_new.issue_valid[bank] == u_old.issue_valid[bank]
                             && u_new.add_valid[bank] == u_old.add_valid[bank]
                             && u_new.forward[bank] == u_old.forward[bank]);
        if (u_old.issue_valid[bank])
          issue_step : assert (u_new.issue_row[bank] == u_old.issue_row[bank]
                               && u_new.issue_values[bank][32*COLUMN +: 32] == u_old.issue_values[bank][32*COLUMN +: 32]);
        if (u_old.add_valid[bank])
          add_step : assert (u_new.add_row[bank] == u_old.add_row[bank]
                             && u_new.add_values[bank][32*COLUMN +: 32] == u_old.add_values[bank][32*COLUMN +: 32]);
        if (u_old.forward[bank] || old_we[bank])
          sum_step : assert (new_wdata[bank][32*COLUMN +: 32] == old_wdata[bank][32*COLUMN +: 32]);
      end
  end

endmodule
