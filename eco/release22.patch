diff -ruN a/model/bvh_model/device.py b/model/bvh_model/device.py
--- a/model/bvh_model/device.py
+++ b/model/bvh_model/device.py
@@ -18,7 +18,7 @@
 STATUS_REBUILT_SHIFT = 16
 STATUS_MASK = 0x01FF003F
 
-ID_BASE = 0xDB7E1200
+ID_BASE = 0xDB7E2200
 
 
 class Device:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -324,7 +324,7 @@
     device.write(0x08, 6)
     device.write(0x00, 2)
     assert device.status()[0] & 0xF == STATUS_DONE | STATUS_REFUSED | STATUS_TREE_VALID
-    assert device.read(0x10) == 0xDB7E1203
+    assert device.read(0x10) == 0xDB7E2203
 
 
 def test_cases_are_deterministic_and_replay():
diff -ruN a/rtl/ahb_registers.sv b/rtl/ahb_registers.sv
--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -8,6 +8,7 @@
   input  logic        hclk,
   input  logic        bus_reset_n,
   input  logic        hrst_n,
+  input  logic        fields_rst_n,
   input  logic        engine_reset_n,
   input  logic        hsel,
   input  logic        hwrite,
@@ -41,7 +42,7 @@
   localparam logic [5:0] ADDRESS_STATUS = 6'h03;
   localparam logic [5:0] ADDRESS_ID = 6'h04;
   localparam logic [15:0] PART_NUMBER = 16'hDB7E;
-  localparam logic [7:0] REVISION = 8'h12;
+  localparam logic [7:0] REVISION = 8'h22;
 
   localparam logic [7:0] RATIO_RESET = 8'd24;
   localparam logic [9:0] COUNT_RESET = 10'd512;
@@ -157,8 +158,11 @@
                || (write_count && !count_in_range);
 
   // Hold the command fields while it runs
+  // Clear them on the delayed register reset alone. The clk side has then
+  // been held off by the bus reset for two hclk edges, so it never takes a
+  // field that the reset is changing.
   always_ff @(posedge hclk) begin
-    if (!hrst_n) begin
+    if (!fields_rst_n) begin
       command <= 2'd0;
       ratio <= RATIO_RESET;
       count <= COUNT_RESET;
diff -ruN a/rtl/command_crossing.sv b/rtl/command_crossing.sv
--- a/rtl/command_crossing.sv
+++ b/rtl/command_crossing.sv
@@ -19,6 +19,7 @@
   logic request_toggle;
   logic toggle_synchronized;
   logic toggle_seen;
+  logic toggle_edge;
   logic arrival;
 
   // Flip the toggle for each accepted command
@@ -42,9 +43,10 @@
     toggle_seen <= toggle_synchronized;
   end
 
-  assign arrival = (toggle_synchronized != toggle_seen) && rst_n && bus_reset_n;
+  assign toggle_edge = (toggle_synchronized != toggle_seen) && rst_n;
+  assign arrival = toggle_edge && bus_reset_n;
 
-  // Take the command and its held fields on an edge outside reset
+  // Take the command on an edge outside reset
   always_ff @(posedge clk) begin
     if (!rst_n || !bus_reset_n) begin
       command_valid <= 1'b0;
@@ -53,8 +55,11 @@
     end
   end
 
+  // Take the held fields on every toggle edge, the bus reset's too
+  // The bus reset asserts at any time against clk, so it gates command_valid
+  // alone. A field register then never takes a value that it decides.
   always_ff @(posedge clk) begin
-    if (arrival) begin
+    if (toggle_edge) begin
       command <= request_command;
       ratio <= request_ratio;
       count <= request_count;
diff -ruN a/rtl/daleth_bvh.sv b/rtl/daleth_bvh.sv
--- a/rtl/daleth_bvh.sv
+++ b/rtl/daleth_bvh.sv
@@ -210,6 +210,7 @@
     .hclk                    (hclk),
     .bus_reset_n             (hclk_bus_reset_n),
     .hrst_n                  (hclk_reset_n),
+    .fields_rst_n            (hclk_reset_delayed_n),
     .engine_reset_n          (hclk_engine_reset_n),
     .hsel                    (hsel),
     .hwrite                  (hwrite),
diff -ruN a/tb/daleth_bvh_tb.sv b/tb/daleth_bvh_tb.sv
--- a/tb/daleth_bvh_tb.sv
+++ b/tb/daleth_bvh_tb.sv
@@ -15,7 +15,7 @@
   localparam logic [31:0] BUILD = 32'd1;
   localparam logic [31:0] REFIT = 32'd2;
   localparam int EVALUATOR_COUNT = 3;
-  localparam logic [31:0] ID_VALUE = {16'hDB7E, 8'h12, 8'(EVALUATOR_COUNT)};
+  localparam logic [31:0] ID_VALUE = {16'hDB7E, 8'h22, 8'(EVALUATOR_COUNT)};
 
   // status bits
   localparam int BUSY = 0;
