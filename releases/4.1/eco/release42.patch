diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -79,7 +79,7 @@
       "+test=holes",
       "+test=figures",
       "+test=bins",
-      "+test=reset_clk +seed=1",
+      "+test=reset_clk,engine_reset_edges +seed=1",
       "+test=reset_ahb +seed=2",
       "+test=reset_both +seed=3",
       "+test=busy",
diff -ruN a/model/bvh_model/device.py b/model/bvh_model/device.py
--- a/model/bvh_model/device.py
+++ b/model/bvh_model/device.py
@@ -18,7 +18,7 @@
 STATUS_REBUILT_SHIFT = 16
 STATUS_MASK = 0x01FF003F
 
-ID_BASE = 0xDB7E2200
+ID_BASE = 0xDB7E4200
 
 
 class Device:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -324,7 +324,7 @@
     device.write(0x08, 6)
     device.write(0x00, 2)
     assert device.status()[0] & 0xF == STATUS_DONE | STATUS_REFUSED | STATUS_TREE_VALID
-    assert device.read(0x10) == 0xDB7E2203
+    assert device.read(0x10) == 0xDB7E4203
 
 
 def test_cases_are_deterministic_and_replay():
diff -ruN a/rtl/ahb_registers.sv b/rtl/ahb_registers.sv
--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -42,7 +42,7 @@
   localparam logic [5:0] ADDRESS_STATUS = 6'h03;
   localparam logic [5:0] ADDRESS_ID = 6'h04;
   localparam logic [15:0] PART_NUMBER = 16'hDB7E;
-  localparam logic [7:0] REVISION = 8'h22;
+  localparam logic [7:0] REVISION = 8'h42;
 
   localparam logic [7:0] RATIO_RESET = 8'd24;
   localparam logic [9:0] COUNT_RESET = 10'd512;
@@ -211,12 +211,10 @@
   // Flag an engine reset that starts while this side runs
   assign engine_in_reset = !engine_reset_n;
 
+  // Follow the engine's reset through the bus reset too. An rst_n that falls
+  // after the edge on which this side leaves reset must still set the flag.
   always_ff @(posedge hclk) begin
-    if (!hrst_n) begin
-      engine_was_in_reset <= 1'b1;
-    end else begin
-      engine_was_in_reset <= engine_in_reset;
-    end
+    engine_was_in_reset <= engine_in_reset;
   end
 
   // Keep the sticky flags, with a new event winning over its clear
diff -ruN a/tb/daleth_bvh_tb.sv b/tb/daleth_bvh_tb.sv
--- a/tb/daleth_bvh_tb.sv
+++ b/tb/daleth_bvh_tb.sv
@@ -15,7 +15,7 @@
   localparam logic [31:0] BUILD = 32'd1;
   localparam logic [31:0] REFIT = 32'd2;
   localparam int EVALUATOR_COUNT = 3;
