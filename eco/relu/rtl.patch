--- a/rtl/scu.sv
+++ b/rtl/scu.sv
@@ -209,6 +209,7 @@
   logic               drain_start;
   logic [9:0]         out_voxels;
   logic [5:0]         shift;
+  logic               relu;
   logic [COLS*16-1:0] scale;
   logic               drain_done;
   logic               access_request;
@@ -253,6 +254,7 @@
     .drain_start           (drain_start),
     .out_voxels            (out_voxels),
     .shift                 (shift),
+    .relu                  (relu),
     .scale                 (scale),
     .drain_done            (drain_done),
     .memory_select         (memory_select),
@@ -338,6 +340,7 @@
     .drain_start    (drain_start),
     .out_voxels     (out_voxels),
     .shift          (shift),
+    .relu           (relu),
     .scale          (scale),
     .drain_done     (drain_done),
     .res_data       (res_data),
--- a/rtl/scu_ahb.sv
+++ b/rtl/scu_ahb.sv
@@ -40,7 +40,7 @@
   localparam logic [9:0] WORD_COMPLETIONS = 10'd18;
   localparam logic [9:0] WORD_MISSING     = 10'd7;
   localparam logic [9:0] WORD_CORE_LAST   = 10'd15;
-  localparam logic [7:0] MAP_REVISION     = 8'd1;
+  localparam logic [7:0] MAP_REVISION     = 8'd2;
 
   typedef enum logic [1:0] {
     TARGET_ERROR,
--- a/rtl/scu_ctrl.sv
+++ b/rtl/scu_ctrl.sv
@@ -35,6 +35,7 @@
   output logic                drain_start,
   output logic [9:0]          out_voxels,
   output logic [5:0]          shift,
+  output logic                relu,                  // layer copy of SHIFT[8]
   output logic [COLS*16-1:0]  scale,
   input  logic                drain_done,
   output logic                memory_select,         // 1: the engine owns the input memories
@@ -173,6 +174,7 @@
   // REGISTER BLOCK
   logic [10:0] pending_pad_limit;
   logic [5:0]  pending_shift;
+  logic        pending_relu;
   logic [15:0] pending_scale [COLS];
   logic [15:0] layer_scale [COLS];
   logic [23:0] compute_cycles;
@@ -198,7 +200,7 @@
     case (access_address)
       ADDRESS_GROUP:          read_value[4:0]   = group;
       ADDRESS_PAD_LIMIT:      read_value[10:0]  = pending_pad_limit;
-      ADDRESS_SHIFT:          read_value[5:0]   = pending_shift;
+      ADDRESS_SHIFT:          read_value[8:0]   = {pending_relu, 2'd0, pending_shift};
       ADDRESS_STATUS:         read_value[5:0]   = status;
       ADDRESS_COMPUTE_CYCLES: read_value[23:0]  = compute_cycles;
       ADDRESS_SLOTS:          read_value[15:0]  = slots;
@@ -214,8 +216,10 @@
       group             <= 5'd0;
       pending_pad_limit <= 11'd0;
       pending_shift     <= 6'd0;
+      pending_relu      <= 1'b0;
       pad_limit         <= 11'd0;
       shift             <= 6'd0;
+      relu              <= 1'b0;
       for (int column = 0; column < COLS; column++) begin
         pending_scale[column] <= 16'd0;
         layer_scale[column]   <= 16'd0;
@@ -226,6 +230,7 @@
       if (layer_capture) begin
         pad_limit <= pending_pad_limit;
         shift     <= pending_shift;
+        relu      <= pending_relu;
         for (int column = 0; column < COLS; column++)
           layer_scale[column] <= pending_scale[column];
       end
@@ -234,7 +239,10 @@
         case (access_address)
           ADDRESS_GROUP:     group             <= access_wdata[4:0];
           ADDRESS_PAD_LIMIT: pending_pad_limit <= access_wdata[10:0];
-          ADDRESS_SHIFT:     pending_shift     <= access_wdata[5:0];
+          ADDRESS_SHIFT: begin
+            pending_shift <= access_wdata[5:0];
+            pending_relu  <= access_wdata[8];
+          end
           default:
             for (int column = 0; column < COLS; column++)
               if (access_address == 4'(8 + column))
--- a/rtl/scu_engine.sv
+++ b/rtl/scu_engine.sv
@@ -37,6 +37,7 @@
   input  logic                 drain_start,      // pulse
   input  logic [9:0]           out_voxels,       // 1 to 512
   input  logic [5:0]           shift,            // layer copy, taken at drain_start
+  input  logic                 relu,             // layer copy, taken at drain_start
   input  logic [COLS*16-1:0]   scale,            // layer copy, taken at drain_start
   output logic                 drain_done,       // pulse, last result beat accepted
 
@@ -335,6 +336,7 @@
     .drain_start (drain_start),
     .out_voxels  (out_voxels),
     .shift       (shift),
+    .relu        (relu),
     .scale       (scale),
     .drain_done  (drain_done),
     .res_data    (res_data),
--- a/rtl/scu_requant.sv
+++ b/rtl/scu_requant.sv
@@ -13,6 +13,7 @@
   input  logic                       drain_start,
   input  logic [9:0]                 out_voxels,
   input  logic [5:0]                 shift,
+  input  logic                       relu,
   input  logic [COLS*16-1:0]         scale,
   output logic                       drain_done,
 
@@ -34,6 +35,7 @@
   logic                      drain_run;
   logic [9:0]                voxels;
   logic [5:0]                shift_active;
+  logic                      relu_active;
   logic [COLS*16-1:0]        scale_active;
   logic [47:0]               bias_positive;
   logic [47:0]               bias_negative;
@@ -51,6 +53,7 @@
   logic [1:0]                lane_last;
   logic [1:0][2:0]           lane_column;
   logic [1:0][7:0]           lane_value;
+  logic [1:0][7:0]           lane_result;
   logic [1:0][COLS*8-1:0]    assembly;
   logic [1:0][COLS*8-1:0]    assembly_next;
   logic [1:0][1:0]           fifo_count;
@@ -95,6 +98,12 @@
 
   always_ff @(posedge clk)
     if (rst)
+      relu_active <= 1'b0;
+    else if (drain_start)
+      relu_active <= relu;
+
+  always_ff @(posedge clk)
+    if (rst)
       drain_run <= 1'b0;
     else if (drain_start)
       drain_run <= 1'b1;
@@ -193,6 +202,9 @@
       .out_value     (lane_value[bank])
     );
 
+    // RELU CLAMP
+    assign lane_result[bank] = (relu_active & lane_value[bank][7]) ? 8'd0 : lane_value[bank];
+
     // ROW ASSEMBLY
     // Fixed byte selects in a loop, because a part-select with a variable
     // base is written out by the mutation flow in a form that its simulator
@@ -201,7 +213,7 @@
       assembly_next[bank] = assembly[bank];
       for (int column = 0; column < COLS; column++)
         if (lane_column[bank] == 3'(column))
-          assembly_next[bank][8*column +: 8] = lane_value[bank];
+          assembly_next[bank][8*column +: 8] = lane_result[bank];
     end
 
     always_ff @(posedge clk)
