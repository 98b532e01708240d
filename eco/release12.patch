--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -31,7 +31,8 @@
   input  logic        completion_valid,
   input  logic        completion_refused,
   input  logic        completion_tree_valid,
-  input  logic [8:0]  completion_rebuilt_count
+  input  logic [8:0]  completion_rebuilt_count,
+  input  logic        completion_large_rebuild
 );
 
   localparam logic [5:0] ADDRESS_COMMAND = 6'h00;
@@ -40,7 +41,7 @@
   localparam logic [5:0] ADDRESS_STATUS = 6'h03;
   localparam logic [5:0] ADDRESS_ID = 6'h04;
   localparam logic [15:0] PART_NUMBER = 16'hDB7E;
-  localparam logic [7:0] REVISION = 8'h11;
+  localparam logic [7:0] REVISION = 8'h12;
 
   localparam logic [7:0] RATIO_RESET = 8'd24;
   localparam logic [9:0] COUNT_RESET = 10'd512;
@@ -78,6 +79,7 @@
   logic        engine_in_reset;
   logic        engine_was_in_reset;
   logic [8:0]  rebuilt_count;
+  logic        large_rebuild;
   logic [7:0]  revision;
   logic [31:0] read_value;
 
@@ -191,11 +193,13 @@
       pending <= 1'b0;
       tree_valid <= 1'b0;
       rebuilt_count <= 9'd0;
+      large_rebuild <= 1'b0;
     end else begin
       pending <= command_request || (pending && !completion_taken);
       if (completion_taken) begin
         tree_valid <= completion_tree_valid;
         rebuilt_count <= completion_rebuilt_count;
+        large_rebuild <= completion_large_rebuild;
       end
     end
   end
