// Compute engine: grouping, gather, weight buffer, slices, scatter and requantizer.
module scu_engine #(
  parameter int COLS = 6
) (
  input  logic                 clk,              // free-running core clock
  input  logic                 rst,              // synchronous, active high
  input  logic                 scan_en,

  // COUNTS AND GROUPING
  input  logic                 count_valid,
  input  logic [2:0]           count_index,      // counts beat 0 to 6
  input  logic [63:0]          count_data,
  input  logic                 group_start,      // all seven counts beats are in
  input  logic [10:0]          pad_limit,        // layer copy
  output logic                 group_done,       // level, cleared by group_start, which wins

  // COMPUTE
  input  logic                 compute_start,    // pulse, only while group_done
  input  logic [2:0]           channel_blocks,   // C/8, 1 to 4
  output logic                 compute_done,     // pulse, every pair is in the accumulators
  output logic                 slot_retire,      // pulse, slice 0 retires a slot, padded or not

  // FEATURE, PAIR AND WEIGHT READS
  output logic [1:0]           feat_ce,
  output logic [1:0][7:0]      feat_addr,
  input  logic [1:0][63:0]     feat_rdata,       // registered, two cycles after the address
  output logic [1:0]           pair_ce,
  output logic [1:0][7:0]      pair_addr,
  input  logic [1:0][63:0]     pair_rdata,
  output logic [3:0]           wgt_ce,
  output logic [3:0][7:0]      wgt_addr,
  input  logic [3:0][63:0]     wgt_rdata,

  // ZEROING AND DRAIN
  input  logic                 zero_start,       // pulse after reset
  output logic                 zero_done,        // pulse
  input  logic                 drain_start,      // pulse
  input  logic [9:0]           out_voxels,       // 1 to 512
  input  logic [5:0]           shift,            // layer copy, taken at drain_start
  input  logic                 relu,             // layer copy, taken at drain_start
  input  logic [COLS*16-1:0]   scale,            // layer copy, taken at drain_start
  output logic                 drain_done,       // pulse, last result beat accepted

  // RESULTS
  output logic [63:0]          res_data,
  output logic                 res_valid,
  input  logic                 res_ready
);

  // Unit clocks
  logic                         group_clk;
  logic                         gather_clk;
  logic                         slice_clk;
  logic                         scatter_clk;
  logic                         requant_clk;
  logic                         slice_clock_enable;
  logic                         scatter_clock_enable;

  // Activity, on the free-running clock
  logic                         group_active;
  logic                         compute_active;
  logic                         zero_active;
  logic                         drain_active;
  logic                         group_finish;
  logic                         compute_busy;

  // Group table
  logic [4:0]                   group_total;
  logic [26:0][3:0][4:0]        slot_offset;
  logic [26:0][2:0]             group_size;
  logic [26:0][10:0]            offset_count;
  logic [26:0][8:0]             start_word;
  logic [26:0][1:0]             start_lane;

  // Block in the feature stage
  logic [2:0]                   phase;
  logic                         block_valid;
  logic [1:0]                   block_index;
  logic [3:0]                   block_active;
  logic [3:0][1:0]              block_select;
  logic [3:0][2:0]              bank_base;
  logic [3:0]                   bank_read;

  // Operands and finished pairs
  logic [3:0]                   operand_valid;
  logic [3:0]                   operand_first;
  logic [3:0]                   operand_last;
  logic [3:0][7:0]              operand_feature;
  logic [3:0][8:0]              operand_voxel;
  logic [3:0][COLS*8-1:0]       operand_weight;
  logic [3:0]                   result_valid;
  logic [3:0][8:0]              result_voxel;
  logic [3:0][COLS*32-1:0]      result_values;

  logic                         gather_busy;
  logic                         wbuf_busy;
  logic [3:0]                   slice_busy;
  logic                         scatter_busy;

  // Accumulator ports
  logic [1:0]                   scatter_ce;
  logic [1:0]                   scatter_we;
  logic [1:0][7:0]              scatter_addr;
  logic [1:0][COLS*32-1:0]      scatter_wdata;
  logic [1:0]                   requant_ce;
  logic [1:0]                   requant_we;
  logic [1:0][7:0]              requant_addr;
  logic [1:0]                   acc_ce;
  logic [1:0]                   acc_we;
  logic [1:0][7:0]              acc_addr;
  logic [1:0][255:0]            acc_wdata;
  logic [1:0][255:0]            acc_rdata;
  logic [1:0][COLS*32-1:0]      acc_values;

  // UNIT ACTIVITY
  always_ff @(posedge clk)
    if (rst)
      group_active <= 1'b0;
    else
      group_active <= group_start | (group_active & ~group_finish);

  always_ff @(posedge clk)
    if (rst)
      group_done <= 1'b0;
    else
      group_done <= (group_finish | group_done) & ~group_start;

  assign compute_busy = gather_busy | wbuf_busy | (|slice_busy) | scatter_busy;

  always_ff @(posedge clk)
    if (rst)
      compute_active <= 1'b0;
    else
      compute_active <= compute_start | (compute_active & compute_busy);

  always_ff @(posedge clk)
    if (rst)
      compute_done <= 1'b0;
    else
      compute_done <= compute_active & ~compute_busy;

  always_ff @(posedge clk)
    if (rst)
      zero_active <= 1'b0;
    else
      zero_active <= zero_start | (zero_active & ~zero_done);

  always_ff @(posedge clk)
    if (rst)
      drain_active <= 1'b0;
    else
      drain_active <= drain_start | (drain_active & ~drain_done);

  // CLOCK GATES
  // Each gate opens with its unit's start pulse, which comes from a register
  // in the sequencer, so the unit sees the pulse on an edge that is clocked.
  scu_clock_gate u_gate_group (
    .clk         (clk),
    .enable      (rst | count_valid | group_start | group_active),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  scu_clock_gate u_gate_gather (
    .clk         (clk),
    .enable      (rst | compute_start | compute_active),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  assign slice_clock_enable = rst | compute_start | compute_active;

  scu_clock_gate u_gate_slice (
    .clk         (clk),
    .enable      (slice_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  assign scatter_clock_enable = rst | compute_start | compute_active | zero_start | zero_active
                              | drain_start | drain_active;

  scu_clock_gate u_gate_scatter (
    .clk         (clk),
    .enable      (scatter_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (scatter_clk)
  );

  scu_clock_gate u_gate_requant (
    .clk         (clk),
    .enable      (rst | zero_start | zero_active | drain_start | drain_active),
    .test_enable (scan_en),
    .gated_clk   (requant_clk)
  );

  // GROUPING
  scu_group u_group (
    .clk          (group_clk),
    .rst          (rst),
    .count_valid  (count_valid),
    .count_index  (count_index),
    .count_data   (count_data),
    .start        (group_start),
    .pad_limit    (pad_limit),
    .finish       (group_finish),
    .group_total  (group_total),
    .slot_offset  (slot_offset),
    .group_size   (group_size),
    .offset_count (offset_count),
    .start_word   (start_word),
    .start_lane   (start_lane)
  );

  // GATHER AND WEIGHT BUFFER
  scu_gather u_gather (
    .clk             (gather_clk),
    .rst             (rst),
    .start           (compute_start),
    .channel_blocks  (channel_blocks),
    .group_total     (group_total),
    .slot_offset     (slot_offset),
    .group_size      (group_size),
    .offset_count    (offset_count),
    .start_word      (start_word),
    .start_lane      (start_lane),
    .pair_ce         (pair_ce),
    .pair_addr       (pair_addr),
    .pair_rdata      (pair_rdata),
    .feat_ce         (feat_ce),
    .feat_addr       (feat_addr),
    .feat_rdata      (feat_rdata),
    .phase           (phase),
    .block_valid     (block_valid),
    .block_index     (block_index),
    .block_active    (block_active),
    .block_select    (block_select),
    .bank_base       (bank_base),
    .bank_read       (bank_read),
    .operand_valid   (operand_valid),
    .operand_first   (operand_first),
    .operand_last    (operand_last),
    .operand_feature (operand_feature),
    .operand_voxel   (operand_voxel),
    .busy            (gather_busy)
  );

  scu_wbuf #(
    .COLS (COLS)
  ) u_wbuf (
    .clk          (gather_clk),
    .rst          (rst),
    .phase        (phase),
    .block_valid  (block_valid),
    .block_index  (block_index),
    .block_active (block_active),
    .block_select (block_select),
    .bank_base    (bank_base),
    .bank_read    (bank_read),
    .wgt_ce       (wgt_ce),
    .wgt_addr     (wgt_addr),
    .wgt_rdata    (wgt_rdata),
    .weight       (operand_weight),
    .busy         (wbuf_busy)
  );

  // SLICES
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    scu_slice #(
      .COLS (COLS)
    ) u_slice (
      .clk             (slice_clk),
      .rst             (rst),
      .root_clk        (clk),
      .clock_enable    (slice_clock_enable),
      .scan_en         (scan_en),
      .operand_valid   (operand_valid[slice]),
      .operand_first   (operand_first[slice]),
      .operand_last    (operand_last[slice]),
      .operand_feature (operand_feature[slice]),
      .operand_weight  (operand_weight[slice]),
      .operand_voxel   (operand_voxel[slice]),
      .result_valid    (result_valid[slice]),
      .result_voxel    (result_voxel[slice]),
      .result_values   (result_values[slice]),
      .busy            (slice_busy[slice])
    );
  end

  // Slice 0 always holds the group's longest list, so it retires every slot.
  assign slot_retire = result_valid[0];

  // SCATTER AND ACCUMULATORS
  scu_scatter #(
    .COLS (COLS)
  ) u_scatter (
    .clk           (scatter_clk),
    .rst           (rst),
    .root_clk      (clk),
    .clock_enable  (scatter_clock_enable),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_voxel  (result_voxel),
    .result_values (result_values),
    .acc_ce        (scatter_ce),
    .acc_we        (scatter_we),
    .acc_addr      (scatter_addr),
    .acc_wdata     (scatter_wdata),
    .acc_rdata     (acc_values),
    .busy          (scatter_busy)
  );

  // Scatter and requantizer never access the banks together, and each drives
  // zeros while idle.
  for (genvar bank = 0; bank < 2; bank++) begin : g_acc_port
    assign acc_ce[bank]     = scatter_ce[bank] | requant_ce[bank];
    assign acc_we[bank]     = scatter_we[bank] | requant_we[bank];
    assign acc_addr[bank]   = scatter_addr[bank] | requant_addr[bank];
    assign acc_wdata[bank]  = 256'(scatter_wdata[bank] & {COLS*32{scatter_we[bank]}});
    assign acc_values[bank] = acc_rdata[bank][COLS*32-1:0];
  end

  scu_sram_256x256 u_acc0 (
    .clk   (scatter_clk),
    .ce    (acc_ce[0]),
    .we    (acc_we[0]),
    .addr  (acc_addr[0]),
    .wdata (acc_wdata[0]),
    .rdata (acc_rdata[0])
  );

  scu_sram_256x256 u_acc1 (
    .clk   (scatter_clk),
    .ce    (acc_ce[1]),
    .we    (acc_we[1]),
    .addr  (acc_addr[1]),
    .wdata (acc_wdata[1]),
    .rdata (acc_rdata[1])
  );

  // REQUANTIZER
  scu_requant #(
    .COLS (COLS)
  ) u_requant (
    .clk         (requant_clk),
    .rst         (rst),
    .zero_start  (zero_start),
    .zero_done   (zero_done),
    .drain_start (drain_start),
    .out_voxels  (out_voxels),
    .shift       (shift),
    .relu        (relu),
    .scale       (scale),
    .drain_done  (drain_done),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .acc_ce      (requant_ce),
    .acc_we      (requant_we),
    .acc_addr    (requant_addr),
    .acc_rdata   (acc_values)
  );

endmodule
