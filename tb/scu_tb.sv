`timescale 1ns / 1ps

// Self-checking top-level testbench of scu.
module scu_tb;

  // REGISTER MAP
  localparam logic [11:0] INFO           = 12'h000;
  localparam logic [11:0] GROUP          = 12'h004;
  localparam logic [11:0] PAD_LIMIT      = 12'h008;
  localparam logic [11:0] SHIFT          = 12'h00C;
  localparam logic [11:0] STATUS         = 12'h010;
  localparam logic [11:0] COMPUTE_CYCLES = 12'h014;
  localparam logic [11:0] SLOTS          = 12'h018;
  localparam logic [11:0] SCALE0         = 12'h020;
  localparam logic [11:0] IRQ_STATUS     = 12'h040;
  localparam logic [11:0] IRQ_ENABLE     = 12'h044;
  localparam logic [11:0] COMPLETIONS    = 12'h048;

  // Columns of this build, as the specification gives them
  localparam int COLUMNS = 6;

  localparam logic [31:0] INFO_VALUE = 32'h0000_0200 | 32'(COLUMNS);
  localparam logic [31:0] SHIFT_MASK = 32'h0000_013F;   // RELU in bit 8, shift in bits 5:0

  // CASE FILES
  localparam int STIM_DEPTH   = 65536;
  localparam int RESULT_DEPTH = 32768;
  localparam int TILE_DEPTH   = 128;
  localparam logic [79:0] STIM_EMPTY   = {4'hE, 76'h0};
  localparam logic [63:0] RESULT_EMPTY = 64'hA5A5_5A5A_C3C3_3C3C;
  localparam logic [31:0] META_EMPTY   = 32'hFFFF_FFFF;

  // BUS RESPONSES
  localparam int OKAY      = 0;
  localparam int ERROR     = 1;
  localparam int ABANDONED = 2;
  localparam int HUNG      = 3;

  // COMPLETION CAUSES, AS COUNTED IN COMPLETIONS
  localparam logic [23:0] ONE_DONE      = 24'h00_0001;
  localparam logic [23:0] ONE_DROPPED   = 24'h00_0100;
  localparam logic [23:0] ONE_MALFORMED = 24'h01_0000;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic [63:0] cin_data = '0;
  logic [7:0]  cin_tag = '0;
  logic        cin_valid = 1'b0;
  logic [63:0] cout_data;
  logic [7:0]  cout_tag;
  logic        cout_valid;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic        ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = 3'd2;
  logic [31:0] ahb_wdata = '0;
  logic        ahb_ready;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic        irq_done;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  // Another slave's wait state is modelled by holding HREADY low
  logic other_slave_wait = 1'b0;
  assign ahb_ready = other_slave_wait ? 1'b0 : ahb_readyout;

  scu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .cin_data     (cin_data),
    .cin_tag      (cin_tag),
    .cin_valid    (cin_valid),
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
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .irq_done     (irq_done),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN SETTINGS
  string test_name = "chan8_16";
  int    seed = 1;
  real   clk_period_ns = 0.943;
  real   hclk_period_ns = 2.5;
  int    max_errors = 10;
  int    errors = 0;
  bit    chain_hold = 1'b0;           // idle cycles keep the last beat's tag and data

  // SHARED STATE
  bit          case_abort = 1'b0;     // a core reset ended the case in flight
  bit          reset_sender = 1'b0;
  logic [23:0] completions_expected = '0;   // COMPLETIONS as the bench predicts it
  logic [23:0] case_base = '0;        // COMPLETIONS when the case started
  logic [4:0]  group_shadow = '0;     // GROUP as last written
  logic [2:0]  enable_shadow = '0;    // IRQ_ENABLE as last written
  longint      enable_changed = 0;    // hclk cycle of the last change

  // SRAM ACTIVITY
  scu_activity activity (
    .clk       (clk),
    .rst_n     (rst_n),
    .cin_valid (cin_valid),
    .cin_tag   (cin_tag),
    .cin_data  (cin_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .group     (group_shadow)
  );

  function automatic int plus_seed();
    int value;
    if (!$value$plusargs("seed=%d", value))
      value = 1;
    return value;
  endfunction

  // CLOCKS
  initial begin : core_clock
    real high_ns;
    real low_ns;
    int  period_ps;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.943;
    period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    clk = 1'b0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The fabric clock starts at a phase taken from the seed, and 943 ps and
  // 2.5 ns share no common step, so every run walks through all phases.
  initial begin : fabric_clock
    int phase_ps;
    phase_ps = (plus_seed() * 1237 + 311) % 2500;
    hclk = 1'b0;
    #(phase_ps / 1000.0);
    forever begin
      #(hclk_period_ns / 2.0) hclk = 1'b1;
      #(hclk_period_ns / 2.0) hclk = 1'b0;
    end
  end

  // Counters step with nonblocking updates, so that every process at an
  // edge reads the same value
  longint clk_cycles = 0;
  longint hclk_cycles = 0;

  always @(posedge clk)
    clk_cycles <= clk_cycles + 1;

  always @(posedge hclk)
    hclk_cycles <= hclk_cycles + 1;

  // REPORTING
  task automatic fail(input string message);
    errors++;
    if (errors <= max_errors)
      $display("ERROR at %0.3f ns (%s): %s", $realtime, test_name, message);
    if (errors == max_errors) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endtask

  task automatic note(input string message);
    $display("%0.3f ns: %s", $realtime, message);
  endtask

  // WATCHDOG
  real watchdog_ns = 2_000_000.0;

  initial begin : watchdog
    #(watchdog_ns);
    $display("ERROR at %0.3f ns (%s): watchdog, the run hung", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // RESET STATE SEEN BY THE CHECKERS
  int  core_reset_edges = 0;          // clk edges in the current core reset
  int  fabric_reset_edges = 0;        // hclk edges in the current fabric reset
  bit  core_ready = 1'b0;             // a full core reset has acted
  bit  fabric_ready = 1'b0;           // a full fabric reset has acted

  always @(posedge clk) begin
    if (!rst_n)
      core_reset_edges <= core_reset_edges + 1;
    else begin
      if (core_reset_edges >= 2)
        core_ready <= 1'b1;
      core_reset_edges <= 0;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn)
      fabric_reset_edges <= fabric_reset_edges + 1;
    else begin
      if (fabric_reset_edges >= 2)
        fabric_ready <= 1'b1;
      fabric_reset_edges <= 0;
    end
  end

  // CHAIN PASS-THROUGH CHECK
  logic [72:0] chain_stage0 = '0;
  logic [72:0] chain_stage1 = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_reset_edges >= 2 && cout_valid !== 1'b0)
        fail("cout_valid is not low during the core reset");
      chain_stage0 <= '0;
      chain_stage1 <= '0;
    end else if (core_ready) begin
      if (cout_valid !== chain_stage1[72])
        fail($sformatf("cout_valid is %b, expected %b", cout_valid, chain_stage1[72]));
      else if (chain_stage1[72] && {cout_tag, cout_data} !== chain_stage1[71:0])
        fail($sformatf("cout beat %h_%h differs from the beat sent two cycles earlier, %h_%h",
                       cout_tag, cout_data, chain_stage1[71:64], chain_stage1[63:0]));
      chain_stage1 <= chain_stage0;
      chain_stage0 <= {cin_valid, cin_tag, cin_data};
    end
  end

  // EXPECTED RESULTS
  logic [63:0] expected [0:RESULT_DEPTH-1];
  int     expected_head = 0;
  int     expected_tail = 0;
  int     results_accepted = 0;       // in the current case
  longint result_cycle [0:RESULT_DEPTH-1];
  real    result_ns [0:RESULT_DEPTH-1];

  task automatic expect_result(input logic [63:0] value);
    expected[expected_tail % RESULT_DEPTH] = value;
    expected_tail++;
  endtask

  // RESULTS MONITOR
  bit          result_held = 1'b0;
  logic [63:0] result_held_data = '0;
  longint      last_accept_cycle = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_reset_edges >= 2 && res_valid !== 1'b0)
        fail("res_valid is not low during the core reset");
      result_held = 1'b0;
    end else if (core_ready) begin
      if ($isunknown(res_valid))
        fail("res_valid is unknown");
      else if (res_valid && $isunknown(res_data))
        fail($sformatf("res_data is unknown while res_valid: %h", res_data));
      if (result_held && !(res_valid === 1'b1 && res_data === result_held_data))
        fail($sformatf("result changed while stalled: valid %b data %h, held %h", res_valid, res_data, result_held_data));
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        if (expected_head == expected_tail)
          fail($sformatf("extra result beat %h", res_data));
        else begin
          if (res_data !== expected[expected_head % RESULT_DEPTH])
            fail($sformatf("result beat %0d is %h, expected %h", results_accepted, res_data,
                           expected[expected_head % RESULT_DEPTH]));
          expected_head++;
        end
        if (results_accepted < RESULT_DEPTH) begin
          result_cycle[results_accepted] = clk_cycles;
          result_ns[results_accepted] = $realtime;
        end
        results_accepted++;
        last_accept_cycle = clk_cycles;
      end
      result_held = res_valid === 1'b1 && res_ready !== 1'b1;
      result_held_data = res_data;
    end
  end

  // RESULTS READY POLICY
  int     ready_policy = 1;           // 0 low, 1 high, 2 random, 3 hold
  int     ready_hold_at = 0;          // hold: beats accepted before the stall
  longint ready_release = 0;          // hold: cycle at which the stall ends

  always @(negedge clk) begin
    case (ready_policy)
      0:       res_ready <= 1'b0;
      2:       res_ready <= $urandom_range(1, 0) == 1;
      3:       res_ready <= results_accepted < ready_hold_at || clk_cycles >= ready_release;
      default: res_ready <= 1'b1;
    endcase
  end

  // FABRIC OUTPUT CHECKS
  always @(posedge hclk) begin
    if (!hresetn) begin
      if (fabric_reset_edges >= 2) begin
        if (ahb_readyout !== 1'b1)
          fail("ahb_readyout is not high during the fabric reset");
        if (ahb_resp !== 1'b0)
          fail("ahb_resp is not low during the fabric reset");
        if (irq_done !== 1'b0)
          fail("irq_done is not low during the fabric reset");
      end
    end else if (fabric_ready) begin
      if ($isunknown({ahb_readyout, ahb_resp, irq_done}))
        fail($sformatf("fabric outputs unknown: readyout %b resp %b irq_done %b", ahb_readyout, ahb_resp, irq_done));
      if (enable_shadow == 3'b000 && hclk_cycles - enable_changed > 3 && irq_done !== 1'b0)
        fail("irq_done is high with IRQ_ENABLE zero");
    end
  end

  // CONCURRENT ASSERTIONS
  bit core_live;
  bit fabric_live;
  assign core_live = rst_n && core_ready;
  assign fabric_live = hresetn && fabric_ready;

  result_stable: assert property (@(posedge clk) disable iff (!core_live)
    res_valid && !res_ready |=> res_valid && $stable(res_data))
    else fail("assertion: res_data or res_valid moved while stalled");

  chain_known: assert property (@(posedge clk) disable iff (!core_live)
    !$isunknown(cout_valid) && (!cout_valid || !$isunknown({cout_tag, cout_data})))
    else fail("assertion: unknown chain output");

  fabric_idle_in_reset: assert property (@(posedge hclk)
    !hresetn && fabric_reset_edges >= 2 |-> ahb_readyout && !ahb_resp)
    else fail("assertion: fabric slave not idle in reset");

  response_known: assert property (@(posedge hclk) disable iff (!fabric_live)
    !$isunknown({ahb_readyout, ahb_resp}))
    else fail("assertion: unknown AHB response");

  // AHB-LITE MASTER
  bit     bus_busy = 1'b0;
  longint address_edge = -1;          // hclk cycle when the last address phase was taken
  longint response_edge = -1;         // hclk cycle when the last data phase ended

  // Checking and taking the flag happen with no delay in between, so two
  // processes never both take the bus
  task automatic bus_acquire();
    while (bus_busy)
      @(negedge hclk);
    bus_busy = 1'b1;
  endtask

  task automatic bus_release();
    bus_busy = 1'b0;
  endtask

  task automatic bus_idle();
    ahb_sel <= 1'b0;
    ahb_trans <= 2'b00;
    ahb_write <= 1'b0;
  endtask

  // BUS SERVICE
  // The simulator copies a task into every call site, which made the bench
  // take many minutes to build. Each heavy task therefore runs in a process
  // of its own, and callers hand over their request and wait for it.
  bit          transfer_pending = 1'b0;
  bit          transfer_write;
  logic [11:0] transfer_addr;
  logic [2:0]  transfer_size;
  logic [31:0] transfer_wdata;
  logic [31:0] transfer_rdata;
  int          transfer_response;

  initial begin : bus_service
    forever begin
      wait (transfer_pending);
      drive_transfer(transfer_write, transfer_addr, transfer_size, transfer_wdata, transfer_rdata, transfer_response);
      transfer_pending = 1'b0;
    end
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output int response);
    if (transfer_pending)
      fail($sformatf("transfer to %h requested while another is in flight", addr));
    transfer_write = write;
    transfer_addr = addr;
    transfer_size = size;
    transfer_wdata = wdata;
    transfer_pending = 1'b1;
    wait (!transfer_pending);
    rdata = transfer_rdata;
    response = transfer_response;
  endtask

  // One single transfer, address phase then data phase. A transfer that a
  // fabric reset meets is abandoned with the bus.
  task automatic drive_transfer(input bit write, input logic [11:0] addr, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output int response);
    int waits;
    rdata = '0;
    response = HUNG;
    @(negedge hclk);
    if (!hresetn) begin
      response = ABANDONED;
      return;
    end
    ahb_sel <= 1'b1;
    ahb_trans <= 2'b10;
    ahb_addr <= addr;
    ahb_write <= write;
    ahb_size <= size;
    ahb_wdata <= {$urandom()};

    // address phase
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_ready !== 1'b1 && hresetn && waits < 2000);
    if (!hresetn) begin
      bus_idle();
      response = ABANDONED;
      return;
    end
    if (waits >= 2000) begin
      fail($sformatf("address phase of %h never taken, HREADY stays low", addr));
      bus_idle();
      return;
    end
    address_edge = hclk_cycles;
    @(negedge hclk);
    bus_idle();
    ahb_addr <= {$urandom()};
    ahb_wdata <= wdata;

    // data phase
    waits = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        response = ABANDONED;
        break;
      end
      if (ahb_readyout === 1'b1 && ahb_resp === 1'b0) begin
        rdata = ahb_rdata;
        response = OKAY;
        break;
      end
      if (ahb_readyout === 1'b0 && ahb_resp === 1'b1) begin
        @(posedge hclk);
        if (!hresetn) begin
          response = ABANDONED;
          break;
        end
        if (!(ahb_readyout === 1'b1 && ahb_resp === 1'b1))
          fail($sformatf("ERROR response to %h is not two cycles: readyout %b resp %b in the second",
                         addr, ahb_readyout, ahb_resp));
        response = ERROR;
        break;
      end
      if (ahb_readyout === 1'b1 && ahb_resp === 1'b1) begin
        fail($sformatf("ERROR response to %h without its first cycle", addr));
        response = ERROR;
        break;
      end
      if (ahb_readyout !== 1'b0 || ahb_resp !== 1'b0)
        fail($sformatf("data phase of %h: readyout %b resp %b", addr, ahb_readyout, ahb_resp));
      waits++;
      if (waits > 2000) begin
        fail($sformatf("access to %h hangs, readyout low for 2000 cycles", addr));
        response = HUNG;
        break;
      end
    end
    response_edge = hclk_cycles;
    if (response == OKAY && !write && $isunknown(rdata))
      fail($sformatf("read of %h returns unknown bits %h", addr, rdata));
    @(negedge hclk);
    ahb_wdata <= {$urandom()};
  endtask

  task automatic note_write(input logic [11:0] addr, input logic [31:0] data);
    if (addr == IRQ_ENABLE) begin
      enable_shadow = data[2:0];
      enable_changed = hclk_cycles;
    end
    if (addr == GROUP)
      group_shadow = data[4:0];
  endtask

  // REGISTER SERVICE
  // Callers take the bus themselves, so the order in which waiting
  // processes get it is that of the bus flag alone
  localparam int REG_WRITE   = 1;
  localparam int REG_READ    = 2;
  localparam int REG_CHECK   = 3;
  localparam int REG_REFUSED = 4;

  int          register_request = 0;
  bit          register_write;
  logic [11:0] register_addr;
  logic [2:0]  register_size;
  logic [31:0] register_value;
  logic [31:0] register_data;
  string       register_what;

  initial begin : register_service
    forever begin
      wait (register_request != 0);
      register_op(register_request, register_write, register_addr, register_size, register_value, register_what,
                  register_data);
      register_request = 0;
    end
  end

  task automatic register_call(input int kind, input bit write, input logic [11:0] addr, input logic [2:0] size,
                               input logic [31:0] value, input string what, output logic [31:0] data);
    bus_acquire();
    register_write = write;
    register_addr = addr;
    register_size = size;
    register_value = value;
    register_what = what;
    register_request = kind;
    wait (register_request == 0);
    data = register_data;
    bus_release();
  endtask

  task automatic register_op(input int kind, input bit write, input logic [11:0] addr, input logic [2:0] size,
                             input logic [31:0] value, input string what, output logic [31:0] data);
    int response;
    ahb_transfer(write, addr, size, kind == REG_CHECK ? 32'h0 : value, data, response);
    case (kind)
      REG_WRITE:
        if (response != OKAY)
          fail($sformatf("write of %h to %h: response %0d, not OKAY", value, addr, response));
        else
          note_write(addr, value);
      REG_REFUSED:
        if (response != ERROR)
          fail($sformatf("%s %s at %h size %0d: response %0d, expected ERROR", what, write ? "write" : "read",
                         addr, size, response));
      default: begin
        if (response != OKAY)
          fail($sformatf("read of %h: response %0d, not OKAY", addr, response));
        if (kind == REG_CHECK && data !== value)
          fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
      end
    endcase
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    register_call(REG_WRITE, 1'b1, addr, 3'd2, data, "", unused);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    register_call(REG_READ, 1'b0, addr, 3'd2, '0, "", data);
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    register_call(REG_CHECK, 1'b0, addr, 3'd2, value, what, data);
  endtask

  // An access that must get an ERROR response
  task automatic reg_refused(input bit write, input logic [11:0] addr, input logic [2:0] size, input string what);
    logic [31:0] data;
    register_call(REG_REFUSED, write, addr, size, 32'hFFFF_FFFF, what, data);
  endtask

  // COMPLETION BOOKKEEPING
  function automatic logic [23:0] add_counts(input logic [23:0] a, input logic [23:0] b);
    return {a[23:16] + b[23:16], a[15:8] + b[15:8], a[7:0] + b[7:0]};
  endfunction

  function automatic logic [23:0] sub_counts(input logic [23:0] a, input logic [23:0] b);
    return {a[23:16] - b[23:16], a[15:8] - b[15:8], a[7:0] - b[7:0]};
  endfunction

  function automatic logic [2:0] cause_bits(input logic [23:0] counts);
    return {counts[23:16] != 0, counts[15:8] != 0, counts[7:0] != 0};
  endfunction

  // COMPLETION SERVICE
  bit          completion_pending = 1'b0;
  logic [23:0] completion_value;
  logic [23:0] completion_since;
  bit          completion_exact;
  string       completion_what;
  int          completion_settle;

  initial begin : completion_service
    forever begin
      wait (completion_pending);
      poll_completions(completion_value, completion_since, completion_exact, completion_what, completion_settle);
      completion_pending = 1'b0;
    end
  end

  task automatic await_completions(input logic [23:0] value, input logic [23:0] since, input bit status_exact,
                                   input string what, input int settle = 200);
    completion_value = value;
    completion_since = since;
    completion_exact = status_exact;
    completion_what = what;
    completion_settle = settle;
    completion_pending = 1'b1;
    wait (!completion_pending);
  endtask

  // Polls COMPLETIONS until it reads the value, then checks IRQ_STATUS and irq_done
  task automatic poll_completions(input logic [23:0] value, input logic [23:0] since, input bit status_exact,
                                  input string what, input int settle);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] again;
    longint start;
    start = clk_cycles;
    do begin
      reg_read(COMPLETIONS, data);
      if (data[23:0] === value)
        break;
      if (data[31:24] !== 8'h00)
        fail($sformatf("COMPLETIONS reserved bits set: %h", data));
    end while (clk_cycles - start < 50000 && !case_abort);
    if (case_abort)
      return;
    if (data[23:0] !== value) begin
      fail($sformatf("%s: COMPLETIONS is %h after 50000 cycles, expected %h", what, data, value));
      return;
    end

    // A count that passes through the value on its way higher is no match.
    // The chain is idle meanwhile, so only completions already caused can come.
    repeat (settle)
      @(posedge clk);
    reg_read(COMPLETIONS, data);
    if (data[23:0] !== value)
      fail($sformatf("%s: COMPLETIONS moved on to %h after matching %h", what, data, value));
    reg_read(IRQ_STATUS, status);
    reg_read(COMPLETIONS, again);
    if (status[31:3] !== '0)
      fail($sformatf("%s: IRQ_STATUS reserved bits set: %h", what, status));
    if ((status[2:0] & cause_bits(sub_counts(value, since))) !== cause_bits(sub_counts(value, since)))
      fail($sformatf("%s: IRQ_STATUS %h lacks a cause counted since %h in %h", what, status, since, value));
    else if (status_exact && again[23:0] === value && status[2:0] !== cause_bits(sub_counts(value, since)))
      fail($sformatf("%s: IRQ_STATUS %h, but only causes %b were counted", what, status,
                     cause_bits(sub_counts(value, since))));
    check_irq_line(what);
  endtask

  // With IRQ_STATUS steady, irq_done must equal any bit of IRQ_STATUS and IRQ_ENABLE
  task automatic check_irq_line(input string what);
    logic [31:0] first;
    logic [31:0] second;
    logic        line;
    reg_read(IRQ_STATUS, first);
    repeat (3) @(posedge hclk);
    line = irq_done;
    reg_read(IRQ_STATUS, second);
    if (first === second && line !== |(first[2:0] & enable_shadow))
      fail($sformatf("%s: irq_done is %b with IRQ_STATUS %h and IRQ_ENABLE %h", what, line, first, enable_shadow));
  endtask

  // CHAIN DRIVER
  longint last_header_cycle = -1000;
  longint last_end_cycle = -1000;
  longint last_beat_cycle = -1000;

  // Drives one chain cycle. Idle cycles carry random tag and data, which the
  // macro must ignore, or with chain_hold keep those of the last beat, as
  // the east register of a west neighbour does. The idle draws are made in
  // both modes, so that holding changes no other stimulus of the run.
  task automatic chain_cycle(input bit valid, input logic [7:0] tag, input logic [63:0] data);
    logic [7:0]  idle_tag;
    logic [63:0] idle_data;
    @(negedge clk);
    cin_valid <= valid;
    if (valid) begin
      cin_tag <= tag;
      cin_data <= data;
    end else begin
      idle_tag = 8'($urandom());
      idle_data = {$urandom(), $urandom()};
      if (!chain_hold) begin
        cin_tag <= idle_tag;
        cin_data <= idle_data;
      end
    end
    if (valid && tag[7:5] == 3'd0)
      last_header_cycle = clk_cycles;
    if (valid && tag[7:5] == 3'd5)
      last_end_cycle = clk_cycles;
    if (valid)
      last_beat_cycle = clk_cycles;
  endtask

  task automatic chain_idle(input int cycles);
    for (int cycle = 0; cycle < cycles && !case_abort; cycle++)
      chain_cycle(1'b0, '0, '0);
  endtask

  // BENCH-MADE TILES
  // Small tiles whose results are all zero, for completions at known times.
  // Headers keep the spacing of 64 cycles that the source rules ask for.
  task automatic header_spacing();
    while (clk_cycles - last_header_cycle < 70)
      chain_cycle(1'b0, '0, '0);
  endtask

  function automatic logic [63:0] header_word(input int channels, input int rows, input int voxels, input bit first);
    logic [63:0] word;
    word = '0;
    word[5:0] = 6'(channels);
    word[25:16] = 10'(rows);
    word[41:32] = 10'(voxels);
    word[48] = first;
    return word;
  endfunction

  task automatic small_tile(input bit first, input int voxels);
    header_spacing();
    chain_cycle(1'b1, {3'd0, 5'd0}, header_word(8, 0, voxels, first));
    repeat (7)
      chain_cycle(1'b1, {3'd1, 5'd0}, 64'h0);
    if (first)
      for (int word = 0; word < 27 * 8; word++)
        chain_cycle(1'b1, {3'd2, group_shadow}, {$urandom(), $urandom()});
    chain_cycle(1'b1, {3'd5, 5'd0}, {$urandom(), $urandom()});
    chain_cycle(1'b0, '0, '0);
    repeat (voxels)
      expect_result(64'h0);
  endtask

  // A header refused because the weights are invalid
  task automatic dropped_header();
    header_spacing();
    chain_cycle(1'b1, {3'd0, 5'd0}, header_word(8, 0, 1, 1'b0));
    chain_cycle(1'b0, '0, '0);
  endtask

  // A layer-first header closed at once by its end beat
  task automatic malformed_tile();
    header_spacing();
    chain_cycle(1'b1, {3'd0, 5'd0}, header_word(8, 0, 1, 1'b1));
    chain_cycle(1'b1, {3'd5, 5'd0}, 64'h0);
    chain_cycle(1'b0, '0, '0);
  endtask

  task automatic await_results(input int count, input int limit, input string what);
    longint start;
    start = clk_cycles;
    while (results_accepted < count && clk_cycles - start < limit && !case_abort)
      @(posedge clk);
    if (results_accepted < count && !case_abort)
      fail($sformatf("%s: %0d of %0d result beats after %0d cycles", what, results_accepted, count, limit));
  endtask

  // RESETS
  // Marks what a core reset abandons: the tile in flight, its results and
  // the rest of the case
  task automatic core_reset_taken();
    case_abort = 1'b1;
    expected_head = expected_tail;
    group_shadow = '0;
  endtask

  task automatic fabric_reset_taken();
    enable_shadow = '0;
    enable_changed = hclk_cycles;
    completions_expected = '0;
    case_base = '0;
  endtask

  // RESET SERVICE
  int  reset_request = 0;             // 1 pulse, 2 first accesses
  bit  reset_core;
  bit  reset_fabric;
  real fabric_hold_ns = 0.0;          // longer fabric reset, 0 for the minimum
  longint fabric_release_edge = -1;   // hclk cycle of the edge that released hresetn

  initial begin : reset_service
    forever begin
      wait (reset_request != 0);
      if (reset_request == 1)
        drive_reset(reset_core, reset_fabric);
      else
        first_accesses(reset_core, reset_fabric);
      reset_request = 0;
    end
  end

  task automatic pulse_reset(input bit core, input bit fabric);
    reset_core = core;
    reset_fabric = fabric;
    reset_request = 1;
    wait (reset_request == 0);
  endtask

  task automatic post_reset_access(input bit core, input bit fabric);
    reset_core = core;
    reset_fabric = fabric;
    reset_request = 2;
    wait (reset_request == 0);
  endtask

  // hresetn rises FABRIC_RELEASE_NS after its hclk edge, from a process of
  // its own. Set with a plain nonblocking assignment on the edge, it was
  // sampled high on that same edge in the Verilator build and only on the
  // next one in the simulator, and Verilator holds the caller for the delay
  // of a delayed nonblocking assignment.
  localparam real FABRIC_RELEASE_NS = 0.020;

  task automatic release_fabric();
    fork
      begin
        #(FABRIC_RELEASE_NS);
        hresetn = 1'b1;
      end
    join_none
  endtask

  // Holds the chosen resets low for the minimum of 20 ns. The core reset is
  // released asynchronously, the fabric reset on a rising edge of hclk, and
  // with a longer fabric hold on the last such edge inside it.
  // Reserved beats sent during a core reset must not leave on cout.
  task automatic drive_reset(input bit core, input bit fabric);
    real start;
    start = $realtime;
    if (core) begin
      rst_n = 1'b0;
      core_reset_taken();
    end
    if (fabric) begin
      hresetn = 1'b0;
      fabric_reset_taken();
      bus_idle();
    end
    if (core)
      fork
        begin
          reset_sender = 1'b1;
          repeat (2) @(negedge clk);
          while ($realtime - start < 14.0)
            chain_cycle($urandom_range(1, 0) == 1, {3'd6 + 3'($urandom_range(1, 0)), 5'($urandom())},
                        {$urandom(), $urandom()});
          chain_cycle(1'b0, '0, '0);
          reset_sender = 1'b0;
        end
      join_none
    #(20.0);
    if (core)
      rst_n = 1'b1;
    if (fabric) begin
      @(posedge hclk);
      while ($realtime - start + hclk_period_ns < fabric_hold_ns)
        @(posedge hclk);
      fabric_release_edge = hclk_cycles;
      release_fabric();
    end
    wait (!reset_sender);
  endtask

  // Waits out the post-reset zeroing and the source's 300 quiet cycles
  task automatic settle_after_core_reset();
    case_abort = 1'b0;
    chain_idle(320);
  endtask

  // The first accesses after a reset. An IRQ_ENABLE write in the first hclk
  // cycle after the fabric release must take effect. A core-register write
  // right after the core release completes with ERROR, and then changes
  // nothing, or with OKAY and takes effect.
  task automatic first_accesses(input bit core, input bit fabric);
    logic [31:0] data;
    logic [31:0] value;
    int response;
    int first_response;
    int tries;
    longint release_edge;
    if (fabric) begin
      release_edge = fabric_release_edge;
      value = {29'h0, 3'($urandom_range(7, 1))};
      ahb_transfer(1'b1, IRQ_ENABLE, 3'd2, value, data, response);
      if (address_edge != release_edge + 1)
        fail($sformatf("first access after the fabric reset taken %0d cycles after the release", address_edge - release_edge));
      if (response != OKAY)
        fail($sformatf("first IRQ_ENABLE write after the fabric reset: response %0d", response));
      else
        note_write(IRQ_ENABLE, value);
      ahb_transfer(1'b0, IRQ_ENABLE, 3'd2, '0, data, response);
      if (response != OKAY || data !== value)
        fail($sformatf("IRQ_ENABLE written in the first cycle after the fabric reset reads %h (response %0d), expected %h",
                       data, response, value));
    end
    if (core) begin
      value = {21'h0, 11'($urandom_range(2047, 1))};
      ahb_transfer(1'b1, PAD_LIMIT, 3'd2, value, data, first_response);
      if (first_response != OKAY && first_response != ERROR)
        fail($sformatf("PAD_LIMIT write right after the core reset: response %0d", first_response));
      tries = 0;
      do begin
        ahb_transfer(1'b0, PAD_LIMIT, 3'd2, '0, data, response);
        tries++;
      end while (response == ERROR && tries < 100);
      if (response != OKAY)
        fail("core registers still refused 100 accesses after the core reset");
      else if (data !== (first_response == OKAY ? value : 32'h0))
        fail($sformatf("PAD_LIMIT reads %h after a write of %h right after the core reset, answered %0d",
                       data, value, first_response));
      ahb_transfer(1'b1, PAD_LIMIT, 3'd2, 32'h0, data, response);
      if (response != OKAY)
        fail($sformatf("PAD_LIMIT restore after the core reset: response %0d", response));
    end
  endtask

  // Both resets from the start of a case, with the quiet time after them
  task automatic full_reset();
    @(negedge clk);
    #($urandom_range(900, 50) / 1000.0 * clk_period_ns);
    bus_acquire();
    pulse_reset(1'b1, 1'b1);
    bus_release();
    settle_after_core_reset();
  endtask

  // CASE PLAYER
  logic [79:0] stim [0:STIM_DEPTH-1];
  logic [63:0] result_file [0:RESULT_DEPTH-1];
  logic [31:0] meta [0:7];
  int          command_count;
  int          result_count;

  // Tiles of the case, in header order, for timing
  int     tile_count;
  int     tile_voxels [0:TILE_DEPTH-1];
  int     tile_channels [0:TILE_DEPTH-1];
  int     tile_first_result [0:TILE_DEPTH-1];
  longint tile_header_cycle [0:TILE_DEPTH-1];
  longint tile_end_cycle [0:TILE_DEPTH-1];
  int     ends_sent;
  int     headers_sent;
  longint case_start_cycle;
  real    idle_start_ns;
  real    idle_end_ns;
  bit     idle_seen;
  logic [71:0] chain_last = '0;
  int     idle_chain_moves = 0;       // edges of the idle window whose chain tag or data moved with no beat

  // CASE SERVICE
  int    case_request = 0;            // 1 load, 2 play
  string case_name;

  initial begin : case_service
    forever begin
      wait (case_request != 0);
      if (case_request == 1)
        read_case(case_name);
      else
        play_commands(case_name);
      case_request = 0;
    end
  end

  task automatic load_case(input string name);
    case_name = name;
    case_request = 1;
    wait (case_request == 0);
  endtask

  // The case's bookkeeping is reset before the hand-over, so that a process
  // forked beside the player never sees the previous case's counts
  task automatic play_case(input string name);
    case_abort = 1'b0;
    results_accepted = 0;
    ends_sent = 0;
    headers_sent = 0;
    idle_seen = 1'b0;
    ready_policy = 1;
    case_start_cycle = clk_cycles;
    case_base = completions_expected;
    idle_end_ns = 0.0;
    expected_head = expected_tail;
    for (int i = 0; i < result_count; i++)
      expect_result(result_file[i]);
    case_name = name;
    case_request = 2;
    wait (case_request == 0);
  endtask

  task automatic read_case(input string name);
    string stem;
    string folder;
    int total;
    folder = "tests/cases/";
    void'($value$plusargs("cases=%s", folder));
    stem = {folder, name};
    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = STIM_EMPTY;
    for (int i = 0; i < RESULT_DEPTH; i++)
      result_file[i] = RESULT_EMPTY;
    for (int i = 0; i < 8; i++)
      meta[i] = META_EMPTY;
    $readmemh({stem, ".meta.hex"}, meta);
    $readmemh({stem, ".stim.hex"}, stim);
    $readmemh({stem, ".res.hex"}, result_file);
    command_count = 0;
    result_count = 0;
    if (meta[0] === META_EMPTY || $isunknown(meta[0]) || meta[0] == 0 || meta[0] > STIM_DEPTH) begin
      fail($sformatf("case %s: cannot read %s.meta.hex", name, stem));
      $display("BENCH FAIL");
      $finish;
    end
    command_count = meta[0];
    result_count = meta[1];
    for (int i = 0; i < command_count; i++)
      if (stim[i] === STIM_EMPTY || $isunknown(stim[i])) begin
        fail($sformatf("case %s: stim has fewer than %0d commands", name, command_count));
        $display("BENCH FAIL");
        $finish;
      end
    if (command_count < STIM_DEPTH && stim[command_count] !== STIM_EMPTY)
      fail($sformatf("case %s: stim has more than %0d commands", name, command_count));
    if (stim[command_count - 1][79:76] != 4'hF)
      fail($sformatf("case %s: the last command is not END", name));
    total = 0;
    while (total < RESULT_DEPTH && result_file[total] !== RESULT_EMPTY && !$isunknown(result_file[total]))
      total++;
    if (total != result_count) begin
      fail($sformatf("case %s: res.hex holds %0d beats, meta says %0d", name, total, result_count));
      $display("BENCH FAIL");
      $finish;
    end

    // tiles, from the headers
    tile_count = 0;
    total = 0;
    for (int i = 0; i < command_count; i++)
      if (stim[i][79:76] == 4'h0 && stim[i][72] && stim[i][71:69] == 3'd0) begin
        if (tile_count == TILE_DEPTH) begin
          $display("BENCH FAIL: case %s has more than %0d headers", name, TILE_DEPTH);
          $finish;
        end
        tile_voxels[tile_count] = int'(stim[i][41:32]);
        tile_channels[tile_count] = int'(stim[i][5:0]);
        tile_first_result[tile_count] = total;
        total += int'(stim[i][41:32]);
        tile_count++;
      end
    note($sformatf("case %s: %0d commands, %0d result beats, %0d headers", name, command_count, result_count, tile_count));
  endtask

  // Plays the loaded case. A core reset in flight sets case_abort and ends it.
  task automatic play_commands(input string name);
    logic [79:0] command;
    logic [31:0] data;
    int response;
    bit status_cleared;
    logic [11:0] addr;

    status_cleared = 1'b1;
    reg_write(IRQ_STATUS, 32'h7);

    for (int index = 0; index < command_count && !case_abort; index++) begin
      command = stim[index];
      if (command[79:76] != 4'h0)
        chain_cycle(1'b0, '0, '0);
      if (case_abort)
        break;
      case (command[79:76])
        4'h0: begin
          chain_cycle(command[72], command[71:64], command[63:0]);
          if (command[72] && command[71:69] == 3'd0) begin
            if (headers_sent < TILE_DEPTH)
              tile_header_cycle[headers_sent] = clk_cycles;
            headers_sent++;
          end
          if (command[72] && command[71:69] == 3'd5) begin
            if (ends_sent < TILE_DEPTH)
              tile_end_cycle[ends_sent] = clk_cycles;
            ends_sent++;
          end
        end
        4'h1: begin
          addr = command[75:64];
          bus_acquire();
          if (!case_abort)
            ahb_transfer(1'b1, addr, 3'd2, command[31:0], data, response);
          bus_release();
          if (case_abort)
            break;
          if (response != OKAY)
            fail($sformatf("%s command %0d: write of %h to %h, response %0d", name, index, command[31:0], addr, response));
          else
            note_write(addr, command[31:0]);
          if (addr == IRQ_STATUS)
            status_cleared = 1'b0;
        end
        4'h2:
          await_results(int'(command[31:0]), 400000, $sformatf("%s command %0d WAIT_RESULTS", name, index));
        4'h3: begin
          if (command[31:0] >= 1000 && !idle_seen) begin
            idle_seen = 1'b1;
            idle_start_ns = $realtime + 200.0 * clk_period_ns;
          end
          chain_idle(int'(command[31:0]));
          if (idle_seen && idle_end_ns < idle_start_ns)
            idle_end_ns = $realtime;
        end
        4'h4:
          await_completions(add_counts(case_base, command[23:0]), case_base, status_cleared,
                            $sformatf("%s command %0d CHECK_COMPLETIONS", name, index));
        4'h5: begin
          addr = command[75:64];
          bus_acquire();
          if (!case_abort)
            ahb_transfer(1'b0, addr, 3'd2, '0, data, response);
          bus_release();
          if (case_abort)
            break;
          if (addr == COMPLETIONS)
            command[23:0] = add_counts(case_base, command[23:0]);
          if (response != OKAY)
            fail($sformatf("%s command %0d: read of %h, response %0d", name, index, addr, response));
          else if (data !== command[31:0])
            fail($sformatf("%s command %0d: register %h reads %h, expected %h", name, index, addr, data, command[31:0]));
        end
        4'h6:
          ready_policy = int'(command[1:0]);
        4'hF: begin
          ready_policy = 1;
          await_results(result_count, 400000, $sformatf("%s END", name));
          if (!case_abort) begin
            chain_idle(300);
            check_slice_rate(name);
          end
          break;
        end
        default:
          fail($sformatf("%s command %0d: unknown op %h", name, index, command[79:76]));
      endcase
    end
    ready_policy = 1;
  endtask

  // SLOTS against the case's meta word, and the slice rate bound. The count
  // of completions after a case is taken from the register, because the
  // case's own CHECK_COMPLETIONS commands have held it to the expected values.
  task automatic check_slice_rate(input string name);
    logic [31:0] slots;
    logic [31:0] cycles;
    logic [31:0] count;
    reg_read(COMPLETIONS, count);
    completions_expected = count[23:0];
    reg_read(SLOTS, slots);
    reg_read(COMPUTE_CYCLES, cycles);
    if (slots !== meta[2])
      fail($sformatf("%s: SLOTS is %0d, expected %0d", name, slots, meta[2]));
    if (slots[31:16] != 0 || cycles[31:24] != 0)
      fail($sformatf("%s: reserved bits set in SLOTS %h or COMPUTE_CYCLES %h", name, slots, cycles));
    if (slots > 1 && cycles < meta[3] * (slots - 1))
      fail($sformatf("%s: COMPUTE_CYCLES %0d is below %0d x (SLOTS - 1) = %0d", name, cycles, meta[3],
                     meta[3] * (slots - 1)));
  endtask

  task automatic run_case(input string name);
    load_case(name);
    play_case(name);
    if (case_abort)
      fail($sformatf("case %s ended by a reset", name));
    note($sformatf("case %s done, %0d result beats", name, results_accepted));
  endtask

  // REGISTER ACCESS
  task automatic check_reset_values(input string what);
    reg_check(INFO, INFO_VALUE, what);
    reg_check(GROUP, 32'h0, what);
    reg_check(PAD_LIMIT, 32'h0, what);
    reg_check(SHIFT, 32'h0, what);
    reg_check(STATUS, 32'h0, what);
    reg_check(COMPUTE_CYCLES, 32'h0, what);
    reg_check(SLOTS, 32'h0, what);
    for (int column = 0; column < 8; column++)
      reg_check(SCALE0 + 12'(4 * column), 32'h0, what);
    reg_check(IRQ_STATUS, 32'h0, what);
    reg_check(IRQ_ENABLE, 32'h0, what);
    reg_check(COMPLETIONS, 32'h0, what);
  endtask

  // Distinct values in every writable register, read back as one set, so
  // that an alias between addresses shows
  task automatic check_register_set(input logic [31:0] pattern, input string what);
    logic [31:0] value [0:11];
    logic [11:0] addr [0:11];
    logic [31:0] mask [0:11];
    addr[0] = GROUP;      mask[0] = 32'h1F;
    addr[1] = PAD_LIMIT;  mask[1] = 32'h7FF;
    addr[2] = SHIFT;      mask[2] = SHIFT_MASK;
    addr[3] = IRQ_ENABLE; mask[3] = 32'h7;
    for (int column = 0; column < 8; column++) begin
      addr[4 + column] = SCALE0 + 12'(4 * column);
      mask[4 + column] = column < COLUMNS ? 32'hFFFF : 32'h0;
    end
    for (int i = 0; i < 12; i++) begin
      value[i] = pattern ^ (32'h9E37_79B9 * (i + 1));
      reg_write(addr[i], value[i]);
    end
    for (int i = 0; i < 12; i++)
      reg_check(addr[i], value[i] & mask[i], what);
  endtask

  task automatic register_access();
    logic [31:0] data;
    int response;
    longint start;

    // zeroing after the core reset
    bus_acquire();
    pulse_reset(1'b1, 1'b1);
    post_reset_access(1'b1, 1'b1);
    bus_release();
    start = clk_cycles;
    bus_acquire();
    do begin
      ahb_transfer(1'b0, STATUS, 3'd2, '0, data, response);
      if (response == OKAY && data !== 32'h0 && data !== 32'h1)
        fail($sformatf("STATUS is %h during the zeroing", data));
    end while ((response == ERROR || data === 32'h1) && clk_cycles - start < 1000);
    bus_release();
    if (response != OKAY || clk_cycles - start > 340)
      fail($sformatf("zeroing still shown %0d cycles after the core reset", clk_cycles - start));
    settle_after_core_reset();
    reg_write(IRQ_ENABLE, 32'h0);
    check_reset_values("reset value");

    // read and write of every register
    check_register_set(32'hFFFF_FFFF, "all ones");
    check_register_set(32'h0000_0000, "pattern");
    check_register_set(32'h5A5A_A5A5, "pattern");
    reg_write(GROUP, 32'h0);
    reg_write(IRQ_ENABLE, 32'h0);
    reg_write(PAD_LIMIT, 32'h0);
    reg_write(SHIFT, 32'h0);
    for (int column = 0; column < 8; column++)
      reg_write(SCALE0 + 12'(4 * column), 32'h0);

    // read-only registers ignore writes
    reg_write(INFO, 32'hFFFF_FFFF);
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(COMPUTE_CYCLES, 32'hFFFF_FFFF);
    reg_write(SLOTS, 32'hFFFF_FFFF);
    reg_write(COMPLETIONS, 32'hFFFF_FFFF);
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
    check_reset_values("after writes to read-only registers");

    // ERROR for bad sizes, unaligned and unmapped addresses
    reg_write(IRQ_ENABLE, 32'h2);
    reg_write(SHIFT, 32'h15);
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        reg_refused(1'b1, IRQ_ENABLE, 3'(size), "bad size");
        reg_refused(1'b0, IRQ_ENABLE, 3'(size), "bad size");
        reg_refused(1'b1, SHIFT, 3'(size), "bad size");
        reg_refused(1'b0, SHIFT, 3'(size), "bad size");
        reg_refused(1'b0, INFO, 3'(size), "bad size");
      end
    for (int offset = 1; offset < 4; offset++) begin
      reg_refused(1'b1, IRQ_ENABLE + 12'(offset), 3'd2, "unaligned");
      reg_refused(1'b0, IRQ_ENABLE + 12'(offset), 3'd2, "unaligned");
      reg_refused(1'b1, SHIFT + 12'(offset), 3'd2, "unaligned");
      reg_refused(1'b0, SHIFT + 12'(offset), 3'd2, "unaligned");
      reg_refused(1'b0, INFO + 12'(offset), 3'd2, "unaligned");
    end
    reg_refused(1'b1, 12'h01C, 3'd2, "unmapped");
    reg_refused(1'b0, 12'h01C, 3'd2, "unmapped");
    for (int i = 0; i < 8; i++) begin
      data = {20'h0, 12'h04C + 12'(4 * $urandom_range(1004, 0))};
      reg_refused(1'b1, data[11:0], 3'd2, "unmapped");
      reg_refused(1'b0, data[11:0], 3'd2, "unmapped");
    end
    reg_refused(1'b1, 12'hFFC, 3'd2, "unmapped");
    reg_refused(1'b0, 12'h04C, 3'd2, "unmapped");
    reg_check(IRQ_ENABLE, 32'h2, "after refused writes");
    reg_check(SHIFT, 32'h15, "after refused writes");
    reg_check(GROUP, 32'h0, "after refused writes");
    reg_check(IRQ_STATUS, 32'h0, "after refused writes");
    reg_write(SHIFT, 32'h0);

    // Address phase held by another slave's wait state, with wrong write
    // data on the bus until our data phase
    bus_acquire();
    @(negedge hclk);
    other_slave_wait <= 1'b1;
    ahb_sel <= 1'b1;
    ahb_trans <= 2'b10;
    ahb_addr <= IRQ_ENABLE;
    ahb_write <= 1'b1;
    ahb_size <= 3'd2;
    ahb_wdata <= 32'h1;
    repeat (3) begin
      @(posedge hclk);
      if (ahb_readyout !== 1'b1)
        fail("readyout low while another slave holds HREADY");
    end
    @(negedge hclk);
    other_slave_wait <= 1'b0;
    @(posedge hclk);
    @(negedge hclk);
    bus_idle();
    ahb_wdata <= 32'h4;
    @(posedge hclk);
    while (ahb_readyout !== 1'b1)
      @(posedge hclk);
    @(negedge hclk);
    bus_release();
    note_write(IRQ_ENABLE, 32'h4);
    reg_check(IRQ_ENABLE, 32'h4, "write after a wait state of another slave");
  endtask

  // Back-to-back transfers as a pipelined master issues them, each address
  // phase in the data phase of the one before. Reads follow writes to the
  // same register, and core accesses follow each other at once.
  task automatic pipelined_access();
    localparam int COUNT = 14;
    bit          write [0:COUNT-1];
    logic [11:0] addr [0:COUNT-1];
    logic [31:0] value [0:COUNT-1];     // write data, or the data a read expects
    int          address_index;
    int          data_index;
    int          waits;
    write = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0};
    addr  = '{IRQ_ENABLE, IRQ_ENABLE, SHIFT, SHIFT, SHIFT, GROUP, GROUP, INFO, SCALE0 + 12'h4, PAD_LIMIT,
              SCALE0 + 12'h4, PAD_LIMIT, IRQ_ENABLE, IRQ_ENABLE};
    value = '{32'h5, 32'h5, 32'h2A, 32'h2A, 32'h2A, 32'h13, 32'h13, INFO_VALUE, 32'hBEEF, 32'h5A5,
              32'hBEEF, 32'h5A5, 32'h0, 32'h0};

    bus_acquire();
    address_index = 0;
    data_index = -1;
    waits = 0;
    while ((address_index < COUNT || data_index >= 0) && waits < 2000) begin
      @(negedge hclk);
      if (address_index < COUNT) begin
        ahb_sel <= 1'b1;
        ahb_trans <= 2'b10;
        ahb_addr <= addr[address_index];
        ahb_write <= write[address_index];
        ahb_size <= 3'd2;
      end else
        bus_idle();
      if (data_index >= 0 && write[data_index])
        ahb_wdata <= value[data_index];
      else
        ahb_wdata <= {$urandom()};

      @(posedge hclk);
      if (ahb_readyout !== 1'b1) begin
        if (ahb_resp !== 1'b0)
          fail($sformatf("pipelined transfer %0d to %h: ERROR response", data_index, addr[data_index]));
        waits++;
        continue;
      end
      if (data_index >= 0) begin
        if (ahb_resp !== 1'b0)
          fail($sformatf("pipelined transfer %0d to %h: ERROR response", data_index, addr[data_index]));
        else if (write[data_index])
          note_write(addr[data_index], value[data_index]);
        else if (ahb_rdata !== value[data_index])
          fail($sformatf("pipelined read %0d of %h returns %h, expected %h", data_index, addr[data_index],
                         ahb_rdata, value[data_index]));
      end
      data_index = address_index < COUNT ? address_index : -1;
      if (address_index < COUNT)
        address_index++;
    end
    if (waits >= 2000)
      fail("pipelined transfers hang");
    @(negedge hclk);
    bus_idle();
    bus_release();

    reg_write(SHIFT, 32'h0);
    reg_write(GROUP, 32'h0);
    reg_write(PAD_LIMIT, 32'h0);
    reg_write(SCALE0 + 12'h4, 32'h0);
    note($sformatf("%0d pipelined transfers", COUNT));
  endtask

  // IRQ_STATUS, IRQ_ENABLE masking and write-one-to-clear, with completions
  // of every cause from bench-made tiles
  task automatic interrupt_access();
    int count;
    logic [2:0] enables [0:7];
    enables = '{3'b001, 3'b010, 3'b100, 3'b011, 3'b110, 3'b101, 3'b111, 3'b000};
    reg_write(IRQ_ENABLE, 32'h0);
    reg_write(IRQ_STATUS, 32'h7);
    completions_expected = '0;

    dropped_header();
    completions_expected = add_counts(completions_expected, ONE_DROPPED);
    await_completions(completions_expected, 24'h0, 1'b1, "dropped header");
    reg_check(IRQ_STATUS, 32'h2, "dropped header");
    for (int i = 0; i < 8; i++) begin
      reg_write(IRQ_ENABLE, {29'h0, enables[i]});
      repeat (3) @(posedge hclk);
      if (irq_done !== enables[i][1])
        fail($sformatf("irq_done is %b with IRQ_STATUS 2 and IRQ_ENABLE %b", irq_done, enables[i]));
    end

    malformed_tile();
    completions_expected = add_counts(completions_expected, ONE_MALFORMED);
    await_completions(completions_expected, 24'h0, 1'b1, "malformed tile");
    reg_check(IRQ_STATUS, 32'h6, "malformed tile");
    reg_write(IRQ_ENABLE, 32'h4);
    repeat (3) @(posedge hclk);
    if (irq_done !== 1'b1)
      fail("irq_done low with IRQ_STATUS 6 and IRQ_ENABLE 4");

    small_tile(1'b1, 0);
    completions_expected = add_counts(completions_expected, ONE_DONE);
    await_completions(completions_expected, 24'h0, 1'b1, "empty layer-first tile");
    reg_check(IRQ_STATUS, 32'h7, "empty tile");
    count = results_accepted;
    small_tile(1'b0, 1);
    await_results(count + 1, 20000, "one-voxel tile");
    completions_expected = add_counts(completions_expected, ONE_DONE);
    await_completions(completions_expected, 24'h0, 1'b0, "one-voxel tile");

    // write one to clear
    reg_write(IRQ_ENABLE, 32'h7);
    reg_write(IRQ_STATUS, 32'h1);
    reg_check(IRQ_STATUS, 32'h6, "clear of bit 0");
    reg_write(IRQ_STATUS, 32'h0);
    reg_check(IRQ_STATUS, 32'h6, "write of 0");
    reg_write(IRQ_STATUS, 32'hFFFF_FFF8);
    reg_check(IRQ_STATUS, 32'h6, "write of reserved bits");
    reg_write(IRQ_STATUS, 32'h4);
    reg_check(IRQ_STATUS, 32'h2, "clear of bit 2");
    repeat (3) @(posedge hclk);
    if (irq_done !== 1'b1)
      fail("irq_done low with IRQ_STATUS 2 and IRQ_ENABLE 7");
    reg_write(IRQ_STATUS, 32'h2);
    reg_check(IRQ_STATUS, 32'h0, "clear of bit 1");
    repeat (3) @(posedge hclk);
    if (irq_done !== 1'b0)
      fail("irq_done high with IRQ_STATUS 0");
    reg_check(COMPLETIONS, {8'h0, completions_expected}, "after clears");
  endtask

  // Sweeps a clear of IRQ_STATUS bit 0 across the arrival of a done
  // completion. The bit must stay set when the completion lands in the same
  // cycle as the clear or later. The delay from a clear to irq_done falling
  // is measured first and gives the landing cycle of each completion.
  localparam int CLEAR_START   = 4;    // hclk edges before the clear starts
  localparam int CLEAR_OFFSETS = 20;   // release steps, one clk cycle apart

  task automatic clear_collision_sweep();
    logic [31:0] data;
    int response;
    int lag;
    int hits;
    int landing;
    int earliest;
    int latest;
    int waited;
    int accepted;
    longint clear_edge;
    longint rise_edge;
    longint base_edge;
    bit expect_set;

    reg_write(IRQ_ENABLE, 32'h1);
    reg_write(IRQ_STATUS, 32'h7);
    small_tile(1'b0, 1);
    await_results(results_accepted + 1, 20000, "lag tile");
    await_completions(add_counts(completions_expected, ONE_DONE), completions_expected, 1'b1, "lag tile");
    completions_expected = add_counts(completions_expected, ONE_DONE);
    repeat (3) @(posedge hclk);
    if (irq_done !== 1'b1)
      fail("irq_done low with IRQ_STATUS bit 0 and IRQ_ENABLE 1");
    bus_acquire();
    ahb_transfer(1'b1, IRQ_STATUS, 3'd2, 32'h1, data, response);
    clear_edge = response_edge;
    while (irq_done === 1'b1 && hclk_cycles - clear_edge < 20)
      @(posedge hclk);
    lag = int'(hclk_cycles - clear_edge);
    bus_release();
    note($sformatf("irq_done falls %0d cycles after the clear", lag));
    if (lag > 4)
      fail($sformatf("irq_done falls %0d cycles after IRQ_STATUS is cleared", lag));

    // The result is held at the port and released 0 to CLEAR_OFFSETS - 1
    // clk cycles after an hclk edge, and the clear starts a fixed number of
    // hclk cycles after that edge. A step of one clk cycle moves the
    // completion by less than an hclk cycle, so some step lands it in the
    // cycle of the clear at any period or clock phase.
    hits = 0;
    earliest = 1000;
    latest = -1000;
    for (int offset = 0; offset < CLEAR_OFFSETS; offset++) begin
      ready_policy = 0;
      accepted = results_accepted;
      small_tile(1'b0, 1);
      waited = 0;
      while (res_valid !== 1'b1 && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      if (res_valid !== 1'b1) begin
        fail("clear sweep: no result beat offered");
        ready_policy = 1;
        break;
      end

      bus_acquire();
      @(posedge hclk);
      base_edge = hclk_cycles;
      rise_edge = -1;
      if (irq_done !== 1'b0)
        fail("clear sweep: irq_done high before the result is released");
      fork
        begin
          repeat (CLEAR_START) @(posedge hclk);
          ahb_transfer(1'b1, IRQ_STATUS, 3'd2, 32'h1, data, response);
        end
        begin
          repeat (offset) @(posedge clk);
          if (results_accepted != accepted)
            fail("clear sweep: result beat accepted before its release");
          ready_policy = 1;
        end
        begin
          while (rise_edge < 0 && hclk_cycles - base_edge < 40) begin
            @(posedge hclk);
            if (irq_done === 1'b1)
              rise_edge = hclk_cycles;
          end
        end
      join
      clear_edge = response_edge;
      bus_release();
      if (results_accepted != accepted + 1)
        fail("clear sweep: result beat not accepted after its release");
      completions_expected = add_counts(completions_expected, ONE_DONE);
      await_completions(completions_expected, completions_expected, 1'b0, "collision sweep");
      reg_read(IRQ_STATUS, data);
      if (rise_edge < 0) begin
        fail("clear sweep: irq_done never rose for the completion");
      end else begin
        landing = int'(rise_edge - lag - clear_edge);
        expect_set = landing >= 0;
        if (landing == 0)
          hits++;
        if (landing < earliest)
          earliest = landing;
        if (landing > latest)
          latest = landing;
        if (data[0] !== expect_set)
          fail($sformatf("completion landing %0d cycles from its clear: IRQ_STATUS bit 0 is %b, expected %b",
                         landing, data[0], expect_set));
      end
      reg_write(IRQ_STATUS, 32'h1);
    end
    note($sformatf("clear sweep: completions landed %0d to %0d cycles from their clear, %0d in its cycle",
                   earliest, latest, hits));
    if (earliest >= 0 || latest <= 0)
      fail("the clear sweep did not reach completions on both sides of the clear");
    if (hits == 0)
      fail("the clear sweep never met a completion in the same cycle");
  endtask

  // RESET TESTS
  function automatic string reset_name(input bit core, input bit fabric);
    if (core && fabric)
      return "core and fabric reset";
    if (core)
      return "core reset";
    return "fabric reset";
  endfunction

  // Cycle offsets of reset_base's first tile, from its clean playing
  longint base_header;
  longint base_end;
  longint base_first;
  longint base_last;

  task automatic replay_base(input string what);
    load_case("reset_base");
    play_case("reset_base");
    if (case_abort)
      fail($sformatf("reset_base replay after %s was ended by a reset", what));
  endtask

  task automatic learn_base();
    replay_base("the start");
    base_header = tile_header_cycle[0] - case_start_cycle;
    base_end = tile_end_cycle[0] - case_start_cycle;
    base_first = result_cycle[0] - case_start_cycle;
    base_last = result_cycle[tile_voxels[0] - 1] - case_start_cycle;
    note($sformatf("reset_base tile 0: header %0d, end %0d, first result %0d, last result %0d",
                   base_header, base_end, base_first, base_last));
    if (!(base_header < base_end && base_end < base_first && base_first < base_last))
      fail("reset_base tile 0 has no distinct load, compute and drain");
  endtask

  // Plays reset_base and resets in the middle of its first tile's load,
  // compute or drain
  task automatic reset_in_traffic(input bit core, input bit fabric, input int phase);
    longint target;
    string  what;
    logic [23:0] count_before;
    what = {reset_name(core, fabric), phase == 0 ? " mid-load" : (phase == 1 ? " mid-compute" : " mid-drain")};
    case (phase)
      0:       target = (base_header + base_end) / 2;
      1:       target = (base_end + base_first) / 2;
      default: target = (base_first + base_last) / 2;
    endcase
    count_before = completions_expected;
    load_case("reset_base");
    fork
      play_case("reset_base");
      begin
        while (clk_cycles - case_start_cycle < target)
          @(posedge clk);
        #($urandom_range(900, 50) / 1000.0 * clk_period_ns);
        bus_acquire();
        if ((phase == 0 && !(headers_sent > 0 && ends_sent == 0)) ||
            (phase == 1 && !(ends_sent > 0 && results_accepted == 0)) ||
            (phase == 2 && !(results_accepted > 0 && results_accepted < tile_voxels[0])))
          fail($sformatf("%s: the reset missed its phase (headers %0d, ends %0d, results %0d)", what,
                         headers_sent, ends_sent, results_accepted));
        pulse_reset(core, fabric);
        post_reset_access(core, fabric);
        bus_release();
      end
    join
    if (core) begin
      settle_after_core_reset();
      completions_expected = fabric ? 24'h0 : count_before;
      reg_check(COMPLETIONS, {8'h0, completions_expected}, what);
      replay_base(what);
    end else if (case_abort)
      fail($sformatf("%s: case ended", what));
    note($sformatf("%s checked", what));
  endtask

  // Sweeps a reset over every cycle of a core-register access. The write is
  // answered or abandoned, never hangs, and the register then holds a value
  // that the specification allows.
  task automatic reset_in_access(input bit core, input bit fabric, input bit write, input int span);
    logic [31:0] data;
    logic [31:0] after;
    int response;
    string what;
    for (int delay = 0; delay <= span; delay++) begin
      what = $sformatf("%s %0d cycles into a %s", reset_name(core, fabric), delay, write ? "write" : "read");
      reg_write(GROUP, 32'h5);
      reg_write(SHIFT, 32'h11);
      reg_write(SCALE0 + 12'h0C, 32'h1234);
      bus_acquire();
      address_edge = -1;
      fork
        ahb_transfer(write, write ? SHIFT : SCALE0 + 12'h0C, 3'd2, 32'h2A, data, response);
        begin
          wait (address_edge >= 0);
          while (hclk_cycles < address_edge + delay)
            @(posedge hclk);
          #($urandom_range(900, 50) / 1000.0 * hclk_period_ns);
          pulse_reset(core, fabric);
        end
      join
      if (response == HUNG)
        fail($sformatf("%s: the access hung", what));
      else if (!fabric && response != OKAY && response != ERROR)
        fail($sformatf("%s: response %0d", what, response));
      else if (!write && response == OKAY && data !== 32'h1234 && data !== 32'h0)
        fail($sformatf("%s: read returned %h", what, data));
      post_reset_access(core, fabric);
      bus_release();
      if (core)
        settle_after_core_reset();
      reg_read(SHIFT, after);
      if (core && after !== 32'h0)
        fail($sformatf("%s: SHIFT is %h after the core reset", what, after));
      if (!core && after !== 32'h11 && !(write && after === 32'h2A))
        fail($sformatf("%s: SHIFT is %h, expected 11 or 2A", what, after));
      reg_check(GROUP, core ? 32'h0 : 32'h5, what);
      if (!core)
        reg_write(GROUP, 32'h0);
      reg_write(SHIFT, 32'h0);
      reg_write(SCALE0 + 12'h0C, 32'h0);
      replay_base(what);
    end
  endtask

  // Sweeps a reset over the crossing of a done completion, from the cycle
  // of the tile's last accepted result on
  task automatic reset_in_completion(input bit core, input bit fabric, input int span);
    logic [31:0] data;
    logic [31:0] status;
    logic [23:0] count_before;
    logic [7:0]  delivered;
    longint accept_cycle;
    string what;
    string outcome;
    int delay;
    outcome = "";
    for (int step = 0; step <= span + 4; step++) begin
      delay = step <= span ? step : span + 4 * (step - span);
      what = $sformatf("%s %0d cycles after a completion", reset_name(core, fabric), delay);
      reg_write(IRQ_STATUS, 32'h7);
      count_before = completions_expected;
      small_tile(1'b0, 1);
      bus_acquire();

      // The reset falls in the second half of the cycle after the one in
      // which the result was accepted, plus the delay
      while (results_accepted == 0 || last_accept_cycle < last_header_cycle)
        @(negedge clk);
      accept_cycle = last_accept_cycle;
      repeat (delay)
        @(negedge clk);
      #($urandom_range(400, 10) / 1000.0 * clk_period_ns);
      if (clk_cycles != accept_cycle + delay + 1)
        fail($sformatf("%s: reset at cycle %0d, result accepted at %0d", what, clk_cycles, accept_cycle));
      pulse_reset(core, fabric);
      post_reset_access(core, fabric);
      bus_release();
      if (core)
        settle_after_core_reset();
      else
        repeat (200) @(posedge clk);
      reg_read(COMPLETIONS, data);
      reg_read(IRQ_STATUS, status);
      delivered = data[7:0] - (fabric ? 8'h0 : count_before[7:0]);
      if (data[23:8] !== (fabric ? 16'h0 : count_before[23:8]) || delivered > 1)
        fail($sformatf("%s: COMPLETIONS %h, before it %h", what, data, count_before));
      if (core && fabric && delivered != 0)
        fail($sformatf("%s: an abandoned completion was counted", what));
      if (core && !fabric && delay == 0 && delivered != 0)
        fail($sformatf("%s: a completion abandoned by the core reset was counted", what));
      if (core && !fabric && delay >= span + 16 && delivered != 1)
        fail($sformatf("%s: an acknowledged completion was lost", what));
      if (fabric && !core && delay == 0 && delivered != 1)
        fail($sformatf("%s: a completion in flight was not delivered after the fabric reset", what));
      if (fabric && !core && delay >= span + 16 && delivered != 0)
        fail($sformatf("%s: a completion from before the fabric reset was delivered again", what));
      if (status[0] !== (delivered != 0) || status[2:1] !== 2'b00)
        fail($sformatf("%s: IRQ_STATUS %h with %0d completions delivered", what, status, delivered));
      check_irq_line(what);
      completions_expected = {data[23:0]};
      outcome = {outcome, delivered == 0 ? "0" : "1"};
      replay_base(what);
    end
    note($sformatf("%s after a completion, completions delivered by delay: %s", reset_name(core, fabric), outcome));
  endtask

  // A fabric reset half an hclk cycle after irq_done rises meets the
  // completion's handshake, but the fabric counted it 1.25 ns before the
  // fall, more than one clk period. The completion is then not counted again
  // after the release, and the reset has cleared COMPLETIONS and IRQ_STATUS.
  task automatic reset_after_count(input int trials);
    logic [31:0] data;
    logic [31:0] status;
    longint start;
    string what;
    for (int trial = 0; trial < trials; trial++) begin
      what = $sformatf("fabric reset as completion %0d is counted", trial);
      reg_write(IRQ_ENABLE, 32'h1);
      reg_write(IRQ_STATUS, 32'h7);
      small_tile(1'b0, 1);
      bus_acquire();
      start = hclk_cycles;
      while (irq_done !== 1'b1 && hclk_cycles - start < 4000)
        @(negedge hclk);
      if (irq_done !== 1'b1)
        fail($sformatf("%s: irq_done never rose", what));
      pulse_reset(1'b0, 1'b1);
      post_reset_access(1'b0, 1'b1);
      bus_release();
      repeat (200) @(posedge clk);
      reg_read(COMPLETIONS, data);
      reg_read(IRQ_STATUS, status);
      if (data !== 32'h0 || status !== 32'h0)
        fail($sformatf("%s: COMPLETIONS %h and IRQ_STATUS %h after the release, expected 0 and 0", what, data,
                       status));
      completions_expected = data[23:0];
      check_irq_line(what);
    end
    note($sformatf("%0d fabric resets as a completion was counted", trials));
  endtask

  // COMPLETIONS CLOSE TOGETHER
  // Tiles whose results need no model. With SCALE 1, byte 0 of input voxel
  // i holding i + 1, and only channel 0 of offset 0 weighted (w in column
  // c), output voxel o of an n-voxel tile is (n - o)w shifted right by SHIFT
  // with rounding, saturated, and 0 where it is negative and the drain has
  // RELU.
  localparam logic [63:0] COLUMN_WEIGHTS = 64'h0807_0605_0403_0201;
  localparam int          HELD_VOXELS    = 6;
  localparam int          LONG_VOXELS    = 12;

  logic [63:0] known_weights = COLUMN_WEIGHTS;   // channel 0 of offset 0 in the next layer-first tile
  bit          known_relu = 1'b0;                // RELU of the drains expected next
  int          known_shift = 0;                  // SHIFT of the drains expected next

  function automatic logic [63:0] known_result(input int voxels, input int voxel);
    logic [63:0] word;
    int value;
    word = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      value = (voxels - voxel) * int'($signed(known_weights[8 * column +: 8]));
      if (known_shift > 0 && value >= 0)
        value = (value + (1 << (known_shift - 1))) >>> known_shift;
      else if (known_shift > 0)
        value = -((-value + (1 << (known_shift - 1))) >>> known_shift);
      if (value > 127)
        value = 127;
      if (value < -128)
        value = -128;
      if (known_relu && value < 0)
        value = 0;
      word[8 * column +: 8] = 8'(value);
    end
    return word;
  endfunction

  // Input voxel i feeds output voxel n - 1 - i through offset 0. Counts
  // other than n leave the tile malformed at its end beat.
  task automatic known_tile(input bit first, input int voxels, input int counted);
    header_spacing();
    known_beats(first, voxels, counted);
    if (counted == voxels)
      expect_known(voxels);
  endtask

  task automatic expect_known(input int voxels);
    for (int voxel = 0; voxel < voxels; voxel++)
      expect_result(known_result(voxels, voxel));
  endtask

  // The beats alone, with the header in the next cycle
  task automatic known_beats(input bit first, input int voxels, input int counted);
    logic [63:0] word;
    chain_cycle(1'b1, {3'd0, 5'd0}, header_word(8, voxels, voxels, first));
    chain_cycle(1'b1, {3'd1, 5'd0}, 64'(counted));
    repeat (6)
      chain_cycle(1'b1, {3'd1, 5'd0}, 64'h0);
    if (first)
      for (int index = 0; index < 27 * 8; index++)
        chain_cycle(1'b1, {3'd2, group_shadow},
                    index == 0 ? known_weights : (index < 8 ? 64'h0 : {$urandom(), $urandom()}));
    for (int voxel = 0; voxel < voxels; voxel++)
      chain_cycle(1'b1, {3'd3, 5'd0}, {$urandom(), $urandom()} & ~64'hFF | 64'(voxel + 1));
    for (int lane = 0; lane < voxels; lane += 3) begin
      word = '0;
      for (int pair = lane; pair < voxels && pair < lane + 3; pair++)
        word[21 * (pair - lane) +: 21] = {1'b1, 2'b00, 9'(voxels - 1 - pair), 9'(pair)};
      chain_cycle(1'b1, {3'd4, 5'd0}, word);
    end
    chain_cycle(1'b1, {3'd5, 5'd0}, {$urandom(), $urandom()});
    chain_cycle(1'b0, '0, '0);
  endtask

  // Tile A drains with its last beat held. Then either a malformed tile B
  // ends while the beat is released at offset cycles from B's end beat, or
  // a long tile loads behind A and a header dropped during its compute
  // follows the release by offset cycles. Both completions must be counted
  // and shown in IRQ_STATUS.
  task automatic close_pair(input bit dropped, input int offset);
    longint start;
    longint header;
    longint release_cycle;
    logic [23:0] count_before;
    string what;
    what = dropped ? $sformatf("header dropped %0d cycles after a done", offset)
                   : $sformatf("last result released %0d cycles from a malformed end", offset);
    reg_write(IRQ_STATUS, 32'h7);
    count_before = completions_expected;
    ready_hold_at = results_accepted + HELD_VOXELS - 1;
    ready_release = 64'h7FFF_FFFF_FFFF_FFFF;
    ready_policy = 3;
    known_tile(1'b0, HELD_VOXELS, HELD_VOXELS);
    start = clk_cycles;
    while (!(results_accepted == ready_hold_at && res_valid === 1'b1) && clk_cycles - start < 5000)
      @(posedge clk);
    if (results_accepted != ready_hold_at || res_valid !== 1'b1) begin
      fail($sformatf("%s: %0d beats accepted, the last beat of A never held", what, results_accepted));
      ready_policy = 1;
      return;
    end

    header = last_header_cycle;
    if (!dropped) begin
      fork
        known_tile(1'b0, 0, 1);
        begin
          wait (last_header_cycle != header);
          ready_release = last_header_cycle + 8 + offset;
        end
      join
      release_cycle = ready_release;
      if (last_end_cycle != last_header_cycle + 8)
        fail($sformatf("%s: end beat %0d cycles after its header", what, last_end_cycle - last_header_cycle));
    end else begin
      known_tile(1'b0, LONG_VOXELS, LONG_VOXELS);

      // The dropped header keeps 64 cycles from the long tile's header
      release_cycle = last_header_cycle + 64 > clk_cycles + 2 ? last_header_cycle + 64 : clk_cycles + 2;
      ready_release = release_cycle;
      while (clk_cycles < release_cycle + offset - 1)
        chain_cycle(1'b0, '0, '0);
      chain_cycle(1'b1, {3'd0, 5'd0}, header_word(8, 8, 8, 1'b0));
      chain_cycle(1'b0, '0, '0);
      if (last_header_cycle != release_cycle + offset)
        fail($sformatf("%s: header sent at %0d, planned %0d", what, last_header_cycle, release_cycle + offset));
    end

    start = clk_cycles;
    while (results_accepted == ready_hold_at && clk_cycles - start < 100)
      @(posedge clk);
    if (results_accepted == ready_hold_at || result_cycle[ready_hold_at] != release_cycle)
      fail($sformatf("%s: last beat of A not accepted at cycle %0d", what, release_cycle));
    else if (!dropped && release_cycle - last_end_cycle != offset)
      fail($sformatf("%s: release %0d cycles from the end beat", what, release_cycle - last_end_cycle));
    ready_policy = 1;

    await_results(expected_tail, 5000, what);
    completions_expected = add_counts(completions_expected, dropped ? ONE_DROPPED : ONE_MALFORMED);
    completions_expected = add_counts(completions_expected, ONE_DONE);
    if (dropped)
      completions_expected = add_counts(completions_expected, ONE_DONE);
    await_completions(completions_expected, count_before, 1'b1, what);
  endtask

  // Offsets -6 to 6 around the malformed end beat, then delays of 1 to 25
  // cycles from the done to the dropped header
  task automatic close_completion_sweep();
    reg_write(IRQ_ENABLE, 32'h7);
    reg_write(SHIFT, 32'h0);
    for (int column = 0; column < 8; column++)
      reg_write(SCALE0 + 12'(4 * column), 32'h1);
    known_tile(1'b1, 0, 0);
    completions_expected = add_counts(completions_expected, ONE_DONE);
    await_completions(completions_expected, 24'h0, 1'b0, "weights tile");
    for (int step = 0; step < 13 + 25; step++)
      close_pair(step >= 13, step < 13 ? step - 6 : step - 12);
    note("close completions: 13 release offsets and 25 drop delays counted");
  endtask

  // HEADER AT THE END OF A COMPUTE
  // Tile A computes alone, and tile B's header follows at each cycle from
  // the first one the source rules allow after A's header to 20 cycles
  // after A's first result. A's compute ends at least eight slots of eight
  // cycles after its end beat and before its first result, which puts its
  // end inside the window.
  localparam int SWEEP_VOXELS = 8;    // tile A
  localparam int LATE_VOXELS  = 5;    // tile B
  localparam int SWEEP_AFTER  = 20;
  localparam int SWEEP_SPAN   = 512;
  localparam int SWEEP_DECIDE = 40;   // cycles after B's header by which a drop shows on irq_done

  real clk_rise_ns = 0.0;
  real hclk_rise_ns = 0.0;
  real header_sample_ns = 0.0;        // core edge that took the last header
  real irq_rise_ns = -1.0;            // hclk edge that first saw irq_done high
  bit  irq_was_high = 1'b0;

  always @(posedge clk) begin
    clk_rise_ns = $realtime;
    if (cin_valid === 1'b1 && cin_tag[7:5] == 3'd0)
      header_sample_ns = $realtime;
  end

  always @(posedge hclk) begin
    hclk_rise_ns = $realtime;
    if (irq_done === 1'b1 && !irq_was_high)
      irq_rise_ns = $realtime;
    irq_was_high = irq_done === 1'b1;
  end

  function automatic real fabric_phase(input real at_ns);
    real offset;
    offset = at_ns - hclk_rise_ns;
    return offset - hclk_period_ns * $floor(offset / hclk_period_ns);
  endfunction

  function automatic int fabric_quarter(input real at_ns);
    return int'($floor(fabric_phase(at_ns) * 4.0 / hclk_period_ns));
  endfunction

  // Only the dropped cause is enabled, and irq_done rising marks a drop.
  // The crossing blurs the delay of a drop by up to an hclk period, and the
  // offsets on either side of the switch are therefore repeated with B's
  // header in each quarter of that period. All drops, those at the switch
  // included, must reach irq_done within one hclk period of each other.
  // A's first result comes a cycle later after a tile B than after a tile A.
  // The bench keeps a lead for each case, files each outcome under the
  // offset it really had, and tries a missed offset again.
  task automatic compute_end_sweep();
    bit          covered [0:SWEEP_SPAN-1];
    bit          dropped_at [0:SWEEP_SPAN-1];
    logic [23:0] count_before;
    longint      header;
    longint      target;
    longint      lead;                // A's header to its first result
    longint      lead_after [0:1];    // lead seen after A alone and after B
    longint      end_lead;            // A's header to its end beat
    longint      shortest;
    longint      longest;
    int          first_offset;
    int          width;
    int          next;
    int          offset;
    int          actual;
    int          quarter;
    int          repeats;
    int          attempts;
    int          first_index;
    int          last_dropped;
    int          first_accepted;
    int          drops;
    int          tries;
    bit          dropped;
    bit          switched;
    bit          seen_accept;
    bit          after_late;          // B was the last tile
    real         step_ns;
    real         latency;
    real         quickest;
    real         slowest;
    string       what;

    step_ns = $rtoi(clk_period_ns * 1000.0 + 0.5) / 1000.0;
    count_before = completions_expected;
    reg_write(IRQ_ENABLE, 32'h2);
    reg_write(IRQ_STATUS, 32'h7);
    reg_write(SHIFT, 32'h0);
    for (int column = 0; column < 8; column++)
      reg_write(SCALE0 + 12'(4 * column), 32'h1);
    known_tile(1'b1, 0, 0);
    completions_expected = add_counts(completions_expected, ONE_DONE);
    await_completions(completions_expected, count_before, 1'b1, "sweep weights tile");

    // A alone
    count_before = completions_expected;
    first_index = results_accepted;
    known_tile(1'b0, SWEEP_VOXELS, SWEEP_VOXELS);
    header = last_header_cycle;
    end_lead = last_end_cycle - header;
    await_results(first_index + SWEEP_VOXELS, 5000, "sweep tile alone");
    lead = result_cycle[first_index] - header;
    completions_expected = add_counts(completions_expected, ONE_DONE);
    await_completions(completions_expected, count_before, 1'b1, "sweep tile alone");
    first_offset = int'((end_lead + 1 > 64 ? end_lead + 1 : 64) - lead);
    width = SWEEP_AFTER - first_offset + 1;
    note($sformatf("compute end sweep: end beat %0d and first result %0d cycles after the header, offsets %0d to %0d",
                   end_lead, lead, first_offset, SWEEP_AFTER));
    if (first_offset > -1 || width > SWEEP_SPAN) begin
      fail($sformatf("compute end sweep: no window from %0d to %0d cycles around the first result", first_offset,
                     SWEEP_AFTER));
      return;
    end

    for (int index = 0; index < SWEEP_SPAN; index++) begin
      covered[index] = 1'b0;
      dropped_at[index] = 1'b0;
    end
    next = 0;
    repeats = -1;
    attempts = 0;
    switched = 1'b0;
    last_dropped = 0;
    first_accepted = 0;
    drops = 0;
    shortest = lead;
    longest = lead;
    lead_after = '{lead, lead};
    after_late = 1'b0;
    quickest = 1.0e9;
    slowest = 0.0;
    while (attempts < width + 64) begin
      while (next < width && covered[next])
        next++;

      // The switch, once every offset has an outcome
      if (next == width && repeats < 0) begin
        seen_accept = 1'b0;
        switched = dropped_at[0];
        for (int index = 0; index < width; index++)
          if (!dropped_at[index] && !seen_accept) begin
            seen_accept = 1'b1;
            first_accepted = first_offset + index;
          end else if (dropped_at[index] && seen_accept) begin
            fail($sformatf("compute end sweep: header at %0d dropped, but the one at %0d was accepted",
                           first_offset + index, first_accepted));
            switched = 1'b0;
          end else if (dropped_at[index])
            last_dropped = first_offset + index;
        switched = switched && seen_accept && first_accepted == last_dropped + 1;
        if (!switched)
          break;
        repeats = 0;
      end
      if (repeats == 8)
        break;
      if (next < width) begin
        offset = first_offset + next;
        quarter = -1;
      end else begin
        offset = repeats < 4 ? last_dropped : first_accepted;
        quarter = repeats % 4;
      end
      what = quarter < 0 ? $sformatf("header %0d cycles from the first result", offset)
                         : $sformatf("header %0d cycles from the first result in quarter %0d of hclk", offset, quarter);
      attempts++;
      count_before = completions_expected;
      reg_write(IRQ_STATUS, 32'h7);

      // A repeat starts A late enough to put B's header in its quarter
      lead = lead_after[after_late];
      chain_cycle(1'b0, '0, '0);
      tries = 0;
      while (quarter >= 0 && tries < 16 && fabric_quarter(clk_rise_ns + (2 + lead + offset) * step_ns) != quarter) begin
        chain_cycle(1'b0, '0, '0);
        tries++;
      end

      first_index = results_accepted;
      known_tile(1'b0, SWEEP_VOXELS, SWEEP_VOXELS);
      header = last_header_cycle;
      target = header + lead + offset;
      if (target <= last_end_cycle || target - header < 64)
        fail($sformatf("%s: B's header would follow A's by %0d cycles, %0d after its end beat", what,
                       target - header, target - last_end_cycle));
      while (clk_cycles < target - 1)
        chain_cycle(1'b0, '0, '0);
      known_beats(1'b0, LATE_VOXELS, LATE_VOXELS);
      if (last_header_cycle != target)
        fail($sformatf("%s: header sent at %0d, planned %0d", what, last_header_cycle, target));

      // B's results cannot start before its compute of 40 cycles
      while (clk_cycles < target + SWEEP_DECIDE)
        @(posedge clk);
      dropped = irq_rise_ns > header_sample_ns;
      if (!dropped)
        expect_known(LATE_VOXELS);
      await_results(first_index + SWEEP_VOXELS + (dropped ? 0 : LATE_VOXELS), 5000, what);
      completions_expected = add_counts(completions_expected, ONE_DONE);
      completions_expected = add_counts(completions_expected, dropped ? ONE_DROPPED : ONE_DONE);
      await_completions(completions_expected, count_before, 1'b1, what);
      if (results_accepted <= first_index)
        continue;

      lead = result_cycle[first_index] - header;
      lead_after[after_late] = lead;
      after_late = !dropped;
      if (lead < shortest)
        shortest = lead;
      if (lead > longest)
        longest = lead;
      actual = int'(target - result_cycle[first_index]);
      if (dropped) begin
        latency = irq_rise_ns - header_sample_ns;
        drops++;
        if (latency < quickest)
          quickest = latency;
        if (latency > slowest)
          slowest = latency;
      end
      if (actual >= first_offset && actual <= SWEEP_AFTER) begin
        if (covered[actual - first_offset] && dropped_at[actual - first_offset] != dropped)
          fail($sformatf("compute end sweep: the header at %0d was dropped once and accepted once", actual));
        covered[actual - first_offset] = 1'b1;
        dropped_at[actual - first_offset] = dropped;
      end
      if (quarter >= 0 && actual == offset && fabric_quarter(header_sample_ns) == quarter)
        repeats++;
    end

    note($sformatf("compute end sweep: %0d tiles, A's first result %0d to %0d cycles after its header", attempts,
                   shortest, longest));
    if (!switched)
      fail($sformatf("compute end sweep: no single switch from dropped to accepted between offsets %0d and %0d",
                     first_offset, SWEEP_AFTER));
    else begin
      note($sformatf("compute end sweep: headers up to %0d cycles from the first result dropped, later ones accepted",
                     last_dropped));
      $display("FIGURE r16_boundary_cycles %0d", last_dropped);
      if (repeats < 8)
        fail($sformatf("compute end sweep: %0d of 8 repeats at the boundary in their hclk quarter", repeats));
    end
    note($sformatf("compute end sweep: %0d drops reach irq_done %0.3f to %0.3f ns after their header", drops,
                   quickest, slowest));
    if (drops > 0 && slowest - quickest > hclk_period_ns + 0.001)
      fail($sformatf("compute end sweep: drops reach irq_done %0.3f to %0.3f ns after their header, more than an hclk period apart",
                     quickest, slowest));
  endtask

  // HEADER STREAM THROUGH A FABRIC RESET
  // A header slot every 64 cycles. T1 goes first and T2 in the first slot
  // after T1's first result, with T1's drain held by res_ready. Both are in
  // flight when the fabric reset starts and complete inside it. The header
  // after T2 is layer-first and is dropped because T2 waits. It leaves the
  // weights invalid, and every header in the reset is dropped. After the
  // release each header is a layer-first tile without weights, which is
  // malformed.
  localparam int  STREAM_SPACING  = 64;
  localparam int  STREAM_VOXELS   = 8;          // T1, and T2 has one less
  localparam int  STREAM_DEPTH    = 512;
  localparam int  STREAM_AFTER    = 100;        // headers after the release
  localparam real STREAM_RESET_NS = 10000.0;    // the reset stays below this
  localparam int  PENDING_LIMIT   = 255;        // pending completions of one cause in the core

  task automatic reset_stream();
    longint      header_cycle [0:STREAM_DEPTH-1];
    bit          layer_first [0:STREAM_DEPTH-1];
    longint      start;
    longint      t1_end;
    longint      assert_cycle;
    longint      release_cycle;
    longint      drained_cycle;
    real         assert_ns;
    real         release_ns;
    bit          released;
    int          slot;
    int          count;
    int          second;              // slot of T2
    int          assert_count;
    int          release_count;
    int          prior;
    int          in_reset;
    int          after;
    int          first_index;
    int          voxels;
    int          pending;
    logic [31:0] data;
    logic [23:0] count_before;

    count_before = completions_expected;
    reg_write(IRQ_ENABLE, 32'h7);
    reg_write(IRQ_STATUS, 32'h7);
    reg_write(SHIFT, 32'h0);
    for (int column = 0; column < 8; column++)
      reg_write(SCALE0 + 12'(4 * column), 32'h1);
    known_tile(1'b1, 0, 0);
    completions_expected = add_counts(completions_expected, ONE_DONE);
    await_completions(completions_expected, count_before, 1'b1, "stream weights tile");
    reg_write(IRQ_STATUS, 32'h7);

    first_index = results_accepted;
    ready_hold_at = first_index + 2;
    ready_release = 64'h7FFF_FFFF_FFFF_FFFF;
    ready_policy = 3;
    released = 1'b0;
    assert_count = 0;
    release_count = 0;
    second = 0;
    t1_end = 0;
    assert_cycle = 0;
    release_cycle = 0;
    assert_ns = 0.0;
    release_ns = 0.0;
    slot = 0;
    count = 0;
    chain_cycle(1'b0, '0, '0);
    start = clk_cycles + 2;
    fork
      begin
        while (!(released && count >= release_count + STREAM_AFTER) && count < STREAM_DEPTH && slot < 2 * STREAM_DEPTH) begin
          while (clk_cycles < start + STREAM_SPACING * slot - 1)
            chain_cycle(1'b0, '0, '0);

          // Until T2 a slot holds a header only where its cause is certain.
          // That is while T1 surely computes (eight slots of eight cycles
          // from its end beat), or T2 itself once T1's first result is out.
          if (second == 0 && slot > 0 && results_accepted <= first_index &&
              clk_cycles + 1 >= t1_end + STREAM_VOXELS * 8) begin
            slot++;
            continue;
          end
          if (slot > 0 && second == 0 && results_accepted > first_index)
            second = slot;
          layer_first[count] = (second > 0 && slot == second + 1) || released;
          if (layer_first[count]) begin
            chain_cycle(1'b1, {3'd0, 5'd0}, header_word(8, 0, 1, 1'b1));
            chain_cycle(1'b1, {3'd5, 5'd0}, 64'h0);
          end else begin
            voxels = second > 0 && slot == second ? STREAM_VOXELS - 1 : STREAM_VOXELS;
            known_beats(1'b0, voxels, voxels);
            if (slot == 0 || (second > 0 && slot == second))
              expect_known(voxels);
            if (slot == 0)
              t1_end = last_end_cycle;
          end
          header_cycle[count] = last_header_cycle;
          if (last_header_cycle != start + STREAM_SPACING * slot)
            fail($sformatf("reset stream: header %0d sent at %0d, planned %0d", count, last_header_cycle,
                           start + STREAM_SPACING * slot));
          count++;
          slot++;
        end
      end
      begin
        // The drops ahead of the reset are delivered before it
        wait (second > 0);
        while (clk_cycles < start + STREAM_SPACING * (second + 1) + 30)
          @(posedge clk);
        reg_read(COMPLETIONS, data);
        if (data[23:0] !== add_counts(completions_expected, {8'h0, 8'(count - 2), 8'h0}))
          fail($sformatf("reset stream: COMPLETIONS is %h before the fabric reset, expected %h", data,
                         add_counts(completions_expected, {8'h0, 8'(count - 2), 8'h0})));

        // Asserted three cycles ahead of the next header, the first of the reset
        bus_acquire();
        while (clk_cycles < start + STREAM_SPACING * (second + 2) - 3)
          @(posedge clk);
        #($urandom_range(900, 50) / 1000.0 * clk_period_ns);
        assert_cycle = clk_cycles;
        assert_count = count;
        assert_ns = $realtime;
        ready_release = assert_cycle + 1000;
        fabric_hold_ns = STREAM_RESET_NS;
        pulse_reset(1'b0, 1'b1);
        fabric_hold_ns = 0.0;
        release_cycle = clk_cycles;
        release_ns = $realtime;
        release_count = count;
        released = 1'b1;
        post_reset_access(1'b0, 1'b1);
        bus_release();

        // Delivery of what the core held
        in_reset = release_count - assert_count;
        drained_cycle = -1;
        while (drained_cycle < 0 && clk_cycles - release_cycle < 20000) begin
          reg_read(COMPLETIONS, data);
          if (data[7:0] > 2 || data[15:8] > in_reset || data[23:16] > count - release_count)
            fail($sformatf("reset stream: COMPLETIONS %h with %0d headers in the reset and %0d after it", data,
                           in_reset, count - release_count));
          if (data[7:0] == 2 && data[15:8] == in_reset)
            drained_cycle = clk_cycles;
        end
        if (drained_cycle < 0)
          fail($sformatf("reset stream: COMPLETIONS is %h 20000 cycles after the release", data));
        else
          note($sformatf("reset stream: %0d held completions delivered %0d cycles after the release", in_reset + 2,
                         drained_cycle - release_cycle));
      end
    join
    ready_policy = 1;

    // The bench's count of each header's completion
    prior = 0;
    in_reset = 0;
    after = 0;
    for (int index = 0; index < count; index++) begin
      if ((header_cycle[index] >= assert_cycle - 1 && header_cycle[index] <= assert_cycle + 1) ||
          (header_cycle[index] >= release_cycle - 1 && header_cycle[index] <= release_cycle + 1))
        fail($sformatf("reset stream: header %0d at cycle %0d, at an edge of the reset", index, header_cycle[index]));
      if (header_cycle[index] < assert_cycle)
        prior++;
      else if (header_cycle[index] < release_cycle) begin
        in_reset++;
        if (layer_first[index])
          fail($sformatf("reset stream: header %0d in the reset is layer-first", index));
      end else begin
        after++;
        if (!layer_first[index])
          fail($sformatf("reset stream: header %0d after the release is not layer-first", index));
      end
    end
    note($sformatf("reset stream: fabric reset of %0.1f ns, headers %0d before it, %0d in it and %0d after it",
                   release_ns - assert_ns, prior, in_reset, after));
    if (release_ns - assert_ns >= STREAM_RESET_NS || release_ns - assert_ns < STREAM_RESET_NS - hclk_period_ns)
      fail($sformatf("reset stream: the fabric reset lasted %0.3f ns", release_ns - assert_ns));
    if (results_accepted < first_index + 2 * STREAM_VOXELS - 1)
      fail($sformatf("reset stream: %0d of the results of T1 and T2", results_accepted - first_index));
    else
      for (int tile = 0; tile < 2; tile++)
        if (result_cycle[first_index + STREAM_VOXELS - 1 + tile * (STREAM_VOXELS - 1)] <= assert_cycle ||
            result_cycle[first_index + STREAM_VOXELS - 1 + tile * (STREAM_VOXELS - 1)] >= release_cycle)
          fail($sformatf("reset stream: T%0d completed at cycle %0d, outside the reset from %0d to %0d", tile + 1,
                         result_cycle[first_index + STREAM_VOXELS - 1 + tile * (STREAM_VOXELS - 1)], assert_cycle,
                         release_cycle));

    // Exactly one completion for every header from the reset on
    completions_expected = {8'(after), 8'(in_reset), 8'd2};
    await_completions(completions_expected, 24'h0, 1'b1, "stream through the fabric reset");
    reg_read(COMPLETIONS, data);
    pending = data[7:0] + data[15:8];
    $display("FIGURE r17_pending_completions %0d", pending);
    note($sformatf("reset stream: %0d completions held in the reset (%0d done, %0d dropped) against %0d of one cause",
                   pending, data[7:0], data[15:8], PENDING_LIMIT));
    if (pending != in_reset + 2)
      fail($sformatf("reset stream: %0d completions held, expected %0d headers and the two tiles in flight", pending,
                     in_reset));
    if (data[7:0] > PENDING_LIMIT || data[15:8] > PENDING_LIMIT || pending > PENDING_LIMIT)
      fail($sformatf("reset stream: %0d completions held, above the limit of %0d", pending, PENDING_LIMIT));

    // Weights again, then a tile computes as before
    count_before = completions_expected;
    reg_write(IRQ_STATUS, 32'h7);
    known_tile(1'b1, 0, 0);
    known_tile(1'b0, STREAM_VOXELS, STREAM_VOXELS);
    await_results(first_index + 3 * STREAM_VOXELS - 1, 5000, "tile after the stream");
    completions_expected = add_counts(completions_expected, add_counts(ONE_DONE, ONE_DONE));
    await_completions(completions_expected, count_before, 1'b1, "tiles after the stream");
  endtask

  // HEADER STREAM THROUGH TWO FABRIC RESETS
  // T1 is layer-first and its drain is held after two results. T2 takes the
  // first slot after T1's first result and waits for that drain, so the
  // headers behind it are dropped until the drain resumes, TWICE_HOLD cycles
  // into the first reset. Slots stay empty until T2's first result is out.
  // From then on every header is accepted and cuts the tile of the header
  // before it, and an end beat closes the last one.
  localparam real TWICE_LOW_NS   = 9997.5;
  localparam real TWICE_HIGH_NS  = 200.0;
  localparam real TWICE_QUIET_NS = 60.0;     // no header this close ahead of the second fall
  localparam int  TWICE_HOLD     = 200;
  localparam int  TWICE_AFTER    = 20;       // headers after the last release
  localparam int  TWICE_WAIT     = 20000;    // cycles left for the last completions
  localparam int  TWICE_SLOTS    = 4096;

  bit          header_quiet = 1'b0;
  logic [23:0] tally_last = '0;         // COMPLETIONS at the last read
  int          tally [0:2][0:2];        // completions by window and cause
  int          owed [0:2];              // by cause, for the tiles and headers sent so far
  bit          tally_over = 1'b0;

  function automatic string cause_name(input int cause);
    case (cause)
      0:       return "done";
      1:       return "dropped";
      default: return "malformed";
    endcase
  endfunction

  function automatic int tally_total(input int cause);
    return tally[0][cause] + tally[1][cause] + tally[2][cause];
  endfunction

  // COMPLETIONS wraps at 256 and each fabric reset clears it, so the steps
  // between reads are added up by cause. Reads must come often enough that
  // no cause steps by 256 or more between two of them. The bus is held.
  task automatic tally_read(input int window);
    logic [31:0] data;
    logic [7:0]  step;
    int          response;
    ahb_transfer(1'b0, COMPLETIONS, 3'd2, '0, data, response);
    if (response != OKAY) begin
      fail($sformatf("two fabric resets: COMPLETIONS read answered %s", response_name(response)));
      return;
    end
    for (int cause = 0; cause < 3; cause++) begin
      step = data[8 * cause +: 8] - tally_last[8 * cause +: 8];
      tally[window][cause] += int'(step);
      if (tally_total(cause) > owed[cause] && !tally_over) begin
        tally_over = 1'b1;
        fail($sformatf("two fabric resets: %0d %s completions counted, but the tiles and headers sent so far owe %0d",
                       tally_total(cause), cause_name(cause), owed[cause]));
      end
    end
    tally_last = data[23:0];
  endtask

  // hresetn falls just after the hclk edge that the caller waited for, and
  // rises on an hclk edge as release_fabric does
  task automatic fabric_low(input real low_ns, output real fall_ns, output real rise_ns);
    #(FABRIC_RELEASE_NS);
    hresetn = 1'b0;
    fabric_reset_taken();
    bus_idle();
    tally_last = '0;
    fall_ns = $realtime;
    repeat ($rtoi(low_ns / hclk_period_ns + 0.5))
      @(posedge hclk);
    release_fabric();
    #(FABRIC_RELEASE_NS);
    rise_ns = $realtime;
  endtask

  task automatic reset_twice();
    longint      start;
    longint      fall_cycle [0:1];
    longint      rise_cycle [0:1];
    longint      release_edge;
    longint      closed_cycle;
    longint      last_result;
    real         fall_ns [0:1];
    real         rise_ns [0:1];
    int          slot;
    int          second;              // slot of T2
    int          first_index;
    int          accepted;
    int          dropped;
    int          in_resets;           // accepted from the first fall to the last rise
    int          after;
    bit          released;
    bit          stream_done;
    bit          matched;
    bit          accepting;
    logic [2:0]  late_causes;
    logic [31:0] data;
    logic [31:0] status;
    int          response;

    reg_write(IRQ_ENABLE, 32'h7);
    reg_write(IRQ_STATUS, 32'h7);
    reg_write(SHIFT, 32'h0);
    for (int column = 0; column < 8; column++)
      reg_write(SCALE0 + 12'(4 * column), 32'h1);
    reg_read(COMPLETIONS, data);
    tally_last = data[23:0];
    foreach (tally[window, cause])
      tally[window][cause] = 0;
    owed = '{0, 0, 0};
    tally_over = 1'b0;
    header_quiet = 1'b0;

    first_index = results_accepted;
    ready_hold_at = first_index + 2;
    ready_release = 64'h7FFF_FFFF_FFFF_FFFF;
    ready_policy = 3;
    fall_cycle = '{-1, -1};
    rise_cycle = '{-1, -1};
    fall_ns = '{0.0, 0.0};
    rise_ns = '{0.0, 0.0};
    slot = 0;
    second = 0;
    accepted = 0;
    dropped = 0;
    in_resets = 0;
    after = 0;
    released = 1'b0;
    stream_done = 1'b0;
    closed_cycle = -1;
    chain_cycle(1'b0, '0, '0);
    start = clk_cycles + 2;
    fork
      begin
        while (!(released && after >= TWICE_AFTER) && slot < TWICE_SLOTS) begin
          // T1's weights outlast several slots
          if (clk_cycles >= start + STREAM_SPACING * slot) begin
            slot++;
            continue;
          end
          while (clk_cycles < start + STREAM_SPACING * slot - 1)
            chain_cycle(1'b0, '0, '0);

          if (slot == 0) begin
            known_beats(1'b1, STREAM_VOXELS, STREAM_VOXELS);
            expect_known(STREAM_VOXELS);
            owed[0]++;
          end else if (second == 0) begin
            if (results_accepted > first_index) begin
              second = slot;
              known_beats(1'b0, STREAM_VOXELS - 1, STREAM_VOXELS - 1);
              expect_known(STREAM_VOXELS - 1);
              owed[0]++;
            end
          end else if (!header_quiet) begin
            // A header is sent only where its cause is certain
            accepting = results_accepted > first_index + STREAM_VOXELS;
            if (accepting || clk_cycles + 1 < ready_release) begin
              chain_cycle(1'b1, {3'd0, 5'd0}, header_word(8, 0, 0, 1'b0));
              if (last_header_cycle != start + STREAM_SPACING * slot)
                fail($sformatf("two fabric resets: header sent at %0d, planned %0d", last_header_cycle,
                               start + STREAM_SPACING * slot));
              if (accepting) begin
                accepted++;
                owed[2]++;
                if (fall_cycle[0] >= 0 && !released)
                  in_resets++;
                if (released)
                  after++;
              end else begin
                dropped++;
                owed[1]++;
              end
            end
          end
          slot++;
        end
        chain_cycle(1'b1, {3'd5, 5'd0}, 64'h0);
        closed_cycle = last_end_cycle;
        chain_cycle(1'b0, '0, '0);
        stream_done = 1'b1;
      end

      begin
        bus_acquire();

        // Before the resets, one drop is counted
        wait (second > 0);
        while (clk_cycles < start + STREAM_SPACING * (second + 1) + 30)
          @(posedge clk);
        tally_read(0);

        // First reset, from a few cycles ahead of a slot
        while (clk_cycles < start + STREAM_SPACING * (second + 2) - 5)
          @(posedge clk);
        @(posedge hclk);
        fall_cycle[0] = clk_cycles;
        ready_release = clk_cycles + TWICE_HOLD;
        fabric_low(TWICE_LOW_NS, fall_ns[0], rise_ns[0]);
        rise_cycle[0] = clk_cycles;
        release_edge = hclk_cycles;

        // Between the resets. The last header comes TWICE_QUIET_NS ahead of
        // the second fall, so its completion has crossed before the last read.
        fork
          begin
            #(TWICE_HIGH_NS - TWICE_QUIET_NS);
            header_quiet = 1'b1;
          end
        join_none
        while (hclk_cycles + 4 < release_edge + $rtoi(TWICE_HIGH_NS / hclk_period_ns + 0.5))
          tally_read(1);
        repeat (release_edge + $rtoi(TWICE_HIGH_NS / hclk_period_ns + 0.5) - hclk_cycles)
          @(posedge hclk);

        // Second reset
        fall_cycle[1] = clk_cycles;
        fork
          begin
            repeat (4) @(posedge clk);
            header_quiet = 1'b0;
          end
        join_none
        fabric_low(TWICE_LOW_NS, fall_ns[1], rise_ns[1]);
        rise_cycle[1] = clk_cycles;
        released = 1'b1;

        // After the resets, until every owed completion is counted
        matched = 1'b0;
        while (!matched && !(stream_done && clk_cycles > closed_cycle + TWICE_WAIT)) begin
          tally_read(2);
          matched = stream_done;
          for (int cause = 0; cause < 3; cause++)
            matched &= tally_total(cause) == owed[cause];
        end
        repeat (200) @(posedge clk);
        tally_read(2);
        ahb_transfer(1'b0, IRQ_STATUS, 3'd2, '0, status, response);
        bus_release();
        if (response != OKAY)
          fail($sformatf("two fabric resets: IRQ_STATUS read answered %s", response_name(response)));
      end
    join
    ready_policy = 1;
    completions_expected = tally_last;

    // Every completion, by cause
    for (int cause = 0; cause < 3; cause++) begin
      note($sformatf("two fabric resets: %0d %s completions owed, %0d counted (%0d before the resets, %0d between, %0d after)",
                     owed[cause], cause_name(cause), tally_total(cause), tally[0][cause], tally[1][cause],
                     tally[2][cause]));
      if (tally_total(cause) != owed[cause])
        fail($sformatf("two fabric resets: %0d of %0d %s completions counted by cycle %0d, %0d cycles after the last header",
                       tally_total(cause), owed[cause], cause_name(cause), clk_cycles, clk_cycles - closed_cycle));
    end
    if (owed[1] != dropped || owed[2] != accepted || owed[0] != 2)
      fail($sformatf("two fabric resets: %0d done, %0d dropped and %0d malformed owed for %0d drops and %0d accepted headers",
                     owed[0], owed[1], owed[2], dropped, accepted));
    late_causes = {tally[2][2] != 0, tally[2][1] != 0, tally[2][0] != 0};
    if (status[2:0] !== late_causes || status[31:3] !== '0)
      fail($sformatf("two fabric resets: IRQ_STATUS %h after the last release, where causes %b were counted", status,
                     late_causes));

    // The stimulus itself
    note($sformatf("two fabric resets: low %0.1f ns, high %0.1f ns, low %0.1f ns; %0d drops and %0d accepted headers, %0d of them from the first fall to the last rise",
                   rise_ns[0] - fall_ns[0], fall_ns[1] - rise_ns[0], rise_ns[1] - fall_ns[1], dropped, accepted,
                   in_resets));
    for (int fall = 0; fall < 2; fall++)
      if (rise_ns[fall] - fall_ns[fall] > TWICE_LOW_NS + 0.001 || rise_ns[fall] - fall_ns[fall] < TWICE_LOW_NS - 0.001)
        fail($sformatf("two fabric resets: reset %0d lasted %0.3f ns", fall + 1, rise_ns[fall] - fall_ns[fall]));
    if (fall_ns[1] - rise_ns[0] > TWICE_HIGH_NS + 0.001 || fall_ns[1] - rise_ns[0] < TWICE_HIGH_NS - 0.001)
      fail($sformatf("two fabric resets: %0.3f ns between the resets", fall_ns[1] - rise_ns[0]));
    if (in_resets <= 255)
      fail($sformatf("two fabric resets: only %0d headers accepted from the first fall to the last rise", in_resets));
    if (results_accepted < first_index + 2 * STREAM_VOXELS - 1)
      fail($sformatf("two fabric resets: %0d of the results of T1 and T2", results_accepted - first_index));
    else
      for (int tile = 0; tile < 2; tile++) begin
        last_result = result_cycle[first_index + STREAM_VOXELS - 1 + tile * (STREAM_VOXELS - 1)];
        if (last_result <= fall_cycle[0] || last_result >= rise_cycle[0])
          fail($sformatf("two fabric resets: T%0d completed at cycle %0d, outside the first reset from %0d to %0d",
                         tile + 1, last_result, fall_cycle[0], rise_cycle[0]));
      end
  endtask

  // GROUPING THAT ENDS AS THE NEXT ONE STARTS
  // Tile A (C = 24, R = 0, N = 0) sends its seventh counts beat 1 to 64
  // cycles ahead of tile B's header, and is closed by its own end beat or
  // cut short by B's header. B (C = 8, R = 2, N = 4) follows with no gaps
  // and its 19 pairs drawn at random. At a lead of 50, A's grouping ends on
  // the edge on which B's starts. B's compute must still wait for its own
  // grouping, and B's results and SLOTS must follow B's own counts.
  localparam int EDGE_SPAN     = 64;
  localparam int EDGE_PAIRS    = 19;
  localparam int EDGE_ROWS     = 2;
  localparam int EDGE_VOXELS   = 4;
  localparam int EDGE_CHANNELS = 24;         // tile A
  localparam int EDGE_START    = 62;         // B's seventh counts beat to its earliest compute start
  localparam int EDGE_RESULT   = 18;         // compute done to the first result
  localparam int EDGE_SHIFT    = 16;

  logic [63:0] layer_weights [0:26][0:7];   // kept words at C = 8, by offset and channel
  logic [15:0] layer_scales [0:7];
  int          layer_pad_limit = 0;
  logic [63:0] edge_features [0:EDGE_ROWS-1];
  int          edge_offset [0:EDGE_PAIRS-1];
  int          edge_input [0:EDGE_PAIRS-1];
  int          edge_output [0:EDGE_PAIRS-1];
  int          edge_counts [0:27];

  // B's results: sums of products, scaled, rounded half away from zero and
  // saturated
  function automatic logic [63:0] edge_result(input int voxel);
    logic [63:0] word;
    longint      sum;
    longint      value;
    longint      half;
    word = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      sum = 0;
      for (int pair = 0; pair < EDGE_PAIRS; pair++)
        if (edge_output[pair] == voxel)
          for (int channel = 0; channel < 8; channel++)
            sum += longint'($signed(edge_features[edge_input[pair]][8 * channel +: 8]))
                   * longint'($signed(layer_weights[edge_offset[pair]][channel][8 * column +: 8]));
      value = longint'(int'(sum)) * longint'(layer_scales[column]);
      half = longint'(1) << (EDGE_SHIFT - 1);
      if (value >= 0)
        value = (value + half) >>> EDGE_SHIFT;
      else
        value = -((-value + half) >>> EDGE_SHIFT);
      if (value > 127)
        value = 127;
      if (value < -128)
        value = -128;
      word[8 * column +: 8] = 8'(value);
    end
    return word;
  endfunction

  // B's groups, each adding its leader's count to SLOTS
  function automatic int edge_slots();
    int       order [0:26];
    bit       placed [0:26];
    int       size;
    int       slots;
    int       leader;
    int       members;
    int       swap;
    bit [3:0] banks;
    size = 0;
    for (int offset = 0; offset < 27; offset++)
      if (edge_counts[offset] > 0) begin
        order[size] = offset;
        placed[size] = 1'b0;
        size++;
      end
    for (int index = 1; index < size; index++)
      for (int back = index; back > 0 && edge_counts[order[back]] > edge_counts[order[back - 1]]; back--) begin
        swap = order[back];
        order[back] = order[back - 1];
        order[back - 1] = swap;
      end
    slots = 0;
    for (int index = 0; index < size; index++)
      if (!placed[index]) begin
        leader = order[index];
        placed[index] = 1'b1;
        members = 1;
        banks = 4'b0001 << (leader % 4);
        slots += edge_counts[leader];
        for (int later = index + 1; later < size; later++)
          if (!placed[later] && members < 4 && !banks[order[later] % 4]
              && edge_counts[leader] - edge_counts[order[later]] <= layer_pad_limit) begin
            placed[later] = 1'b1;
            members++;
            banks[order[later] % 4] = 1'b1;
          end
      end
    return slots;
  endfunction

  // A layer-first tile with random weights and no pairs. Words of another
  // group are mixed in and must be ignored.
  task automatic edge_weights();
    logic [23:0] count_before;
    logic [63:0] word;
    count_before = completions_expected;
    header_spacing();
    chain_cycle(1'b1, {3'd0, 5'd0}, header_word(8, 0, 0, 1'b1));
    repeat (7)
      chain_cycle(1'b1, {3'd1, 5'd0}, 64'h0);
    for (int index = 0; index < 27 * 8; index++) begin
      if ($urandom_range(3, 0) == 0)
        chain_cycle(1'b1, {3'd2, group_shadow + 5'd1}, {$urandom(), $urandom()});
      word = {$urandom(), $urandom()};
      layer_weights[index / 8][index % 8] = word;
      chain_cycle(1'b1, {3'd2, group_shadow}, word);
    end
    chain_cycle(1'b1, {3'd5, 5'd0}, 64'h0);
    chain_cycle(1'b0, '0, '0);
    completions_expected = add_counts(completions_expected, ONE_DONE);
    await_completions(completions_expected, count_before, 1'b1, "grouping edge weights tile");
  endtask

  task automatic chain_idle_until(input longint cycle);
    while (clk_cycles < cycle - 1)
      chain_cycle(1'b0, '0, '0);
  endtask

  task automatic edge_pair(input bit cut, input int lead);
    logic [23:0] count_before;
    logic [63:0] word;
    longint      a_header;
    longint      b_header;
    longint      earliest;
    int          span;
    int          pair;
    int          first_index;
    int          voxel_count [0:EDGE_VOXELS-1];
    string       what;
    what = $sformatf("A's seventh counts beat %0d cycles ahead of B's header, A %s", lead,
                     cut ? "cut short" : "closed by its end beat");
    count_before = completions_expected;
    reg_write(IRQ_STATUS, 32'h7);

    // B's pairs, in offset order
    foreach (edge_counts[offset])
      edge_counts[offset] = 0;
    for (int index = 0; index < EDGE_PAIRS; index++)
      edge_counts[$urandom_range(26, 0)]++;
    pair = 0;
    for (int offset = 0; offset < 27; offset++)
      repeat (edge_counts[offset]) begin
        edge_offset[pair] = offset;
        edge_input[pair] = $urandom_range(EDGE_ROWS - 1, 0);
        edge_output[pair] = $urandom_range(EDGE_VOXELS - 1, 0);
        pair++;
      end
    foreach (edge_features[row])
      edge_features[row] = {$urandom(), $urandom()};

    // A, then B with no gaps, both 64 cycles apart at least
    span = lead + 7 > 64 ? lead + 7 : 64;
    a_header = clk_cycles + 2 > last_header_cycle + 64 ? clk_cycles + 2 : last_header_cycle + 64;
    b_header = a_header + span;
    chain_idle_until(a_header);
    chain_cycle(1'b1, {3'd0, 5'd0}, header_word(EDGE_CHANNELS, 0, 0, 1'b0));
    chain_idle_until(b_header - lead - 6);
    repeat (7)
      chain_cycle(1'b1, {3'd1, 5'd0}, 64'h0);
    if (last_beat_cycle != b_header - lead)
      fail($sformatf("%s: A's seventh counts beat at %0d, planned %0d", what, last_beat_cycle, b_header - lead));
    if (!cut)
      chain_cycle(1'b1, {3'd5, 5'd0}, {$urandom(), $urandom()});
    if (!cut && last_end_cycle != b_header - lead + 1)
      fail($sformatf("%s: A's end beat at %0d, planned %0d", what, last_end_cycle, b_header - lead + 1));
    chain_idle_until(b_header);
    chain_cycle(1'b1, {3'd0, 5'd0}, header_word(8, EDGE_ROWS, EDGE_VOXELS, 1'b0));
    if (last_header_cycle != b_header)
      fail($sformatf("%s: B's header at %0d, planned %0d", what, last_header_cycle, b_header));
    for (int beat = 0; beat < 7; beat++)
      chain_cycle(1'b1, {3'd1, 5'd0}, {16'(edge_counts[4 * beat + 3]), 16'(edge_counts[4 * beat + 2]),
                                       16'(edge_counts[4 * beat + 1]), 16'(edge_counts[4 * beat])});
    foreach (edge_features[row])
      chain_cycle(1'b1, {3'd3, 5'd0}, edge_features[row]);
    for (int lane = 0; lane < EDGE_PAIRS; lane += 3) begin
      word = '0;
      for (pair = lane; pair < EDGE_PAIRS && pair < lane + 3; pair++)
        word[21 * (pair - lane) +: 21] = {1'b1, 2'b00, 9'(edge_output[pair]), 9'(edge_input[pair])};
      chain_cycle(1'b1, {3'd4, 5'd0}, word);
    end
    chain_cycle(1'b1, {3'd5, 5'd0}, {$urandom(), $urandom()});
    if (last_end_cycle != b_header + 8 + EDGE_ROWS + (EDGE_PAIRS + 2) / 3)
      fail($sformatf("%s: B's end beat %0d cycles after its header", what, last_end_cycle - b_header));
    chain_cycle(1'b0, '0, '0);

    // B's results, and when the first came
    first_index = results_accepted;
    for (int voxel = 0; voxel < EDGE_VOXELS; voxel++)
      expect_result(edge_result(voxel));
    await_results(first_index + EDGE_VOXELS, 5000, what);
    earliest = b_header + 7 + EDGE_START + EDGE_RESULT;
    if (results_accepted > first_index && result_cycle[first_index] < earliest)
      fail($sformatf("%s: B's first result at cycle %0d after its header, before its grouping allows (%0d)", what,
                     result_cycle[first_index] - b_header, earliest - b_header));

    completions_expected = add_counts(completions_expected, cut ? ONE_MALFORMED : ONE_DONE);
    completions_expected = add_counts(completions_expected, ONE_DONE);
    await_completions(completions_expected, count_before, 1'b1, what);
    reg_check(SLOTS, edge_slots(), what);
  endtask

  task automatic group_edge_sweep();
    int positions;
    reg_write(IRQ_ENABLE, 32'h7);
    layer_pad_limit = $urandom_range(3, 0);
    reg_write(PAD_LIMIT, layer_pad_limit);
    reg_write(SHIFT, EDGE_SHIFT);
    for (int column = 0; column < 8; column++) begin
      layer_scales[column] = 16'($urandom_range(96, 24));
      reg_write(SCALE0 + 12'(4 * column), {16'h0, layer_scales[column]});
    end
    edge_weights();

    // A's end beat needs a cycle between its seventh counts beat and B's header
    positions = 0;
    for (int step = 0; step < 2 * EDGE_SPAN; step++)
      if (step < EDGE_SPAN || step > EDGE_SPAN) begin
        edge_pair(step < EDGE_SPAN, step < EDGE_SPAN ? step + 1 : step - EDGE_SPAN + 1);
        positions++;
      end
    note($sformatf("grouping edge: %0d positions of A's seventh counts beat, PAD_LIMIT %0d", positions,
                   layer_pad_limit));

    reg_write(SHIFT, 32'h0);
    reg_write(PAD_LIMIT, 32'h0);
  endtask

  // RELU
  // Channel 0 weights -1, 0, 100, -100, 3 and -20 in columns 0 to 5 give
  // negative results, exact zeros and results saturated at both ends.
  localparam logic [63:0] SIGNED_WEIGHTS = 64'h807F_EC03_9C64_00FF;
  localparam int          RELU_VOXELS    = 10;
  localparam int          RELU_HELD      = 4;     // results taken before a reset in the drain

  task automatic relu_register_access();
    logic [31:0] written [0:7];
    logic [31:0] value;
    reg_check(INFO, INFO_VALUE, "INFO, revision 2 of the map");
    reg_check(SHIFT, 32'h0, "SHIFT reset value, RELU 0");
    written = '{32'h0000_0100, 32'h0000_00C0, 32'h0000_01C0, 32'hFFFF_FEFF, 32'hFFFF_FFFF, 32'h0000_02A5,
                32'h0000_013F, 32'h0000_0000};
    foreach (written[i]) begin
      reg_write(SHIFT, written[i]);
      reg_check(SHIFT, written[i] & SHIFT_MASK, $sformatf("SHIFT written %h", written[i]));
    end
    for (int i = 0; i < 8; i++) begin
      value = $urandom();
      reg_write(SHIFT, value);
      reg_check(SHIFT, value & SHIFT_MASK, $sformatf("SHIFT written %h", value));
    end

    // No alias between RELU and its neighbours
    reg_write(SHIFT, 32'h100);
    reg_write(PAD_LIMIT, 32'h0FF);
    reg_write(SCALE0, 32'h0100);
    reg_write(GROUP, 32'h0);
    reg_check(SHIFT, 32'h100, "SHIFT after writes of its neighbours");
    reg_write(SHIFT, 32'h0);
    reg_check(PAD_LIMIT, 32'h0FF, "PAD_LIMIT after a SHIFT write");
    reg_check(SCALE0, 32'h0100, "SCALE0 after a SHIFT write");
    reg_write(PAD_LIMIT, 32'h0);
    reg_write(SCALE0, 32'h0);
  endtask

  // A layer-first known tile whose drain starts with the chain and the bus
  // quiet, after SHIFT was written while the macro was idle
  task automatic relu_layer(input bit relu, input string what);
    logic [23:0] count_before;
    longint quiet_from;
    longint fabric_from;
    int first_index;
    count_before = completions_expected;
    reg_write(IRQ_STATUS, 32'h7);
    reg_write(SHIFT, relu ? 32'h100 : 32'h0);
    chain_idle(300);
    known_relu = relu;
    first_index = results_accepted;
    known_tile(1'b1, RELU_VOXELS, RELU_VOXELS);
    quiet_from = last_end_cycle;
    fabric_from = hclk_cycles;
    await_results(first_index + RELU_VOXELS, 5000, what);
    if (last_beat_cycle != quiet_from || address_edge >= fabric_from)
      fail($sformatf("%s: a beat or an access between the end beat and the last result", what));
    completions_expected = add_counts(completions_expected, ONE_DONE);
    await_completions(completions_expected, count_before, 1'b1, what);
  endtask

  // A core reset while a drain with RELU is held, and an access to SHIFT in
  // the first hclk cycle after the release. A read must find RELU 0. A write
  // of RELU 1 answered with ERROR changes nothing, and one answered with
  // OKAY takes effect. A layer-first tile then shows the RELU that stands.
  task automatic relu_reset_in_drain(input bit write_first);
    logic [31:0] data;
    logic [31:0] expected_shift;
    logic [23:0] count_before;
    int response;
    int first_response;
    int tries;
    int first_index;
    longint start;
    string what;
    what = write_first ? "core reset in a RELU drain, then a write" : "core reset in a RELU drain, then a read";
    count_before = completions_expected;
    reg_write(IRQ_STATUS, 32'h7);
    reg_write(SHIFT, 32'h100);
    known_relu = 1'b1;
    first_index = results_accepted;
    ready_hold_at = first_index + RELU_HELD;
    ready_release = 64'h7FFF_FFFF_FFFF_FFFF;
    ready_policy = 3;
    known_tile(1'b1, RELU_VOXELS, RELU_VOXELS);
    start = clk_cycles;
    while (!(results_accepted == ready_hold_at && res_valid === 1'b1) && clk_cycles - start < 5000)
      @(posedge clk);
    if (results_accepted != ready_hold_at || res_valid !== 1'b1)
      fail($sformatf("%s: %0d results taken, the drain never held", what, results_accepted - first_index));

    bus_acquire();
    #($urandom_range(900, 50) / 1000.0 * clk_period_ns);
    pulse_reset(1'b1, 1'b0);
    ready_policy = 1;
    ahb_transfer(write_first, SHIFT, 3'd2, 32'h100, data, first_response);
    if (first_response != OKAY && first_response != ERROR)
      fail($sformatf("%s: response %0d to the first access", what, first_response));
    else if (!write_first && first_response == OKAY && data !== 32'h0)
      fail($sformatf("%s: SHIFT reads %h in the first cycle after the reset", what, data));
    tries = 0;
    do begin
      ahb_transfer(1'b0, SHIFT, 3'd2, '0, data, response);
      tries++;
    end while (response == ERROR && tries < 100);
    bus_release();
    expected_shift = write_first && first_response == OKAY ? 32'h100 : 32'h0;
    if (response != OKAY)
      fail($sformatf("%s: SHIFT still refused 100 reads after the reset", what));
    else if (data !== expected_shift)
      fail($sformatf("%s: SHIFT reads %h, expected %h after a first access answered %0d", what, data,
                     expected_shift, first_response));
    note($sformatf("%s: first access answered %0d, SHIFT then %h", what, first_response, data));
    settle_after_core_reset();
    reg_check(COMPLETIONS, {8'h0, count_before}, what);

    // Scales were reset too, SHIFT is left as it stands
    for (int column = 0; column < 8; column++)
      reg_write(SCALE0 + 12'(4 * column), 32'h1);
    known_relu = expected_shift[8];
    first_index = results_accepted;
    known_tile(1'b1, RELU_VOXELS, RELU_VOXELS);
    await_results(first_index + RELU_VOXELS, 5000, what);
    completions_expected = add_counts(count_before, ONE_DONE);
    await_completions(completions_expected, count_before, 1'b1, what);
  endtask

  task automatic relu_sweep();
    logic [23:0] count_before;
    reg_write(IRQ_ENABLE, 32'h7);
    for (int column = 0; column < 8; column++)
      reg_write(SCALE0 + 12'(4 * column), 32'h1);
    known_weights = SIGNED_WEIGHTS;

    // RELU 0, then each way with a quiet drain start
    relu_layer(1'b0, "RELU 0 layer");
    relu_layer(1'b1, "RELU set while idle");
    relu_layer(1'b0, "RELU cleared while idle");
    relu_layer(1'b1, "RELU set again while idle");

    relu_reset_in_drain(1'b0);
    relu_reset_in_drain(1'b1);
    known_weights = COLUMN_WEIGHTS;
    known_relu = 1'b0;
    reg_write(SHIFT, 32'h0);
  endtask

  // WORKLOAD
  task automatic workload();
    logic [31:0] slots [0:TILE_DEPTH-1];
    logic [31:0] cycles [0:TILE_DEPTH-1];
    longint      last_result [0:TILE_DEPTH-1];
    real         interval;
    real         worst;
    real         period;
    int          full;
    load_case("workload");
    fork
      play_case("workload");
      begin
        for (int tile = 0; tile < tile_count; tile++) begin
          while (results_accepted <= tile_first_result[tile] && !case_abort)
            @(posedge clk);
          reg_read(COMPUTE_CYCLES, cycles[tile]);
          reg_read(SLOTS, slots[tile]);
          note($sformatf("workload tile %0d: COMPUTE_CYCLES %0d, SLOTS %0d, end beat to first result %0d cycles",
                         tile, cycles[tile], slots[tile], result_cycle[tile_first_result[tile]] - tile_end_cycle[tile]));
          if (result_cycle[tile_first_result[tile]] - tile_end_cycle[tile] < longint'(cycles[tile]))
            fail($sformatf("workload tile %0d: first result %0d cycles after the end beat, COMPUTE_CYCLES is %0d",
                           tile, result_cycle[tile_first_result[tile]] - tile_end_cycle[tile], cycles[tile]));
        end
      end
    join
    if (slots[tile_count - 1] !== meta[2])
      fail($sformatf("workload: SLOTS of the last tile is %0d, expected %0d", slots[tile_count - 1], meta[2]));
    worst = 0.0;
    full = 0;
    for (int tile = 0; tile < tile_count; tile++)
      if (tile_channels[tile] == 32 && slots[tile] > 1) begin
        interval = real'(cycles[tile]) / real'(slots[tile] - 1);
        if (interval > worst)
          worst = interval;
        full++;
      end
    for (int tile = 0; tile < tile_count; tile++)
      last_result[tile] = result_cycle[tile_first_result[tile] + tile_voxels[tile] - 1];
    period = tile_count > 1 ? real'(last_result[tile_count - 1] - last_result[0]) / (tile_count - 1) : 0.0;
    if (full == 0)
      fail("workload: no full tile at 32 channels");
    $display("FIGURE pair_interval_cycles %0.2f", worst);
    $display("FIGURE tile_period_cycles %0.2f", period);
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
    $display("FIGURE load_start_ns %0.1f", result_ns[tile_first_result[0]]);
    $display("FIGURE load_end_ns %0.1f", result_ns[tile_first_result[tile_count - 1]]);
    if (!idle_seen)
      fail("workload: no idle stretch");
    else begin
      activity.expect_quiet(idle_start_ns, idle_end_ns, "workload idle window");
      if (idle_chain_moves != 0)
        fail($sformatf("workload: cin_tag or cin_data moved without a beat at %0d edges of the idle window",
                       idle_chain_moves));
    end
    if (worst > 32.0)
      fail($sformatf("workload: pair_interval_cycles %0.2f exceeds 32.0", worst));
  endtask

  // RESET SWEEPS
  // Core alone, fabric alone, then both, in each phase of the first tile
  task automatic traffic_sweep();
    for (int step = 0; step < 9; step++)
      reset_in_traffic(step % 3 != 1, step % 3 != 0, step / 3);
  endtask

  task automatic access_sweep();
    bit core [0:4]  = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0};
    bit fabric [0:4] = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
    bit write [0:4] = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0};
    for (int sweep = 0; sweep < 5; sweep++)
      reset_in_access(core[sweep], fabric[sweep], write[sweep], 10);
  endtask

  task automatic completion_sweep();
    bit core [0:2]  = '{1'b1, 1'b0, 1'b1};
    bit fabric [0:2] = '{1'b0, 1'b1, 1'b1};
    int span [0:2] = '{24, 24, 12};
    for (int sweep = 0; sweep < 3; sweep++)
      reset_in_completion(core[sweep], fabric[sweep], span[sweep]);
  endtask

  // FIRST SERVED EDGE
  // Edges are counted from the release of rst_n, edge 1 being the first
  // hclk edge after it. The core's edge 0 is edge 1, or may be edge 0 for a
  // release up to SYNC_WINDOW_PS after an edge and edge 2 for one up to
  // SYNC_WINDOW_PS before an edge. An access decided on edge k is served
  // from k = edge 0 + 2, and its answer is strict where every edge 0 that
  // the release allows gives the same one.
  localparam int EITHER         = 4;     // an expectation only, never a response
  localparam int SYNC_WINDOW_PS = 100;
  localparam int SERVED_EDGE    = 3;     // first served edge of a release clear of the window
  localparam int FABRIC_FIRST   = 1;     // the fabric's edge 0 when hresetn rises after edge 0
  localparam int LAST_SWEPT     = 5;

  function automatic int served_answer(input int decided, input bit near_after, input bit near_before);
    int earliest;
    int latest;
    earliest = near_after ? 0 : 1;
    latest = near_before ? 2 : 1;
    if (decided >= latest + 2)
      return OKAY;
    if (decided < earliest + 2)
      return ERROR;
    return EITHER;
  endfunction

  function automatic string response_name(input int response);
    case (response)
      OKAY:      return "OKAY";
      ERROR:     return "ERROR";
      ABANDONED: return "abandoned";
      HUNG:      return "hung";
      default:   return "OKAY or ERROR";
    endcase
  endfunction

  // One SHIFT write with RELU set on each of edges 1 to 5, after a core
  // reset and then after both resets, each with a reset of its own and a
  // read of SHIFT after it. A write decided on the first served edge must
  // also reach the drain of a tile.
  //
  // With both resets, hresetn rises just after edge 0, so the fabric's own
  // edge 0 is edge 1. Its synchronized reset holds for that edge and the
  // next, so accesses on edges 1 and 2 are held and decided on edge 3.
  //
  // Each edge of a case gets its own part of the hclk cycle for the release,
  // rotated by the seed. The core reset's rotations keep edge 2 out of the
  // window after an edge, so that every seed checks both neighbours of the
  // first served edge strictly. Those of both resets put the window before
  // an edge on one of edges 1 to 3, so that every seed also meets an
  // uncertain case.
  task automatic served_edge_sweep();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] readback;
    logic [23:0] count_before;
    int          core_rotations [0:3];
    int          period_ps;
    int          low_ps [0:4];
    int          high_ps [0:4];
    int          rotation;
    int          position;
    int          after_ps;
    int          decided;
    int          expected;
    int          response;
    int          read_response;
    int          first_index;
    int          strict_count;
    int          uncertain_count;
    bit          near_after;
    bit          near_before;
    longint      anchor_cycle;
    longint      write_edge;
    real         anchor_ns;
    real         release_ns;
    string       what;

    // Release places after edge 0: inside its window, just clear of it,
    // mid-cycle, just clear of the window of edge 1, inside that window
    period_ps = $rtoi(hclk_period_ns * 1000.0 + 0.5);
    low_ps = '{1, SYNC_WINDOW_PS + 1, 3 * SYNC_WINDOW_PS + 1, period_ps - 3 * SYNC_WINDOW_PS,
               period_ps - SYNC_WINDOW_PS};
    high_ps = '{SYNC_WINDOW_PS, 3 * SYNC_WINDOW_PS, period_ps - 3 * SYNC_WINDOW_PS - 1,
                period_ps - SYNC_WINDOW_PS - 1, period_ps - 1};
    core_rotations = '{0, 1, 2, 4};
    strict_count = 0;
    uncertain_count = 0;

    for (int fabric = 0; fabric < 2; fabric++)
      for (int edge_index = 1; edge_index <= LAST_SWEPT; edge_index++) begin
        rotation = fabric ? 1 + (seed % 3 + 3) % 3 : core_rotations[(seed % 4 + 4) % 4];
        position = (edge_index + rotation) % 5;
        after_ps = $urandom_range(high_ps[position], low_ps[position]);
        value = ($urandom() & ~SHIFT_MASK) | 32'h100 | 32'($urandom_range(3, 1));

        // Resets, from a random point to edge 0, at least the minimum
        bus_acquire();
        #($urandom_range(period_ps - 1, 1) / 1000.0);
        rst_n = 1'b0;
        core_reset_taken();
        if (fabric) begin
          hresetn = 1'b0;
          fabric_reset_taken();
          bus_idle();
        end
        #(20.0);
        @(posedge hclk);
        anchor_ns = $realtime;
        anchor_cycle = hclk_cycles;
        if (fabric)
          release_fabric();

        // Release, and the write's address phase on its edge
        fork
          begin
            #(after_ps / 1000.0);
            rst_n = 1'b1;
            release_ns = $realtime;
          end
          begin
            repeat (edge_index - 1)
              @(posedge hclk);
            ahb_transfer(1'b1, SHIFT, 3'd2, value, data, response);
          end
        join
        write_edge = address_edge;
        ahb_transfer(1'b0, SHIFT, 3'd2, '0, readback, read_response);
        bus_release();

        // Expected answer
        after_ps = $rtoi((release_ns - anchor_ns) * 1000.0 + 0.5);
        if (after_ps <= 0 || after_ps >= period_ps)
          fail($sformatf("first served edge sweep: rst_n released %0d ps after edge 0, outside its cycle", after_ps));
        near_after = after_ps <= SYNC_WINDOW_PS;
        near_before = period_ps - after_ps <= SYNC_WINDOW_PS;
        decided = fabric && edge_index < FABRIC_FIRST + 2 ? FABRIC_FIRST + 2 : edge_index;
        expected = served_answer(decided, near_after, near_before);
        what = $sformatf("%s released %0d ps after an hclk edge, SHIFT write on edge %0d",
                         reset_name(1'b1, fabric != 0), after_ps, edge_index);
        note($sformatf("%s: %s, expected %s", what, response_name(response), response_name(expected)));
        if (expected == EITHER)
          uncertain_count++;
        else
          strict_count++;

        // Checks
        if (write_edge != anchor_cycle + edge_index)
          fail($sformatf("%s: address phase taken on edge %0d", what, write_edge - anchor_cycle));
        if (response != OKAY && response != ERROR)
          fail($sformatf("%s: response %s", what, response_name(response)));
        else if (expected != EITHER && response != expected)
          fail($sformatf("%s: response %s, expected %s as decided on edge %0d", what, response_name(response),
                         response_name(expected), decided));
        if (read_response != OKAY)
          fail($sformatf("%s: SHIFT read after it answered %s", what, response_name(read_response)));
        else if (readback !== (response == OKAY ? value & SHIFT_MASK : 32'h0))
          fail($sformatf("%s: SHIFT reads %h after a write of %h answered %s", what, readback, value,
                         response_name(response)));

        // Tile with the SHIFT that stands. The core reset set the scales to 0.
        if (decided == SERVED_EDGE) begin
          settle_after_core_reset();
          reg_write(IRQ_STATUS, 32'h7);
          for (int column = 0; column < 8; column++)
            reg_write(SCALE0 + 12'(4 * column), 32'h1);
          known_weights = SIGNED_WEIGHTS;
          known_relu = readback[8];
          known_shift = int'(readback[5:0]);
          count_before = completions_expected;
          first_index = results_accepted;
          known_tile(1'b1, RELU_VOXELS, RELU_VOXELS);
          await_results(first_index + RELU_VOXELS, 5000, what);
          completions_expected = add_counts(count_before, ONE_DONE);
          await_completions(completions_expected, count_before, 1'b1, what);
          known_weights = COLUMN_WEIGHTS;
          known_relu = 1'b0;
          known_shift = 0;
        end
      end
    settle_after_core_reset();

    note($sformatf("first served edge sweep: %0d strict and %0d uncertain cases checked", strict_count,
                   uncertain_count));
    if (strict_count == 0)
      fail("first served edge sweep: no case was checked strictly");
  endtask

  // MAIN
  typedef enum int {CASE, RESET, REGISTERS, PIPELINE, INTERRUPTS, CLEAR_SWEEP, COUNT_CHECK, LEARN,
                    TRAFFIC_SWEEP, ACCESS_SWEEP, COMPLETION_SWEEP, COUNTED_RESET, CLOSE_SWEEP, COMPUTE_END_SWEEP,
                    RESET_STREAM, RESET_TWICE, GROUP_EDGE, WORKLOAD, RELU_REGISTERS, RELU_SWEEP,
                    SERVED_EDGE_SWEEP} step_kind;

  step_kind plan [$];
  string    case_list [$];
  string    tests [$];

  // A run may chain tests, named with commas between them
  function automatic void split_tests();
    int start;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial begin : main
    logic [31:0] data;
    step_kind steps [$];
    string    cases [$];
    seed = plus_seed();
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "chan8_16";
    void'($value$plusargs("max_errors=%d", max_errors));
    note($sformatf("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, seed, clk_period_ns, hclk_period_ns));
    split_tests();

    // The workload's power windows need a chain held between beats
    foreach (tests[index])
      if (tests[index] == "workload")
        chain_hold = 1'b1;

    // Power-on resets 10 ps after time 0, both together at the minimum
    // length. Asserted at time 0 from a random start that already holds the
    // pins low, they were no edge, and the synchronizers kept their random
    // state until the first clock edge. The reset_traffic run instead resets
    // the core alone and then the fabric alone, each from a random start.
    #(0.010);
    if (tests[0] == "reset_traffic") begin
      hresetn = 1'b1;
      pulse_reset(1'b1, 1'b0);
      chain_idle(20);
      #($urandom_range(2000, 100) / 1000.0);
      bus_acquire();
      pulse_reset(1'b0, 1'b1);
      post_reset_access(1'b0, 1'b1);
      bus_release();
      reg_write(IRQ_ENABLE, 32'h0);
    end else begin
      bus_acquire();
      pulse_reset(1'b1, 1'b1);
      bus_release();
    end
    settle_after_core_reset();

    // Each run is a list of steps, played by one loop, so that every test
    // task has a single call site. Each test after the first in a run starts
    // from both resets.
    foreach (tests[index]) begin
      case (tests[index])
        "chan8_16":          steps = '{CASE, RESET, CASE};
        "chan24_32":         steps = '{CASE, RESET, CASE};
        "largest":           steps = '{CASE, RESET, CASE};
        "errors":            steps = '{CASE, COMPUTE_END_SWEEP};
        "config_scatter":    steps = '{CASE, RESET, CASE};
        "registers":         steps = '{REGISTERS, PIPELINE, RESET, INTERRUPTS, CLEAR_SWEEP};
        "reset_traffic":     steps = '{COUNT_CHECK, LEARN, TRAFFIC_SWEEP};
        "reset_access":      steps = '{LEARN, ACCESS_SWEEP, SERVED_EDGE_SWEEP};
        "reset_completion":  steps = '{LEARN, COUNTED_RESET, COMPLETION_SWEEP};
        "close_completions": steps = '{CLOSE_SWEEP};
        "reset_stream":      steps = '{RESET_STREAM};
        "reset_twice":       steps = '{RESET_TWICE};
        "group_edge":        steps = '{GROUP_EDGE};
        "workload":          steps = '{WORKLOAD};
        "relu_cases":        steps = '{CASE, RESET, CASE};
        "relu_registers":    steps = '{RELU_REGISTERS};
        "relu_reset":        steps = '{RELU_SWEEP};
        default: begin
          fail($sformatf("unknown test %s", tests[index]));
          steps.delete();
        end
      endcase
      case (tests[index])
        "chan8_16":       cases = '{"chan8", "chan16"};
        "chan24_32":      cases = '{"chan24", "chan32"};
        "largest":        cases = '{"largest", "groups"};
        "errors":         cases = '{"errors"};
        "config_scatter": cases = '{"config", "scatter"};
        "relu_cases":     cases = '{"relu8", "relu32"};
        default:          cases.delete();
      endcase
      if (index > 0)
        plan.push_back(RESET);
      foreach (steps[step])
        plan.push_back(steps[step]);
      foreach (cases[name])
        case_list.push_back(cases[name]);
    end

    foreach (plan[step])
      case (plan[step])
        CASE:              run_case(case_list.pop_front());
        RESET:             full_reset();
        REGISTERS:         register_access();
        PIPELINE:          pipelined_access();
        INTERRUPTS:        interrupt_access();
        CLEAR_SWEEP:       clear_collision_sweep();
        COUNT_CHECK:       reg_check(COMPLETIONS, 32'h0, "after the separate power-on resets");
        LEARN:             learn_base();
        TRAFFIC_SWEEP:     traffic_sweep();
        ACCESS_SWEEP:      access_sweep();
        COMPLETION_SWEEP:  completion_sweep();
        COUNTED_RESET:     reset_after_count(8);
        CLOSE_SWEEP:       close_completion_sweep();
        COMPUTE_END_SWEEP: compute_end_sweep();
        RESET_STREAM:      reset_stream();
        RESET_TWICE:       reset_twice();
        GROUP_EDGE:        group_edge_sweep();
        WORKLOAD:          workload();
        RELU_REGISTERS:    relu_register_access();
        RELU_SWEEP:        relu_sweep();
        SERVED_EDGE_SWEEP: served_edge_sweep();
      endcase

    chain_idle(500);
    activity.close_run();
    if (expected_head != expected_tail)
      fail($sformatf("%0d expected result beats never arrived", expected_tail - expected_head));
    $display("FIGURE cycles %0d", clk_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // CHAIN PINS IN THE IDLE WINDOW
  // Placed after every other process, because a process declared earlier
  // would move the random seeds of those below it in the simulator.
  always @(posedge clk) begin
    if (idle_seen && idle_end_ns < idle_start_ns && $realtime >= idle_start_ns && cin_valid !== 1'b1
        && {cin_tag, cin_data} !== chain_last)
      idle_chain_moves <= idle_chain_moves + 1;
    chain_last <= {cin_tag, cin_data};
  end

endmodule
