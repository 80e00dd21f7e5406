// Enabled read, write and clock-edge counts of the derivative's SRAM models.
`timescale 1ns / 1ps
`ifndef SCU_ACC192_MEMORY_ACTIVITY_SV
`define SCU_ACC192_MEMORY_ACTIVITY_SV

package scu_memory_activity;

  localparam int MEMORIES = 10;
  localparam int FIRST_BANK = 8;          // u_acc0, then u_acc1
  localparam int BANKS = 2;
  localparam int LOW = 0;                 // u_macro_low, which counts for its bank
  localparam int HIGH = 1;                // u_macro_high

  longint reads [MEMORIES] = '{default: 0};
  longint writes [MEMORIES] = '{default: 0};
  longint edges [MEMORIES] = '{default: 0};
  int     models [MEMORIES] = '{default: 0};      // models that took each name

  // BANK MACROS
  int      macro_models [BANKS][2] = '{default: '{default: 0}};
  int      stray_models [BANKS] = '{default: 0};  // bank models of neither name
  longint  macro_edges [BANKS][2] = '{default: '{default: 0}};
  realtime macro_time [BANKS][2] = '{default: '{default: 0.0}};
  bit      macro_enable [BANKS][2] = '{default: '{default: 0}};
  bit      macro_write [BANKS][2] = '{default: '{default: 0}};
  bit      attachment_checked = 1'b0;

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

  function automatic string macro_name(input int half);
    return half == LOW ? "u_macro_low" : "u_macro_high";
  endfunction

  function automatic int position(input string path, input string wanted);
    for (int start = 0; start + wanted.len() <= path.len(); start++)
      if (path.substr(start, start + wanted.len() - 1) == wanted)
        return start;
    return -1;
  endfunction

  function automatic void fail(input string message);
    $display("MEMORY ACTIVITY FAIL: %s", message);
    $fatal(1, "memory activity");
  endfunction

  // The RTL path holds u_feat0.u_macro, and a flat netlist \u_feat0.u_macro
  // or \u_u_engine.u_acc0.u_macro_low, so the name is searched for anywhere.
  // The high macro of a bank gets an index past MEMORIES, and only its
  // comparison with the low macro takes note of it.
  function automatic int attach(input string path);
    int    start;
    int    bank;
    string rest;
    for (int index = 0; index < MEMORIES; index++) begin
      start = position(path, {name(index), "."});
      if (start < 0)
        continue;
      if (index < FIRST_BANK) begin
        models[index]++;
        return index;
      end
      bank = index - FIRST_BANK;
      rest = path.substr(start, path.len() - 1);
      if (position(rest, macro_name(LOW)) >= 0) begin
        macro_models[bank][LOW]++;
        models[index]++;
        return index;
      end
      if (position(rest, macro_name(HIGH)) >= 0) begin
        macro_models[bank][HIGH]++;
        return MEMORIES + bank;
      end
      stray_models[bank]++;
      return -1;
    end
    return -1;
  endfunction

  // ATTACHMENT
  // Every model has attached by the first clock edge after time 0.
  function automatic void check_attachment();
    attachment_checked = 1'b1;
    for (int bank = 0; bank < BANKS; bank++)
      if (macro_models[bank][LOW] != 1 || macro_models[bank][HIGH] != 1 || stray_models[bank] != 0)
        fail($sformatf("%s has %0d %s, %0d %s and %0d other models, expected one of each macro",
                       name(FIRST_BANK + bank), macro_models[bank][LOW], macro_name(LOW),
                       macro_models[bank][HIGH], macro_name(HIGH), stray_models[bank]));
  endfunction

  // A macro's edge whose partner has not come by a later time stands alone.
  // This is judged on the next edge of any SRAM model, so an unpaired edge
  // after the last edge of every other SRAM in a run goes unseen.
  function automatic void settle_banks();
    int leader;
    for (int bank = 0; bank < BANKS; bank++)
      if (macro_edges[bank][LOW] != macro_edges[bank][HIGH]) begin
        leader = macro_edges[bank][LOW] > macro_edges[bank][HIGH] ? LOW : HIGH;
        if (macro_time[bank][leader] < $realtime)
          fail($sformatf("%s macros differ in the clock on edge %0d at %0.3f ns, %s clocked alone",
                         name(FIRST_BANK + bank), macro_edges[bank][leader], macro_time[bank][leader],
                         macro_name(leader)));
      end
  endfunction

  // COMPARISON
  // The second macro of a bank to see an edge compares its chip enable and
  // write with the first's.
  function automatic void compare_macros(input int index, input logic enable, input logic write);
    int     bank;
    int     half;
    int     other;
    longint edge_number;
    if (index < FIRST_BANK)
      return;
    bank = index >= MEMORIES ? index - MEMORIES : index - FIRST_BANK;
    half = index >= MEMORIES ? HIGH : LOW;
    other = 1 - half;
    if (macro_edges[bank][half] > macro_edges[bank][other])
      fail($sformatf("%s macros differ in the clock on edge %0d at %0.3f ns, %s clocked alone",
                     name(FIRST_BANK + bank), macro_edges[bank][half], macro_time[bank][half], macro_name(half)));
    macro_edges[bank][half]++;
    macro_time[bank][half] = $realtime;
    macro_enable[bank][half] = enable !== 1'b0;
    macro_write[bank][half] = enable !== 1'b0 && write !== 1'b0;
    edge_number = macro_edges[bank][half];
    if (macro_edges[bank][half] < macro_edges[bank][other])
      fail($sformatf("%s macros differ in the clock on edge %0d at %0.3f ns, %s clocked alone",
                     name(FIRST_BANK + bank), macro_edges[bank][other], macro_time[bank][other], macro_name(other)));
    if (macro_edges[bank][half] != macro_edges[bank][other])
      return;
    if (macro_time[bank][other] != $realtime)
      fail($sformatf("%s macros differ in the clock on edge %0d, at %0.3f ns for %s and %0.3f ns for %s",
                     name(FIRST_BANK + bank), edge_number, macro_time[bank][LOW], macro_name(LOW),
                     macro_time[bank][HIGH], macro_name(HIGH)));
    if (macro_enable[bank][LOW] != macro_enable[bank][HIGH])
      fail($sformatf("%s macros differ in the chip enable on edge %0d at %0.3f ns (%s %0d, %s %0d)",
                     name(FIRST_BANK + bank), edge_number, $realtime, macro_name(LOW), macro_enable[bank][LOW],
                     macro_name(HIGH), macro_enable[bank][HIGH]));
    if (macro_write[bank][LOW] != macro_write[bank][HIGH])
      fail($sformatf("%s macros differ in the write on edge %0d at %0.3f ns (%s %0d, %s %0d)",
                     name(FIRST_BANK + bank), edge_number, $realtime, macro_name(LOW), macro_write[bank][LOW],
                     macro_name(HIGH), macro_write[bank][HIGH]));
  endfunction

  // An unknown enable counts as enabled
  function automatic void clock_edge(input int index, input logic enable, input logic write);
    if (!attachment_checked && $realtime > 0)
      check_attachment();
    settle_banks();
    if (index < 0)
      return;
    compare_macros(index, enable, write);
    if (index >= MEMORIES)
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
