`timescale 1ns / 1ps

// Checks in four states that no control output is unknown after both resets.
module reset_x_tb;

  // The core period comes from the design's description as +period_ns.
  real CLK_PERIOD_NS = 0.0;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real RESET_NS = 20.0;    // minimum length from the specification
  localparam int CHECK_CYCLES = 600;  // core cycles checked after the release
  localparam int READY_LOW_CYCLES = 200;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] IRQ_STATUS = 12'h040;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic [63:0] cout_data;
  logic [7:0]  cout_tag;
  logic        cout_valid;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic        ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 1'b0;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic        irq_done;
  logic [8:0]  scan_out;

  // A single slave on the bus sees its own HREADYOUT as HREADY.
  scu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .cin_data     (64'd0),
    .cin_tag      (8'd0),
    .cin_valid    (1'b0),
    .cout_data    (cout_data),
    .cout_tag     (cout_tag),
    .cout_valid   (cout_valid),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (3'd2),
    .ahb_wdata    (32'd0),
    .ahb_ready    (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .irq_done     (irq_done),
    .scan_en      (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  // CLOCKS
  // Both run from time 0. The fabric clock starts at an odd phase so that
  // its edges never meet the core clock's.
  initial begin
    if (!$value$plusargs("period_ns=%f", CLK_PERIOD_NS) || CLK_PERIOD_NS <= 0.0) begin
      $display("RESET X FAIL: no core period given as +period_ns");
      $finish;
    end
    forever begin
      #(CLK_PERIOD_NS / 2.0) clk = 1'b1;
      #(CLK_PERIOD_NS / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #0.311;
    forever begin
      #(HCLK_PERIOD_NS / 2.0) hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0) hclk = 1'b0;
    end
  end

  // CHECKERS
  // Outputs are sampled on the falling edge of their clock, half a cycle
  // after they change.
  bit core_checking = 1'b0;
  bit fabric_checking = 1'b0;
  int core_samples = 0;
  int fabric_samples = 0;
  int unknowns = 0;

  task automatic report_unknown(input string name, input logic [63:0] value);
    unknowns++;
    if (unknowns <= 10)
      $display("%0.3f ns: %s is unknown (%h)", $realtime, name, value);
  endtask

  always @(negedge clk)
    if (core_checking) begin
      core_samples++;
      if ($isunknown(cout_valid))
        report_unknown("cout_valid", 64'(cout_valid));
      else if (cout_valid && $isunknown({cout_tag, cout_data}))
        report_unknown("cout_tag and cout_data with cout_valid", cout_data);
      if ($isunknown(res_valid))
        report_unknown("res_valid", 64'(res_valid));
      else if (res_valid && $isunknown(res_data))
        report_unknown("res_data with res_valid", res_data);
    end

  always @(negedge hclk)
    if (fabric_checking) begin
      fabric_samples++;
      if ($isunknown(ahb_readyout))
        report_unknown("ahb_readyout", 64'(ahb_readyout));
      if ($isunknown(ahb_resp))
        report_unknown("ahb_resp", 64'(ahb_resp));
      if ($isunknown(irq_done))
        report_unknown("irq_done", 64'(irq_done));
    end

  // BUS READ
  // One read with its data checked once the data phase ends, bounded so
  // that an unknown HREADYOUT cannot hang the run.
  task automatic bus_read(input logic [11:0] address);
    int waits;
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = 1'b0;
    ahb_addr = address;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_readyout !== 1'b1 && waits < 50);
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    waits = 0;
    while (ahb_readyout !== 1'b1 && waits < 50) begin
      @(negedge hclk);
      waits++;
    end
    if (ahb_readyout !== 1'b1)
      report_unknown($sformatf("ahb_readyout in the read of %h", address), 64'(ahb_readyout));
    else if (ahb_resp === 1'b0 && $isunknown(ahb_rdata))
      report_unknown($sformatf("ahb_rdata of %h", address), 64'(ahb_rdata));
    else
      $display("%0.3f ns: read of %h answered %b with %h", $realtime, address, ahb_resp, ahb_rdata);
  endtask

  // MAIN
  // The core reset is released asynchronously, the fabric reset on a rising
  // edge of hclk, both after exactly the minimum length.
  initial begin : main
    #(RESET_NS);
    rst_n = 1'b1;
    core_checking = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    @(negedge hclk);
    fabric_checking = 1'b1;

    repeat (READY_LOW_CYCLES) @(posedge clk);
    res_ready = 1'b1;
    repeat (100) @(posedge clk);
    bus_read(IRQ_STATUS);
    bus_read(STATUS);
    wait (core_samples >= CHECK_CYCLES);

    $display("%0d core and %0d fabric samples, %0d unknown", core_samples, fabric_samples, unknowns);
    if (unknowns == 0 && fabric_samples >= int'(CHECK_CYCLES * CLK_PERIOD_NS / HCLK_PERIOD_NS) - 5)
      $display("RESET X PASS");
    else begin
      $display("RESET X FAIL");
      $error("unknown outputs after reset");
    end
    $finish;
  end

endmodule
