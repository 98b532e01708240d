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
@@ -394,6 +394,32 @@
     assert device.status()[0] & 0xF == STATUS_DONE | STATUS_REFUSED
 
 
+@pytest.mark.parametrize("taken", [False, True])
+def test_hresetn_across_a_command(taken):
+    device = built_device(8)
+    device.write(0x0C, 0x6)
+    device.write(0x08, 5)
+    device.write(0x04, 40)
+
+    # hresetn alone either drops the BUILD or lets it run unseen
+    if taken:
+        device.write(0x00, 1)
+    device.reset_registers()
+    assert [device.read(address) for address in (0x00, 0x04, 0x08)] == [0, 24, 512]
+    assert device.status()[0] == 0
+
+    # a REFIT in the release tail runs at COUNT 512, which the engine refuses
+    device.write(0x00, 2)
+    assert device.status()[0] & 0xF == STATUS_DONE | STATUS_REFUSED | STATUS_TREE_VALID
+    assert device.last_outcome.records == []
+    device.write(0x0C, 0x6)
+
+    # the engine keeps the tree of the last BUILD that ran
+    device.write(0x08, 8)
+    device.write(0x00, 2)
+    assert device.status()[0] & STATUS_REFUSED == (STATUS_REFUSED if taken else 0)
+
+
 def large_bit(device):
     return bool(device.status()[0] & STATUS_LARGE_REBUILD)
 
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
+  // been held off by the bus reset for two hclk edges, so it never starts a
+  // command with a field that the reset is changing.
   always_ff @(posedge hclk) begin
-    if (!hrst_n) begin
+    if (!fields_rst_n) begin
       command <= 2'd0;
       ratio <= RATIO_RESET;
       count <= COUNT_RESET;
diff -ruN a/rtl/command_crossing.sv b/rtl/command_crossing.sv
--- a/rtl/command_crossing.sv
+++ b/rtl/command_crossing.sv
@@ -10,6 +10,7 @@
   input  logic       clk,
   input  logic       rst_n,
   input  logic       bus_reset_n,
+  input  logic       engine_idle,
   output logic       command_valid,
   output logic [1:0] command,
   output logic [7:0] ratio,
@@ -19,6 +20,7 @@
   logic request_toggle;
   logic toggle_synchronized;
   logic toggle_seen;
+  logic toggle_edge;
   logic arrival;
 
   // Flip the toggle for each accepted command
@@ -42,9 +44,13 @@
     toggle_seen <= toggle_synchronized;
   end
 
-  assign arrival = (toggle_synchronized != toggle_seen) && rst_n && bus_reset_n;
+  // Take a toggle edge only while the engine is idle, as every command is
+  // accepted. The engine reads the fields while it runs, so an edge that
+  // hresetn makes during an operation must load nothing.
+  assign toggle_edge = (toggle_synchronized != toggle_seen) && rst_n && engine_idle;
+  assign arrival = toggle_edge && bus_reset_n;
 
-  // Take the command and its held fields on an edge outside reset
+  // Take the command on an edge outside reset
   always_ff @(posedge clk) begin
     if (!rst_n || !bus_reset_n) begin
       command_valid <= 1'b0;
@@ -53,8 +59,11 @@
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
@@ -244,6 +245,7 @@
     .clk            (clk),
     .rst_n          (clk_reset_n),
     .bus_reset_n    (clk_bus_reset_n),
+    .engine_idle    (engine_idle),
     .command_valid  (command_valid),
     .command        (command),
     .ratio          (ratio),
