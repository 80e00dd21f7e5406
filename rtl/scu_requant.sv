// Requantizer that zeroes the accumulators and drains them as INT8 results.
module scu_requant #(
  parameter int COLS = 8
) (
  input  logic                       clk,
  input  logic                       rst,

  // ZEROING
  input  logic                       zero_start,
  output logic                       zero_done,

  // DRAIN
  input  logic                       drain_start,
  input  logic [9:0]                 out_voxels,
  input  logic [5:0]                 shift,
  input  logic                       relu,
  input  logic [COLS*16-1:0]         scale,
  output logic                       drain_done,

  // RESULTS
  output logic [63:0]                res_data,
  output logic                       res_valid,
  input  logic                       res_ready,

  // ACCUMULATOR BANKS
  output logic [1:0]                 acc_ce,
  output logic [1:0]                 acc_we,
  output logic [1:0][7:0]            acc_addr,
  input  logic [1:0][COLS*32-1:0]    acc_rdata
);

  logic                      zero_run;
  logic [7:0]                zero_address;

  logic                      drain_run;
  logic [9:0]                voxels;
  logic [5:0]                shift_active;
  logic                      relu_active;
  logic [COLS*16-1:0]        scale_active;
  logic [47:0]               bias_positive;
  logic [47:0]               bias_negative;

  logic [1:0][8:0]           bank_rows;
  logic [1:0][8:0]           next_row;
  logic [1:0][2:0]           cooldown;
  logic [1:0][1:0]           outstanding;
  logic [1:0]                issue;
  logic [1:0][1:0]           read_track;
  logic [1:0]                select_run;
  logic [1:0][2:0]           select_column;

  logic [1:0]                lane_valid;
  logic [1:0]                lane_last;
  logic [1:0][2:0]           lane_column;
  logic [1:0][7:0]           lane_value;
  logic [1:0][7:0]           lane_result;
  logic [1:0][COLS*8-1:0]    assembly;
  logic [1:0][COLS*8-1:0]    assembly_next;
  logic [1:0][1:0]           fifo_count;
  logic [1:0][2:0][COLS*8-1:0] fifo_data;

  logic [9:0]                next_beat;
  logic                      beat_bank;
  logic                      pop;
  logic [1:0]                pop_bank;
  logic                      res_last;

  // ZEROING
  always_ff @(posedge clk)
    if (rst)
      zero_run <= 1'b0;
    else if (zero_start)
      zero_run <= 1'b1;
    else if (zero_address == 8'hff)
      zero_run <= 1'b0;

  always_ff @(posedge clk)
    if (rst | zero_start)
      zero_address <= 8'd0;
    else if (zero_run)
      zero_address <= zero_address + 8'd1;

  always_ff @(posedge clk)
    if (rst)
      zero_done <= 1'b0;
    else
      zero_done <= zero_run & zero_address == 8'hff;

  // LAYER VALUES
  always_ff @(posedge clk)
    if (drain_start) begin
      voxels        <= out_voxels;
      shift_active  <= shift;
      scale_active  <= scale;
      bias_positive <= shift == 6'd0 ? 48'd0 : 48'd1 << (shift - 6'd1);
      bias_negative <= shift == 6'd0 ? 48'd0 : (48'd1 << (shift - 6'd1)) - 48'd1;
    end

  always_ff @(posedge clk)
    if (rst)
      relu_active <= 1'b0;
    else if (drain_start)
      relu_active <= relu;

  always_ff @(posedge clk)
    if (rst)
      drain_run <= 1'b0;
    else if (drain_start)
      drain_run <= 1'b1;
    else if (drain_done)
      drain_run <= 1'b0;

  // Even rows in bank 0, odd rows in bank 1
  assign bank_rows[0] = 9'((voxels + 10'd1) >> 1);
  assign bank_rows[1] = voxels[9:1];

  // BANK READS
  // A bank keeps at most three rows between its read and their result beat,
  // which the row queue holds when the results are held up.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign issue[bank] = drain_run & next_row[bank] < bank_rows[bank]
                       & outstanding[bank] != 2'd3 & cooldown[bank] == 3'd0;

    always_ff @(posedge clk)
      if (rst | drain_start)
        next_row[bank] <= 9'd0;
      else if (issue[bank])
        next_row[bank] <= next_row[bank] + 9'd1;

    // One read every COLS cycles, so the read register holds a row while its
    // columns are selected.
    always_ff @(posedge clk)
      if (rst | drain_start)
        cooldown[bank] <= 3'd0;
      else if (issue[bank])
        cooldown[bank] <= 3'(COLS - 1);
      else if (cooldown[bank] != 3'd0)
        cooldown[bank] <= cooldown[bank] - 3'd1;

    always_ff @(posedge clk)
      if (rst | drain_start)
        outstanding[bank] <= 2'd0;
      else
        outstanding[bank] <= outstanding[bank] + {1'b0, issue[bank]} - {1'b0, pop_bank[bank]};

    always_ff @(posedge clk)
      if (rst)
        read_track[bank] <= 2'b00;
      else
        read_track[bank] <= {read_track[bank][0], issue[bank]};

    // Port registers: the read, then a zero write to the same row
    always_ff @(posedge clk)
      if (rst) begin
        acc_ce[bank] <= 1'b0;
        acc_we[bank] <= 1'b0;
      end
      else begin
        acc_ce[bank] <= zero_run | issue[bank] | read_track[bank][0];
        acc_we[bank] <= zero_run | read_track[bank][0];
      end

    always_ff @(posedge clk)
      if (rst)
        acc_addr[bank] <= 8'd0;
      else if (zero_run)
        acc_addr[bank] <= zero_address;
      else if (issue[bank])
        acc_addr[bank] <= next_row[bank][7:0];
      else if (~read_track[bank][0])
        acc_addr[bank] <= 8'd0;

    // COLUMN SELECT
    always_ff @(posedge clk)
      if (rst)
        select_run[bank] <= 1'b0;
      else if (read_track[bank][1])
        select_run[bank] <= 1'b1;
      else if (select_column[bank] == 3'(COLS - 1))
        select_run[bank] <= 1'b0;

    always_ff @(posedge clk)
      if (read_track[bank][1])
        select_column[bank] <= 3'd0;
      else if (select_run[bank])
        select_column[bank] <= select_column[bank] + 3'd1;

    scu_requant_lane u_lane (
      .clk           (clk),
      .rst           (rst),
      .in_valid      (select_run[bank]),
      .in_last       (select_column[bank] == 3'(COLS - 1)),
      .in_column     (select_column[bank]),
      .in_value      (acc_rdata[bank][32*select_column[bank] +: 32]),
      .in_scale      (scale_active[16*select_column[bank] +: 16]),
      .shift         (shift_active),
      .bias_positive (bias_positive),
      .bias_negative (bias_negative),
      .out_valid     (lane_valid[bank]),
      .out_last      (lane_last[bank]),
      .out_column    (lane_column[bank]),
      .out_value     (lane_value[bank])
    );

    // RELU CLAMP
    assign lane_result[bank] = (relu_active & lane_value[bank][7]) ? 8'd0 : lane_value[bank];

    // ROW ASSEMBLY
    // Fixed byte selects in a loop, because a part-select with a variable
    // base is written out by the mutation flow in a form that its simulator
    // reads as zero.
    always_comb begin
      assembly_next[bank] = assembly[bank];
      for (int column = 0; column < COLS; column++)
        if (lane_column[bank] == 3'(column))
          assembly_next[bank][8*column +: 8] = lane_result[bank];
    end

    always_ff @(posedge clk)
      if (lane_valid[bank])
        assembly[bank] <= assembly_next[bank];

    // Row queue, entry 0 the oldest
    always_ff @(posedge clk)
      if (rst | drain_start)
        fifo_count[bank] <= 2'd0;
      else
        fifo_count[bank] <= fifo_count[bank] + {1'b0, lane_last[bank]} - {1'b0, pop_bank[bank]};

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      always_ff @(posedge clk)
        if (lane_last[bank] & fifo_count[bank] - {1'b0, pop_bank[bank]} == 2'(entry))
          fifo_data[bank][entry] <= assembly_next[bank];
        else if (pop_bank[bank] & 2'(entry + 1) < fifo_count[bank])
          fifo_data[bank][entry] <= fifo_data[bank][entry + 1];
    end

    always_ff @(posedge clk)
      if (lane_last[bank] & fifo_count[bank] - {1'b0, pop_bank[bank]} == 2'd2)
        fifo_data[bank][2] <= assembly_next[bank];
  end

  // RESULT BEATS
  assign beat_bank = next_beat[0];
  assign pop       = drain_run & fifo_count[beat_bank] != 2'd0 & (~res_valid | res_ready);
  assign pop_bank  = {pop & beat_bank, pop & ~beat_bank};

  always_ff @(posedge clk)
    if (rst | drain_start)
      next_beat <= 10'd0;
    else if (pop)
      next_beat <= next_beat + 10'd1;

  always_ff @(posedge clk)
    if (rst)
      res_valid <= 1'b0;
    else if (pop)
      res_valid <= 1'b1;
    else if (res_ready)
      res_valid <= 1'b0;

  always_ff @(posedge clk)
    if (pop) begin
      res_data <= 64'(fifo_data[beat_bank][0]);
      res_last <= next_beat + 10'd1 == voxels;
    end

  assign drain_done = res_valid & res_ready & res_last;

endmodule
