// Scatter unit that adds finished pairs into the two accumulator banks.
module scu_scatter #(
  parameter int COLS = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       root_clk,        // ahead of the unit's gate
  input  logic                       clock_enable,    // the unit gate's enable
  input  logic                       scan_en,

  // FINISHED PAIRS
  input  logic [3:0]                 result_valid,
  input  logic [3:0][8:0]            result_voxel,
  input  logic [3:0][COLS*32-1:0]    result_values,

  // ACCUMULATOR BANKS
  output logic [1:0]                 acc_ce,
  output logic [1:0]                 acc_we,
  output logic [1:0][7:0]            acc_addr,
  output logic [1:0][COLS*32-1:0]    acc_wdata,
  input  logic [1:0][COLS*32-1:0]    acc_rdata,

  output logic                       busy
);

  // Result queue, one entry for each slice
  logic [3:0]                        queue_full;
  logic [3:0][8:0]                   queue_voxel;
  logic [3:0][COLS*32-1:0]           queue_values;
  logic [3:0]                        dequeue;
  logic [3:0]                        queue_clk;

  // Read and write slots alternate, a write slot when set
  logic                              write_slot;

  logic [1:0][3:0]                   candidate;
  logic [1:0][3:0]                   grant;
  logic [1:0]                        issue_valid;
  logic [1:0][7:0]                   issue_row;
  logic [1:0][COLS*32-1:0]           issue_values;
  logic [1:0]                        add_valid;
  logic [1:0][7:0]                   add_row;
  logic [1:0][COLS*32-1:0]           add_values;
  logic [1:0]                        forward;
  logic [1:0][COLS*32-1:0]           granted_values;
  logic [1:0][7:0]                   granted_row;
  logic [1:0]                        issue_clk;
  logic [1:0]                        add_clk;
  logic [1:0]                        sum_clk;

  // RESULT QUEUE
  // The slices retire at least eight edges apart and each bank grants a slice
  // in every write slot, so a slice's next result never finds its entry
  // still full unless the head leaves on that edge.
  for (genvar slice = 0; slice < 4; slice++) begin : g_queue
    always_ff @(posedge clk)
      if (rst)
        queue_full[slice] <= 1'b0;
      else
        queue_full[slice] <= result_valid[slice] | (queue_full[slice] & ~dequeue[slice]);

    // The entry loads once a pair, on a gate of its own that is open through
    // a reset, as the unit's gate is.
    scu_clock_gate u_entry_gate (
      .clk         (root_clk),
      .enable      (rst | (clock_enable & result_valid[slice])),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[slice])
    );

    always_ff @(posedge queue_clk[slice]) begin
      queue_voxel[slice]  <= result_voxel[slice];
      queue_values[slice] <= result_values[slice];
    end

    // A result that finds the entry full while its head stays
    queue_overflow : assert property (@(posedge clk) disable iff (rst)
      !(result_valid[slice] & queue_full[slice] & ~dequeue[slice]));
  end

  // SLOTS
  always_ff @(posedge clk)
    if (rst)
      write_slot <= 1'b0;
    else
      write_slot <= ~write_slot;

  // BANK PIPELINES
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slice = 0; slice < 4; slice++) begin : g_candidate
      assign candidate[bank][slice] = queue_full[slice] & queue_voxel[slice][0] == bank;
    end

    // Lowest slice first
    assign grant[bank] = write_slot ? candidate[bank] & ~(candidate[bank] - 4'd1) : 4'd0;

    // Issue, decided in a write slot for the read slot that follows
    always_ff @(posedge clk)
      if (rst)
        issue_valid[bank] <= 1'b0;
      else if (write_slot)
        issue_valid[bank] <= |candidate[bank];

    // The grant is one-hot, so the granted entry is an AND-OR of the heads.
    always_comb begin
      granted_row[bank]    = 8'd0;
      granted_values[bank] = '0;
      for (int slice = 0; slice < 4; slice++)
        if (grant[bank][slice]) begin
          granted_row[bank]    = granted_row[bank] | queue_voxel[slice][8:1];
          granted_values[bank] = granted_values[bank] | queue_values[slice];
        end
    end

    // The issue, add and sum registers load in one slot of two at most, each
    // on a gate of its own that is open through a reset.
    scu_clock_gate u_issue_gate (
      .clk         (root_clk),
      .enable      (rst | (clock_enable & write_slot & |candidate[bank])),
      .test_enable (scan_en),
      .gated_clk   (issue_clk[bank])
    );

    always_ff @(posedge issue_clk[bank]) begin
      issue_row[bank]    <= granted_row[bank];
      issue_values[bank] <= granted_values[bank];
    end

    // Add stage, when the read data are in the read register
    always_ff @(posedge clk)
      if (rst)
        add_valid[bank] <= 1'b0;
      else if (write_slot)
        add_valid[bank] <= issue_valid[bank];

    // A write slot without an issue leaves the add stage as it was, because
    // add_valid then drops and nothing reads it.
    scu_clock_gate u_add_gate (
      .clk         (root_clk),
      .enable      (rst | (clock_enable & write_slot & issue_valid[bank])),
      .test_enable (scan_en),
      .gated_clk   (add_clk[bank])
    );

    always_ff @(posedge add_clk[bank]) begin
      add_row[bank]    <= issue_row[bank];
      add_values[bank] <= issue_values[bank];
    end

    // ADDERS
    // An update that follows at once on the same row reads the old word, so the
    // adder takes its own sum instead. The row compare is made a cycle early to
    // keep it out of the loop.
    always_ff @(posedge clk)
      if (rst)
        forward[bank] <= 1'b0;
      else if (write_slot)
        forward[bank] <= add_valid[bank] & issue_valid[bank] & add_row[bank] == issue_row[bank];

    scu_clock_gate u_sum_gate (
      .clk         (root_clk),
      .enable      (rst | (clock_enable & ~write_slot & add_valid[bank])),
      .test_enable (scan_en),
      .gated_clk   (sum_clk[bank])
    );

    always_ff @(posedge sum_clk[bank])
      for (int column = 0; column < COLS; column++)
        if (forward[bank])
          acc_wdata[bank][32*column +: 32] <= acc_wdata[bank][32*column +: 32] + add_values[bank][32*column +: 32];
        else
          acc_wdata[bank][32*column +: 32] <= acc_rdata[bank][32*column +: 32] + add_values[bank][32*column +: 32];

    // PORT REGISTERS
    always_ff @(posedge clk)
      if (rst) begin
        acc_ce[bank] <= 1'b0;
        acc_we[bank] <= 1'b0;
      end
      else if (write_slot) begin
        acc_ce[bank] <= |candidate[bank];
        acc_we[bank] <= 1'b0;
      end
      else begin
        acc_ce[bank] <= add_valid[bank];
        acc_we[bank] <= add_valid[bank];
      end

    always_ff @(posedge clk)
      if (rst)
        acc_addr[bank] <= 8'd0;
      else if (write_slot & |candidate[bank]) begin
        for (int slice = 0; slice < 4; slice++)
          if (grant[bank][slice])
            acc_addr[bank] <= queue_voxel[slice][8:1];
      end
      else if (~write_slot & add_valid[bank])
        acc_addr[bank] <= add_row[bank];
      else
        acc_addr[bank] <= 8'd0;
  end

  always_comb
    for (int slice = 0; slice < 4; slice++)
      dequeue[slice] = grant[0][slice] | grant[1][slice];

  assign busy = (|queue_full) | (|issue_valid) | (|add_valid) | (|acc_ce);

endmodule