diff -ruN a/tb/command_field_rules.sv b/tb/command_field_rules.sv
--- a/tb/command_field_rules.sv
+++ b/tb/command_field_rules.sv
@@ -0,0 +1,184 @@
+// Command field rules
+
+// Let the hclk command fields change only by a write of the new value, or to
+// their reset values while the delayed register reset is asserted and the clk
+// side's copy of hresetn has been low for at least one clk period. Hold the
+// clk-side fields while the engine runs, since it reads them throughout.
+module command_field_rules (
+  input logic        clk,
+  input logic        clk_reset_n,
+  input logic        engine_idle,
+  input logic [1:0]  command,
+  input logic [7:0]  ratio,
+  input logic [9:0]  count,
+  input logic        hclk,
+  input logic        hsel,
+  input logic [7:0]  haddr,
+  input logic [1:0]  htrans,
+  input logic        hwrite,
+  input logic        hready,
+  input logic [31:0] hwdata,
+  input logic        clk_bus_reset_n,
+  input logic        hclk_reset_delayed_n,
+  input logic [1:0]  register_command,
+  input logic [7:0]  register_ratio,
+  input logic [9:0]  register_count
+);
+
+  localparam logic [5:0] COMMAND_WORD = 6'h00;
+  localparam logic [5:0] RATIO_WORD = 6'h01;
+  localparam logic [5:0] COUNT_WORD = 6'h02;
+
+  realtime clk_rise_time = 0.0;
+  realtime clk_period = 0.0;
+  realtime bus_reset_fall_time = 0.0;
+  bit armed = 0;
+  bit reset_seen = 0;
+  bit write_pending = 0;
+  logic [5:0] write_word = '0;
+
+  // conditions of the last hclk edge
+  logic [19:0] fields_before;
+  logic [19:0] written_before;
+  bit [2:0] writes_before;
+  bit clear_allowed;
+  string clear_text;
+  realtime edge_time_before;
+
+  // clk side of the last clk edge
+  bit running_before = 0;
+  logic [19:0] taken_before;
+  realtime clk_edge_time_before;
+
+  // measure the clk period
+  always @(posedge clk) begin
+    clk_period = $realtime - clk_rise_time;
+    clk_rise_time = $realtime;
+  end
+
+  always @(posedge clk) begin : running_rules
+    if (running_before && {command, ratio, count} !== taken_before)
+      $error("clk-side fields changed from %0d, %0d, %0d to %0d, %0d, %0d on the clk edge at %0.3f ns while the engine ran",
+             taken_before[19:18], taken_before[17:10], taken_before[9:0], command, ratio, count, clk_edge_time_before);
+    running_before = clk_reset_n === 1'b1 && engine_idle === 1'b0;
+    taken_before = {command, ratio, count};
+    clk_edge_time_before = $realtime;
+  end
+
+  always @(negedge clk_bus_reset_n) begin
+    bus_reset_fall_time = $realtime;
+  end
+
+  function automatic void judge(input string name, input logic [9:0] old_value, input logic [9:0] new_value, input bit written,
+                                input logic [9:0] written_value, input logic [9:0] reset_value);
+    if (new_value === old_value || (written && new_value === written_value) || (clear_allowed && new_value === reset_value))
+      return;
+    $error("%s field changed from %0d to %0d on the hclk edge at %0.3f ns without a write of that value, %s",
+           name, old_value, new_value, edge_time_before, clear_text);
+  endfunction
+
+  always @(posedge hclk) begin : rules
+    logic [19:0] fields;
+
+    // judge the change made on the last edge
+    fields = {register_command, register_ratio, register_count};
+    if (armed && !$isunknown(fields_before) && fields !== fields_before) begin
+      judge("COMMAND", 10'(fields_before[19:18]), 10'(fields[19:18]), writes_before[2], 10'(written_before[19:18]), 10'd0);
+      judge("RATIO", 10'(fields_before[17:10]), 10'(fields[17:10]), writes_before[1], 10'(written_before[17:10]), 10'd24);
+      judge("COUNT", fields_before[9:0], fields[9:0], writes_before[0], written_before[9:0], 10'd512);
+    end
+
+    // note what this edge may change
+    writes_before[2] = write_pending && hready === 1'b1 && write_word == COMMAND_WORD;
+    writes_before[1] = write_pending && hready === 1'b1 && write_word == RATIO_WORD;
+    writes_before[0] = write_pending && hready === 1'b1 && write_word == COUNT_WORD;
+    written_before = {hwdata[1:0], hwdata[7:0], hwdata[9:0]};
+    clear_allowed = hclk_reset_delayed_n === 1'b0 && clk_bus_reset_n === 1'b0 && $realtime - bus_reset_fall_time >= clk_period;
+    clear_text = $sformatf("with hclk_reset_delayed_n %b and clk_bus_reset_n %b, which fell %0.3f ns before, against a clk period of %0.3f ns",
+                           hclk_reset_delayed_n, clk_bus_reset_n, $realtime - bus_reset_fall_time, clk_period);
+    fields_before = fields;
+    edge_time_before = $realtime;
+    // judge from the end of the first reset on, since a random start may
+    // leave the fields anywhere before it
+    reset_seen |= (hclk_reset_delayed_n === 1'b0);
+    armed |= reset_seen && hclk_reset_delayed_n === 1'b1;
+
+    // follow the bus into the next data phase
+    if (hready === 1'b1) begin
+      write_pending = hsel === 1'b1 && htrans[1] === 1'b1 && hwrite === 1'b1;
+      write_word = haddr[7:2];
+    end
+  end
+
+endmodule
+
+// Let the clk-side fields take the held hclk fields on every toggle edge
+// outside the clk reset while the engine is idle, those of the bus reset too.
+module crossing_field_rules (
+  input logic       clk,
+  input logic       rst_n,
+  input logic       bus_reset_n,
+  input logic       engine_idle,
+  input logic       toggle_synchronized,
+  input logic       toggle_seen,
+  input logic [1:0] request_command,
+  input logic [7:0] request_ratio,
+  input logic [9:0] request_count,
+  input logic [1:0] command,
+  input logic [7:0] ratio,
+  input logic [9:0] count
+);
+
+  bit edge_before = 0;
+  logic bus_reset_before;
+  logic [19:0] held;
+  realtime edge_time_before;
+
+  always @(posedge clk) begin : rules
+    if (edge_before && {command, ratio, count} !== held)
+      $error("clk-side fields %0d, %0d, %0d after the toggle edge at %0.3f ns, the hclk side held %0d, %0d, %0d, clk_bus_reset_n %b",
+             command, ratio, count, edge_time_before, held[19:18], held[17:10], held[9:0], bus_reset_before);
+    edge_before = rst_n === 1'b1 && engine_idle === 1'b1 && !$isunknown({toggle_synchronized, toggle_seen})
+                  && toggle_synchronized != toggle_seen;
+    bus_reset_before = bus_reset_n;
+    held = {request_command, request_ratio, request_count};
+    edge_time_before = $realtime;
+  end
+
+endmodule
+
+bind daleth_bvh command_field_rules u_command_field_rules (
+  .clk                 (clk),
+  .clk_reset_n         (clk_reset_n),
+  .engine_idle         (engine_idle),
+  .command             (command),
+  .ratio               (ratio),
+  .count               (count),
+  .hclk                (hclk),
+  .hsel                (hsel),
+  .haddr               (haddr),
+  .htrans              (htrans),
+  .hwrite              (hwrite),
+  .hready              (hready),
+  .hwdata              (hwdata),
+  .clk_bus_reset_n     (clk_bus_reset_n),
+  .hclk_reset_delayed_n(hclk_reset_delayed_n),
+  .register_command    (register_command),
+  .register_ratio      (register_ratio),
+  .register_count      (register_count)
+);
+
+bind command_crossing crossing_field_rules u_crossing_field_rules (
+  .clk                (clk),
+  .rst_n              (rst_n),
+  .bus_reset_n        (bus_reset_n),
+  .engine_idle        (engine_idle),
+  .toggle_synchronized(toggle_synchronized),
+  .toggle_seen        (toggle_seen),
+  .request_command    (request_command),
+  .request_ratio      (request_ratio),
+  .request_count      (request_count),
+  .command            (command),
+  .ratio              (ratio),
+  .count              (count)
+);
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
@@ -55,6 +55,15 @@
   localparam int MINIMUM_HRESET_EDGES_IN_PHASE = 3;
   localparam int ERROR_LIMIT = 5;
   localparam int STACK_ENTRIES = 10;
+  // hclk runs this much slower than four clk periods while hresetn is swept
+  // across command crossings, so that its phase walks across the clk period.
+  localparam real HCLK_WALK_NS = 0.024;
+  localparam int TRANSFER_INSTANCES = 16;
+  localparam int TRANSFER_FIRST_CYCLE = -2;
+  localparam int TRANSFER_LAST_CYCLE = 6;
+  localparam int PHASE_BINS = 8;
+  localparam int COMMAND_START_EDGES = 4;
+  localparam real EDGE_CLEARANCE_NS = 0.01;
 
   typedef enum int {EXPECT_UNKNOWN, EXPECT_IDLE, EXPECT_ACTIVE, EXPECT_ENDING} engine_expect_t;
   typedef enum int {READY_HIGH, READY_LIGHT, READY_HEAVY} ready_mode_t;
@@ -837,6 +846,22 @@
     end
   end
 
+  // clock edge times, to place events against both clocks
+  realtime clk_rise_time = 0.0;
+  realtime clk_rise_period = 1.0;
+  realtime hclk_rise_time = 0.0;
+  realtime hclk_rise_period = 4.0;
+
+  always @(posedge clk) begin : clk_edge_times
+    clk_rise_period = $realtime - clk_rise_time;
+    clk_rise_time = $realtime;
+  end
+
+  always @(posedge hclk) begin : hclk_edge_times
+    hclk_rise_period = $realtime - hclk_rise_time;
+    hclk_rise_time = $realtime;
+  end
+
   // Keep the stimulus in a class, so that Verilator compiles each task once
   // instead of inlining it into every caller.
   class bench_sequences;
@@ -1946,6 +1971,246 @@
     endtask
 
     // -------------------------------------------------------------------------
+    // hresetn across a command's crossing
+
+    int transfer_taken [TRANSFER_LAST_CYCLE - TRANSFER_FIRST_CYCLE + 1];
+    int transfer_dropped [TRANSFER_LAST_CYCLE - TRANSFER_FIRST_CYCLE + 1];
+    int transfer_phases [PHASE_BINS];
+    int tail_accepted = 0;
+    int tail_refused = 0;
+
+    // Tell whether a moment lies within the clearance of a clock's edge
+    function bit near_edge(input realtime moment, input realtime edge_time, input realtime period);
+      realtime offset;
+      offset = moment - edge_time - period * $floor((moment - edge_time) / period + 0.5);
+      return offset < EDGE_CLEARANCE_NS && offset > -EDGE_CLEARANCE_NS;
+    endfunction
+
+    // Number an hclk edge from the rise of hresetn, the first edge after it
+    // being edge 1 and the last one before it edge 0
+    function int edge_after_rise(input realtime edge_time, input realtime rise);
+      if (edge_time < rise)
+        return -$rtoi($floor((rise - edge_time) / hclk_rise_period));
+      return $rtoi($ceil((edge_time - rise) / hclk_rise_period));
+    endfunction
+
+    // Round to the bench's time precision
+    function realtime on_picoseconds(input realtime moment);
+      return $floor(moment * 1000.0 + 0.5) / 1000.0;
+    endfunction
+
+    // Drop hresetn alone in the given clk cycle of a command's crossing,
+    // counted from the clk cycle that holds the hclk edge ending the COMMAND
+    // write, with that edge in the given phase bin of the clk period. A master
+    // outside the reset then writes REFIT, which the bus samples on the given
+    // hclk edge after hresetn rises.
+    task transfer_trial(input int trial, input int cycle, input int phase_bin, input bit long_reset, input int sample_edge);
+      logic [31:0] command;
+      logic [31:0] value;
+      logic [31:0] status;
+      int count;
+      int ratio;
+      int id;
+      int tail_id;
+      int waited;
+      int records_left;
+      bit lost;
+      bit taken;
+      bit accepted;
+      bit before_accept;
+      realtime accept_time;
+      realtime cycle_start;
+      realtime fraction;
+      realtime fall_time;
+      realtime rise_time;
+      realtime length;
+      string what;
+
+      // take fields that differ from the last trial's and from the reset values
+      ratio = 25 + trial;
+      if (trial % 3 == 2) begin
+        command = REFIT;
+        count = model.built_count;
+        move_instances(count, count, 2500);
+      end else begin
+        command = BUILD;
+        count = 3 + (5 * trial) % (TRANSFER_INSTANCES - 2);
+      end
+      what = $sformatf("trial %0d, %s of %0d at ratio %0d", trial, (command == BUILD) ? "BUILD" : "REFIT", count, ratio);
+      wait_updates();
+      configure(count, ratio);
+      engine_expect = EXPECT_UNKNOWN;
+
+      // Wait for the phase of the trial. A write queued on a falling edge is
+      // sampled on the second rising edge after and ends on the third.
+      waited = 0;
+      do begin
+        @(negedge hclk);
+        accept_time = hclk_rise_time + 3.0 * hclk_rise_period;
+        cycle_start = clk_rise_time + clk_rise_period * $floor((accept_time - clk_rise_time) / clk_rise_period);
+        fraction = (accept_time - cycle_start) / clk_rise_period * PHASE_BINS - real'(phase_bin);
+        waited++;
+        if (waited > 200)
+          stop($sformatf("%s: hclk never reached phase bin %0d against clk", what, phase_bin));
+      end while (fraction < 0.1 || fraction > 0.9);
+
+      // place the fall and the rise clear of both clocks' edges
+      do begin
+        fall_time = cycle_start + clk_rise_period * (real'(cycle) + 0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0);
+        fall_time = on_picoseconds(fall_time);
+      end while (near_edge(fall_time, accept_time, hclk_rise_period));
+      length = real'(MINIMUM_RESET_NS);
+      if (long_reset)
+        length += real'($urandom_range(1000, 12000)) / 1000.0;
+      while (near_edge(fall_time + length, accept_time, hclk_rise_period) || near_edge(fall_time + length, cycle_start, clk_rise_period))
+        length += EDGE_CLEARANCE_NS;
+      rise_time = on_picoseconds(fall_time + length);
+      before_accept = (fall_time < accept_time);
+
+      ahb_issue(1, COMMAND_ADDRESS, command, 0, id);
+      taken = 0;
+      fork
+        // arm the model when the engine takes the command
+        begin
+          while ($realtime < cycle_start + (COMMAND_START_EDGES + 4) * clk_rise_period) begin
+            @(posedge clk);
+            if (!taken && update_ready === 1'b0) begin
+              taken = 1;
+              arm_operation(command, count, ratio, accept_time);
+            end
+          end
+        end
+
+        // drop hresetn alone
+        begin
+          #(fall_time - $realtime);
+          assert_ahb_reset();
+          if (clk_rise_time - cycle_start - cycle * clk_rise_period > 0.001 || clk_rise_time - cycle_start - cycle * clk_rise_period < -0.001)
+            stop($sformatf("%s: hresetn fell after the clk edge at %0.3f ns, planned after %0.3f ns", what, clk_rise_time, cycle_start + cycle * clk_rise_period));
+
+          // Let the master in the reset drop its transfers on the first edge.
+          // From there it acts as a master outside the reset.
+          @(posedge hclk);
+          @(negedge hclk);
+          master_follows_reset = 0;
+          idle_deselect = 1;
+          fork
+            begin
+              #(rise_time - $realtime);
+              release_ahb_reset();
+            end
+            begin
+              while (edge_after_rise(hclk_rise_time + hclk_rise_period, rise_time) < sample_edge - 1)
+                @(negedge hclk);
+              if (edge_after_rise(hclk_rise_time + hclk_rise_period, rise_time) != sample_edge - 1)
+                stop($sformatf("%s: missed hclk edge %0d after hresetn rose", what, sample_edge - 1));
+              ahb_issue(1, COMMAND_ADDRESS, REFIT, 0, tail_id);
+            end
+          join
+        end
+      join
+
+      // the REFIT of the release tail ends on edge 5 like any held write
+      ahb_wait(tail_id, value, lost);
+      records_left = expected_records.size();
+      master_follows_reset = 1;
+      idle_deselect = 0;
+      if (lost || ahb_sample_edge[tail_id] != sample_edge || ahb_end_edge[tail_id] != REGISTER_RELEASE_EDGES + 1)
+        fail($sformatf("%s: REFIT sampled on hclk edge %0d after hresetn rose, planned for %0d, ended on edge %0d, expected %0d, lost %0d",
+                       what, ahb_sample_edge[tail_id], sample_edge, ahb_end_edge[tail_id], REGISTER_RELEASE_EDGES + 1, lost));
+
+      // the write itself ends on the edge planned, unless hresetn came first
+      if (ahb_lost[id] != before_accept)
+        fail($sformatf("%s: COMMAND write lost %0d with hresetn falling %0.3f ns from its last edge", what, ahb_lost[id], fall_time - accept_time));
+      else if (!before_accept && (ahb_end_time[id] - accept_time > 0.001 || ahb_end_time[id] - accept_time < -0.001))
+        stop($sformatf("%s: COMMAND write ended at %0.3f ns, planned for %0.3f ns", what, ahb_end_time[id], accept_time));
+
+      // The command starts only if its write ended before the fall, and it
+      // must have started when the fall comes after the clk edge on which
+      // update_ready falls.
+      if (taken && before_accept)
+        fail($sformatf("%s: the engine took the command, whose write ended on the first hclk edge after hresetn fell", what));
+      if (!taken && fall_time > cycle_start + COMMAND_START_EDGES * clk_rise_period)
+        fail($sformatf("%s: the command was dropped, with hresetn falling after clk edge %0d of its crossing", what, COMMAND_START_EDGES));
+
+      // registers after the reset
+      read_register(ID_ADDRESS, value);
+      check_identity(value, $sformatf("%s: after hresetn", what));
+      expect_register(RATIO_ADDRESS, 32'd24, 32'hFFFF_FFFF, $sformatf("%s: RATIO after hresetn", what));
+      expect_register(COUNT_ADDRESS, 32'd512, 32'hFFFF_FFFF, $sformatf("%s: COUNT after hresetn", what));
+
+      // The REFIT of the release tail is accepted if the engine was seen idle,
+      // and then refused by the engine, since COUNT reads 512.
+      read_register(COMMAND_ADDRESS, value);
+      accepted = (value == REFIT);
+      if (value !== REFIT && value !== 32'd0)
+        fail($sformatf("%s: COMMAND reads %08h after a REFIT in the release tail", what, value));
+      if (!taken && !accepted)
+        fail($sformatf("%s: REFIT written on hclk edge %0d after hresetn refused, with the engine idle", what, sample_edge));
+      if (taken && records_left > 0 && accepted)
+        fail($sformatf("%s: REFIT written on hclk edge %0d after hresetn accepted with %0d records still to send", what, sample_edge, records_left));
+      if (accepted) begin
+        arm_operation(REFIT, 512, 24, ahb_end_time[tail_id]);
+        finish_operation(REFIT, 1);
+        tail_accepted++;
+      end else begin
+        wait_idle(status);
+        if (expected_records.size() != 0 || operation_armed)
+          fail($sformatf("%s: STATUS.busy cleared with %0d records missing", what, expected_records.size()));
+        if (!status[REFUSED] || status[DONE] || status[TREE_VALID] || status[ENGINE_RESET] || status[24:16] != 0)
+          fail($sformatf("%s: STATUS %08h after a REFIT refused in the release tail", what, status));
+        expect_large_cleared(status, what);
+        clear_flags();
+        tail_refused++;
+      end
+      engine_expect = EXPECT_IDLE;
+      rule_holdoff_until = $realtime;
+
+      // count the outcome
+      if (taken)
+        transfer_taken[cycle - TRANSFER_FIRST_CYCLE]++;
+      else
+        transfer_dropped[cycle - TRANSFER_FIRST_CYCLE]++;
+      transfer_phases[phase_bin]++;
+      note($sformatf("%s: hresetn for %0.3f ns from %0.3f ns into clk cycle %0d, write ending %0.3f ns into cycle 0: %s, REFIT on edge %0d %s",
+                     what, length, fall_time - cycle_start - cycle * clk_rise_period, cycle, accept_time - cycle_start,
+                     taken ? "taken" : "dropped", sample_edge, accepted ? "accepted" : "refused"));
+    endtask
+
+    task test_reset_transfer();
+      int trial;
+      note("hresetn alone in each clk cycle of a command's crossing");
+      bring_up(TRANSFER_INSTANCES, 24, 0);
+
+      // walk hclk's phase against clk
+      hclk_period = 4.0 * clk_period + HCLK_WALK_NS;
+      repeat (3) @(posedge hclk);
+      note($sformatf("hclk %0.3f ns against clk %0.3f ns", hclk_rise_period, clk_rise_period));
+
+      // Sweep the fall over the cycles of the crossing, each at every phase of
+      // the write's last edge, the minimum length and a longer one in turn.
+      trial = 0;
+      for (int pass = 0; pass < PHASE_BINS; pass++) begin
+        for (int cycle = TRANSFER_FIRST_CYCLE; cycle <= TRANSFER_LAST_CYCLE; cycle++) begin
+          transfer_trial(trial, cycle, (pass + cycle - TRANSFER_FIRST_CYCLE) % PHASE_BINS, pass % 2, 1 + trial % 2);
+          trial++;
+        end
+      end
+
+      // report the outcomes and the phases visited
+      for (int cycle = TRANSFER_FIRST_CYCLE; cycle <= TRANSFER_LAST_CYCLE; cycle++)
+        note($sformatf("clk cycle %0d of the crossing: %0d commands taken, %0d dropped", cycle,
+                       transfer_taken[cycle - TRANSFER_FIRST_CYCLE], transfer_dropped[cycle - TRANSFER_FIRST_CYCLE]));
+      foreach (transfer_phases[bin])
+        if (transfer_phases[bin] == 0)
+          fail($sformatf("no trial ended the COMMAND write in phase bin %0d of the clk period", bin));
+      note($sformatf("REFIT in the release tail: %0d accepted, %0d refused", tail_accepted, tail_refused));
+      if (tail_accepted == 0 || tail_refused == 0)
+        fail("the REFIT of the release tail was not both accepted and refused");
+      hclk_period = 4.0 * clk_period;
+    endtask
+
+    // -------------------------------------------------------------------------
     // resets at the shift clock rate
 
     // Hold the resets from a falling edge over that many rising edges, 0
@@ -2037,6 +2302,23 @@
       configure(count, 24);
       move_instances(count, count, 3000);
       run_operation(REFIT);
+
+      // Reset the slave alone in a BUILD, after an even and then an odd number
+      // of commands since the last hresetn. The command toggle then stands at
+      // 0 and at 1, and clearing it sends the clk side one more toggle edge.
+      for (int round = 0; round < 2; round++) begin
+        note($sformatf("hresetn alone for %0d hclk edges in a BUILD, command toggle at %0d", MINIMUM_HRESET_EDGES_IN_PHASE, round));
+        if (round == 1)
+          run_operation(REFIT);
+        move_instances(count, count, 3000);
+        start_operation(BUILD);
+
+        // Wait for the engine to take the BUILD, four clk edges after the
+        // write at this rate, so that the reset meets it running
+        repeat ($urandom_range(6, 20)) @(posedge clk);
+        pulse_resets(0, MINIMUM_HRESET_EDGES_IN_PHASE, 0, id);
+        finish_after_ahb_reset(count);
+      end
     endtask
 
     // Change the periods a quarter period after a falling edge, so that the
@@ -2725,7 +3007,7 @@
         update_gap_percent = 30;
         ahb_noise_percent = 10;
       end
-      "reset_clk", "reset_ahb", "reset_both", "busy":
+      "reset_clk", "reset_ahb", "reset_both", "reset_transfer", "busy":
         ready_mode = READY_LIGHT;
       default: ;
     endcase
@@ -2767,8 +3049,12 @@
         sequences.run_case_file("tests/cases/release12/holes.txt");
       "reset_clk":
         sequences.test_reset_clk();
-      "reset_ahb":
+      "reset_ahb": begin
         sequences.test_reset_ahb();
+        sequences.test_reset_transfer();
+      end
+      "reset_transfer":
+        sequences.test_reset_transfer();
       "reset_both":
         sequences.test_reset_both();
       "busy": begin
