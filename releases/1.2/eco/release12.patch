--- a/model/bvh_model/device.py
+++ b/model/bvh_model/device.py
@@ -14,10 +14,11 @@
 STATUS_DONE = 1 << 2
 STATUS_TREE_VALID = 1 << 3
 STATUS_ENGINE_RESET = 1 << 4
+STATUS_LARGE_REBUILD = 1 << 5
 STATUS_REBUILT_SHIFT = 16
-STATUS_MASK = 0x01FF001F
+STATUS_MASK = 0x01FF003F
 
-ID_BASE = 0xDB7E1100
+ID_BASE = 0xDB7E1200
 
 
 class Device:
@@ -44,6 +45,7 @@
         self.engine.reset()
         self.tree_valid = False
         self.rebuilt_count = 0
+        self.large_rebuild = False
         self.engine_reset = True
 
     # hresetn alone keeps the engine and its tree
@@ -55,6 +57,7 @@
         self.done = False
         self.tree_valid = False
         self.rebuilt_count = 0
+        self.large_rebuild = False
         self.engine_reset = False
 
     def update(self, index, box):
@@ -97,8 +100,10 @@
         if outcome.refused:
             self.refused = True
             self.rebuilt_count = 0
+            self.large_rebuild = False
         else:
             self.rebuilt_count = outcome.rebuilt_count
+            self.large_rebuild = outcome.large_rebuild
         self.tree_valid = self.engine.tree_valid
 
     def read(self, address):
@@ -127,5 +132,7 @@
             value |= STATUS_TREE_VALID
         if self.engine_reset:
             value |= STATUS_ENGINE_RESET
+        if self.large_rebuild:
+            value |= STATUS_LARGE_REBUILD
         value |= self.rebuilt_count << STATUS_REBUILT_SHIFT
         return value, mask
--- a/model/bvh_model/engine.py
+++ b/model/bvh_model/engine.py
@@ -3,7 +3,7 @@
 from dataclasses import dataclass, field
 
 from .formats import (
-    MAX_INSTANCES, MAX_SLOTS, STACK_DEPTH, sah_limit,
+    MAX_INSTANCES, MAX_SLOTS, SAH_BASE_COUNT, STACK_DEPTH, sah_limit,
     box_union, child_link, half_area, leaf_order_record, link_fields, link_word_fields,
     make_leaf_word, make_link_word, make_node_word, node_record, node_word_fields,
 )
@@ -38,6 +38,11 @@
     degraded: list = field(default_factory=list)
     stack_peak: int = 0
 
+    # a rebuilt subtree of more than SAH_BASE_COUNT instances
+    @property
+    def large_rebuild(self):
+        return any(count > SAH_BASE_COUNT for _, count in self.rebuilt_roots)
+
 
 class Engine:
     """Stores and operations of the clk domain."""
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,7 +11,7 @@
 from bvh_model import CaseWriter, Engine, make_box               # noqa: E402
 from bvh_model.device import ADDRESS_COUNT, ADDRESS_RATIO, ADDRESS_STATUS   # noqa: E402
 from bvh_model.formats import (                                 # noqa: E402
-    COMMAND_BUILD, COMMAND_REFIT, box_fields, link_fields, link_word_fields, node_word_fields, sah_limit,
+    COMMAND_BUILD, COMMAND_REFIT, SAH_BASE_COUNT, box_fields, link_fields, link_word_fields, node_word_fields, sah_limit,
 )
 from tree_cost import clustered_scene                             # noqa: E402
 
@@ -521,7 +521,18 @@
                    f"edges N = {count} builds the same tree with limit {limit + shift}")
         case.write(ADDRESS_COUNT, count)
         load(case, boxes)
-        case.command(BUILD)
+        outcome = case.command(BUILD)
+        expect(outcome.large_rebuild == (count > SAH_BASE_COUNT), f"edges N = {count} BUILD large_rebuild")
+
+        # A refused REFIT reports no large rebuild, and STATUS bit 5 is not W1C.
+        if count > SAH_BASE_COUNT:
+            case.comment("STATUS written with every bit set keeps large_rebuild, a refused REFIT clears it")
+            case.write(ADDRESS_STATUS, 0xFFFFFFFF)
+            case.run()
+            case.write(ADDRESS_COUNT, count - 1)
+            outcome = case.command(REFIT)
+            expect(outcome.refused, f"edges N = {count} REFIT at N - 1 was accepted")
+            case.write(ADDRESS_COUNT, count)
 
         # rebuild the same root through REFIT, whose limit comes from the root's node word
         case.write(ADDRESS_RATIO, 0)
@@ -531,6 +542,63 @@
         outcome = case.command(REFIT)
         expect(outcome.rebuilt_roots == [(0, count)], f"edges N = {count} REFIT rebuilt {outcome.rebuilt_roots}")
         case.write(ADDRESS_RATIO, 24)
