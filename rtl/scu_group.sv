// Grouping unit that sorts the offsets by pair count and packs them into groups of four.
module scu_group (
  input  logic                  clk,
  input  logic                  rst,

  // COUNTS
  input  logic                  count_valid,
  input  logic [2:0]            count_index,
  input  logic [63:0]           count_data,

  input  logic                  start,
  input  logic [10:0]           pad_limit,
  output logic                  finish,            // pulse

  // GROUP TABLE
  output logic [4:0]            group_total,
  output logic [26:0][3:0][4:0] slot_offset,
  output logic [26:0][2:0]      group_size,
  output logic [26:0][10:0]     offset_count,
  output logic [26:0][8:0]      start_word,        // first pair of the offset, word
  output logic [26:0][1:0]      start_lane         // and lane
);

  typedef enum logic [1:0] {
    IDLE,
    RANK,
    PLACE
  } state_t;

  state_t              state;
  logic [4:0]          step;
  logic [10:0]         limit;

  logic                head_valid;
  logic [4:0]          head_index;
  logic [10:0]         head_count;
  logic [26:0][4:0]    rank;              // position in the sorted order
  logic [26:0]         ahead;             // head offset sorts before this one
  logic [10:0]         pair_total;
  logic                divide_valid;
  logic [4:0]          divide_index;
  logic [10:0]         divide_start;
  logic [8:0]          divide_word;
  logic [1:0]          divide_lane;

  logic [26:0]         rank_match;
  logic [4:0]          match_index;
  logic [10:0]         match_count;
  logic                candidate_valid;
  logic [4:0]          candidate_index;
  logic [10:0]         candidate_count;
  logic [26:0][10:0]   leader_count;
  logic [26:0][3:0]    bank_used;
  logic [26:0]         group_fits;
  logic [26:0]         group_take;
  logic                placed;
  logic [26:0]         group_join;
  logic                place_last;

  // COUNTS
  for (genvar offset = 0; offset < 27; offset++) begin : g_count
    always_ff @(posedge clk)
      if (count_valid & count_index == 3'(offset / 4))
        offset_count[offset] <= count_data[16*(offset % 4) +: 11];
  end

  // SEQUENCE
  always_ff @(posedge clk)
    if (rst)
      state <= IDLE;
    else if (start)
      state <= RANK;
    else if (state == RANK & step == 5'd27)
      state <= PLACE;
    else if (state == PLACE & step == 5'd26)
      state <= IDLE;

  always_ff @(posedge clk)
    if (rst | start)
      step <= 5'd0;
    else if ((state == RANK & step == 5'd27) | (state == PLACE & step == 5'd26))
      step <= 5'd0;
    else if (state != IDLE)
      step <= step + 5'd1;

  always_ff @(posedge clk)
    if (start)
      limit <= pad_limit;

  // RANK AND START POINTERS
  // One offset a cycle is compared against all others, and its count is added
  // to the running start pointer. Step 27 lets the last comparison settle.
  always_ff @(posedge clk)
    if (rst | start)
      head_valid <= 1'b0;
    else
      head_valid <= state == RANK & step != 5'd27;

  always_ff @(posedge clk)
    if (state == RANK & step != 5'd27) begin
      head_index <= step;
      head_count <= offset_count[step];
    end

  for (genvar offset = 0; offset < 27; offset++) begin : g_rank
    if (offset == 0) begin : g_first
      assign ahead[offset] = head_count > offset_count[offset];
    end
    else begin : g_other
      assign ahead[offset] = head_count > offset_count[offset]
                           | (head_count == offset_count[offset] & head_index < 5'(offset));
    end

    always_ff @(posedge clk)
      if (start)
        rank[offset] <= 5'd0;
      else if (head_valid & ahead[offset])
        rank[offset] <= rank[offset] + 5'd1;
  end

  always_ff @(posedge clk)
    if (start)
      pair_total <= 11'd0;
    else if (head_valid)
      pair_total <= pair_total + head_count;

  always_ff @(posedge clk)
    if (rst | start)
      divide_valid <= 1'b0;
    else
      divide_valid <= head_valid;

  always_ff @(posedge clk)
    if (head_valid) begin
      divide_index <= head_index;
      divide_start <= pair_total;
    end

  // Three pairs a word: the quotient by 3 is exact as (x * 683) >> 11 for x < 2048.
  assign divide_word    = 9'((21'(divide_start) * 21'd683) >> 11);
  assign divide_lane    = divide_start[1:0] - 2'(divide_word[1:0] * 2'd3);

  always_ff @(posedge clk)
    if (divide_valid) begin
      start_word[divide_index] <= divide_word;
      start_lane[divide_index] <= divide_lane;
    end

  // SORTED CANDIDATES
  always_comb
    for (int offset = 0; offset < 27; offset++)
      rank_match[offset] = rank[offset] == step;

  always_ff @(posedge clk)
    if (rst | start)
      candidate_valid <= 1'b0;
    else
      candidate_valid <= state == PLACE;

  always_comb begin
    match_index = '0;
    match_count = '0;
    for (int offset = 0; offset < 27; offset++) begin
      match_index = match_index | (5'(offset) & {5{rank_match[offset]}});
      match_count = match_count | (offset_count[offset] & {11{rank_match[offset]}});
    end
  end

  always_ff @(posedge clk)
    if (state == PLACE) begin
      candidate_index <= match_index;
      candidate_count <= match_count;
    end

  always_ff @(posedge clk)
    if (rst | start)
      place_last <= 1'b0;
    else
      place_last <= state == PLACE & step == 5'd26;

  // PLACEMENT
  // Each candidate joins the first open group that takes it, which gives the
  // same groups as filling one group at a time from the sorted order.
  for (genvar group = 0; group < 27; group++) begin : g_fit
    assign group_fits[group] = 5'(group) < group_total
                             & group_size[group] != 3'd4
                             & ~bank_used[group][candidate_index[1:0]]
                             & leader_count[group] - candidate_count <= limit;
  end

  assign group_take = group_fits & ~(group_fits - 27'd1);
  assign placed     = candidate_valid & candidate_count != 11'd0;

  always_ff @(posedge clk)
    if (rst | start)
      group_total <= 5'd0;
    else if (placed & group_take == 27'd0)
      group_total <= group_total + 5'd1;

  for (genvar group = 0; group < 27; group++) begin : g_group
    assign group_join[group] = placed & (group_take[group] | (group_take == 27'd0 & group_total == 5'(group)));

    always_ff @(posedge clk)
      if (rst | start) begin
        group_size[group] <= 3'd0;
        bank_used[group]  <= 4'd0;
      end
      else if (group_join[group]) begin
        group_size[group] <= group_size[group] + 3'd1;
        bank_used[group][candidate_index[1:0]] <= 1'b1;
      end

    always_ff @(posedge clk)
      if (group_join[group])
        slot_offset[group][group_size[group][1:0]] <= candidate_index;

    always_ff @(posedge clk)
      if (placed & group_take == 27'd0 & group_total == 5'(group))
        leader_count[group] <= candidate_count;
  end

  always_ff @(posedge clk)
    if (rst | start)
      finish <= 1'b0;
    else
      finish <= place_last;

endmodule
