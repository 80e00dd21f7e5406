// Tile loader: parses chain beats, checks the tile and writes the input memories.
module scu_loader (
  input  logic        clk,                 // loader clock, gated
  input  logic        rst,

  // BEAT FROM THE WEST REGISTER
  input  logic        beat_valid,
  input  logic [7:0]  beat_tag,
  input  logic [63:0] beat_data,

  // SEQUENCER
  input  logic [4:0]  group,
  input  logic        header_refuse,       // zeroing, or a tile loaded or computing
  input  logic        weights_valid,
  output logic        header_seen,
  output logic        header_accept,
  output logic        header_layer_first,
  output logic        tile_end,
  output logic        tile_malformed,
  output logic        tile_layer_first,
  output logic [9:0]  tile_out_voxels,
  output logic [2:0]  tile_channel_blocks,
  output logic        loading,

  // COUNTS TO THE ENGINE
  output logic        count_valid,
  output logic [2:0]  count_index,
  output logic [63:0] count_data,
  output logic        group_start,

  // MEMORY WRITES
  output logic [1:0]  feat_write,
  output logic [1:0]  pair_write,
  output logic [3:0]  weight_write,
  output logic [7:0]  write_address,
  output logic [63:0] write_data
);

  localparam logic [2:0] KIND_HEADER   = 3'd0;
  localparam logic [2:0] KIND_COUNTS   = 3'd1;
  localparam logic [2:0] KIND_WEIGHTS  = 3'd2;
  localparam logic [2:0] KIND_FEATURES = 3'd3;
  localparam logic [2:0] KIND_PAIRS    = 3'd4;
  localparam logic [2:0] KIND_END      = 3'd5;

  localparam logic [1:0] RANK_COUNTS   = 2'd0;
  localparam logic [1:0] RANK_WEIGHTS  = 2'd1;
  localparam logic [1:0] RANK_FEATURES = 2'd2;
  localparam logic [1:0] RANK_PAIRS    = 2'd3;

  localparam int MAX_ROWS  = 512;
  localparam int MAX_PAIRS = 1536;
  localparam int MAX_WORDS = 512;
  localparam int OFFSETS   = 27;

  // TILE STATE
  logic        open;                       // between an accepted header and its end beat
  logic        end_pending;                // end beat seen last cycle, tile closes now
  logic        malformed;
  logic        layer_first;
  logic [2:0]  channel_blocks;
  logic [5:0]  channel_last;               // C - 1
  logic [9:0]  rows;
  logic [9:0]  out_voxels;
  logic [4:0]  kept_group;
  logic [2:0]  counts_seen;
  logic [15:0] counts_sum;
  logic [1:0]  rank;
  logic [4:0]  weight_offset;
  logic [5:0]  weight_channel;
  logic [9:0]  feature_count;
  logic [9:0]  pair_words;
  logic [10:0] lanes_total;
  logic        short_beat_seen;
  logic        pair_check;

  // BEAT DECODE
  logic [2:0] kind;
  logic       is_header;
  logic       is_counts;
  logic       is_weights;
  logic       is_features;
  logic       is_pairs;
  logic       is_end;
  logic       counts_incomplete;

  assign kind              = beat_tag[7:5];
  assign is_header         = beat_valid & (kind == KIND_HEADER);
  assign is_counts         = beat_valid & open & (kind == KIND_COUNTS);
  assign is_weights        = beat_valid & open & (kind == KIND_WEIGHTS);
  assign is_features       = beat_valid & open & (kind == KIND_FEATURES);
  assign is_pairs          = beat_valid & open & (kind == KIND_PAIRS);
  assign is_end            = beat_valid & open & (kind == KIND_END);
  assign counts_incomplete = (counts_seen != 3'd7);

  // HEADER FIELDS
  logic [5:0] header_channels;
  logic [9:0] header_rows;
  logic [9:0] header_voxels;
  logic       header_channels_bad;
  logic       header_sizes_bad;

  assign header_channels     = beat_data[5:0];
  assign header_rows         = beat_data[25:16];
  assign header_voxels       = beat_data[41:32];
  assign header_layer_first  = beat_data[48];
  assign header_channels_bad = (header_channels[2:0] != 3'd0)
                             | (header_channels[5:3] == 3'd0)
                             | (header_channels[5:3] > 3'd4);
  assign header_sizes_bad    = header_channels_bad
                             | (header_rows > 10'(MAX_ROWS))
                             | (header_voxels > 10'(MAX_ROWS));

  // TILE CLOSE
  // The end beat is judged one cycle late, once the checks of the last
  // pair beat have landed in the malformed flag.
  logic weights_complete;
  logic close_bad;
  logic close_hold;
  logic close_sets_weights;
  logic truncated;

  assign weights_complete   = (weight_offset == 5'(OFFSETS)) & (weight_channel == 6'd0);
  assign close_bad          = malformed
                            | (feature_count != rows)
                            | (16'(lanes_total) != counts_sum)
                            | (counts_sum > 16'(MAX_PAIRS))
                            | (layer_first & ~weights_complete);
  assign close_hold         = end_pending & ~close_bad & (out_voxels != 10'd0);
  assign close_sets_weights = end_pending & ~close_bad & layer_first;
  assign truncated          = is_header & open;

  assign tile_end            = end_pending | truncated;
  assign tile_malformed      = truncated | close_bad;
  assign tile_layer_first    = layer_first;
  assign tile_out_voxels     = out_voxels;
  assign tile_channel_blocks = channel_blocks;
  assign loading             = open;

  // HEADER DECISION
  assign header_seen   = is_header;
  assign header_accept = is_header
                       & ~header_refuse
                       & ~close_hold
                       & (header_layer_first | weights_valid | close_sets_weights);

  // COUNT CHECKS, ONE CYCLE AFTER THE BEAT
  logic [12:0] count_total;
  logic [11:0] count_sum_low;              // offsets 4j and 4j+1
  logic [11:0] count_sum_high;             // offsets 4j+2 and 4j+3
  logic        count_too_big;
  logic        last_slot_bad;

  assign count_data    = write_data;
  assign count_total   = 13'(count_sum_low) + 13'(count_sum_high);
  assign count_too_big = (count_data[15:11] != 5'd0)
                       | (count_data[31:27] != 5'd0)
                       | (count_data[47:43] != 5'd0)
                       | (count_data[63:59] != 5'd0);
  assign last_slot_bad = (count_index == 3'd6) & (count_data[63:48] != 16'd0);

  // PAIR CHECKS, ONE CYCLE AFTER THE BEAT
  logic [2:0]  lane_valid;
  logic [2:0]  lane_bad;
  logic [1:0]  lane_count;
  logic [9:0]  lane_voxels [3];            // input voxel + 1
  logic [12:0] lane_row_end [3];           // (input voxel + 1) * C/8

  always_comb
    for (int lane = 0; lane < 3; lane++) begin
      lane_valid[lane]   = write_data[21 * lane + 20];
      lane_voxels[lane]  = 10'(write_data[21 * lane +: 9]) + 10'd1;
      lane_row_end[lane] = (channel_blocks[0] ? 13'(lane_voxels[lane]) : 13'd0)
                         + (channel_blocks[1] ? {2'b00, lane_voxels[lane], 1'b0} : 13'd0)
                         + (channel_blocks[2] ? {1'b0, lane_voxels[lane], 2'b00} : 13'd0);
      lane_bad[lane]     = lane_valid[lane]
                         & ((lane_row_end[lane] > 13'(rows))
                           | (10'(write_data[21 * lane + 9 +: 9]) >= out_voxels));
    end

  assign lane_count = 2'(lane_valid[0]) + 2'(lane_valid[1]) + 2'(lane_valid[2]);

  // PAIR LANE RULES ON THE BEAT
  logic beat_lanes_bad;
  logic beat_short;

  assign beat_lanes_bad = ~beat_data[20] | (beat_data[62] & ~beat_data[41]);
  assign beat_short     = ~(beat_data[20] & beat_data[41] & beat_data[62]);

  // LOADER REGISTERS
  always_ff @(posedge clk)
    if (rst) begin
      open            <= 1'b0;
      end_pending     <= 1'b0;
      malformed       <= 1'b0;
      layer_first     <= 1'b0;
      channel_blocks  <= 3'd0;
      channel_last    <= 6'd0;
      rows            <= 10'd0;
      out_voxels      <= 10'd0;
      kept_group      <= 5'd0;
      counts_seen     <= 3'd0;
      counts_sum      <= 16'd0;
      rank            <= RANK_COUNTS;
      weight_offset   <= 5'd0;
      weight_channel  <= 6'd0;
      feature_count   <= 10'd0;
      pair_words      <= 10'd0;
      lanes_total     <= 11'd0;
      short_beat_seen <= 1'b0;
      pair_check      <= 1'b0;
      count_valid     <= 1'b0;
      count_index     <= 3'd0;
      group_start     <= 1'b0;
      feat_write      <= 2'b00;
      pair_write      <= 2'b00;
      weight_write    <= 4'b0000;
      write_address   <= 8'd0;
    end else begin
      end_pending  <= 1'b0;
      pair_check   <= 1'b0;
      count_valid  <= 1'b0;
      feat_write   <= 2'b00;
      pair_write   <= 2'b00;
      weight_write <= 4'b0000;
      group_start  <= count_valid & (count_index == 3'd6) & ~is_header;

      // Late checks of the previous beat
      if (count_valid) begin
        counts_sum <= counts_sum + 16'(count_total);
        if (count_too_big | last_slot_bad)
          malformed <= 1'b1;
      end

      if (pair_check) begin
        lanes_total <= lanes_total + 11'(lane_count);
        if (|lane_bad)
          malformed <= 1'b1;
      end

      // Header: a new tile, the open one ends malformed
      if (is_header) begin
        open            <= header_accept;
        malformed       <= header_sizes_bad;
        layer_first     <= header_layer_first;
        channel_blocks  <= header_channels[5:3];
        channel_last    <= header_channels - 6'd1;
        rows            <= header_rows;
        out_voxels      <= header_voxels;
        kept_group      <= group;
        counts_seen     <= 3'd0;
        counts_sum      <= 16'd0;
        rank            <= RANK_COUNTS;
        weight_offset   <= 5'd0;
        weight_channel  <= 6'd0;
        feature_count   <= 10'd0;
        pair_words      <= 10'd0;
        lanes_total     <= 11'd0;
        short_beat_seen <= 1'b0;
      end

      // Counts
      if (is_counts) begin
        if (!counts_incomplete || rank != RANK_COUNTS)
          malformed <= 1'b1;
        if (counts_incomplete) begin
          count_valid <= 1'b1;
          count_index <= counts_seen;
          counts_seen <= counts_seen + 3'd1;
        end
      end

      // Weights
      if (is_weights) begin
        if (counts_incomplete || rank > RANK_WEIGHTS || !layer_first)
          malformed <= 1'b1;
        if (rank < RANK_WEIGHTS)
          rank <= RANK_WEIGHTS;
        if (layer_first && beat_tag[4:0] == kept_group) begin
          if (weight_offset == 5'(OFFSETS))
            malformed <= 1'b1;
          else begin
            weight_write[weight_offset[1:0]] <= 1'b1;
            write_address                    <= {weight_offset[4:2], weight_channel[4:0]};
            if (weight_channel == channel_last) begin
              weight_channel <= 6'd0;
              weight_offset  <= weight_offset + 5'd1;
            end else
              weight_channel <= weight_channel + 6'd1;
          end
        end
      end

      // Features
      if (is_features) begin
        if (counts_incomplete || rank > RANK_FEATURES)
          malformed <= 1'b1;
        if (rank < RANK_FEATURES)
          rank <= RANK_FEATURES;
        if (feature_count == 10'(MAX_ROWS))
          malformed <= 1'b1;
        else begin
          feat_write[feature_count[0]] <= 1'b1;
          write_address                <= feature_count[8:1];
          feature_count                <= feature_count + 10'd1;
        end
      end

      // Pairs
      if (is_pairs) begin
        if (counts_incomplete || beat_lanes_bad || short_beat_seen)
          malformed <= 1'b1;
        rank <= RANK_PAIRS;
        if (beat_short)
          short_beat_seen <= 1'b1;
        if (pair_words == 10'(MAX_WORDS))
          malformed <= 1'b1;
        else begin
          pair_write[pair_words[0]] <= 1'b1;
          write_address             <= pair_words[8:1];
          pair_words                <= pair_words + 10'd1;
          pair_check                <= 1'b1;
        end
      end

      // End
      if (is_end) begin
        if (counts_incomplete)
          malformed <= 1'b1;
        open        <= 1'b0;
        end_pending <= 1'b1;
      end
    end

  // WRITE DATA
  // Loaded on every edge of the loader clock. The west data register holds
  // its last beat, so this register follows beats only.
  always_ff @(posedge clk)
    write_data <= beat_data;

  // The first level of the count sum is taken with the beat, so that the
  // running sum of a counts beat closes in one cycle.
  always_ff @(posedge clk) begin
    count_sum_low  <= 12'(beat_data[10:0]) + 12'(beat_data[26:16]);
    count_sum_high <= 12'(beat_data[42:32]) + 12'(beat_data[58:48]);
  end

endmodule
