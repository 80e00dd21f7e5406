// SRAM enables and clock edges of scu, judged from the SRAM models' counters.
module scu_activity (
  input logic        clk,
  input logic        rst_n,
  input logic        cin_valid,
  input logic [7:0]  cin_tag,
  input logic [63:0] cin_data,
  input logic        res_valid,
  input logic        res_ready,
  input logic [4:0]  group            // GROUP as last written
);

  import scu_memory_activity::MEMORIES;
  import scu_memory_activity::models;
  import scu_memory_activity::name;

  // MEMORIES, AS THE PACKAGE NUMBERS THEM
  localparam int FEAT   = 0;          // u_feat0, u_feat1
  localparam int PAIR   = 2;          // u_pair0, u_pair1
  localparam int WGT    = 4;          // u_wgt0 to u_wgt3
  localparam int ACC    = 8;          // u_acc0, u_acc1
  localparam int INPUTS = 8;          // the memories on the memory gate

  // TIMING IN CLK EDGES
  // Edge 0 samples the event. After a core reset, edge 0 is the first edge
  // that samples rst_n high.
  localparam int WRITE_EDGE           = 2;    // a beat's memory write and memory clock edge
  localparam int RESULT_EDGE          = 18;   // compute done to the first sample of res_valid
  localparam int GROUPING_EDGE        = 60;   // seventh counts beat to the last grouping edge
  localparam int START_AFTER_END      = 4;    // earliest compute start after the end beat,
  localparam int START_AFTER_GROUPING = 2;    // after the last grouping edge
  localparam int START_AFTER_DRAIN    = 3;    // and after the previous tile's last result
  localparam int RESET_HELD           = 1;    // last edge that the core still spends in reset
  localparam int ZERO_CLOCKED         = 3;    // first accumulator clock edge of the zeroing
  localparam int ZERO_LAST            = 260;  // last zeroing write
  localparam int ROWS                 = 256;  // accumulator rows, each zeroed once
  localparam int HISTORY              = 32;   // edges kept for the look back from a first result
  localparam int QUIET_END            = 400;  // idle edges that must close every run

  localparam int MAX_PAIRS = 1536;
  localparam int MAX_ROWS  = 512;
  localparam int MAX_WORDS = 512;
  localparam int OFFSETS   = 27;

  localparam int KIND_HEADER   = 0;
  localparam int KIND_COUNTS   = 1;
  localparam int KIND_WEIGHTS  = 2;
  localparam int KIND_FEATURES = 3;
  localparam int KIND_PAIRS    = 4;
  localparam int KIND_END      = 5;

  localparam int RANK_COUNTS   = 0;
  localparam int RANK_WEIGHTS  = 1;
  localparam int RANK_FEATURES = 2;
  localparam int RANK_PAIRS    = 3;

  // TILE RECORD
  // One header and the beats that follow it, with what the tile must do to
  // the SRAMs and what they were seen to do.
  class tile_record;
    int     number;
    longint header_edge;
    longint end_edge = -1;
    longint grouping_end = -1;
    int     verdict = 0;              // 1 accepted, -1 dropped, 0 not known yet
    bit     weights_ok;               // layer-first, or the weights valid at the header
    bit     open = 1'b1;
    bit     ended = 1'b0;             // by its end beat
    bit     well_formed = 1'b0;

    // header and loader state
    bit     layer_first;
    int     channels;
    int     blocks;
    int     rows;
    int     voxels;
    int     kept_group;
    bit     malformed;
    int     counts [OFFSETS + 1];
    int     counts_seen = 0;
    int     counts_sum = 0;
    int     rank = RANK_COUNTS;
    int     weight_offset = 0;
    int     weight_channel = 0;
    int     feature_count = 0;
    int     pair_words = 0;
    int     lanes_total = 0;
    bit     short_seen = 1'b0;

    // what the tile needs
    int     writes [INPUTS];
    int     reads [INPUTS];
    int     acc_updates [2];

    // what was seen
    longint writes_due = -1;          // edge after the last write of the tile
    int     seen_writes [INPUTS];
    longint start_edge = -1;          // compute start, the first accumulator clock edge
    longint first_result_edge = -1;
    longint done_edge = -1;           // compute done
    int     seen_reads [INPUTS];
    longint memory_edges = 0;         // from compute start to the first result
    longint acc_edges = 0;
    int     acc_reads [2];
    int     acc_writes [2];
    int     drain_reads [2];
    int     drain_writes [2];
    int     results = 0;

    function new(input int number, input longint edge_index, input logic [63:0] data, input int kept_group);
      this.number = number;
      header_edge = edge_index;
      channels = int'(data[5:0]);
      blocks = int'(data[5:3]);
      rows = int'(data[25:16]);
      voxels = int'(data[41:32]);
      layer_first = data[48];
      this.kept_group = kept_group;
      malformed = data[2:0] != 3'd0 || blocks == 0 || blocks > 4 || rows > MAX_ROWS || voxels > MAX_ROWS;
      foreach (counts[offset])
        counts[offset] = 0;
      for (int memory = 0; memory < INPUTS; memory++) begin
        writes[memory] = 0;
        reads[memory] = 0;
        seen_writes[memory] = 0;
        seen_reads[memory] = 0;
      end
      for (int bank = 0; bank < 2; bank++) begin
        acc_updates[bank] = 0;
        acc_reads[bank] = 0;
        acc_writes[bank] = 0;
        drain_reads[bank] = 0;
        drain_writes[bank] = 0;
      end
    endfunction

    function string label();
      return $sformatf("tile %0d (C %0d, R %0d, N %0d)", number, channels, rows, voxels);
    endfunction

    function int offset_of(input int pair);
      int first;
      first = 0;
      for (int offset = 0; offset < OFFSETS; offset++) begin
        if (pair < first + counts[offset])
          return offset;
        first += counts[offset];
      end
      return -1;
    endfunction

    // One valid lane: its checks, and the reads and updates of its pair
    function void take_pair(input int input_voxel, input int output_voxel);
      int offset;
      int row;
      if ((input_voxel + 1) * blocks > rows || output_voxel >= voxels)
        malformed = 1'b1;
      offset = offset_of(lanes_total);
      if (offset >= 0) begin
        reads[PAIR + (lanes_total / 3) % 2]++;
        for (int block = 0; block < blocks; block++) begin
          row = input_voxel * blocks + block;
          reads[FEAT + row % 2]++;
        end
        reads[WGT + offset % 4] += 8 * blocks;
        acc_updates[output_voxel % 2]++;
      end
      lanes_total++;
    endfunction

    // The loader's handling of one beat. Returns the memory that the beat
    // writes, or -1.
    function int loader_beat(input int kind, input int tag_group, input logic [63:0] data);
      int memory;
      bit lanes_bad;
      bit beat_short;
      memory = -1;
      case (kind)
        KIND_COUNTS: begin
          if (counts_seen == 7 || rank != RANK_COUNTS)
            malformed = 1'b1;
          if (counts_seen < 7) begin
            for (int lane = 0; lane < 4; lane++) begin
              counts[4 * counts_seen + lane] = int'(data[16 * lane +: 11]);
              counts_sum += int'(data[16 * lane +: 11]);
              if (data[16 * lane + 11 +: 5] != 5'd0)
                malformed = 1'b1;
            end
            if (counts_seen == 6 && data[63:48] != 16'd0)
              malformed = 1'b1;
            counts_seen++;
          end
        end
        KIND_WEIGHTS: begin
          if (counts_seen < 7 || rank > RANK_WEIGHTS || !layer_first)
            malformed = 1'b1;
          if (rank < RANK_WEIGHTS)
            rank = RANK_WEIGHTS;
          if (layer_first && tag_group == kept_group) begin
            if (weight_offset == OFFSETS)
              malformed = 1'b1;
            else begin
              memory = WGT + weight_offset % 4;
              if (weight_channel == channels - 1) begin
                weight_channel = 0;
                weight_offset++;
              end else
                weight_channel++;
            end
          end
        end
        KIND_FEATURES: begin
          if (counts_seen < 7 || rank > RANK_FEATURES)
            malformed = 1'b1;
          if (rank < RANK_FEATURES)
            rank = RANK_FEATURES;
          if (feature_count == MAX_ROWS)
            malformed = 1'b1;
          else begin
            memory = FEAT + feature_count % 2;
            feature_count++;
          end
        end
        KIND_PAIRS: begin
          lanes_bad = !data[20] || (data[62] && !data[41]);
          beat_short = !(data[20] && data[41] && data[62]);
          if (counts_seen < 7 || lanes_bad || short_seen)
            malformed = 1'b1;
          rank = RANK_PAIRS;
          if (beat_short)
            short_seen = 1'b1;
          if (pair_words == MAX_WORDS)
            malformed = 1'b1;
          else begin
            memory = PAIR + pair_words % 2;
            pair_words++;
            for (int lane = 0; lane < 3; lane++)
              if (data[21 * lane + 20])
                take_pair(int'(data[21 * lane +: 9]), int'(data[21 * lane + 9 +: 9]));
          end
        end
        KIND_END: begin
          if (counts_seen < 7)
            malformed = 1'b1;
          open = 1'b0;
          ended = 1'b1;
        end
        default: ;
      endcase
      if (memory >= 0)
        writes[memory]++;
      return memory;
    endfunction

    // The end beat is judged on the checks of every beat before it
    function void judge_end();
      bit weights_complete;
      weights_complete = weight_offset == OFFSETS && weight_channel == 0;
      well_formed = !(malformed || feature_count != rows || lanes_total != counts_sum
                      || counts_sum > MAX_PAIRS || (layer_first && !weights_complete));
    endfunction
  endclass

  // EDGE SAMPLES
  // Ports are taken at the rising edge, as the macro takes them, and the
  // counters at the falling edge, once every model has counted the edge.
  longint      edge_index = -1;
  bit          sample_reset;
  bit          sample_beat;
  logic [7:0]  sample_tag;
  logic [63:0] sample_data;
  bit          sample_result;
  bit          sample_taken;
  logic [4:0]  sample_group;

  always @(posedge clk) begin
    edge_index++;
    sample_reset = rst_n !== 1'b1;
    sample_beat = cin_valid === 1'b1;
    sample_tag = cin_tag;
    sample_data = cin_data;
    sample_result = res_valid === 1'b1;
    sample_taken = res_valid === 1'b1 && res_ready === 1'b1;
    sample_group = group;
  end

  // CHECKER STATE
  bit     started = 1'b0;             // a core reset has been released
  bit     in_reset = 1'b0;
  int     reset_edges = 0;            // edges of the current core reset
  longint release_edge = 0;
  bit     weights_valid = 1'b0;
  longint grouping_end = -1;          // last edge of the latest grouping
  longint last_drain_edge = -1;       // last result of the latest drain
  int     headers = 0;
  int     drained = 0;
  int     dropped = 0;
  int     malformed = 0;
  longint quiet_edges = 0;            // idle edges in a row, up to this edge
  longint idle_edges = 0;             // all idle edges of the run
  real    quiet_start_ns = 0.0;
  real    quiet_spans [$];            // start and end of each idle stretch, in ns
  longint idle_run = 0;               // edges of the current idle stretch, quiet or not
  bit     idle_reported = 1'b0;
  int     loads = 0;                  // loads whose writes were compared

  tile_record current;                // the tile whose beats the loader takes
  tile_record undecided [$];          // headers whose verdict waits for a first result
  tile_record loading [$];            // accepted tiles whose writes are still to compare
  tile_record computed [$];           // well-formed tiles not yet drained, oldest first

  // Beats of the last four edges, for the write two edges later
  bit         beat_seen [4];
  tile_record beat_tile [4];
  int         beat_memory [4];

  // Per-edge history for the look back from a first result
  bit history_memory_edge [HISTORY];
  bit history_beat_edge [HISTORY];
  bit history_acc_edge [HISTORY];
  int history_reads [HISTORY];
  int history_acc_reads [HISTORY][2];
  int history_acc_writes [HISTORY][2];

  // Counters at the previous edge, and their steps at this one
  longint last_reads [MEMORIES];
  longint last_writes [MEMORIES];
  longint last_edges [MEMORIES];
  int     step_reads [MEMORIES];
  int     step_writes [MEMORIES];
  int     step_edges [MEMORIES];

  // Zeroing after a core reset
  int zero_reads [2];
  int zero_writes [2];
  int zero_edges [2];

  task automatic report(input string message);
    scu_tb.fail({"activity: ", message});
  endtask

  function automatic string activity_list();
    string text;
    text = "";
    for (int memory = 0; memory < MEMORIES; memory++)
      if (step_edges[memory] != 0 || step_reads[memory] != 0 || step_writes[memory] != 0)
        text = {text, text == "" ? "" : ", ", name(memory),
                step_reads[memory] != 0 ? " read" : (step_writes[memory] != 0 ? " written" : " clocked")};
    return text;
  endfunction

  // ATTACHMENT
  // Every memory must have exactly one model counting for it.
  initial begin
    #1;
    for (int memory = 0; memory < MEMORIES; memory++)
      if (models[memory] != 1)
        report($sformatf("%0d SRAM models count for %s, expected 1", models[memory], name(memory)));
  end

  // VERDICT ON A HEADER
  // A header is dropped during the zeroing, while a loaded tile waits or
  // computes, and when it is not layer-first and the weights are invalid.
  // Compute done shows only with the first result, RESULT_EDGE edges later,
  // so the verdict can wait that long.
  function automatic int busy_verdict(input tile_record tile);
    tile_record youngest;
    if (computed.size() == 0)
      return 0;
    youngest = computed[$];
    if (youngest.first_result_edge >= 0)
      return tile.header_edge + 1 <= youngest.done_edge ? 1 : 0;
    if (edge_index >= tile.header_edge + RESULT_EDGE)
      return 1;
    return -1;
  endfunction

  task automatic settle(input tile_record tile, input bit forced);
    int busy;
    if (tile.verdict != 0)
      return;
    busy = tile.header_edge + 1 <= release_edge + ZERO_LAST ? 1 : busy_verdict(tile);
    if (busy < 0 && !forced)
      return;
    if (busy < 0)
      report($sformatf("%s: no verdict on its header before the next beat that needs it", tile.label()));
    tile.verdict = busy != 0 || !tile.weights_ok ? -1 : 1;
    if (tile.verdict < 0) begin
      dropped++;
      tile.open = 1'b0;
      for (int memory = 0; memory < INPUTS; memory++)
        if (tile.seen_writes[memory] != 0)
          report($sformatf("%s: %s written for a dropped header", tile.label(), name(memory)));
    end else begin
      loading.push_back(tile);
      if (tile.ended)
        close_tile(tile, tile.end_edge);
    end
  endtask

  task automatic settle_all(input bit forced);
    tile_record waiting [$];
    if (undecided.size() == 0)
      return;
    foreach (undecided[index]) begin
      settle(undecided[index], forced);
      if (undecided[index].verdict == 0)
        waiting.push_back(undecided[index]);
    end
    undecided = waiting;
  endtask

  // A tile ends at its end beat, or at a header that cuts it short
  task automatic close_tile(input tile_record tile, input longint at_edge);
    tile.open = 1'b0;
    if (tile.ended)
      tile.judge_end();
    tile.writes_due = at_edge + WRITE_EDGE - 1 > edge_index ? at_edge + WRITE_EDGE - 1 : edge_index;
    if (!tile.well_formed) begin
      malformed++;
      return;
    end
    if (tile.layer_first)
      weights_valid = 1'b1;
    if (tile.voxels != 0)
      computed.push_back(tile);
  endtask

  // LOADER
  // The simulator evaluates both sides of && on a handle, so a null handle
  // is tested on its own.
  function automatic bit taking(input tile_record tile);
    if (tile == null)
      return 1'b0;
    return tile.open && tile.verdict >= 0;
  endfunction

  task automatic take_beat(input int slot);
    int kind;
    int counts_before;
    tile_record tile;
    kind = int'(sample_tag[7:5]);
    if (kind == KIND_HEADER) begin
      settle_all(1'b1);
      if (current != null)
        if (current.open && current.verdict > 0) begin
          current.malformed = 1'b1;
          close_tile(current, edge_index);
        end
      tile = new(headers, edge_index, sample_data, int'(sample_group));
      headers++;
      tile.weights_ok = tile.layer_first || weights_valid;
      if (tile.layer_first)
        weights_valid = 1'b0;
      current = tile;
      settle(tile, 1'b0);
      if (tile.verdict == 0)
        undecided.push_back(tile);
    end else if (taking(current)) begin
      beat_tile[slot] = current;
      counts_before = current.counts_seen;
      beat_memory[slot] = current.loader_beat(kind, int'(sample_tag[4:0]), sample_data);
      if (kind == KIND_COUNTS && counts_before == 6) begin
        grouping_end = edge_index + GROUPING_EDGE;
        current.grouping_end = grouping_end;
      end
      if (kind == KIND_END) begin
        current.end_edge = edge_index;
        if (current.verdict > 0)
          close_tile(current, edge_index);
      end
    end
  endtask

  // COMPUTE AND DRAIN
  function automatic longint earliest_start(input tile_record tile);
    longint edge_at;
    edge_at = tile.end_edge + START_AFTER_END;
    if (tile.grouping_end + START_AFTER_GROUPING > edge_at)
      edge_at = tile.grouping_end + START_AFTER_GROUPING;
    if (last_drain_edge + START_AFTER_DRAIN > edge_at)
      edge_at = last_drain_edge + START_AFTER_DRAIN;
    return edge_at;
  endfunction

  // At the first result, compute done lies RESULT_EDGE edges back. What
  // came after it belongs to the drain.
  task automatic first_result(input tile_record tile);
    int slot;
    longint memory_after;
    longint acc_after;
    tile.first_result_edge = edge_index;
    tile.done_edge = edge_index - RESULT_EDGE;
    if (tile.done_edge < tile.start_edge) begin
      report($sformatf("%s: first result %0d edges after compute start", tile.label(), edge_index - tile.start_edge));
      return;
    end
    memory_after = 0;
    acc_after = 0;
    for (longint at = tile.done_edge + 1; at <= edge_index; at++) begin
      slot = int'(at % HISTORY);
      memory_after += history_memory_edge[slot];
      acc_after += history_acc_edge[slot];
      if (history_memory_edge[slot] && !history_beat_edge[slot])
        report($sformatf("%s: input memories clocked %0d edges after compute done", tile.label(), at - tile.done_edge));
      if (history_reads[slot] != 0)
        report($sformatf("%s: input memories read %0d edges after compute done", tile.label(), at - tile.done_edge));
      for (int bank = 0; bank < 2; bank++) begin
        tile.acc_reads[bank] -= history_acc_reads[slot][bank];
        tile.acc_writes[bank] -= history_acc_writes[slot][bank];
        tile.drain_reads[bank] += history_acc_reads[slot][bank];
        tile.drain_writes[bank] += history_acc_writes[slot][bank];
      end
    end
    if (tile.memory_edges - memory_after != tile.done_edge - tile.start_edge + 1)
      report($sformatf("%s: %0d input memory clock edges in the %0d edges of compute", tile.label(),
                       tile.memory_edges - memory_after, tile.done_edge - tile.start_edge + 1));
    if (history_acc_edge[int'(tile.done_edge % HISTORY)])
      report($sformatf("%s: accumulators clocked at compute done", tile.label()));
    if (tile.acc_edges - acc_after != tile.done_edge - tile.start_edge)
      report($sformatf("%s: %0d accumulator clock edges in the %0d edges before compute done", tile.label(),
                       tile.acc_edges - acc_after, tile.done_edge - tile.start_edge));
    for (int memory = 0; memory < INPUTS; memory++)
      if (tile.seen_reads[memory] != tile.reads[memory])
        report($sformatf("%s: %0d reads of %s in compute, expected %0d", tile.label(), tile.seen_reads[memory],
                         name(memory), tile.reads[memory]));
    for (int bank = 0; bank < 2; bank++)
      if (tile.acc_reads[bank] != tile.acc_updates[bank] || tile.acc_writes[bank] != tile.acc_updates[bank])
        report($sformatf("%s: %0d reads and %0d writes of %s in compute, expected %0d of each", tile.label(),
                         tile.acc_reads[bank], tile.acc_writes[bank], name(ACC + bank), tile.acc_updates[bank]));
  endtask

  task automatic last_result(input tile_record tile);
    int rows_of [2];
    rows_of[0] = (tile.voxels + 1) / 2;
    rows_of[1] = tile.voxels / 2;
    for (int bank = 0; bank < 2; bank++)
      if (tile.drain_reads[bank] != rows_of[bank] || tile.drain_writes[bank] != rows_of[bank])
        report($sformatf("%s: %0d reads and %0d writes of %s in the drain, expected %0d of each", tile.label(),
                         tile.drain_reads[bank], tile.drain_writes[bank], name(ACC + bank), rows_of[bank]));
    if (tile.acc_edges != edge_index - tile.start_edge)
      report($sformatf("%s: %0d accumulator clock edges from compute start to the last result, expected %0d",
                       tile.label(), tile.acc_edges, edge_index - tile.start_edge));
    last_drain_edge = edge_index;
    drained++;
  endtask

  // ONE EDGE
  task automatic check_edge();
    int  slot;
    int  written_slot;
    bit  beat_before;
    bit  memory_edge;
    bit  acc_edge;
    bit  acc_access;
    bit  any_activity;
    bit  idle;
    bit  computing;
    longint since;
    tile_record head;
    tile_record kept [$];

    for (int memory = 0; memory < MEMORIES; memory++) begin
      step_reads[memory] = int'(scu_memory_activity::reads[memory] - last_reads[memory]);
      step_writes[memory] = int'(scu_memory_activity::writes[memory] - last_writes[memory]);
      step_edges[memory] = int'(scu_memory_activity::edges[memory] - last_edges[memory]);
      last_reads[memory] = scu_memory_activity::reads[memory];
      last_writes[memory] = scu_memory_activity::writes[memory];
      last_edges[memory] = scu_memory_activity::edges[memory];
    end

    // Core reset: the tiles in flight are abandoned, and every gate is open.
    // The first edge may still carry an access that was under way.
    if (sample_reset) begin
      reset_edges = in_reset ? reset_edges + 1 : 1;
      if (reset_edges > 1)
        for (int memory = 0; memory < MEMORIES; memory++)
          if (step_reads[memory] != 0 || step_writes[memory] != 0)
            report($sformatf("%s enabled at edge %0d of a core reset", name(memory), reset_edges));
      in_reset = 1'b1;
      started = 1'b1;
      current = null;
      undecided.delete();
      loading.delete();
      computed.delete();
      weights_valid = 1'b0;
      grouping_end = -1;
      last_drain_edge = -1;
      quiet_edges = 0;
      return;
    end
    if (!started)
      return;
    if (in_reset) begin
      in_reset = 1'b0;
      release_edge = edge_index;
      for (int index = 0; index < 4; index++) begin
        beat_seen[index] = 1'b0;
        beat_tile[index] = null;
      end
      for (int bank = 0; bank < 2; bank++) begin
        zero_reads[bank] = 0;
        zero_writes[bank] = 0;
        zero_edges[bank] = 0;
      end
    end
    since = edge_index - release_edge;

    // This edge's beat
    slot = int'(edge_index % 4);
    beat_seen[slot] = sample_beat && since >= 1;
    beat_tile[slot] = null;
    beat_memory[slot] = -1;
    if (sample_beat && since > RESET_HELD)
      take_beat(slot);
    written_slot = int'((edge_index + 4 - WRITE_EDGE) % 4);
    beat_before = beat_seen[written_slot] && since >= WRITE_EDGE;

    memory_edge = step_edges[FEAT] != 0;
    acc_edge = step_edges[ACC] != 0;
    acc_access = step_reads[ACC] != 0 || step_writes[ACC] != 0 || step_reads[ACC + 1] != 0 || step_writes[ACC + 1] != 0;
    any_activity = 1'b0;
    for (int memory = 0; memory < MEMORIES; memory++)
      any_activity |= step_edges[memory] != 0 || step_reads[memory] != 0 || step_writes[memory] != 0;

    // The core leaves its reset: clocks without enables
    if (since <= RESET_HELD) begin
      for (int memory = 0; memory < MEMORIES; memory++)
        if (step_reads[memory] != 0 || step_writes[memory] != 0)
          report($sformatf("%s enabled %0d edges after the core reset", name(memory), since));
      return;
    end

    // Idle: no tile waiting, computing or draining, no zeroing, and the chain
    // and the grouping quiet
    idle = since > ZERO_LAST && computed.size() == 0 && undecided.size() == 0 && edge_index > grouping_end
           && !beat_seen[0] && !beat_seen[1] && !beat_seen[2] && !beat_seen[3];
    // A gate left open would report at every edge, so each idle stretch
    // reports once.
    if (idle) begin
      idle_run++;
      if (any_activity && !idle_reported) begin
        idle_reported = 1'b1;
        report($sformatf("%s while the macro is idle, at edge %0d of the idle stretch", activity_list(), idle_run));
      end
      if (!any_activity) begin
        if (quiet_edges == 0)
          quiet_start_ns = $realtime;
        quiet_edges++;
        idle_edges++;
      end
    end
    if (!(idle && !any_activity) && quiet_edges > 0) begin
      quiet_spans.push_back(quiet_start_ns);
      quiet_spans.push_back($realtime);
      quiet_edges = 0;
    end
    if (idle)
      return;
    idle_run = 0;
    idle_reported = 1'b0;

    // Both accumulators share the scatter gate, and the input memories the
    // memory gate
    for (int memory = 1; memory < INPUTS; memory++)
      if (step_edges[memory] != step_edges[FEAT])
        report($sformatf("%s and %s clocked apart", name(FEAT), name(memory)));
    if (step_edges[ACC + 1] != step_edges[ACC])
      report($sformatf("%s and %s clocked apart", name(ACC), name(ACC + 1)));

    // ACCUMULATORS
    head = computed.size() > 0 ? computed[0] : null;
    if (since <= ZERO_LAST) begin
      if (since < ZERO_CLOCKED && acc_edge)
        report($sformatf("accumulators clocked %0d edges after the core reset", since));
      for (int bank = 0; bank < 2; bank++) begin
        zero_reads[bank] += step_reads[ACC + bank];
        zero_writes[bank] += step_writes[ACC + bank];
        zero_edges[bank] += step_edges[ACC + bank];
      end
      if (since == ZERO_LAST)
        for (int bank = 0; bank < 2; bank++)
          if (zero_writes[bank] != ROWS || zero_reads[bank] != 0 || zero_edges[bank] != ZERO_LAST - ZERO_CLOCKED + 1)
            report($sformatf("zeroing: %s written %0d times, read %0d times, clocked %0d times, expected %0d, 0 and %0d",
                             name(ACC + bank), zero_writes[bank], zero_reads[bank], zero_edges[bank], ROWS,
                             ZERO_LAST - ZERO_CLOCKED + 1));
    end else if (head == null) begin
      if (acc_edge || acc_access)
        report($sformatf("accumulators %s with no tile to compute or drain", acc_access ? "enabled" : "clocked"));
    end else begin
      if (head.start_edge < 0 && acc_edge) begin
        head.start_edge = edge_index;
        if (edge_index < earliest_start(head))
          report($sformatf("%s: accumulators clocked %0d edges before compute can start", head.label(),
                           earliest_start(head) - edge_index));
      end
      if (head.start_edge < 0 && acc_access)
        report($sformatf("%s: accumulators enabled before compute start", head.label()));
      if (head.start_edge >= 0) begin
        head.acc_edges += acc_edge;
        for (int bank = 0; bank < 2; bank++)
          if (head.first_result_edge < 0) begin
            head.acc_reads[bank] += step_reads[ACC + bank];
            head.acc_writes[bank] += step_writes[ACC + bank];
          end else begin
            head.drain_reads[bank] += step_reads[ACC + bank];
            head.drain_writes[bank] += step_writes[ACC + bank];
          end
      end
    end

    // INPUT MEMORIES
    // Clocked two edges after every beat, and at every edge of compute.
    // Written only for a data beat of an accepted tile, read only in compute.
    computing = 1'b0;
    if (head != null)
      computing = head.start_edge >= 0 && head.first_result_edge < 0;
    if (beat_before && !memory_edge)
      report("input memories not clocked two edges after a beat");
    if (!beat_before && memory_edge && !computing)
      report("input memories clocked with no beat two edges before and no compute");
    if (computing)
      head.memory_edges += memory_edge;
    for (int memory = 0; memory < INPUTS; memory++) begin
      if (step_writes[memory] != 0) begin
        if (!beat_before || beat_tile[written_slot] == null)
          report($sformatf("%s written with no data beat two edges before", name(memory)));
        else if (beat_tile[written_slot].verdict < 0)
          report($sformatf("%s: %s written for a dropped header", beat_tile[written_slot].label(), name(memory)));
        else begin
          beat_tile[written_slot].seen_writes[memory] += step_writes[memory];
          if (beat_tile[written_slot].verdict > 0 && (beat_memory[written_slot] != memory || step_writes[memory] != 1))
            report($sformatf("%s: %s written for a beat that writes %s", beat_tile[written_slot].label(),
                             name(memory), beat_memory[written_slot] < 0 ? "nothing" : name(beat_memory[written_slot])));
        end
      end
      if (step_reads[memory] != 0) begin
        if (computing)
          head.seen_reads[memory] += step_reads[memory];
        else
          report($sformatf("%s read outside compute", name(memory)));
      end
    end

    // HISTORY
    slot = int'(edge_index % HISTORY);
    history_memory_edge[slot] = memory_edge;
    history_beat_edge[slot] = beat_before;
    history_acc_edge[slot] = acc_edge;
    history_reads[slot] = 0;
    for (int memory = 0; memory < INPUTS; memory++)
      history_reads[slot] += step_reads[memory];
    for (int bank = 0; bank < 2; bank++) begin
      history_acc_reads[slot][bank] = step_reads[ACC + bank];
      history_acc_writes[slot][bank] = step_writes[ACC + bank];
    end

    // RESULTS
    if (sample_result && head != null)
      if (head.first_result_edge < 0) begin
        if (head.start_edge < 0)
          report($sformatf("%s: a result before compute start", head.label()));
        else
          first_result(head);
      end
    if (sample_taken) begin
      if (head == null)
        report("a result beat with no tile in its drain");
      else if (head.first_result_edge < 0)
        report($sformatf("%s: a result beat before its first result", head.label()));
      else begin
        head.results++;
        if (head.results == head.voxels) begin
          last_result(head);
          void'(computed.pop_front());
        end
      end
    end

    // VERDICTS AND WRITES
    settle_all(1'b0);
    if (loading.size() == 0)
      return;
    foreach (loading[index]) begin
      if (loading[index].writes_due < 0 || loading[index].writes_due > edge_index) begin
        kept.push_back(loading[index]);
        continue;
      end
      for (int memory = 0; memory < INPUTS; memory++)
        if (loading[index].seen_writes[memory] != loading[index].writes[memory])
          report($sformatf("%s: %0d writes of %s in its load, expected %0d", loading[index].label(),
                           loading[index].seen_writes[memory], name(memory), loading[index].writes[memory]));
      loads++;
    end
    loading = kept;
  endtask

  always @(negedge clk)
    if (edge_index >= 0)
      check_edge();

  // HOOKS FOR THE BENCH
  // An idle stretch that the bench expects, by its times
  task automatic expect_quiet(input real start_ns, input real end_ns, input string what);
    for (int index = 0; index + 1 < quiet_spans.size(); index += 2)
      if (quiet_spans[index] <= start_ns && quiet_spans[index + 1] >= end_ns)
        return;
    if (quiet_edges > 0 && quiet_start_ns <= start_ns && $realtime >= end_ns)
      return;
    report($sformatf("%s from %0.1f to %0.1f ns was not judged idle and quiet throughout", what, start_ns, end_ns));
  endtask

  // The end of every run: the last stretch must be idle and quiet
  task automatic close_run();
    $display("activity: %0d headers, %0d dropped, %0d loads compared, %0d malformed, %0d drained; %0d idle edges, the last %0d in a row",
             headers, dropped, loads, malformed, drained, idle_edges, quiet_edges);
    if (!started)
      report("no core reset was seen, so nothing was judged");
    else if (quiet_edges < QUIET_END)
      report($sformatf("the run ends with %0d idle edges in a row, expected %0d at least", quiet_edges, QUIET_END));
  endtask

endmodule