+
+    return large_subtrees(case, random.Random(6116))
+
+
+def degrade_alone(case, rng, boxes, count, slot, size):
+    """Scatter one subtree over its parent and REFIT, which must rebuild that subtree alone."""
+    _, node_count, first, _ = node_word_fields(case.device.engine.node[slot])
+    expect(node_count == size, f"slot {slot} holds {node_count} instances, not {size}")
+    spread_subtree(case, rng, boxes, count, slot, first, size)
+    outcome = case.command(REFIT)
+    expect(outcome.rebuilt_roots == [(slot, size)], f"scatter of slot {slot} rebuilt {outcome.rebuilt_roots}")
+    return outcome
+
+
+# REFIT rebuilds on each side of the large_rebuild bound, in a tree of more than 64
+def large_subtrees(case, rng):
+    count = 2 * SAH_BASE_COUNT + 1
+    case.comment(f"N = {count}: clusters of 65 instances low and 64 high, the root splits between them")
+    boxes = [random_box(rng, (1000, 1000, 1000), (6000, 6000, 6000), 20, 400) for _ in range(SAH_BASE_COUNT + 1)]
+    boxes += [random_box(rng, (55000, 55000, 55000), (60000, 60000, 60000), 20, 400) for _ in range(SAH_BASE_COUNT)]
+    gathered = list(boxes)
+    case.write(ADDRESS_COUNT, count)
+    load(case, boxes)
+    outcome = case.command(BUILD)
+    expect(outcome.traces[0][0].left_count == SAH_BASE_COUNT + 1, "large subtrees root did not split 65 | 64")
+    low_slot = 1
+    high_slot = SAH_BASE_COUNT + 1
+
+    case.comment("REFIT: only the 64-instance subtree is degraded, no large rebuild")
+    outcome = degrade_alone(case, rng, boxes, count, high_slot, SAH_BASE_COUNT)
+    expect(not outcome.large_rebuild, "large subtrees 64-instance REFIT reports a large rebuild")
+
+    case.comment("REFIT: only the 65-instance subtree is degraded, a large rebuild")
+    outcome = degrade_alone(case, rng, boxes, count, low_slot, SAH_BASE_COUNT + 1)
+    expect(outcome.large_rebuild, "large subtrees 65-instance REFIT reports no large rebuild")
+
+    case.comment("still frame: nothing rebuilt, no large rebuild")
+    outcome = case.command(REFIT)
+    expect(outcome.rebuilt_count == 0 and not outcome.large_rebuild, "large subtrees still frame")
+
+    # the large subtree comes first in slot order, smaller ones follow it
+    case.comment("BUILD over the clusters gathered again")
+    for index, box in enumerate(gathered):
+        boxes[index] = box
+        case.update(index, box)
+    case.command(BUILD)
+    case.comment("REFIT: the 65-instance subtree and then smaller ones, a large rebuild")
+    first = node_word_fields(case.device.engine.node[low_slot])[2]
+    spread_subtree(case, rng, boxes, count, low_slot, first, SAH_BASE_COUNT + 1)
+    for index in rng.sample(range(SAH_BASE_COUNT + 1, count), 3):
+        boxes[index] = random_box(rng, (30000, 30000, 30000), (60000, 60000, 60000), 20, 400)
+        case.update(index, boxes[index])
+    outcome = case.command(REFIT)
+    roots = outcome.rebuilt_roots
+    expect(len(roots) >= 2 and roots[0] == (low_slot, SAH_BASE_COUNT + 1) and all(size <= SAH_BASE_COUNT for _, size in roots[1:]),
+           f"large subtrees rebuilt {roots}, not 65 and then smaller subtrees")
+    case.comment(f"rebuilt {roots}")
     return case
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -10,8 +10,8 @@
 
 import gen_cases                                                   # noqa: E402
 from tree_cost import clustered_scene                              # noqa: E402
-from bvh_model import Device, Engine, ModelError, box_contains, box_union, half_area, make_box, replay   # noqa: E402
-from bvh_model.device import STATUS_DONE, STATUS_REFUSED, STATUS_TREE_VALID   # noqa: E402
+from bvh_model import CaseWriter, Device, Engine, ModelError, box_contains, box_union, half_area, make_box, replay   # noqa: E402
+from bvh_model.device import STATUS_DONE, STATUS_LARGE_REBUILD, STATUS_REFUSED, STATUS_TREE_VALID   # noqa: E402
 from bvh_model.formats import (                                    # noqa: E402
     SAH_DEPTH, link_fields, link_word_fields, node_word_fields, sah_limit,
 )
@@ -324,7 +324,7 @@
     device.write(0x08, 6)
     device.write(0x00, 2)
     assert device.status()[0] & 0xF == STATUS_DONE | STATUS_REFUSED | STATUS_TREE_VALID
-    assert device.read(0x10) == 0xDB7E1103
+    assert device.read(0x10) == 0xDB7E1203
 
 
 def test_cases_are_deterministic_and_replay():
@@ -392,3 +392,62 @@
     device.write(0x0C, 0x16)
     device.write(0x00, 2)
     assert device.status()[0] & 0xF == STATUS_DONE | STATUS_REFUSED
