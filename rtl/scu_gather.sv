// Gather unit that walks the groups and delivers pairs and feature bytes to the slices.
module scu_gather (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  input  logic [2:0]            channel_blocks,   // C/8, 1 to 4

  // GROUP TABLE
  input  logic [4:0]            group_total,
  input  logic [26:0][3:0][4:0] slot_offset,
  input  logic [26:0][2:0]      group_size,
  input  logic [26:0][10:0]     offset_count,
  input  logic [26:0][8:0]      start_word,
  input  logic [26:0][1:0]      start_lane,

  // PAIR AND FEATURE READS
  output logic [1:0]            pair_ce,
  output logic [1:0][7:0]       pair_addr,
  input  logic [1:0][63:0]      pair_rdata,
  output logic [1:0]            feat_ce,
  output logic [1:0][7:0]       feat_addr,
  input  logic [1:0][63:0]      feat_rdata,

  // BLOCK IN THE FEATURE STAGE
  output logic [2:0]            phase,
  output logic                  block_valid,
  output logic [1:0]            block_index,
  output logic [3:0]            block_active,
  output logic [3:0][1:0]       block_select,
  output logic [3:0][2:0]       bank_base,
  output logic [3:0]            bank_read,

  // OPERANDS
  output logic [3:0]            operand_valid,
  output logic [3:0]            operand_first,
  output logic [3:0]            operand_last,
  output logic [3:0][7:0]       operand_feature,
  output logic [3:0][8:0]       operand_voxel,

  output logic                  busy
);

  typedef enum logic [1:0] {
    IDLE,
    PREFETCH,
    WALK,
    FLUSH
  } state_t;

  state_t               state;
  logic [1:0]           last_block;

  // Next group, read from the table a slot a cycle
  logic                 fetch_issue;
  logic [1:0]           fetch_slot;
  logic [4:0]           fetch_group;      // after a group is loaded, the one that follows it
  logic                 lookup_valid;
  logic [1:0]           lookup_slot;
  logic [4:0]           lookup_offset;
  logic                 lookup_used;
  logic                 fetch_ready;
  logic [3:0][4:0]      fetch_offset;
  logic [3:0][10:0]     fetch_count;
  logic [3:0][8:0]      fetch_word;
  logic [3:0][1:0]      fetch_lane;

  // Block in the pair stage
  logic                 a_valid;
  logic [1:0]           a_index;
  logic                 a_first;
  logic                 a_last;
  logic [3:0]           a_active;
  logic [3:0][1:0]      a_select;
  logic [3:0][2:0]      a_base;
  logic [3:0]           a_read;
  logic [3:0][10:0]     remaining;        // rows left in the slot, this one included

  // Block in the feature stage
  logic                 b_first;
  logic                 b_last;

  // Block in the MAC stage
  logic                 c_valid;
  logic                 c_first;
  logic                 c_last;
  logic [3:0]           c_active;

  // Next block
  logic                 boundary;
  logic                 row_end;
  logic                 group_end;
  logic                 load_group;
  logic                 walk_end;
  logic [3:0][10:0]     next_remaining;
  logic [3:0]           next_active;
  logic [3:0][1:0]      load_select;
  logic [3:0][2:0]      load_base;
  logic [3:0]           next_read;
  logic [3:0][1:0]      next_select;

  // Pair pointers and pairs
  logic [3:0][8:0]      pair_word;
  logic [3:0][1:0]      pair_lane;
  logic [1:0]           pair_slice;
  logic                 pair_issue;
  logic [8:0]           pair_issue_word;
  logic [2:0]           pair_track_valid;
  logic [2:0][1:0]      pair_track_slice;
  logic [2:0]           pair_track_bank;
  logic [2:0][1:0]      pair_track_lane;
  logic [17:0]          pair_lane_bits;   // output and input voxel
  logic [3:0][8:0]      a_input;
  logic [3:0][8:0]      a_output;
  logic [3:0][8:0]      b_input;
  logic [3:0][8:0]      b_output;
  logic [3:0][8:0]      c_output;

  // Feature rows
  logic                 feat_issue;
  logic [8:0]           row_scaled;
  logic [8:0]           feat_row;
  logic [8:0]           row_input;
  logic [2:0]           feat_track_valid;
  logic [2:0][1:0]      feat_track_slice;
  logic [2:0]           feat_track_bank;
  logic [3:0][63:0]     next_row;
  logic [3:0][63:0]     current_row;

  // TABLE LOOKUP
  always_ff @(posedge clk)
    if (rst)
      fetch_issue <= 1'b0;
    else if ((load_group & fetch_group + 5'd1 != group_total) | (state == IDLE & start))
      fetch_issue <= 1'b1;
    else if (fetch_slot == 2'd3)
      fetch_issue <= 1'b0;

  always_ff @(posedge clk)
    if (rst | load_group | (state == IDLE & start))
      fetch_slot <= 2'd0;
    else if (fetch_issue)
      fetch_slot <= fetch_slot + 2'd1;

  always_ff @(posedge clk)
    if (state == IDLE & start)
      fetch_group <= 5'd0;
    else if (load_group)
      fetch_group <= fetch_group + 5'd1;

  always_ff @(posedge clk)
    if (rst)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= fetch_issue;

  always_ff @(posedge clk)
    if (fetch_issue) begin
      lookup_slot   <= fetch_slot;
      lookup_offset <= slot_offset[fetch_group][fetch_slot];
      lookup_used   <= {1'b0, fetch_slot} < group_size[fetch_group];
    end

  always_ff @(posedge clk)
    if (lookup_valid) begin
      fetch_offset[lookup_slot] <= lookup_offset;
      fetch_word[lookup_slot]   <= start_word[lookup_offset];
      fetch_lane[lookup_slot]   <= start_lane[lookup_offset];
      if (lookup_used)
        fetch_count[lookup_slot] <= offset_count[lookup_offset];
      else
        fetch_count[lookup_slot] <= 11'd0;
    end

  always_ff @(posedge clk)
    if (rst)
      fetch_ready <= 1'b0;
    else if (load_group | (state == IDLE & start))
      fetch_ready <= 1'b0;
    else if (lookup_valid & (lookup_slot == 2'd3))
      fetch_ready <= 1'b1;

  // WALKER STATE
  always_ff @(posedge clk)
    if (rst)
      state <= IDLE;
    else begin
      case (state)
        IDLE:
          if (start)
            state <= PREFETCH;
        PREFETCH:
          if (group_total == 5'd0)
            state <= IDLE;
          else if (fetch_ready)
            state <= WALK;
        WALK:
          if (boundary & walk_end)
            state <= FLUSH;
        FLUSH:
          if (boundary & ~block_valid)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end

  always_ff @(posedge clk)
    if (state == IDLE & start)
      last_block <= 2'(channel_blocks - 3'd1);

  always_ff @(posedge clk)
    if (rst)
      phase <= 3'd0;
    else if (state == WALK | state == FLUSH)
      phase <= phase + 3'd1;
    else
      phase <= 3'd0;

  assign boundary = (state == WALK | state == FLUSH) & (phase == 3'd7);

  // NEXT BLOCK
  assign row_end   = a_index == last_block;
  assign group_end = row_end & (remaining[0] == 11'd1);
  assign walk_end  = group_end & (fetch_group == group_total);
  assign load_group = (state == PREFETCH & fetch_ready & group_total != 5'd0)
                    | (state == WALK & boundary & group_end & ~walk_end);

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign load_select[slot] = fetch_offset[slot][1:0];

    always_comb begin
      if (load_group)
        next_remaining[slot] = fetch_count[slot];
      else if (row_end & remaining[slot] != 11'd0)
        next_remaining[slot] = remaining[slot] - 11'd1;
      else
        next_remaining[slot] = remaining[slot];
    end

    assign next_active[slot] = next_remaining[slot] != 11'd0;
    assign next_select[slot] = load_group ? load_select[slot] : a_select[slot];
  end

  // Bank base and read enable follow the slot that owns each bank
  always_comb begin
    load_base = '0;
    next_read = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (fetch_count[slot] != 11'd0)
        load_base[load_select[slot]] = fetch_offset[slot][4:2];
      if (next_active[slot])
        next_read[next_select[slot]] = 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (rst)
      a_valid <= 1'b0;
    else if (load_group)
      a_valid <= 1'b1;
    else if (boundary & walk_end)
      a_valid <= 1'b0;

  always_ff @(posedge clk)
    if (load_group | boundary) begin
      remaining <= next_remaining;
      a_active  <= next_active;
      a_read    <= next_read;
      if (load_group | row_end) begin
        a_index <= 2'd0;
        a_first <= 1'b1;
        a_last  <= last_block == 2'd0;
      end
      else begin
        a_index <= a_index + 2'd1;
        a_first <= 1'b0;
        a_last  <= a_index + 2'd1 == last_block;
      end
    end

  always_ff @(posedge clk)
    if (load_group) begin
      a_select <= load_select;
      a_base   <= load_base;
    end

  // STAGE SHIFT
  always_ff @(posedge clk)
    if (rst) begin
      block_valid <= 1'b0;
      c_valid     <= 1'b0;
    end
    else if (boundary) begin
      block_valid <= a_valid;
      c_valid     <= block_valid;
    end
    else if (state == IDLE) begin
      block_valid <= 1'b0;
      c_valid     <= 1'b0;
    end

  always_ff @(posedge clk)
    if (boundary) begin
      block_index  <= a_index;
      b_first      <= a_first;
      b_last       <= a_last;
      block_active <= a_active;
      block_select <= a_select;
      bank_base    <= a_base;
      bank_read    <= a_read;
      b_input      <= a_input;
      b_output     <= a_output;
      c_first      <= b_first;
      c_last       <= b_last;
      c_active     <= block_active;
      c_output     <= b_output;
    end

  // PAIR READS
  // Slice s reads its pair word in phase s of the pair's first block.
  assign pair_slice      = phase[1:0];
  assign pair_issue      = (state == WALK | state == FLUSH) & ~phase[2]
                         & a_valid & a_first & a_active[pair_slice];
  assign pair_issue_word = pair_word[pair_slice];

  always_ff @(posedge clk)
    if (rst)
      pair_ce <= 2'b00;
    else if (pair_issue)
      pair_ce <= pair_issue_word[0] ? 2'b10 : 2'b01;
    else
      pair_ce <= 2'b00;

  always_ff @(posedge clk)
    if (pair_issue)
      pair_addr[pair_issue_word[0]] <= pair_issue_word[8:1];

  for (genvar slot = 0; slot < 4; slot++) begin : g_pointer
    always_ff @(posedge clk)
      if (load_group) begin
        pair_word[slot] <= fetch_word[slot];
        pair_lane[slot] <= fetch_lane[slot];
      end
      else if (pair_issue & pair_slice == slot) begin
        if (pair_lane[slot] == 2'd2) begin
          pair_word[slot] <= pair_word[slot] + 9'd1;
          pair_lane[slot] <= 2'd0;
        end
        else
          pair_lane[slot] <= pair_lane[slot] + 2'd1;
      end
  end

  always_ff @(posedge clk)
    if (rst)
      pair_track_valid <= '0;
    else
      pair_track_valid <= {pair_track_valid[1:0], pair_issue};

  always_ff @(posedge clk) begin
    pair_track_slice[0] <= pair_slice;
    pair_track_bank[0]  <= pair_issue_word[0];
    pair_track_lane[0]  <= pair_lane[pair_slice];
    pair_track_slice[2:1] <= pair_track_slice[1:0];
    pair_track_bank[2:1]  <= pair_track_bank[1:0];
    pair_track_lane[2:1]  <= pair_track_lane[1:0];
  end

  always_comb begin
    case (pair_track_lane[2])
      2'd1:    pair_lane_bits = pair_rdata[pair_track_bank[2]][38:21];
      2'd2:    pair_lane_bits = pair_rdata[pair_track_bank[2]][59:42];
      default: pair_lane_bits = pair_rdata[pair_track_bank[2]][17:0];
    endcase
  end

  always_ff @(posedge clk)
    if (pair_track_valid[2]) begin
      a_input[pair_track_slice[2]]  <= pair_lane_bits[8:0];
      a_output[pair_track_slice[2]] <= pair_lane_bits[17:9];
    end

  // FEATURE READS
  // Slice s reads the block's feature row in phase s of the feature stage.
  assign row_input  = b_input[phase[1:0]];
  assign feat_issue = block_valid & ~phase[2] & block_active[phase[1:0]];

  always_comb begin
    case (last_block)
      2'd1:    row_scaled = {row_input[7:0], 1'd0};
      2'd2:    row_scaled = row_input + {row_input[7:0], 1'd0};
      2'd3:    row_scaled = {row_input[6:0], 2'd0};
      default: row_scaled = row_input;
    endcase
  end

  // Rows stay below 512, which the loader checks for every pair.
  assign feat_row = row_scaled + {7'd0, block_index};

  always_ff @(posedge clk)
    if (rst)
      feat_ce <= 2'b00;
    else if (feat_issue)
      feat_ce <= feat_row[0] ? 2'b10 : 2'b01;
    else
      feat_ce <= 2'b00;

  always_ff @(posedge clk)
    if (feat_issue)
      feat_addr[feat_row[0]] <= feat_row[8:1];

  always_ff @(posedge clk)
    if (rst)
      feat_track_valid <= '0;
    else
      feat_track_valid <= {feat_track_valid[1:0], feat_issue};

  always_ff @(posedge clk) begin
    feat_track_slice[0]   <= phase[1:0];
    feat_track_bank[0]    <= feat_row[0];
    feat_track_slice[2:1] <= feat_track_slice[1:0];
    feat_track_bank[2:1]  <= feat_track_bank[1:0];
  end

  always_ff @(posedge clk)
    if (feat_track_valid[2])
      next_row[feat_track_slice[2]] <= feat_rdata[feat_track_bank[2]];

  for (genvar slice = 0; slice < 4; slice++) begin : g_row
    always_ff @(posedge clk)
      if (boundary & block_valid & block_active[slice])
        current_row[slice] <= next_row[slice];
  end

  // OPERAND STAGE
  for (genvar slice = 0; slice < 4; slice++) begin : g_operand
    always_ff @(posedge clk)
      if (rst)
        operand_valid[slice] <= 1'b0;
      else
        operand_valid[slice] <= c_valid & c_active[slice];

    always_ff @(posedge clk)
      if (c_valid & c_active[slice]) begin
        operand_first[slice]   <= c_first & (phase == 3'd0);
        operand_last[slice]    <= c_last & (phase == 3'd7);
        operand_feature[slice] <= current_row[slice][8*phase +: 8];
        operand_voxel[slice]   <= c_output[slice];
      end
  end

  assign busy = (state != IDLE) | fetch_issue | lookup_valid | (|operand_valid);

endmodule