-  localparam logic [31:0] ID_VALUE = {16'hDB7E, 8'h22, 8'(EVALUATOR_COUNT)};
+  localparam logic [31:0] ID_VALUE = {16'hDB7E, 8'h42, 8'(EVALUATOR_COUNT)};
 
   // status bits
   localparam int BUSY = 0;
@@ -1883,6 +1883,129 @@
       configure(count, 24);
     endtask
 
+    // -------------------------------------------------------------------------
+    // rst_n around the release of hresetn
+
+    // Hold a reset for whole hclk periods, at least 16 ns and three periods.
+    // Three cover the edges that either reset needs with hclk at four clk
+    // periods.
+    function int reset_periods();
+      int periods;
+      periods = $rtoi($ceil(MINIMUM_RESET_NS / hclk_period));
+      return (periods < 3) ? 3 : periods;
+    endfunction
+
+    // Every reset edge of these rounds comes a quarter or three quarters of an
+    // hclk period after an hclk edge, so that none meets a clock edge.
+    task past_hclk_edges(input int edges, input bit late);
+      repeat (edges) @(posedge hclk);
+      #((late ? 0.75 : 0.25) * hclk_period);
+    endtask
+
+    // Drop both resets together and release them skew hclk periods apart, rst_n
+    // first for a negative skew. engine_reset must read 0 however they end.
+    task both_resets_apart(input int skew);
+      logic [31:0] status;
+      int apart;
+      string periods;
+      string what;
+      apart = (skew < 0) ? -skew : skew;
+      if (apart == 1)
+        periods = "1 hclk period";
+      else
+        periods = $sformatf("%0d hclk periods", apart);
+      if (skew < 0)
+        what = {"both resets falling together, hresetn rising ", periods, " after rst_n"};
+      else if (skew > 0)
+        what = {"both resets falling together, rst_n rising ", periods, " after hresetn"};
+      else
+        what = "both resets falling and rising together";
+
+      // fall together
+      past_hclk_edges(1, 0);
+      assert_clk_reset();
+      assert_ahb_reset();
+      past_hclk_edges(reset_periods(), 0);
+
+      // rise in the order asked
+      if (skew <= 0) begin
+        abandon_operation();
+        release_clk_reset();
+      end
+      if (skew >= 0)
+        release_ahb_reset();
+      if (skew != 0)
+        past_hclk_edges(apart, 0);
+      if (skew < 0)
+        release_ahb_reset();
+      if (skew > 0) begin
+        abandon_operation();
+        release_clk_reset();
+      end
+
+      // read STATUS once busy clears
+      wait_idle(status);
+      if (status !== 32'h0)
+        fail($sformatf("%s: STATUS reads %08h once busy cleared, expected 00000000 with engine_reset 0", what, status));
+      else if (skew != 0)
+        note($sformatf("%s: STATUS %08h", what, status));
+      expect_large_cleared(status, what);
+    endtask
+
+    // Drop rst_n alone a quarter hclk period after hclk edge edge_number of
+    // the release of hresetn alone, or a quarter period before the next edge
+    // if late. The registers leave reset on edge 4, so engine_reset must read
+    // 1 for a fall after that edge and 0 for one before it.
+    task rst_n_in_release(input int edge_number, input bit late);
+      logic [31:0] status;
+      logic [31:0] expected;
+      string what;
+      if (late)
+        what = $sformatf("rst_n falling a quarter hclk period before edge %0d from the rise of hresetn", edge_number + 1);
+      else
+        what = $sformatf("rst_n falling a quarter hclk period after edge %0d from the rise of hresetn", edge_number);
+      expected = (edge_number >= REGISTER_RELEASE_EDGES) ? (32'h1 << ENGINE_RESET) : 32'h0;
+
+      // start from both resets
+      both_resets_apart(0);
+
+      // drop hresetn alone
+      past_hclk_edges(1, 0);
+      assert_ahb_reset();
+      past_hclk_edges(reset_periods(), 0);
+      release_ahb_reset();
+
+      // drop rst_n alone at the chosen point
+      past_hclk_edges(edge_number, late);
+      assert_clk_reset();
+      past_hclk_edges(reset_periods(), late);
+      abandon_operation();
+      release_clk_reset();
+
+      // read engine_reset once busy clears
+      wait_idle(status);
+      if (status !== expected)
+        fail($sformatf("%s: STATUS reads %08h once busy cleared, expected %08h with engine_reset %0d", what, status, expected,
+                       expected[ENGINE_RESET]));
+      else
+        note($sformatf("%s: STATUS %08h", what, status));
+      expect_large_cleared(status, what);
+      if (status[ENGINE_RESET])
+        clear_flags();
+    endtask
+
+    // Sweep the fall of rst_n in half hclk periods from before edge 3 to
+    // after edge 6 of the release of hresetn, then release both resets apart
+    task test_engine_reset_edges();
+      note($sformatf("rst_n alone across the release of hresetn, each reset held %0d hclk periods", reset_periods()));
+      for (int half = 5; half <= 12; half++)
+        rst_n_in_release(half / 2, half % 2);
+      note("both resets together, released apart");
+      for (int skew = -6; skew <= 6; skew++)
+        if (skew != 0)
+          both_resets_apart(skew);
+    endtask
+
     // Present an access behind another slave's data phase, so that the bus
     // takes its address phase on hclk edge sample_edge after hresetn rises
     // whatever hreadyout shows. The master and the other slaves are outside
@@ -3233,6 +3356,24 @@
   bench_sequences sequences;
 
   // -------------------------------------------------------------------------
+  // tests of a run
+
+  // A run takes one test or several with commas between.
+  string tests [$];
+
+  function automatic void split_tests(string list);
+    int first;
+    first = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        if (i == first)
+          stop($sformatf("empty test name in %s", list));
+        tests.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
+  endfunction
+
+  // -------------------------------------------------------------------------
   // main
 
   initial begin : main
@@ -3246,6 +3387,7 @@
     data_phase.active = 0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    split_tests(test_name);
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if ($value$plusargs("period_ns=%f", period))
@@ -3258,7 +3400,7 @@
     hclk_stretch = hclk_phase;
 
     // start reset_both at the shift clock rate, both clocks in phase
-    if (test_name == "reset_both") begin
+    if (tests[0] == "reset_both") begin
       clk_period = SHIFT_PERIOD_NS;
       hclk_period = SHIFT_PERIOD_NS;
       hclk_stretch = 0.0;
@@ -3284,8 +3426,8 @@
       end
     join_none
 
-    // choose the traffic of the run
-    case (test_name)
+    // choose the traffic of the run from its first test
+    case (tests[0])
       "figures":
         update_gap_percent = 20;
       "refit_order", "holes":
@@ -3312,7 +3454,7 @@
     ready_held_high = (ready_mode == READY_HIGH);
 
     // reset from the start
-    if (test_name != "reset_both") begin
+    if (tests[0] != "reset_both") begin
       rst_n = 1'b0;
       hresetn = 1'b0;
       #(MINIMUM_RESET_NS + 4);
@@ -3322,48 +3464,58 @@
       engine_expect = EXPECT_IDLE;
     end
 
-    case (test_name)
-      "workload":
-        sequences.run_case_file("tests/cases/release12/workload.txt");
-      "figures": begin
-        sequences.run_case_file("tests/cases/release12/workload.txt");
-        sequences.run_case_file("tests/cases/release12/clustered.txt");
-      end
-      "refit_order":
-        sequences.run_case_file("tests/cases/release12/refit_order.txt");
-      "holes":
-        sequences.run_case_file("tests/cases/release12/holes.txt");
-      "bins": begin
-        sequences.run_case_file("tests/cases/release12/bins.txt");
-        sequences.test_large_bins();
-      end
-      "edges": begin
-        sequences.run_case_file("tests/cases/release12/edges.txt");
-        sequences.test_split_corners();
-      end
-      "lopsided":
-        sequences.run_case_file("tests/cases/release12/lopsided.txt");
-      "backpressure":
-        sequences.run_case_file("tests/cases/release12/holes.txt");
-      "reset_clk":
-        sequences.test_reset_clk();
-      "reset_ahb": begin
-        sequences.test_reset_ahb();
-        sequences.test_reset_transfer();
-      end
-      "reset_transfer":
-        sequences.test_reset_transfer();
-      "refused_tail_refit":
-        sequences.test_refused_tail_refit();
-      "reset_both":
-        sequences.test_reset_both();
-      "busy": begin
-        sequences.run_case_file("tests/cases/release12/busy.txt");
-        sequences.test_busy();
-      end
-      default:
-        stop($sformatf("unknown test %s", test_name));
-    endcase
+    // run the tests in turn
+    foreach (tests[i]) begin
+      if (i > 0) begin
+        if (tests[i] == "reset_both")
+          stop("reset_both starts at the shift clock rate, so it must be the first test of a run");
+        note($sformatf("test %s", tests[i]));
+      end
+      case (tests[i])
+        "workload":
+          sequences.run_case_file("tests/cases/release12/workload.txt");
+        "figures": begin
+          sequences.run_case_file("tests/cases/release12/workload.txt");
+          sequences.run_case_file("tests/cases/release12/clustered.txt");
+        end
+        "refit_order":
+          sequences.run_case_file("tests/cases/release12/refit_order.txt");
+        "holes":
+          sequences.run_case_file("tests/cases/release12/holes.txt");
+        "bins": begin
+          sequences.run_case_file("tests/cases/release12/bins.txt");
+          sequences.test_large_bins();
+        end
+        "edges": begin
+          sequences.run_case_file("tests/cases/release12/edges.txt");
+          sequences.test_split_corners();
+        end
+        "lopsided":
+          sequences.run_case_file("tests/cases/release12/lopsided.txt");
+        "backpressure":
+          sequences.run_case_file("tests/cases/release12/holes.txt");
+        "reset_clk":
+          sequences.test_reset_clk();
+        "engine_reset_edges":
+          sequences.test_engine_reset_edges();
+        "reset_ahb": begin
+          sequences.test_reset_ahb();
+          sequences.test_reset_transfer();
+        end
+        "reset_transfer":
+          sequences.test_reset_transfer();
+        "refused_tail_refit":
+          sequences.test_refused_tail_refit();
+        "reset_both":
+          sequences.test_reset_both();
+        "busy": begin
+          sequences.run_case_file("tests/cases/release12/busy.txt");
+          sequences.test_busy();
+        end
+        default:
+          stop($sformatf("unknown test %s", tests[i]));
+      endcase
+    end
 
     // close with a register sweep
     sequences.expect_register(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID at the end of the run");