+
+
+def large_bit(device):
+    return bool(device.status()[0] & STATUS_LARGE_REBUILD)
+
+
+def built_device(count, seed=50):
+    device = Device()
+    device.write(0x08, count)
+    for index, box in enumerate(random_scene(seed, count)):
+        device.update(index, box)
+    device.write(0x00, 1)
+    return device
+
+
+@pytest.mark.parametrize("count, large", [(3, False), (64, False), (65, True), (512, True)])
+def test_large_rebuild_after_build(count, large):
+    device = built_device(count)
+    assert large_bit(device) == large
+    assert device.last_outcome.rebuilt_roots == [(0, count)]
+
+
+def test_large_rebuild_in_refit_follows_the_topmost_subtrees():
+    case = gen_cases.large_subtrees(CaseWriter("large", ""), random.Random(6116))
+    outcomes = case.operations
+    roots = [outcome.rebuilt_roots for outcome in outcomes]
+    assert roots[1:4] == [[(65, 64)], [(1, 65)], []]
+    assert roots[5][0] == (1, 65) and all(size <= 64 for _, size in roots[5][1:]) and len(roots[5]) > 1
+    assert [outcome.large_rebuild for outcome in outcomes] == [True, False, True, False, True, True]
+
+
+def test_large_rebuild_is_read_only_and_cleared_by_refusals_and_resets():
+    device = built_device(65)
+    device.write(0x0C, 0xFFFFFFFF)
+    assert device.status()[0] & 0x3F == STATUS_TREE_VALID | STATUS_LARGE_REBUILD
+
+    # a refused REFIT completes with the bit clear
+    device.write(0x08, 64)
+    device.write(0x00, 2)
+    assert device.status()[0] & 0x3F == STATUS_DONE | STATUS_REFUSED | STATUS_TREE_VALID
+    device.write(0x08, 65)
+    device.write(0x04, 0)
+    device.write(0x00, 2)
+    assert device.last_outcome.rebuilt_roots == [(0, 65)]
+    assert large_bit(device)
+
+    # each reset clears it, and the engine keeps its tree after hresetn alone
+    device.reset_registers()
+    assert not large_bit(device)
+    device.write(0x08, 65)
+    device.write(0x04, 0)
+    device.write(0x00, 2)
+    assert large_bit(device)
+    device.reset_engine()
+    assert not large_bit(device)
+    device.write(0x00, 1)
+    assert large_bit(device)
+    device.reset()
+    assert device.status()[0] == 0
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
--- a/tb/bvh_reference.sv
+++ b/tb/bvh_reference.sv
@@ -61,6 +61,9 @@
     return result;
   endfunction
 
+  // A rebuilt subtree of more than this many instances sets STATUS.large_rebuild.
+  localparam int LARGE_SUBTREE_BOUND = 64;
+
   // SAH depth limit of a subtree, from its root's instance count
   function automatic int sah_limit(int root_count);
     int limit;
@@ -97,6 +100,7 @@
     int built_count;
     bit degraded [511];
     int rebuilt_count;
+    bit large_rebuild;
 
     expected_record_t records [$];
 
@@ -112,6 +116,7 @@
       tree_valid = 0;
       built_count = 0;
       rebuilt_count = 0;
+      large_rebuild = 0;
     endfunction
 
     function void clear_slot(int slot);
@@ -417,6 +422,7 @@
       root_box = range_box(0, count);
       rebuild_subtree(0, 0, count, root_box);
       rebuilt_count = 1;
+      large_rebuild = (count > LARGE_SUBTREE_BOUND);
       tree_valid = 1;
       built_count = count;
     endfunction
@@ -424,11 +430,14 @@
     // refit, returning 1 when refused
     function bit refit(int count, int ratio);
       int cursor;
-      if (!tree_valid || count != built_count)
+      if (!tree_valid || count != built_count) begin
+        large_rebuild = 0;
         return 1;
+      end
       for (int s = 0; s < 511; s++)
         degraded[s] = 0;
       rebuilt_count = 0;
+      large_rebuild = 0;
 
       // walk bottom-up
       for (int slot = count - 2; slot >= 0; slot--) begin
@@ -482,6 +491,8 @@
           break;
         rebuild_subtree(root, node_first[root], node_count[root], node_box[root]);
         rebuilt_count++;
+        if (node_count[root] > LARGE_SUBTREE_BOUND)
+          large_rebuild = 1;
         cursor = root + node_count[root] - 1;
       end
       return 0;
--- a/tb/daleth_bvh_tb.sv
+++ b/tb/daleth_bvh_tb.sv
@@ -15,7 +15,7 @@
   localparam logic [31:0] BUILD = 32'd1;
   localparam logic [31:0] REFIT = 32'd2;
   localparam int EVALUATOR_COUNT = 3;
