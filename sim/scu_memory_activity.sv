// Enabled read, write and clock-edge counts of the macro's SRAM models.
`timescale 1ns / 1ps
`ifndef SCU_MEMORY_ACTIVITY_SV
`define SCU_MEMORY_ACTIVITY_SV

package scu_memory_activity;

  localparam int MEMORIES = 10;

  longint reads [MEMORIES] = '{default: 0};
  longint writes [MEMORIES] = '{default: 0};
  longint edges [MEMORIES] = '{default: 0};
  int     models [MEMORIES] = '{default: 0};      // models that took each name

  function automatic string name(input int index);
    case (index)
      0:       return "u_feat0";
      1:       return "u_feat1";
      2:       return "u_pair0";
      3:       return "u_pair1";
      4:       return "u_wgt0";
      5:       return "u_wgt1";
      6:       return "u_wgt2";
      7:       return "u_wgt3";
      8:       return "u_acc0";
      default: return "u_acc1";
    endcase
  endfunction

  // The RTL path holds u_feat0.u_macro, and a flat netlist \u_feat0.u_macro
  // or \u_u_engine.u_acc0.u_macro, so the name is searched for anywhere.
  function automatic int attach(input string path);
    string wanted;
    for (int index = 0; index < MEMORIES; index++) begin
      wanted = {name(index), "."};
      for (int start = 0; start + wanted.len() <= path.len(); start++)
        if (path.substr(start, start + wanted.len() - 1) == wanted) begin
          models[index]++;
          return index;
        end
    end
    return -1;
  endfunction

  // An unknown enable counts as enabled
  function automatic void clock_edge(input int index, input logic enable, input logic write);
    if (index < 0)
      return;
    edges[index]++;
    if (enable !== 1'b0) begin
      if (write !== 1'b0)
        writes[index]++;
      else
        reads[index]++;
    end
  endfunction

endpackage

`endif
