`timescale 1ns / 1ps

// Shifts a random pattern through every scan chain of a stitched netlist.
module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int CORE_CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_BITS = 256;    // pattern bits compared at each output
  localparam real PERIOD_NS = 10.0;

  // PORTS
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic [63:0] cout_data;
  logic [7:0]  cout_tag;
  logic        cout_valid;
  logic [63:0] res_data;
  logic        res_valid;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic        irq_done;
  logic        scan_en = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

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
    .res_ready    (1'b1),
    .ahb_sel      (1'b0),
    .ahb_addr     (12'd0),
    .ahb_trans    (2'd0),
    .ahb_write    (1'b0),
    .ahb_size     (3'd2),
    .ahb_wdata    (32'd0),
    .ahb_ready    (1'b1),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .irq_done     (irq_done),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++)
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $display("SCAN SHIFT FAIL: no length given for chain %0d", chain);
        $fatal(1);
      end else if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: chain %0d has an unusable length %0d", chain, length[chain]);
        $fatal(1);
      end
  end

  // SHIFT CLOCKS
  // Both domains shift at 10 ns. The fabric clock runs a quarter period
  // behind, so that no check leans on the two being in phase.
  initial
    forever begin
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
    end

  initial begin
    #(PERIOD_NS / 4.0);
    forever begin
      #(PERIOD_NS / 2.0) hclk = 1'b1;
      #(PERIOD_NS / 2.0) hclk = 1'b0;
    end
  end

  // ONE CHAIN
  // The bit set up before rising edge k leaves the chain after edge
  // k + length - 1, inverted once for each flop, since SDFH gives only QN.
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  bit done [CHAINS];

  task automatic shift_chain(input int chain, input bit fabric);
    bit pattern [];
    bit expected;
    int total;
    total = length[chain] + EXTRA_BITS;
    pattern = new[total];
    for (int index = 0; index < total; index++)
      pattern[index] = 1'($urandom());
    for (int edge_index = 0; edge_index < total; edge_index++) begin
      if (fabric)
        @(negedge hclk);
      else
        @(negedge clk);
      if (edge_index > 0 && edge_index - 1 >= length[chain] - 1) begin
        expected = pattern[edge_index - length[chain]] ^ length[chain][0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          else
            mismatches[chain]++;
          if (mismatches[chain] + unknown[chain] <= 3)
            $display("chain %0d: bit %0d out as %b, expected %b after %0d flops", chain,
                     edge_index - length[chain], scan_out[chain], expected, length[chain]);
        end
      end
      scan_in[chain] = pattern[edge_index];
    end
    done[chain] = 1'b1;
  endtask

  // MAIN
  initial begin : main
    int failed;
    #0;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      fork
        automatic int index = chain;
        shift_chain(index, index >= CORE_CHAINS);
      join_none
    wait fork;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d on %s: %0d flops, %0d bits compared, %0d wrong, %0d unknown", chain,
               chain >= CORE_CHAINS ? "hclk" : "clk", length[chain], compared[chain], mismatches[chain],
               unknown[chain]);
      if (!done[chain] || compared[chain] != EXTRA_BITS || mismatches[chain] != 0 || unknown[chain] != 0)
        failed++;
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #((MAX_LENGTH + EXTRA_BITS + 10) * PERIOD_NS * 1.0);
    $display("SCAN SHIFT FAIL: watchdog");
    $fatal(1);
  end

endmodule
