`timescale 1ns / 1ps

// Trace of the clock gate check, written to the file that +gate_trace= names.
package gate_trace;

  int   file = 0;
  bit   opened = 1'b0;
  int   gates = 0;
  logic clk;          // the core clock, copied by gate_ports

  function automatic void put(input string line);
    string path;
    if (!opened) begin
      opened = 1'b1;
      if ($value$plusargs("gate_trace=%s", path))
        file = $fopen(path, "w");
    end
    if (file != 0)
      $fdisplay(file, "%s", line);
  endfunction

  function automatic int new_gate();
    gates++;
    return gates;
  endfunction

endpackage

// Every gate numbers its edges on the core clock, also a gate whose CLK is
// another gate's output. A rise of CLK or GCLK, to 1 or to X, counts only
// at the time of a clk edge. The time is compared after #0, so that a clk
// edge in the same time step has been counted first.
module gate_edges (
  input wire CLK,
  input wire GCLK
);

  int      id;
  longint  edges = 0;
  realtime edge_time = -1.0;
  longint  passes = 0;
  longint  strays = 0;
  longint  span_first = -1;
  longint  span_last = -1;
  longint  clocks = 0;
  longint  clock_strays = 0;
  longint  clock_first = -1;
  longint  clock_last = -1;

  initial begin
    id = gate_trace::new_gate();
    gate_trace::put($sformatf("GATE %0d %m", id));
  end

  always @(posedge gate_trace::clk) begin
    edges++;
    edge_time = $realtime;
  end

  function automatic void flush(input string kind, input longint first, input longint last);
    if (first >= 0)
      gate_trace::put($sformatf("%s %0d %0d %0d", kind, id, first, last));
  endfunction

  // CLOCK INPUT
  always @(posedge CLK) begin
    #0;
    if ($realtime != edge_time)
      clock_strays++;
    else if (edges != clock_last) begin
      clocks++;
      if (edges != clock_last + 1) begin
        flush("C", clock_first, clock_last);
        clock_first = edges;
      end
      clock_last = edges;
    end
  end

  // PASSED EDGES
  always @(posedge GCLK) begin
    #0;
    if ($realtime != edge_time)
      strays++;
    else if (edges != span_last) begin
      passes++;
      if (GCLK !== 1'b1)
        gate_trace::put($sformatf("U %0d %0d", id, edges));
      if (edges != span_last + 1) begin
        flush("P", span_first, span_last);
        span_first = edges;
      end
      span_last = edges;
    end
  end

  final begin
    flush("C", clock_first, clock_last);
    flush("P", span_first, span_last);
    gate_trace::put($sformatf("END GATE %0d %0d %0d %0d %0d %0d", id, edges, passes, strays, clocks, clock_strays));
  end

endmodule

// Beats, results, resets and register accesses at the ports of scu, in clk
// edges counted as the gates count them
module gate_ports (
  input wire        clk,
  input wire        rst_n,
  input wire        hclk,
  input wire        hresetn,
  input wire [63:0] cin_data,
  input wire [7:0]  cin_tag,
  input wire        cin_valid,
  input wire        res_valid,
  input wire        res_ready,
  input wire        ahb_sel,
  input wire [11:0] ahb_addr,
  input wire [1:0]  ahb_trans,
  input wire        ahb_write,
  input wire [2:0]  ahb_size,
  input wire [31:0] ahb_wdata,
  input wire        ahb_ready,
  input wire        ahb_readyout,
  input wire        ahb_resp,
  input wire        scan_en
);

  longint  edges = 0;
  realtime edge_time = -1.0;
  logic    reset_sample = 1'bx;

  always @(clk)
    gate_trace::clk = clk;

  // CLK EDGES
  always @(posedge clk) begin
    edges++;
    edge_time = $realtime;
    if (rst_n !== reset_sample)
      gate_trace::put($sformatf("RST %0d %b", edges, rst_n));
    reset_sample = rst_n;
    if (cin_valid === 1'b1)
      gate_trace::put($sformatf("BEAT %0d %h %h", edges, cin_tag, cin_data));
    else if (cin_valid !== 1'b0)
      gate_trace::put($sformatf("BEAT %0d x", edges));
    if (res_valid !== 1'b0)
      gate_trace::put($sformatf("RES %0d %b %b", edges, res_valid, res_ready));
    if (scan_en !== 1'b0)
      gate_trace::put($sformatf("SCAN %0d %b", edges, scan_en));
  end

  // The reset pin's own changes, to tell a change at the time of an edge
  always @(rst_n) begin
    #0;
    gate_trace::put($sformatf("RSTN %b %0d %0d", rst_n, edges, $realtime == edge_time));
  end

  // REGISTER ACCESSES
  // From the first clk edge after the address phase to the last one at or
  // before the hclk edge that ends the data phase. The pins are taken at
  // the edge, as the bench takes them, and the clk edges counted after #0.
  bit          pending = 1'b0;
  longint      access_first;
  logic [11:0] access_addr;
  logic        access_write;
  logic [2:0]  access_size;

  always @(posedge hclk) begin
    logic        in_reset;
    logic        ends;
    logic        starts;
    logic [11:0] addr;
    logic        write;
    logic [2:0]  size;
    logic        error;
    logic [31:0] wdata;
    in_reset = hresetn !== 1'b1;
    ends = pending && ahb_readyout === 1'b1;
    starts = ahb_sel === 1'b1 && ahb_trans[1] === 1'b1 && ahb_ready === 1'b1;
    addr = ahb_addr;
    write = ahb_write;
    size = ahb_size;
    error = ahb_resp !== 1'b0;
    wdata = ahb_wdata;
    #0;
    if (in_reset) begin
      if (pending)
        gate_trace::put($sformatf("ACCESS %0d %0d %h %b %0d abandoned -", access_first, edges,
                                  access_addr, access_write, access_size));
      pending = 1'b0;
    end else begin
      if (ends) begin
        gate_trace::put($sformatf("ACCESS %0d %0d %h %b %0d %s %h", access_first, edges, access_addr, access_write,
                                  access_size, error ? "error" : "okay", wdata));
        pending = 1'b0;
      end
      if (starts) begin
        pending = 1'b1;
        access_first = edges + 1;
        access_addr = addr;
        access_write = write;
        access_size = size;
      end
    end
  end

  always @(hresetn) begin
    #0;
    gate_trace::put($sformatf("FABRIC %b %0d", hresetn, edges));
    if (hresetn !== 1'b1 && pending)
      gate_trace::put($sformatf("ACCESS %0d %0d %h %b %0d abandoned -", access_first, edges, access_addr,
                                access_write, access_size));
    if (hresetn !== 1'b1)
      pending = 1'b0;
  end

  final
    gate_trace::put($sformatf("END PORTS %0d", edges));

endmodule

bind ICGx1_ASAP7_75t_R gate_edges u_gate_edges (
  .CLK  (CLK),
  .GCLK (GCLK)
);

bind scu gate_ports u_gate_ports (
  .clk          (clk),
  .rst_n        (rst_n),
  .hclk         (hclk),
  .hresetn      (hresetn),
  .cin_data     (cin_data),
  .cin_tag      (cin_tag),
  .cin_valid    (cin_valid),
  .res_valid    (res_valid),
  .res_ready    (res_ready),
  .ahb_sel      (ahb_sel),
  .ahb_addr     (ahb_addr),
  .ahb_trans    (ahb_trans),
  .ahb_write    (ahb_write),
  .ahb_size     (ahb_size),
  .ahb_wdata    (ahb_wdata),
  .ahb_ready    (ahb_ready),
  .ahb_readyout (ahb_readyout),
  .ahb_resp     (ahb_resp),
  .scan_en      (scan_en)
);