@@ -253,7 +257,7 @@
       ADDRESS_COMMAND: read_value = {30'd0, command};
       ADDRESS_RATIO: read_value = {24'd0, ratio};
       ADDRESS_COUNT: read_value = {22'd0, count};
-      ADDRESS_STATUS: read_value = {7'd0, rebuilt_count, 11'd0, engine_reset, tree_valid, done, refused, busy};
+      ADDRESS_STATUS: read_value = {7'd0, rebuilt_count, 10'd0, large_rebuild, engine_reset, tree_valid, done, refused, busy};
       ADDRESS_ID: read_value = {PART_NUMBER, revision, 8'(EVALUATOR_COUNT)};
       default: read_value = 32'd0;
     endcase
--- a/rtl/completion_crossing.sv
+++ b/rtl/completion_crossing.sv
@@ -7,13 +7,15 @@
   input  logic       complete_refused,
   input  logic       complete_tree_valid,
   input  logic [8:0] complete_rebuilt_count,
+  input  logic       complete_large_rebuild,
   input  logic       hclk,
   input  logic       hrst_n,
   input  logic       engine_reset_n,
   output logic       completion_valid,
   output logic       refused,
   output logic       tree_valid,
-  output logic [8:0] rebuilt_count
+  output logic [8:0] rebuilt_count,
+  output logic       large_rebuild
 );
 
   logic complete_toggle;
@@ -27,11 +29,13 @@
       refused <= 1'b0;
       tree_valid <= 1'b0;
       rebuilt_count <= 9'd0;
+      large_rebuild <= 1'b0;
     end else if (complete) begin
       complete_toggle <= !complete_toggle;
       refused <= complete_refused;
       tree_valid <= complete_tree_valid;
       rebuilt_count <= complete_rebuilt_count;
+      large_rebuild <= complete_large_rebuild;
     end
   end
 
--- a/rtl/daleth_bvh.sv
+++ b/rtl/daleth_bvh.sv
@@ -70,15 +70,18 @@
   logic [9:0] count;
   logic       engine_idle;
   logic       engine_idle_next;
+  logic       engine_idle_synchronized;
   logic       engine_idle_hclk;
   logic       complete;
   logic       complete_refused;
   logic       complete_tree_valid;
   logic [8:0] complete_rebuilt_count;
+  logic       complete_large_rebuild;
   logic       completion_valid;
   logic       completion_refused;
   logic       completion_tree_valid;
   logic [8:0] completion_rebuilt_count;
+  logic       completion_large_rebuild;
 
   // Sequencing
   logic       refit_start;
@@ -89,6 +92,7 @@
   logic       clear_degraded;
   logic       record_from_rebuild;
   logic [8:0] rebuilt_count;
+  logic       large_subtree;
   logic       degraded_valid;
   logic [8:0] degraded_slot;
 
@@ -225,7 +229,8 @@
     .completion_valid        (completion_valid),
     .completion_refused      (completion_refused),
     .completion_tree_valid   (completion_tree_valid),
-    .completion_rebuilt_count(completion_rebuilt_count)
+    .completion_rebuilt_count(completion_rebuilt_count),
+    .completion_large_rebuild(completion_large_rebuild)
   );
 
   // Crossings
@@ -252,21 +257,31 @@
     .complete_refused      (complete_refused),
     .complete_tree_valid   (complete_tree_valid),
     .complete_rebuilt_count(complete_rebuilt_count),
+    .complete_large_rebuild(complete_large_rebuild),
     .hclk                  (hclk),
     .hrst_n                (hclk_reset_n),
     .engine_reset_n        (hclk_engine_reset_n),
     .completion_valid      (completion_valid),
     .refused               (completion_refused),
     .tree_valid            (completion_tree_valid),
-    .rebuilt_count         (completion_rebuilt_count)
+    .rebuilt_count         (completion_rebuilt_count),
+    .large_rebuild         (completion_large_rebuild)
   );
 
   sync_bit u_idle_sync (
     .clk     (hclk),
     .data_in (engine_idle),
-    .data_out(engine_idle_hclk)
+    .data_out(engine_idle_synchronized)
   );
 
+  // Delay the idle level one more hclk edge. It then reaches the registers
+  // after the completion that the engine sent with it, also when the
+  // toggle's first synchronizer flop resolves late, so a command written
+  // after hresetn alone can never take an older operation's completion.
+  always_ff @(posedge hclk) begin
+    engine_idle_hclk <= engine_idle_synchronized;
+  end
+
   // Sequencer
   engine_control u_engine_control (
     .clk                   (clk),
@@ -283,6 +298,7 @@
     .refit_done            (refit_done),
     .rebuild_done          (rebuild_done),
     .rebuilt_count         (rebuilt_count),
+    .large_subtree         (large_subtree),
     .degraded_valid        (degraded_valid),
     .stream_empty          (stream_empty),
     .record_valid          (stream_record_valid),
@@ -292,7 +308,8 @@
     .complete              (complete),
     .complete_refused      (complete_refused),
     .complete_tree_valid   (complete_tree_valid),
-    .complete_rebuilt_count(complete_rebuilt_count)
+    .complete_rebuilt_count(complete_rebuilt_count),
+    .complete_large_rebuild(complete_large_rebuild)
   );
 
   // Update port
@@ -456,6 +473,7 @@
     .count         (count),
     .done          (rebuild_done),
     .rebuilt_count (rebuilt_count),
+    .large_subtree (large_subtree),
     .clear_degraded(clear_degraded),
     .degraded_valid(degraded_valid),
     .degraded_slot (degraded_slot),
--- a/rtl/engine_control.sv
+++ b/rtl/engine_control.sv
@@ -17,6 +17,7 @@
   input  logic       refit_done,
   input  logic       rebuild_done,
   input  logic [8:0] rebuilt_count,
+  input  logic       large_subtree,
   input  logic       degraded_valid,
   input  logic       stream_empty,
   input  logic       record_valid,
@@ -26,7 +27,8 @@
   output logic       complete,
   output logic       complete_refused,
   output logic       complete_tree_valid,
-  output logic [8:0] complete_rebuilt_count
+  output logic [8:0] complete_rebuilt_count,
+  output logic       complete_large_rebuild
 );
 
   typedef enum logic [2:0] {
@@ -57,6 +59,7 @@
   logic       build_start;
   logic       drained;
   logic       rebuild_clock_phase;
+  logic       large_rebuild;
 
   // Count the stream drained once no record is stored, shown or being sent
   assign drained = stream_empty && !record_valid;
@@ -123,7 +126,8 @@
       complete <= 1'b0;
     end else begin
       state <= state_next;
-      engine_idle <= state_next == STATE_IDLE;
+      // Raise idle with the completion's toggle, not one edge ahead of it
+      engine_idle <= (state == STATE_IDLE) && (state_next == STATE_IDLE);
       refit_start <= refit_starting;
       clear_degraded <= refit_starting;
       build_start <= (state == STATE_ACCEPT) && (state_next == STATE_REBUILD);
@@ -161,10 +165,21 @@
     end
   end
 
+  // Note a large subtree in the running operation. The flag clears in the
+  // first idle cycle, on the edge on which the completion takes it.
+  always_ff @(posedge clk) begin
+    if (!rst_n || state == STATE_IDLE) begin
+      large_rebuild <= 1'b0;
+    end else if (large_subtree) begin
+      large_rebuild <= 1'b1;
+    end
+  end
+
   // Report the operation with the completion
   assign complete_refused = refused;
   assign complete_tree_valid = tree_valid;
   assign complete_rebuilt_count = refused ? 9'd0 : rebuilt_count;
+  assign complete_large_rebuild = large_rebuild;
 
   // Count a short tail after each phase so that the unit's last pulses settle
   assign refit_leaving = (state == STATE_REFIT) && (state_next != STATE_REFIT);
--- a/rtl/rebuild_scheduler.sv
+++ b/rtl/rebuild_scheduler.sv
@@ -12,6 +12,7 @@
   input  logic [9:0]  count,
   output logic        done,
   output logic [8:0]  rebuilt_count,
+  output logic        large_subtree,
   input  logic        clear_degraded,
   input  logic        degraded_valid,
   input  logic [8:0]  degraded_slot,
@@ -271,6 +272,12 @@
 
   assign done = (state == COMPLETE);
 
+  // Flag a subtree of more than SAH_BASE_COUNT instances while it is built.
+  // From SAH to LEAF_RECORDS the depth limit is the subtree's own, and only
+  // there, since a REFIT's start loads the limit for N before any root is read.
+  assign large_subtree = (state inside {SAH, SPLIT, PASS, FINISH, POP, LEAF_RECORDS})
+                      && (depth_limit > 3'(SAH_DEPTH));
+
   always_ff @(posedge clk) begin
     if (state == IDLE && start) begin
       build_mode <= build;
