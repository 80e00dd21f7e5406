// Grouped-offset sparse convolution unit, one arrayable macro.
// verilator lint_off SYNCASYNCNET
module scu #(
  parameter int COLS = 6
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // CHAIN, WEST AND EAST
  input  logic [63:0] cin_data,
  input  logic [7:0]  cin_tag,
  input  logic        cin_valid,
  output logic [63:0] cout_data,
  output logic [7:0]  cout_tag,
  output logic        cout_valid,

  // RESULTS, NORTH
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  // AHB-LITE, SOUTH
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic        irq_done,

  // SCAN
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);
  // verilator lint_on SYNCASYNCNET

  // RESETS
  // Each domain releases its own reset through a synchronizer. The other
  // domain's reset reaches it only through two flip-flops of its own clock,
  // with no asynchronous clear, so that its view asserts and releases on an
  // edge of the clock that reads it.
  logic core_rst;
  logic fabric_rst;
  logic core_rst_in_fabric;
  logic fabric_rst_in_core;

  scu_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (core_rst)
  );

  scu_reset_sync u_fabric_reset (
    .clk   (hclk),
    .rst_n (hresetn),
    .rst   (fabric_rst)
  );

  scu_sync u_core_reset_in_fabric (
    .clk (hclk),
    .rst (1'b0),
    .d   (~rst_n),
    .q   (core_rst_in_fabric)
  );

  scu_sync u_fabric_reset_in_core (
    .clk (clk),
    .rst (1'b0),
    .d   (~hresetn),
    .q   (fabric_rst_in_core)
  );

  // SCAN
  // The chains are stitched in layout, which connects scan_in and scan_out.
  logic [8:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = 9'd0;

  // CHAIN
  logic        beat_valid;
  logic [7:0]  beat_tag;
  logic [63:0] beat_data;
  logic        west_valid;

  scu_chain u_chain (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .cin_data   (cin_data),
    .cin_tag    (cin_tag),
    .cin_valid  (cin_valid),
    .cout_data  (cout_data),
    .cout_tag   (cout_tag),
    .cout_valid (cout_valid),
    .beat_valid (beat_valid),
    .beat_tag   (beat_tag),
    .beat_data  (beat_data),
    .west_valid (west_valid)
  );

  // UNIT CLOCK ENABLES
  // A beat keeps the loader clocked for two more cycles, for its late checks
  // and the memory write.
  logic [1:0] beat_history;
  logic       loader_clock_enable;
  logic       memory_clock_enable;
  logic       register_clock_enable;
  logic       memory_select;
  logic       loader_clk;
  logic       memory_clk;
  logic       register_clk;

  always_ff @(posedge clk)
    if (core_rst)
      beat_history <= 2'b00;
    else
      beat_history <= {beat_history[0], west_valid};

  assign loader_clock_enable = west_valid | (|beat_history) | core_rst;
  assign memory_clock_enable = beat_history[0] | memory_select | core_rst;

  scu_clock_gate u_loader_gate (
    .clk         (clk),
    .enable      (loader_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (loader_clk)
  );

  scu_clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (memory_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  scu_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  // LOADER
  logic [4:0]  group;
  logic        header_refuse;
  logic        weights_valid;
  logic        header_seen;
  logic        header_accept;
  logic        header_layer_first;
  logic        tile_end;
  logic        tile_malformed;
  logic        tile_layer_first;
  logic [9:0]  tile_out_voxels;
  logic [2:0]  tile_channel_blocks;
  logic        loading;
  logic        count_valid;
  logic [2:0]  count_index;
  logic [63:0] count_data;
  logic        group_start;
  logic [1:0]  feat_write;
  logic [1:0]  pair_write;
  logic [3:0]  weight_write;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  scu_loader u_loader (
    .clk                 (loader_clk),
    .rst                 (core_rst),
    .beat_valid          (beat_valid),
    .beat_tag            (beat_tag),
    .beat_data           (beat_data),
    .group               (group),
    .header_refuse       (header_refuse),
    .weights_valid       (weights_valid),
    .header_seen         (header_seen),
    .header_accept       (header_accept),
    .header_layer_first  (header_layer_first),
    .tile_end            (tile_end),
    .tile_malformed      (tile_malformed),
    .tile_layer_first    (tile_layer_first),
    .tile_out_voxels     (tile_out_voxels),
    .tile_channel_blocks (tile_channel_blocks),
    .loading             (loading),
    .count_valid         (count_valid),
    .count_index         (count_index),
    .count_data          (count_data),
    .group_start         (group_start),
    .feat_write          (feat_write),
    .pair_write          (pair_write),
    .weight_write        (weight_write),
    .write_address       (write_address),
    .write_data          (write_data)
  );

  // CONTROL
  logic [10:0]        pad_limit;
  logic               group_done;
  logic               compute_start;
  logic [2:0]         channel_blocks;
  logic               compute_done;
  logic               slot_retire;
  logic               zero_start;
  logic               zero_done;
  logic               drain_start;
  logic [9:0]         out_voxels;
  logic [5:0]         shift;
  logic               relu;
  logic [COLS*16-1:0] scale;
  logic               drain_done;
  logic               access_request;
  logic [3:0]         access_address;
  logic               access_write;
  logic [15:0]        access_wdata;
  logic               access_ack;
  logic [31:0]        access_rdata;
  logic               completion_request;
  logic [2:0][7:0]    completion_count;
  logic               completion_ack;

  scu_ctrl #(
    .COLS (COLS)
  ) u_ctrl (
    .clk                   (clk),
    .register_clk          (register_clk),
    .rst                   (core_rst),
    .fabric_rst            (fabric_rst_in_core),
    .register_clock_enable (register_clock_enable),
    .beat_present          (west_valid),
    .group                 (group),
    .header_refuse         (header_refuse),
    .weights_valid         (weights_valid),
    .header_seen           (header_seen),
    .header_accept         (header_accept),
    .header_layer_first    (header_layer_first),
    .tile_end              (tile_end),
    .tile_malformed        (tile_malformed),
    .tile_layer_first      (tile_layer_first),
    .tile_out_voxels       (tile_out_voxels),
    .tile_channel_blocks   (tile_channel_blocks),
    .loading               (loading),
    .pad_limit             (pad_limit),
    .group_done            (group_done),
    .compute_start         (compute_start),
    .channel_blocks        (channel_blocks),
    .compute_done          (compute_done),
    .slot_retire           (slot_retire),
    .zero_start            (zero_start),
    .zero_done             (zero_done),
    .drain_start           (drain_start),
    .out_voxels            (out_voxels),
    .shift                 (shift),
    .relu                  (relu),
    .scale                 (scale),
    .drain_done            (drain_done),
    .memory_select         (memory_select),
    .access_request        (access_request),
    .access_address        (access_address),
    .access_write          (access_write),
    .access_wdata          (access_wdata),
    .access_ack            (access_ack),
    .access_rdata          (access_rdata),
    .completion_request    (completion_request),
    .completion_count      (completion_count),
    .completion_ack        (completion_ack)
  );

  // AHB-LITE SLAVE
  scu_ahb #(
    .COLS (COLS)
  ) u_ahb (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .rst                (fabric_rst),
    .core_rst           (core_rst_in_fabric),
    .ahb_sel            (ahb_sel),
    .ahb_addr           (ahb_addr),
    .ahb_trans          (ahb_trans),
    .ahb_write          (ahb_write),
    .ahb_size           (ahb_size),
    .ahb_wdata          (ahb_wdata),
    .ahb_ready          (ahb_ready),
    .ahb_rdata          (ahb_rdata),
    .ahb_readyout       (ahb_readyout),
    .ahb_resp           (ahb_resp),
    .irq_done           (irq_done),
    .access_request     (access_request),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_wdata       (access_wdata),
    .access_ack         (access_ack),
    .access_rdata       (access_rdata),
    .completion_request (completion_request),
    .completion_count   (completion_count),
    .completion_ack     (completion_ack)
  );

  // ENGINE
  logic [1:0]       engine_feat_ce;
  logic [1:0][7:0]  engine_feat_addr;
  logic [1:0][63:0] feat_rdata;
  logic [1:0]       engine_pair_ce;
  logic [1:0][7:0]  engine_pair_addr;
  logic [1:0][63:0] pair_rdata;
  logic [3:0]       engine_wgt_ce;
  logic [3:0][7:0]  engine_wgt_addr;
  logic [3:0][63:0] wgt_rdata;

  scu_engine #(
    .COLS (COLS)
  ) u_engine (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .count_valid    (count_valid),
    .count_index    (count_index),
    .count_data     (count_data),
    .group_start    (group_start),
    .pad_limit      (pad_limit),
    .group_done     (group_done),
    .compute_start  (compute_start),
    .channel_blocks (channel_blocks),
    .compute_done   (compute_done),
    .slot_retire    (slot_retire),
    .feat_ce        (engine_feat_ce),
    .feat_addr      (engine_feat_addr),
    .feat_rdata     (feat_rdata),
    .pair_ce        (engine_pair_ce),
    .pair_addr      (engine_pair_addr),
    .pair_rdata     (pair_rdata),
    .wgt_ce         (engine_wgt_ce),
    .wgt_addr       (engine_wgt_addr),
    .wgt_rdata      (wgt_rdata),
    .zero_start     (zero_start),
    .zero_done      (zero_done),
    .drain_start    (drain_start),
    .out_voxels     (out_voxels),
    .shift          (shift),
    .relu           (relu),
    .scale          (scale),
    .drain_done     (drain_done),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready)
  );

  // INPUT MEMORIES
  // The loader writes them and the engine reads them during compute. The
  // select is a flop of the sequencer, and both sides register their inputs.
  scu_sram_256x64 u_feat0 (
    .clk   (memory_clk),
    .ce    (memory_select ? engine_feat_ce[0] : feat_write[0]),
    .we    (~memory_select & feat_write[0]),
    .addr  (memory_select ? engine_feat_addr[0] : write_address),
    .wdata (write_data),
    .rdata (feat_rdata[0])
  );

  scu_sram_256x64 u_feat1 (
    .clk   (memory_clk),
    .ce    (memory_select ? engine_feat_ce[1] : feat_write[1]),
    .we    (~memory_select & feat_write[1]),
    .addr  (memory_select ? engine_feat_addr[1] : write_address),
    .wdata (write_data),
    .rdata (feat_rdata[1])
  );

  scu_sram_256x64 u_pair0 (
    .clk   (memory_clk),
    .ce    (memory_select ? engine_pair_ce[0] : pair_write[0]),
    .we    (~memory_select & pair_write[0]),
    .addr  (memory_select ? engine_pair_addr[0] : write_address),
    .wdata (write_data),
    .rdata (pair_rdata[0])
  );

  scu_sram_256x64 u_pair1 (
    .clk   (memory_clk),
    .ce    (memory_select ? engine_pair_ce[1] : pair_write[1]),
    .we    (~memory_select & pair_write[1]),
    .addr  (memory_select ? engine_pair_addr[1] : write_address),
    .wdata (write_data),
    .rdata (pair_rdata[1])
  );

  scu_sram_256x64 u_wgt0 (
    .clk   (memory_clk),
    .ce    (memory_select ? engine_wgt_ce[0] : weight_write[0]),
    .we    (~memory_select & weight_write[0]),
    .addr  (memory_select ? engine_wgt_addr[0] : write_address),
    .wdata (write_data),
    .rdata (wgt_rdata[0])
  );

  scu_sram_256x64 u_wgt1 (
    .clk   (memory_clk),
    .ce    (memory_select ? engine_wgt_ce[1] : weight_write[1]),
    .we    (~memory_select & weight_write[1]),
    .addr  (memory_select ? engine_wgt_addr[1] : write_address),
    .wdata (write_data),
    .rdata (wgt_rdata[1])
  );

  scu_sram_256x64 u_wgt2 (
    .clk   (memory_clk),
    .ce    (memory_select ? engine_wgt_ce[2] : weight_write[2]),
    .we    (~memory_select & weight_write[2]),
    .addr  (memory_select ? engine_wgt_addr[2] : write_address),
    .wdata (write_data),
    .rdata (wgt_rdata[2])
  );

  scu_sram_256x64 u_wgt3 (
    .clk   (memory_clk),
    .ce    (memory_select ? engine_wgt_ce[3] : weight_write[3]),
    .we    (~memory_select & weight_write[3]),
    .addr  (memory_select ? engine_wgt_addr[3] : write_address),
    .wdata (write_data),
    .rdata (wgt_rdata[3])
  );

endmodule