-  localparam logic [31:0] ID_VALUE = {16'hDB7E, 8'h11, 8'(EVALUATOR_COUNT)};
+  localparam logic [31:0] ID_VALUE = {16'hDB7E, 8'h12, 8'(EVALUATOR_COUNT)};
 
   // status bits
   localparam int BUSY = 0;
@@ -23,8 +23,11 @@
   localparam int DONE = 2;
   localparam int TREE_VALID = 3;
   localparam int ENGINE_RESET = 4;
-  localparam logic [31:0] STATUS_RESERVED = 32'hFE00_FFE0;
+  localparam int LARGE_REBUILD = 5;
+  localparam logic [31:0] STATUS_RESERVED = 32'hFE00_FFC0;
   localparam logic [31:0] STATUS_FLAGS = 32'h0000_0016;
+  // Every W1C clear also writes 1 to large_rebuild, which must keep its value.
+  localparam logic [31:0] STATUS_CLEAR = STATUS_FLAGS | (32'h1 << LARGE_REBUILD);
 
   // bounds in clk cycles unless named otherwise
   localparam int START_BOUND = 12;
@@ -161,6 +164,7 @@
   int armed_ratio;
   realtime armed_time;
   int expected_rebuilt = 0;
+  bit expected_large = 0;
   bit engine_refused = 0;
   int ending_cycles = 0;
   int longest_ending = 0;
@@ -184,6 +188,11 @@
   int shadow_ratio = 24;
   int shadow_count = 512;
 
+  // STATUS.large_rebuild changes only with a completion or a reset, so hold
+  // its value from a checked completion or reset until the next command or reset.
+  bit large_known = 0;
+  bit large_held = 0;
+
   // operation whose records start the next shape
   bit shape_fresh = 1;
   bit shape_abandoned = 0;
@@ -211,6 +220,11 @@
     $display("[%0t] %s: %s", $realtime, test_name, message);
   endfunction
 
+  function automatic void hold_large(bit value);
+    large_known = 1;
+    large_held = value;
+  endfunction
+
   function automatic string record_text(expected_record_t record);
     return $sformatf("kind %0d index %0d links %06h box %024h", record.links[22], record.index, record.links, record.box);
   endfunction
@@ -415,6 +429,7 @@
       foreach (model.records[i])
         expected_records.push_back(model.records[i]);
     expected_rebuilt = model.rebuilt_count;
+    expected_large = model.large_rebuild;
     operation_armed = 0;
   endfunction
 
@@ -847,6 +862,8 @@
       ahb_next_id++;
       ahb_queue.push_back(transfer);
       id = transfer.id;
+      if (write && address[7:2] == COMMAND_ADDRESS[7:2])
+        large_known = 0;
     endtask
 
     // a transfer to another slave with set wait states
@@ -912,6 +929,8 @@
         fail($sformatf("STATUS.busy reads 0 with %0d records still to send", expected_records.size()));
       if (!status[BUSY] && operation_armed && rst_n === 1'b1)
         fail("STATUS.busy reads 0 before the engine took the command");
+      if (large_known && status[LARGE_REBUILD] !== large_held)
+        fail($sformatf("STATUS %08h: large_rebuild reads %0d without a completion or reset, expected %0d", status, status[LARGE_REBUILD], large_held));
     endtask
 
     task expect_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
@@ -936,10 +955,17 @@
     endtask
 
     task clear_flags();
-      write_register(STATUS_ADDRESS, STATUS_FLAGS);
+      write_register(STATUS_ADDRESS, STATUS_CLEAR);
       expect_status(32'h0, STATUS_FLAGS, "flags after W1C");
     endtask
 
+    // large_rebuild reads 0 once a reset has acted, until the next completion
+    function void expect_large_cleared(input logic [31:0] status, input string what);
+      if (status[LARGE_REBUILD])
+        fail($sformatf("%s: STATUS %08h shows large_rebuild", what, status));
+      hold_large(0);
+    endfunction
+
     // -------------------------------------------------------------------------
     // stimulus helpers
 
@@ -1034,6 +1060,7 @@
 
     task assert_clk_reset();
       rst_n = 1'b0;
+      large_known = 0;
     endtask
 
     task release_clk_reset();
@@ -1042,6 +1069,7 @@
 
     task assert_ahb_reset();
       hresetn = 1'b0;
+      large_known = 0;
       shadow_ratio = 24;
       shadow_count = 512;
     endtask
@@ -1108,6 +1136,7 @@
       if (engine_refused) begin
         operation_armed = 0;
         expected_rebuilt = 0;
+        expected_large = 0;
         engine_expect = EXPECT_UNKNOWN;
       end else begin
         operation_armed = 1;
@@ -1132,6 +1161,7 @@
     task finish_operation(input logic [31:0] command, input bit clear, input bit sticky_refused = 0);
       logic [31:0] status;
       bit refused;
+      bit large_rebuilt;
       string outcome;
       refused = engine_refused || sticky_refused;
       wait_idle(status);
@@ -1143,9 +1173,15 @@
         fail($sformatf("operation %0d: STATUS %08h, expected done 1 refused %0d tree_valid %0d", operation_number, status, refused, model.tree_valid));
       if (status[24:16] != 9'(engine_refused ? 0 : expected_rebuilt))
         fail($sformatf("operation %0d: STATUS reports %0d subtrees rebuilt, expected %0d", operation_number, status[24:16], engine_refused ? 0 : expected_rebuilt));
+      large_rebuilt = !engine_refused && expected_large;
+      if (status[LARGE_REBUILD] != large_rebuilt)
+        fail($sformatf("operation %0d: STATUS %08h shows large_rebuild %0d, expected %0d", operation_number, status, status[LARGE_REBUILD], large_rebuilt));
+      hold_large(large_rebuilt);
       outcome = $sformatf("operation %0d %s: %0d records, %0d subtrees rebuilt", operation_number, (command == BUILD) ? "BUILD" : "REFIT", operation_records, status[24:16]);
       if (engine_refused)
         outcome = {outcome, ", refused"};
+      if (status[LARGE_REBUILD])
+        outcome = {outcome, ", large rebuild"};
       note(outcome);
       engine_expect = EXPECT_IDLE;
       rule_holdoff_until = $realtime;
@@ -1194,6 +1230,7 @@
       wait_idle(status);
       if (status[REFUSED] || status[DONE] || status[TREE_VALID] || status[24:16] != 0)
         fail($sformatf("STATUS %08h after reset", status));
+      expect_large_cleared(status, "after reset");
       if (both_together && status[ENGINE_RESET])
         fail($sformatf("STATUS %08h: engine_reset set after both resets together", status));
     endtask
@@ -1496,6 +1533,8 @@
             read_status(status);
             if ((status & actions[i].mask) !== (actions[i].data & actions[i].mask))
               fail($sformatf("line %0d: STATUS reads %08h, expected %08h under mask %08h", actions[i].line, status, actions[i].data, actions[i].mask));
+            if (actions[i].mask[LARGE_REBUILD])
+              hold_large(actions[i].data[LARGE_REBUILD]);
           end
           ACTION_FIGURE:
             report_figure(actions[i]);
@@ -1532,6 +1571,7 @@
         wait_idle(status);
         if (!status[ENGINE_RESET] || status[TREE_VALID] || status[DONE])
           fail($sformatf("STATUS %08h after rst_n", status));
+        expect_large_cleared(status, "after rst_n in the update stream");
         start_operation(REFIT);
         finish_operation(REFIT, 1);
         run_operation(BUILD);
@@ -1566,6 +1606,7 @@
         wait_idle(status);
         if (!status[ENGINE_RESET] || status[TREE_VALID] || (status[DONE] && !complete))
           fail($sformatf("STATUS %08h after rst_n in a BUILD, operation complete %0d", status, complete));
+        expect_large_cleared(status, "after rst_n in a BUILD");
         watch_idle(200);
         clear_flags();
         start_operation(REFIT);
@@ -1589,6 +1630,7 @@
       wait_idle(status);
       if (!status[ENGINE_RESET] || status[TREE_VALID] || status[DONE])
         fail($sformatf("STATUS %08h after rst_n in a REFIT", status));
+      expect_large_cleared(status, "after rst_n in a REFIT");
       clear_flags();
       run_operation(REFIT);
       run_operation(BUILD);
@@ -1598,6 +1640,10 @@
       sweep_clk_reset(0, count);
       sweep_clk_reset(1, count);
       run_operation(BUILD);
+
+      // rst_n alone with large_rebuild set
+      reset_in_large_operation(1, 0, BUILD);
+      reset_in_large_operation(1, 0, REFIT);
     endtask
 
     // sweep rst_n in half cycles
@@ -1634,6 +1680,7 @@
         wait_idle(status);
         if (!status[ENGINE_RESET] || status[TREE_VALID] || (status[DONE] && !complete))
           fail($sformatf("step %0d: STATUS %08h after rst_n, operation complete %0d", step, status, complete));
+        expect_large_cleared(status, "after rst_n in the sweep");
         watch_idle(40);
         clear_flags();
         if (step % 8 == 7) begin
@@ -1718,12 +1765,16 @@
       note("hresetn in AHB traffic");
       for (int round = 0; round < 6; round++) begin
         int ids [$];
+        logic [7:0] addresses [$];
         int id;
         logic [31:0] value;
         bit lost;
         for (int i = 0; i < 12; i++) begin
-          ahb_issue(i % 3 == 0, (i % 3 == 0) ? RATIO_ADDRESS : 8'(4 * $urandom_range(5)), 32'($urandom_range(255)), $urandom_range(1), id);
+          logic [7:0] address;
+          address = (i % 3 == 0) ? RATIO_ADDRESS : 8'(4 * $urandom_range(5));
+          ahb_issue(i % 3 == 0, address, 32'($urandom_range(255)), $urandom_range(1), id);
           ids.push_back(id);
+          addresses.push_back(address);
         end
         repeat ($urandom_range(1, 12)) @(posedge hclk);
         random_delay(hclk_period);
@@ -1735,8 +1786,11 @@
           ahb_issue(0, RATIO_ADDRESS, '0, 1, id);
         #(MINIMUM_RESET_NS + $urandom_range(8));
         release_ahb_reset();
-        foreach (ids[i])
+        foreach (ids[i]) begin
           ahb_wait(ids[i], value, lost);
+          if (!lost && addresses[i] == ID_ADDRESS)
+            check_identity(value, "ID read in AHB traffic around hresetn");
+        end
         ids.delete();
         ahb_wait(id, value, lost);
         if (lost)
@@ -1751,6 +1805,7 @@
         wait_idle(status);
         if (status[DONE] || status[TREE_VALID])
           fail($sformatf("STATUS %08h after hresetn", status));
+        expect_large_cleared(status, "after hresetn in AHB traffic");
         write_register(STATUS_ADDRESS, STATUS_FLAGS);
       end
       ahb_noise_percent = 0;
@@ -1797,12 +1852,21 @@
       release_ahb_reset();
       wait_updates();
       wait_idle(status);
+      expect_large_cleared(status, "after hresetn in the update stream");
       configure(count, 24);
       run_operation(REFIT);
 
       sweep_ahb_reset(0, count);
       sweep_ahb_reset(1, count);
       run_operation(BUILD);
+
+      // hresetn alone with large_rebuild set
+      reset_in_large_operation(0, 1, BUILD);
+      reset_in_large_operation(0, 1, REFIT);
+      sweep_ahb_reset_large();
+
+      // a command taken as soon as busy clears after hresetn
+      command_after_ignored_completion();
     endtask
 
     // finish unseen after hresetn
@@ -1813,6 +1877,7 @@
         fail($sformatf("STATUS.busy cleared with %0d records missing after hresetn", expected_records.size()));
       if (status[DONE] || status[TREE_VALID] || status[REFUSED])
         fail($sformatf("STATUS %08h after hresetn, expected no completion", status));
+      expect_large_cleared(status, "after hresetn in an operation");
       engine_expect = EXPECT_IDLE;
       rule_holdoff_until = $realtime;
       configure(count, 24);
@@ -1864,6 +1929,7 @@
         wait_idle(status);
         if (status[DONE] || status[TREE_VALID] || status[REFUSED])
           fail($sformatf("step %0d: STATUS %08h after hresetn, expected no completion", step, status));
+        expect_large_cleared(status, "after hresetn in the sweep");
         taken = operation_records;
         if (!completion && taken != 0 && taken != stream.size())
           fail($sformatf("step %0d: %0d of %0d records after hresetn", step, taken, stream.size()));
@@ -1957,6 +2023,7 @@
       wait_idle(status);
       if (!status[ENGINE_RESET] || status[TREE_VALID] || (status[DONE] && !complete))
         fail($sformatf("STATUS %08h after rst_n in a BUILD, operation complete %0d", status, complete));
+      expect_large_cleared(status, "after rst_n at the shift rate");
       clear_flags();
       start_operation(REFIT);
       finish_operation(REFIT, 1);
@@ -2053,6 +2120,7 @@
       wait_idle(status);
       if (!status[ENGINE_RESET] || status[TREE_VALID] || (status[DONE] && !complete))
         fail($sformatf("STATUS %08h after rst_n, operation complete %0d", status, complete));
+      expect_large_cleared(status, "after rst_n at 16 ns");
       clear_flags();
       run_operation(REFIT);
       run_operation(BUILD);
@@ -2069,6 +2137,7 @@
       ahb_wait(id, value, lost);
       if (lost || value[REFUSED] || value[DONE] || value[TREE_VALID] || (!value[BUSY] && expected_records.size() > 0))
         fail($sformatf("first STATUS after hresetn reads %08h with %0d records to send", value, expected_records.size()));
+      expect_large_cleared(value, "first STATUS after hresetn");
       finish_after_ahb_reset(count);
 
       // both in a stalled REFIT
@@ -2107,6 +2176,7 @@
         wait_idle(status);
         if (status[TREE_VALID] || status[DONE] || status[REFUSED])
           fail($sformatf("STATUS %08h after both resets", status));
+        expect_large_cleared(status, "after both resets in a REFIT");
         clear_flags();
         configure(count, 20);
         start_operation(REFIT);
@@ -2133,6 +2203,7 @@
         wait_idle(status);
         if (status[TREE_VALID] || status[DONE] || status[REFUSED] || status[ENGINE_RESET])
           fail($sformatf("step %0d: STATUS %08h after both resets together", step, status));
+        expect_large_cleared(status, "after both resets in the sweep");
         watch_idle(40);
         clear_flags();
         write_register(COUNT_ADDRESS, 32'd3);
@@ -2140,6 +2211,10 @@
       end
       configure(count, 20);
       run_operation(BUILD);
+
+      // both resets with large_rebuild set
+      reset_in_large_operation(1, 1, BUILD);
+      reset_in_large_operation(1, 1, REFIT);
     endtask
 
     // -------------------------------------------------------------------------
@@ -2329,6 +2404,249 @@
       configure(count, 24);
       run_operation(BUILD);
       run_operation(REFIT);
+
+      test_large_bound();
+    endtask
+
+    // -------------------------------------------------------------------------
+    // large rebuilds
+
+    // Read STATUS while the operation still has records to send, so before its
+    // completion, where large_rebuild still shows the last one.
+    task expect_large_in_operation(input bit value, input string what);
+      logic [31:0] status;
+      while (operation_armed)
+        @(posedge clk);
+      repeat ($urandom_range(20, 200)) @(posedge clk);
+      read_status(status);
+      if (expected_records.size() == 0)
+        fail($sformatf("%s: the operation ended before STATUS was read", what));
+      else if (status[LARGE_REBUILD] != value)
+        fail($sformatf("%s: STATUS %08h shows large_rebuild %0d before the completion, expected %0d", what, status, status[LARGE_REBUILD], value));
+    endtask
+
+    // BUILD and whole-tree REFIT on each side of 64 instances, and a refused
+    // REFIT right after a large rebuild
+    task test_large_bound();
+      int count;
+      count = LARGE_SUBTREE_BOUND + 1;
+      note($sformatf("BUILD of %0d and %0d instances", count - 1, count));
+      load_instances(count, 0);
+      configure(count - 1, 24);
+      run_operation(BUILD);
+      configure(count, 24);
+      start_operation(BUILD);
+      expect_large_in_operation(0, "BUILD of 65 after a BUILD of 64");
+      finish_operation(BUILD, 0);
+
+      // large_rebuild is not W1C
+      note("STATUS written with every bit set after a large BUILD");
+      write_register(STATUS_ADDRESS, 32'hFFFF_FFFF);
+      expect_status(32'h0000_0028, 32'h0000_003F, "STATUS after writing every bit");
+
+      note("REFIT refused right after a large BUILD");
+      configure(count - 1, 24);
+      start_operation(REFIT);
+      finish_operation(REFIT, 1);
+
+      // ratio 0 degrades the root, so the whole tree is the rebuilt subtree
+      note($sformatf("REFIT at ratio 0 over %0d instances, then BUILD and REFIT over %0d", count, count - 1));
+      configure(count, 0);
+      run_operation(REFIT);
+      configure(count - 1, 24);
+      start_operation(BUILD);
+      expect_large_in_operation(1, "BUILD of 64 after a large REFIT");
+      finish_operation(BUILD, 1);
+      configure(count - 1, 0);
+      run_operation(REFIT);
+      configure(count, 24);
+      run_operation(BUILD);
+    endtask
+
+    // Reset in the rebuild of a large operation that follows a large BUILD,
+    // so that large_rebuild reads 1 when the reset comes.
+    task reset_in_large_operation(input bit clk_reset, input bit ahb_reset, input logic [31:0] command);
+      logic [31:0] status;
+      string what;
+      string reset_name;
+      string command_name;
+      int count;
+      int walk_records;
+      int target;
+      bit complete;
+      count = LARGE_SUBTREE_BOUND + 1 + $urandom_range(40);
+      reset_name = "hresetn alone";
+      if (clk_reset && ahb_reset)
+        reset_name = "both resets";
+      else if (clk_reset)
+        reset_name = "rst_n alone";
+      command_name = "BUILD";
+      if (command == REFIT)
+        command_name = "REFIT at ratio 0";
+      what = $sformatf("%s in a %s of %0d instances", reset_name, command_name, count);
+      note({what, ", after a large BUILD"});
+      load_instances(count, 0);
+      configure(count, 24);
+      run_operation(BUILD);
+      if (command == REFIT)
+        configure(count, 0);
+      start_operation(command);
+
+      // reset a few records into the rebuild, past the walk
+      while (operation_armed)
+        @(posedge clk);
+      walk_records = 0;
+      if (command == REFIT) begin
+        foreach (model.records[i]) begin
+          if (model.records[i].links[22] == 1'b0 && model.records[i].index == 9'd0) begin
+            walk_records = i + 1;
+            break;
+          end
+        end
+      end
+      target = walk_records + $urandom_range(1, (model.records.size() - walk_records) / 2);
+      while (operation_records < target)
+        @(posedge clk);
+      random_delay(clk_period);
+      if (expected_records.size() == 0)
+        fail({what, ": the reset came after the last record"});
+      if (clk_reset)
+        assert_clk_reset();
+      if (ahb_reset)
+        assert_ahb_reset();
+      #(MINIMUM_RESET_NS + $urandom_range(8));
+      complete = operation_complete();
+      if (clk_reset) begin
+        abandon_operation();
+        release_clk_reset();
+      end
+      if (ahb_reset)
+        release_ahb_reset();
+
+      // hresetn alone: the engine ends the operation unseen and keeps its tree
+      if (!clk_reset) begin
+        finish_after_ahb_reset(count);
+        configure(count, 0);
+        run_operation(REFIT);
+        return;
+      end
+
+      // the tree is lost, so the next REFIT is refused
+      wait_idle(status);
+      if (status[TREE_VALID] || (status[DONE] && !complete) || status[ENGINE_RESET] == ahb_reset)
+        fail($sformatf("%s: STATUS %08h after the reset", what, status));
+      expect_large_cleared(status, what);
+      watch_idle(100);
+      clear_flags();
+      configure(count, 24);
+      start_operation(REFIT);
+      finish_operation(REFIT, 1);
+      run_operation(BUILD);
+    endtask
+
+    // hresetn across the completion crossing of a large BUILD, whose
+    // completion must be ignored
+    task sweep_ahb_reset_large();
+      logic [31:0] status;
+      int count;
+      expected_record_t stream [$];
+      count = LARGE_SUBTREE_BOUND + 1;
+      note("hresetn swept across the completion crossing of a large BUILD");
+      load_instances(count, 0);
+      configure(count, 24);
+      run_operation(BUILD);
+      stream = model.records;
+      for (int step = 0; step < 16; step++) begin
+        int id;
+        logic [31:0] unused;
+        bit lost;
+        int drained;
+        wait_updates();
+        drained = operations_drained;
+        issue_command(BUILD, id);
+        ahb_wait(id, unused, lost);
+        operation_number++;
+        operation_records = 0;
+        expected_records = stream;
+        engine_expect = EXPECT_ACTIVE;
+        rule_holdoff_until = ahb_end_time[id] + START_BOUND * clk_period;
+        wait_drained(drained);
+        #(step * clk_period * 1.25 + clk_period / 4.0);
+        assert_ahb_reset();
+        #(MINIMUM_RESET_NS);
+        release_ahb_reset();
+        wait_idle(status);
+        if (status[DONE] || status[TREE_VALID] || status[REFUSED])
+          fail($sformatf("step %0d: STATUS %08h after hresetn, expected no completion", step, status));
+        expect_large_cleared(status, $sformatf("step %0d: hresetn at the completion of a large BUILD", step));
+        engine_expect = EXPECT_IDLE;
+        rule_holdoff_until = $realtime;
+        watch_idle(40);
+        configure(count, 24);
+      end
+      run_operation(BUILD);
+    endtask
+
+    // After hresetn alone in a REFIT, write REFIT back to back from its last
+    // record on, until the engine takes one. The hidden REFIT's completion
+    // must be ignored, so the REFIT taken shows no completion until its own.
+    task command_after_ignored_completion();
+      logic [31:0] status;
+      note("REFIT written back to back after hresetn alone in a REFIT");
+      load_instances(512, 0);
+      configure(512, 24);
+      run_operation(BUILD);
+      for (int round = 0; round < 16; round++) begin
+        int ids [$];
+        int id;
+        logic [31:0] unused;
+        bit lost;
+        bit ready_rose;
+        int guard;
+
+        // hide a REFIT, and end it on a random cycle
+        start_operation(REFIT);
+        while (operation_armed)
+          @(posedge clk);
+        repeat ($urandom_range(20, 600)) @(posedge clk);
+        random_delay(clk_period);
+        assert_ahb_reset();
+        #(MINIMUM_RESET_NS);
+        release_ahb_reset();
+        while (expected_records.size() > 1)
+          @(posedge clk);
+        stall_override = 1;
+        repeat ($urandom_range(16, 40)) @(posedge clk);
+        stall_override = 0;
+        while (expected_records.size() > 0)
+          @(posedge clk);
+
+        // keep two writes queued until the engine takes one
+        engine_expect = EXPECT_UNKNOWN;
+        ready_rose = 0;
+        guard = 0;
+        while (!(ready_rose && update_ready === 1'b0)) begin
+          if (ahb_queue.size() < 2) begin
+            ahb_issue(1, COMMAND_ADDRESS, REFIT, 1, id);
+            ids.push_back(id);
+          end
+          @(posedge clk);
+          ready_rose |= (update_ready === 1'b1);
+          guard++;
+          if (guard > 4000)
+            stop("no REFIT written after hresetn was taken");
+        end
+        arm_operation(REFIT, 512, 24, $realtime);
+        ahb_flush();
+        foreach (ids[i])
+          ahb_wait(ids[i], unused, lost);
+
+        // no completion can have come while the walk still sends records
+        read_status(status);
+        if (status[DONE] && expected_records.size() > 0)
+          fail($sformatf("round %0d: STATUS %08h shows done with %0d records of the REFIT still to send", round, status, expected_records.size()));
+        finish_operation(REFIT, 1, 1);
+      end
     endtask
 
   endclass
@@ -2426,27 +2744,27 @@
 
     case (test_name)
       "workload":
-        sequences.run_case_file("tests/cases/workload.txt");
+        sequences.run_case_file("tests/cases/release12/workload.txt");
       "figures": begin
-        sequences.run_case_file("tests/cases/workload.txt");
-        sequences.run_case_file("tests/cases/clustered.txt");
+        sequences.run_case_file("tests/cases/release12/workload.txt");
+        sequences.run_case_file("tests/cases/release12/clustered.txt");
       end
       "refit_order":
-        sequences.run_case_file("tests/cases/refit_order.txt");
+        sequences.run_case_file("tests/cases/release12/refit_order.txt");
       "holes":
-        sequences.run_case_file("tests/cases/holes.txt");
+        sequences.run_case_file("tests/cases/release12/holes.txt");
       "bins": begin
-        sequences.run_case_file("tests/cases/bins.txt");
+        sequences.run_case_file("tests/cases/release12/bins.txt");
         sequences.test_large_bins();
       end
       "edges": begin
-        sequences.run_case_file("tests/cases/edges.txt");
+        sequences.run_case_file("tests/cases/release12/edges.txt");
         sequences.test_split_corners();
       end
       "lopsided":
-        sequences.run_case_file("tests/cases/lopsided.txt");
+        sequences.run_case_file("tests/cases/release12/lopsided.txt");
       "backpressure":
-        sequences.run_case_file("tests/cases/holes.txt");
+        sequences.run_case_file("tests/cases/release12/holes.txt");
       "reset_clk":
         sequences.test_reset_clk();
       "reset_ahb":
@@ -2454,7 +2772,7 @@
       "reset_both":
         sequences.test_reset_both();
       "busy": begin
-        sequences.run_case_file("tests/cases/busy.txt");
+        sequences.run_case_file("tests/cases/release12/busy.txt");
         sequences.test_busy();
       end
       default:
@@ -2462,6 +2780,8 @@
     endcase
 
     // close with a register sweep
+    sequences.expect_register(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID at the end of the run");
+    sequences.expect_status(32'h0, 32'h0, "STATUS at the end of the run");
     sequences.expect_register(8'h14, 32'h0, 32'hFFFF_FFFF, "unmapped address");
     sequences.expect_register(8'hFC, 32'h0, 32'hFFFF_FFFF, "unmapped address");
     sequences.watch_idle(20);
