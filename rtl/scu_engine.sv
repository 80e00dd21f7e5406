// Compute engine: grouping, gather, weight buffer, slices, scatter and requantizer.
module scu_engine #(
  parameter int COLS = 8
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
  output logic                 group_done,       // level, cleared by group_start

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
  input  logic [COLS*16-1:0]   scale,            // layer copy, taken at drain_start
  output logic                 drain_done,       // pulse, last result beat accepted

  // RESULTS
  output logic [63:0]          res_data,
  output logic                 res_valid,
  input  logic                 res_ready
);

endmodule
