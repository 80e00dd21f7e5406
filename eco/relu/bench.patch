--- a/tb/scu_tb.sv
+++ b/tb/scu_tb.sv
@@ -19,7 +19,8 @@
   // Columns of this build, as the specification gives them
   localparam int COLUMNS = 6;
 
-  localparam logic [31:0] INFO_VALUE = 32'h0000_0100 | 32'(COLUMNS);
+  localparam logic [31:0] INFO_VALUE = 32'h0000_0200 | 32'(COLUMNS);
+  localparam logic [31:0] SHIFT_MASK = 32'h0000_013F;   // RELU in bit 8, shift in bits 5:0
 
   // CASE FILES
   localparam int STIM_DEPTH   = 65536;
@@ -690,6 +691,7 @@
   // CHAIN DRIVER
   longint last_header_cycle = -1000;
   longint last_end_cycle = -1000;
+  longint last_beat_cycle = -1000;
 
   // Drives one chain cycle. Idle cycles carry random tag and data, which the
   // macro must ignore.
@@ -702,6 +704,8 @@
       last_header_cycle = clk_cycles;
     if (valid && tag[7:5] == 3'd5)
       last_end_cycle = clk_cycles;
+    if (valid)
+      last_beat_cycle = clk_cycles;
   endtask
 
   task automatic chain_idle(input int cycles);
@@ -979,8 +983,11 @@
 
   task automatic read_case(input string name);
     string stem;
+    string folder;
     int total;
-    stem = {"tests/cases/", name};
+    folder = "tests/cases/";
+    void'($value$plusargs("cases=%s", folder));
+    stem = {folder, name};
     for (int i = 0; i < STIM_DEPTH; i++)
       stim[i] = STIM_EMPTY;
     for (int i = 0; i < RESULT_DEPTH; i++)
@@ -1181,7 +1188,7 @@
     logic [31:0] mask [0:11];
     addr[0] = GROUP;      mask[0] = 32'h1F;
     addr[1] = PAD_LIMIT;  mask[1] = 32'h7FF;
-    addr[2] = SHIFT;      mask[2] = 32'h3F;
+    addr[2] = SHIFT;      mask[2] = SHIFT_MASK;
     addr[3] = IRQ_ENABLE; mask[3] = 32'h7;
     for (int column = 0; column < 8; column++) begin
       addr[4 + column] = SCALE0 + 12'(4 * column);
@@ -1778,16 +1785,29 @@
   // COMPLETIONS CLOSE TOGETHER
   // Tiles whose results need no model. With SCALE 1 and SHIFT 0, byte 0 of
   // input voxel i holding i + 1, and only channel 0 of offset 0 weighted
-  // (c + 1 in column c), output voxel o of an n-voxel tile is (n - o)(c + 1).
+  // (w in column c), output voxel o of an n-voxel tile is (n - o)w,
+  // saturated, and 0 where it is negative and the drain has RELU.
   localparam logic [63:0] COLUMN_WEIGHTS = 64'h0807_0605_0403_0201;
   localparam int          HELD_VOXELS    = 6;
   localparam int          LONG_VOXELS    = 12;
 
+  logic [63:0] known_weights = COLUMN_WEIGHTS;   // channel 0 of offset 0 in the next layer-first tile
+  bit          known_relu = 1'b0;                // RELU of the drains expected next
+
   function automatic logic [63:0] known_result(input int voxels, input int voxel);
     logic [63:0] word;
+    int value;
     word = '0;
-    for (int column = 0; column < COLUMNS; column++)
-      word[8 * column +: 8] = 8'((voxels - voxel) * (column + 1));
+    for (int column = 0; column < COLUMNS; column++) begin
+      value = (voxels - voxel) * int'($signed(known_weights[8 * column +: 8]));
+      if (value > 127)
+        value = 127;
+      if (value < -128)
+        value = -128;
+      if (known_relu && value < 0)
+        value = 0;
+      word[8 * column +: 8] = 8'(value);
+    end
     return word;
   endfunction
 
@@ -1815,7 +1835,7 @@
     if (first)
       for (int index = 0; index < 27 * 8; index++)
         chain_cycle(1'b1, {3'd2, group_shadow},
-                    index == 0 ? COLUMN_WEIGHTS : (index < 8 ? 64'h0 : {$urandom(), $urandom()}));
+                    index == 0 ? known_weights : (index < 8 ? 64'h0 : {$urandom(), $urandom()}));
     for (int voxel = 0; voxel < voxels; voxel++)
       chain_cycle(1'b1, {3'd3, 5'd0}, {$urandom(), $urandom()} & ~64'hFF | 64'(voxel + 1));
     for (int lane = 0; lane < voxels; lane += 3) begin
@@ -2374,6 +2394,152 @@
     await_completions(completions_expected, count_before, 1'b1, "tiles after the stream");
   endtask
 
+  // RELU
+  // Channel 0 weights -1, 0, 100, -100, 3 and -20 in columns 0 to 5 give
+  // negative results, exact zeros and results saturated at both ends.
+  localparam logic [63:0] SIGNED_WEIGHTS = 64'h807F_EC03_9C64_00FF;
+  localparam int          RELU_VOXELS    = 10;
+  localparam int          RELU_HELD      = 4;     // results taken before a reset in the drain
+
+  task automatic relu_register_access();
+    logic [31:0] written [0:7];
+    logic [31:0] value;
+    reg_check(INFO, INFO_VALUE, "INFO, revision 2 of the map");
+    reg_check(SHIFT, 32'h0, "SHIFT reset value, RELU 0");
+    written = '{32'h0000_0100, 32'h0000_00C0, 32'h0000_01C0, 32'hFFFF_FEFF, 32'hFFFF_FFFF, 32'h0000_02A5,
+                32'h0000_013F, 32'h0000_0000};
+    foreach (written[i]) begin
+      reg_write(SHIFT, written[i]);
+      reg_check(SHIFT, written[i] & SHIFT_MASK, $sformatf("SHIFT written %h", written[i]));
+    end
+    for (int i = 0; i < 8; i++) begin
+      value = $urandom();
+      reg_write(SHIFT, value);
+      reg_check(SHIFT, value & SHIFT_MASK, $sformatf("SHIFT written %h", value));
+    end
+
+    // No alias between RELU and its neighbours
+    reg_write(SHIFT, 32'h100);
+    reg_write(PAD_LIMIT, 32'h0FF);
+    reg_write(SCALE0, 32'h0100);
+    reg_write(GROUP, 32'h0);
+    reg_check(SHIFT, 32'h100, "SHIFT after writes of its neighbours");
+    reg_write(SHIFT, 32'h0);
+    reg_check(PAD_LIMIT, 32'h0FF, "PAD_LIMIT after a SHIFT write");
+    reg_check(SCALE0, 32'h0100, "SCALE0 after a SHIFT write");
+    reg_write(PAD_LIMIT, 32'h0);
+    reg_write(SCALE0, 32'h0);
+  endtask
+
+  // A layer-first known tile whose drain starts with the chain and the bus
+  // quiet, after SHIFT was written while the macro was idle
+  task automatic relu_layer(input bit relu, input string what);
+    logic [23:0] count_before;
+    longint quiet_from;
+    longint fabric_from;
+    int first_index;
+    count_before = completions_expected;
+    reg_write(IRQ_STATUS, 32'h7);
+    reg_write(SHIFT, relu ? 32'h100 : 32'h0);
+    chain_idle(300);
+    known_relu = relu;
+    first_index = results_accepted;
+    known_tile(1'b1, RELU_VOXELS, RELU_VOXELS);
+    quiet_from = last_end_cycle;
+    fabric_from = hclk_cycles;
+    await_results(first_index + RELU_VOXELS, 5000, what);
+    if (last_beat_cycle != quiet_from || address_edge >= fabric_from)
+      fail($sformatf("%s: a beat or an access between the end beat and the last result", what));
+    completions_expected = add_counts(completions_expected, ONE_DONE);
+    await_completions(completions_expected, count_before, 1'b1, what);
+  endtask
+
+  // A core reset while a drain with RELU is held, and an access to SHIFT in
+  // the first hclk cycle after the release. A read must find RELU 0. A write
+  // of RELU 1 answered with ERROR changes nothing, and one answered with
+  // OKAY takes effect. A layer-first tile then shows the RELU that stands.
+  task automatic relu_reset_in_drain(input bit write_first);
+    logic [31:0] data;
+    logic [31:0] expected_shift;
+    logic [23:0] count_before;
+    int response;
+    int first_response;
+    int tries;
+    int first_index;
+    longint start;
+    string what;
+    what = write_first ? "core reset in a RELU drain, then a write" : "core reset in a RELU drain, then a read";
+    count_before = completions_expected;
+    reg_write(IRQ_STATUS, 32'h7);
+    reg_write(SHIFT, 32'h100);
+    known_relu = 1'b1;
+    first_index = results_accepted;
+    ready_hold_at = first_index + RELU_HELD;
+    ready_release = 64'h7FFF_FFFF_FFFF_FFFF;
+    ready_policy = 3;
+    known_tile(1'b1, RELU_VOXELS, RELU_VOXELS);
+    start = clk_cycles;
+    while (!(results_accepted == ready_hold_at && res_valid === 1'b1) && clk_cycles - start < 5000)
+      @(posedge clk);
+    if (results_accepted != ready_hold_at || res_valid !== 1'b1)
+      fail($sformatf("%s: %0d results taken, the drain never held", what, results_accepted - first_index));
+
+    bus_acquire();
+    #($urandom_range(900, 50) / 1000.0 * clk_period_ns);
+    pulse_reset(1'b1, 1'b0);
+    ready_policy = 1;
+    ahb_transfer(write_first, SHIFT, 3'd2, 32'h100, data, first_response);
+    if (first_response != OKAY && first_response != ERROR)
+      fail($sformatf("%s: response %0d to the first access", what, first_response));
+    else if (!write_first && first_response == OKAY && data !== 32'h0)
+      fail($sformatf("%s: SHIFT reads %h in the first cycle after the reset", what, data));
+    tries = 0;
+    do begin
+      ahb_transfer(1'b0, SHIFT, 3'd2, '0, data, response);
+      tries++;
+    end while (response == ERROR && tries < 100);
+    bus_release();
+    expected_shift = write_first && first_response == OKAY ? 32'h100 : 32'h0;
+    if (response != OKAY)
+      fail($sformatf("%s: SHIFT still refused 100 reads after the reset", what));
+    else if (data !== expected_shift)
+      fail($sformatf("%s: SHIFT reads %h, expected %h after a first access answered %0d", what, data,
+                     expected_shift, first_response));
+    note($sformatf("%s: first access answered %0d, SHIFT then %h", what, first_response, data));
+    settle_after_core_reset();
+    reg_check(COMPLETIONS, {8'h0, count_before}, what);
+
+    // Scales were reset too, SHIFT is left as it stands
+    for (int column = 0; column < 8; column++)
+      reg_write(SCALE0 + 12'(4 * column), 32'h1);
+    known_relu = expected_shift[8];
+    first_index = results_accepted;
+    known_tile(1'b1, RELU_VOXELS, RELU_VOXELS);
+    await_results(first_index + RELU_VOXELS, 5000, what);
+    completions_expected = add_counts(count_before, ONE_DONE);
+    await_completions(completions_expected, count_before, 1'b1, what);
+  endtask
+
+  task automatic relu_sweep();
+    logic [23:0] count_before;
+    reg_write(IRQ_ENABLE, 32'h7);
+    for (int column = 0; column < 8; column++)
+      reg_write(SCALE0 + 12'(4 * column), 32'h1);
+    known_weights = SIGNED_WEIGHTS;
+
+    // RELU 0, then each way with a quiet drain start
+    relu_layer(1'b0, "RELU 0 layer");
+    relu_layer(1'b1, "RELU set while idle");
+    relu_layer(1'b0, "RELU cleared while idle");
+    relu_layer(1'b1, "RELU set again while idle");
+
+    relu_reset_in_drain(1'b0);
+    relu_reset_in_drain(1'b1);
+    known_weights = COLUMN_WEIGHTS;
+    known_relu = 1'b0;
+    reg_write(SHIFT, 32'h0);
+  endtask
+
   // WORKLOAD
   task automatic workload();
     logic [31:0] slots [0:TILE_DEPTH-1];
@@ -2456,24 +2622,39 @@
   // MAIN
   typedef enum int {CASE, RESET, REGISTERS, PIPELINE, INTERRUPTS, CLEAR_SWEEP, COUNT_CHECK, LEARN,
                     TRAFFIC_SWEEP, ACCESS_SWEEP, COMPLETION_SWEEP, COUNTED_RESET, CLOSE_SWEEP, COMPUTE_END_SWEEP,
-                    RESET_STREAM, WORKLOAD} step_kind;
+                    RESET_STREAM, WORKLOAD, RELU_REGISTERS, RELU_SWEEP} step_kind;
 
   step_kind plan [$];
   string    case_list [$];
+  string    tests [$];
+
+  // A run may chain tests, named with commas between them
+  function automatic void split_tests();
+    int start;
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
 
   initial begin : main
     logic [31:0] data;
+    step_kind steps [$];
+    string    cases [$];
     seed = plus_seed();
     void'($urandom(seed));
     if (!$value$plusargs("test=%s", test_name))
       test_name = "chan8_16";
     void'($value$plusargs("max_errors=%d", max_errors));
     note($sformatf("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, seed, clk_period_ns, hclk_period_ns));
+    split_tests();
 
     // Power-on resets from time 0, both together at the minimum length. The
     // reset_traffic run instead resets the core alone and then the fabric
     // alone, each from a random start.
-    if (test_name == "reset_traffic") begin
+    if (tests[0] == "reset_traffic") begin
       hresetn = 1'b1;
       pulse_reset(1'b1, 1'b0);
       chain_idle(20);
@@ -2491,30 +2672,46 @@
     settle_after_core_reset();
 
     // Each run is a list of steps, played by one loop, so that every test
-    // task has a single call site
-    case (test_name)
-      "chan8_16":          plan = '{CASE, RESET, CASE};
-      "chan24_32":         plan = '{CASE, RESET, CASE};
-      "largest":           plan = '{CASE, RESET, CASE};
-      "errors":            plan = '{CASE, COMPUTE_END_SWEEP};
-      "config_scatter":    plan = '{CASE, RESET, CASE};
-      "registers":         plan = '{REGISTERS, PIPELINE, RESET, INTERRUPTS, CLEAR_SWEEP};
-      "reset_traffic":     plan = '{COUNT_CHECK, LEARN, TRAFFIC_SWEEP};
-      "reset_access":      plan = '{LEARN, ACCESS_SWEEP};
-      "reset_completion":  plan = '{LEARN, COUNTED_RESET, COMPLETION_SWEEP};
-      "close_completions": plan = '{CLOSE_SWEEP};
-      "reset_stream":      plan = '{RESET_STREAM};
-      "workload":          plan = '{WORKLOAD};
-      default:             fail($sformatf("unknown test %s", test_name));
-    endcase
-    case (test_name)
-      "chan8_16":       case_list = '{"chan8", "chan16"};
-      "chan24_32":      case_list = '{"chan24", "chan32"};
-      "largest":        case_list = '{"largest", "groups"};
-      "errors":         case_list = '{"errors"};
-      "config_scatter": case_list = '{"config", "scatter"};
-      default: ;
-    endcase
+    // task has a single call site. Each test after the first in a run starts
+    // from both resets.
+    foreach (tests[index]) begin
+      case (tests[index])
+        "chan8_16":          steps = '{CASE, RESET, CASE};
+        "chan24_32":         steps = '{CASE, RESET, CASE};
+        "largest":           steps = '{CASE, RESET, CASE};
+        "errors":            steps = '{CASE, COMPUTE_END_SWEEP};
+        "config_scatter":    steps = '{CASE, RESET, CASE};
+        "registers":         steps = '{REGISTERS, PIPELINE, RESET, INTERRUPTS, CLEAR_SWEEP};
+        "reset_traffic":     steps = '{COUNT_CHECK, LEARN, TRAFFIC_SWEEP};
+        "reset_access":      steps = '{LEARN, ACCESS_SWEEP};
+        "reset_completion":  steps = '{LEARN, COUNTED_RESET, COMPLETION_SWEEP};
+        "close_completions": steps = '{CLOSE_SWEEP};
+        "reset_stream":      steps = '{RESET_STREAM};
+        "workload":          steps = '{WORKLOAD};
+        "relu_cases":        steps = '{CASE, RESET, CASE};
+        "relu_registers":    steps = '{RELU_REGISTERS};
+        "relu_reset":        steps = '{RELU_SWEEP};
+        default: begin
+          fail($sformatf("unknown test %s", tests[index]));
+          steps.delete();
+        end
+      endcase
+      case (tests[index])
+        "chan8_16":       cases = '{"chan8", "chan16"};
+        "chan24_32":      cases = '{"chan24", "chan32"};
+        "largest":        cases = '{"largest", "groups"};
+        "errors":         cases = '{"errors"};
+        "config_scatter": cases = '{"config", "scatter"};
+        "relu_cases":     cases = '{"relu8", "relu32"};
+        default:          cases.delete();
+      endcase
+      if (index > 0)
+        plan.push_back(RESET);
+      foreach (steps[step])
+        plan.push_back(steps[step]);
+      foreach (cases[name])
+        case_list.push_back(cases[name]);
+    end
 
     foreach (plan[step])
       case (plan[step])
@@ -2534,6 +2731,8 @@
         COMPUTE_END_SWEEP: compute_end_sweep();
         RESET_STREAM:      reset_stream();
         WORKLOAD:          workload();
+        RELU_REGISTERS:    relu_register_access();
+        RELU_SWEEP:        relu_sweep();
       endcase
 
     chain_idle(500);
--- a/design.json
+++ b/design.json
@@ -58,8 +58,8 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=chan8_16",
-      "+test=chan24_32",
+      "+test=chan8_16,chan24_32",
+      "+test=relu_cases,relu_registers,relu_reset",
       "+test=largest",
       "+test=errors",
       "+test=config_scatter",
