`timescale 1ns / 1ps

// Engine events of the clock gate check, which only the RTL has
module gate_events (
  input wire            clk,
  input wire            compute_start,
  input wire [3:0]      result_valid,
  input wire [3:0][8:0] result_voxel,
  input wire [1:0]      acc_ce,
  input wire [1:0]      acc_we,
  input wire [1:0][7:0] acc_addr
);

  longint     edges = 0;
  logic [3:0] result_sample = '0;

  always @(posedge clk) begin
    edges++;
    if (compute_start !== 1'b0)
      gate_trace::put($sformatf("START %0d %b", edges, compute_start));
    for (int slice = 0; slice < 4; slice++)
      if (result_valid[slice] !== 1'b0)
        gate_trace::put($sformatf("RESULT %0d %0d %b %0d %0d", edges, slice, result_valid[slice],
                                  result_sample[slice] === 1'b0, result_voxel[slice]));
    result_sample = result_valid;
    for (int bank = 0; bank < 2; bank++)
      if (acc_ce[bank] !== 1'b0)
        gate_trace::put($sformatf("ACC %0d %0d %b %b %0d", edges, bank, acc_ce[bank], acc_we[bank],
                                  acc_addr[bank]));
  end

  final
    gate_trace::put($sformatf("END EVENTS %0d", edges));

endmodule

bind scu_engine gate_events u_gate_events (
  .clk           (clk),
  .compute_start (compute_start),
  .result_valid  ({g_slice[3].u_slice.result_valid, g_slice[2].u_slice.result_valid,
                   g_slice[1].u_slice.result_valid, g_slice[0].u_slice.result_valid}),
  .result_voxel  ({g_slice[3].u_slice.result_voxel, g_slice[2].u_slice.result_voxel,
                   g_slice[1].u_slice.result_voxel, g_slice[0].u_slice.result_voxel}),
  .acc_ce        ({u_acc1.ce, u_acc0.ce}),
  .acc_we        ({u_acc1.we, u_acc0.we}),
  .acc_addr      ({u_acc1.addr, u_acc0.addr})
);
