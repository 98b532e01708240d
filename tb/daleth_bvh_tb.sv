// Daleth-BVH top-level testbench

`timescale 1ns/1ps

module daleth_bvh_tb;

  import bvh_reference::*;

  // register map
  localparam logic [7:0] COMMAND_ADDRESS = 8'h00;
  localparam logic [7:0] RATIO_ADDRESS = 8'h04;
  localparam logic [7:0] COUNT_ADDRESS = 8'h08;
  localparam logic [7:0] STATUS_ADDRESS = 8'h0C;
  localparam logic [7:0] ID_ADDRESS = 8'h10;
  localparam logic [31:0] BUILD = 32'd1;
  localparam logic [31:0] REFIT = 32'd2;
  localparam int EVALUATOR_COUNT = 3;

  // The derivative of 1,024 instances is another part, since software must
  // tell the COUNT range and the record width apart.
  localparam logic [15:0] PART_NUMBER = (INSTANCES == 1024) ? 16'hDB7F : 16'hDB7E;
  localparam logic [7:0] REVISION = (INSTANCES == 1024) ? 8'h52 : 8'h42;
  localparam logic [31:0] ID_VALUE = {PART_NUMBER, REVISION, 8'(EVALUATOR_COUNT)};

  // COUNT field and the instance counts that it takes
  localparam logic [31:0] COUNT_MASK = (32'd1 << COUNT_BITS) - 32'd1;
  localparam int COUNT_LOW = 3;

  // case files written by the model for this size
  localparam string CASE_FOLDER = (INSTANCES == 1024) ? "tests/cases/large" : "tests/cases/release12";

  // status bits
  localparam int BUSY = 0;
  localparam int REFUSED = 1;
  localparam int DONE = 2;
  localparam int TREE_VALID = 3;
  localparam int ENGINE_RESET = 4;
  localparam int LARGE_REBUILD = 5;
  localparam logic [31:0] STATUS_RESERVED = 32'hFE00_FFC0;
  localparam logic [31:0] STATUS_FLAGS = 32'h0000_0016;
  // Every W1C clear also writes 1 to large_rebuild, which must keep its value.
  localparam logic [31:0] STATUS_CLEAR = STATUS_FLAGS | (32'h1 << LARGE_REBUILD);

  // bounds in clk cycles unless named otherwise
  localparam int START_BOUND = 12;
  localparam int END_BOUND = 64;
  localparam int RELEASE_BOUND = 12;
  localparam int RESET_READY_EDGES = 4;
  localparam int RESET_NODE_EDGES = 7;
  localparam int RESET_ACTED_EDGES = 8;
  // A data phase that hresetn drops may hold hreadyout low up to the first
  // hclk edge into the reset, which a master in that reset ignores.
  localparam int HRESET_ACTED_EDGES = 2;
  // The slave's address-phase flops follow the bus reset one edge late, so a
  // start state that no reset has cleared yet can hold hreadyout low for one
  // more edge. Judge hclk outputs from the third edge of the first reset on.
  localparam int HRESET_FIRST_ACTED_EDGES = 3;
  localparam int BUS_RELEASE_EDGES = 2;
  localparam int REGISTER_RELEASE_EDGES = 4;
  localparam int WAIT_STATE_BOUND = 8;
  localparam int MINIMUM_RESET_NS = 16;
  // rst_n must also span five clk edges and then two hclk edges, and hresetn
  // two hclk edges and two clk edges after its first. With both clocks at the
  // shift rate in phase that takes seven and three edges.
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int MINIMUM_RST_EDGES_IN_PHASE = 7;
  localparam int MINIMUM_HRESET_EDGES_IN_PHASE = 3;
  localparam int ERROR_LIMIT = 5;
  localparam int STACK_ENTRIES = INDEX_BITS + 1;
  // hclk runs this much slower than four clk periods while hresetn is swept
  // across command crossings, so that its phase walks across the clk period.
  localparam real HCLK_WALK_NS = 0.024;
  localparam int TRANSFER_INSTANCES = 16;
  localparam int SWEEP_COUNT = 18;
  localparam int TRANSFER_FIRST_CYCLE = -2;
  localparam int TRANSFER_LAST_CYCLE = 6;
  localparam int PHASE_BINS = 8;
  localparam int COMMAND_START_EDGES = 4;
  localparam real EDGE_CLEARANCE_NS = 0.01;
  // update_ready falls on the fourth or fifth clk edge after a COMMAND write
  // ends, and a REFIT that the engine refuses holds it low for two cycles.
  // The engine rule samples it on the eight clk edges after the write, which
  // see it rise again at the latest.
  localparam int REFUSAL_CYCLES = 2;
  localparam int COMMAND_WINDOW_EDGES = COMMAND_START_EDGES + REFUSAL_CYCLES + 2;
  // The REFIT's last record goes from this many clk cycles before the rise of
  // hresetn, one cycle later each round.
  localparam int FINISH_FIRST_CYCLE = -6;
  localparam int FINISH_ROUNDS = 12;

  typedef enum int {EXPECT_UNKNOWN, EXPECT_IDLE, EXPECT_ACTIVE, EXPECT_ENDING} engine_expect_t;
  typedef enum int {READY_HIGH, READY_LIGHT, READY_HEAVY} ready_mode_t;

  // clocks and resets
  realtime clk_period = 1.0;
  realtime hclk_period = 4.0;
  realtime hclk_phase;
  realtime hclk_stretch = 0.0;
  realtime functional_period;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;

  // update port
  logic update_valid = 1'b0;
  wire update_ready;
  logic [95:0] update_box = '0;
  index_t update_index = '0;

  // node port
  wire [95:0] node_box;
  wire [LINKS_BITS-1:0] node_links;
  wire [INDEX_BITS-1:0] node_index;
  wire node_valid;
  logic node_ready = 1'b1;

  // AHB-Lite
  logic hsel = 1'b0;
  logic [7:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  // scan
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

`ifdef DALETH_LARGE
  daleth_bvh_large dut (
`else
  daleth_bvh dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .update_valid(update_valid),
    .update_ready(update_ready),
    .update_box(update_box),
    .update_index(update_index),
    .node_box(node_box),
    .node_links(node_links),
    .node_index(node_index),
    .node_valid(node_valid),
    .node_ready(node_ready),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed = 1;
  int error_count = 0;
  ready_mode_t ready_mode = READY_HIGH;
  bit ready_held_high = 1;
  int update_gap_percent = 0;
  int ahb_noise_percent = 0;
  bit random_hsize = 0;
  bvh_model model;

  // reset tracking
  bit clk_checks = 0;
  bit hclk_checks = 0;
  int rst_low_edges = 0;
  int rst_high_edges = 0;
  int hrst_low_edges = 0;
  int hrst_high_edges = 0;

  // expected engine behaviour
  engine_expect_t engine_expect = EXPECT_UNKNOWN;
  realtime rule_holdoff_until = 0.0;

  // COMMAND write whose outcome the engine rule predicts and times. The
  // registers' verdict is 1 or 0 once known, -1 until read back, and so is
  // what update_ready showed until its window ends.
  bit busy_seen_clear = 0;
  bit command_watched = 0;
  int command_id;
  logic [1:0] command_code;
  realtime command_end;
  bit command_refusal;
  bit command_idle_before;
  int command_accepted;
  int command_shown;
  int command_edges;
  logic [1:COMMAND_WINDOW_EDGES] command_samples;
  // COMMAND reads the last command that the registers accepted, so a read
  // back tells the verdict only against the value that the write found.
  // hresetn clears the register, and the bench learns an accepted command
  // when it arms it or reads it back.
  logic [1:0] command_register = 2'd0;
  realtime command_cleared_time = 0.0;
  logic [1:0] command_before;
  string command_reason;
  bit command_read;
  bit command_window_cut;
  bit command_undecided;
  int rule_counts [string];
  realtime ready_rise_time = 0.0;
  // A run without cell delays never resolves the first synchronizer flop
  // late, so update_ready may fall on edge 5 only in a run given +late_sync.
  bit late_sync = 0;
  int refusals_timed = 0;
  expected_record_t expected_records [$];
  bit optional_records = 0;
  int records_taken = 0;
  int operation_records = 0;
  int operation_number = 0;
  bit operation_armed = 0;
  logic [31:0] armed_command;
  int armed_count;
  int armed_ratio;
  realtime armed_time;
  int expected_rebuilt = 0;
  bit expected_large = 0;
  bit engine_refused = 0;
  int ending_cycles = 0;
  int longest_ending = 0;
  int start_cycles = 0;
  int longest_start = 0;
  int operations_drained = 0;
  bit stall_override = 0;
  bit hold_last_record = 0;

  // figures
  bit command_counting = 0;
  realtime command_start_time;
  int command_cycles_count;
  bit command_seen_low;
  int command_figure = -1;
  bit rebuild_counting = 0;
  bit root_record_seen = 0;
  int rebuild_cycles_count;
  int rebuild_figure = -1;

  // register shadow
  int shadow_ratio = 24;
  int shadow_count = INSTANCES;

  // STATUS.large_rebuild changes only with a completion or a reset, so hold
  // its value from a checked completion or reset until the next command or reset.
  bit large_known = 0;
  bit large_held = 0;

  // operation whose records start the next shape
  bit shape_fresh = 1;
  bit shape_abandoned = 0;
  bit shape_build = 0;
  int shape_count = INSTANCES;

  // failure reporting
  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0t: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic void stop(string message);
    error_count++;
    $display("ERROR at %0t: %s", $realtime, message);
    $display("BENCH FAIL: %s", test_name);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void hold_large(bit value);
    large_known = 1;
    large_held = value;
  endfunction

  function automatic string record_text(expected_record_t record);
    return $sformatf("kind %0d index %0d links %h box %h", record.links[KIND_BIT], record.index, record.links, record.box);
  endfunction

  // -------------------------------------------------------------------------
  // shape of the rebuilds, from the records seen at the port

  class shape_monitor;
    bit build;
    int build_count;
    int walk_count [SLOTS];
    bit walk_seen [SLOTS];
    bit walk_over;
    bit in_subtree;
    int root_count;
    int limit;
    bit next_valid;
    int next_slot;
    int next_count;
    int next_depth;
    int stack_slot [$];
    int stack_count [$];
    int stack_depth [$];
    int stack_peak;
    int sah_depth;
    int tree_depth;
    int root_left_count;

    function void start(bit is_build, int count);
      build = is_build;
      build_count = count;
      walk_over = is_build;
      in_subtree = 0;
      next_valid = 0;
      stack_slot.delete();
      stack_count.delete();
      stack_depth.delete();
      stack_peak = 0;
      sah_depth = -1;
      tree_depth = -1;
      root_left_count = -1;
      foreach (walk_seen[s])
        walk_seen[s] = 0;
    endfunction

    function void take(expected_record_t record);
      link_t left;
      link_t right;
      int slot;
      left = record.links[LINK_BITS - 1:0];
      right = record.links[2 * LINK_BITS - 1:LINK_BITS];
      slot = int'(record.index);

      // close the subtree on its leaf-order records
      if (record.links[KIND_BIT]) begin
        if (!walk_over || next_valid)
          fail($sformatf("leaf-order record for word %0d before the rebuilt nodes ended", slot));
        in_subtree = 0;
        return;
      end

      // count every node during the walk
      if (!walk_over) begin
        int counts [2];
        for (int side = 0; side < 2; side++) begin
          link_t link;
          int index;
          link = (side == 0) ? left : right;
          index = int'(link[INDEX_BITS - 1:0]);
          counts[side] = 0;
          if (link[LEAF_BIT])
            counts[side] = link[PAIR_BIT] ? 2 : 1;
          else if (index < SLOTS && walk_seen[index])
            counts[side] = walk_count[index];
          else
            fail($sformatf("walk record of slot %0d links slot %0d, which the walk has not sent", slot, index));
        end
        if (slot < SLOTS) begin
          walk_count[slot] = counts[0] + counts[1];
          walk_seen[slot] = 1;
        end
        walk_over = (slot == 0);
        return;
      end
      take_node(slot, left, right);
    endfunction

    function void take_node(int slot, link_t left, link_t right);
      int count;
      int depth;
      int left_count;
      int right_count;
      bit consistent;

      // find the node's count and depth
      if (!in_subtree) begin
        if (build && slot != 0)
          fail($sformatf("BUILD sent slot %0d as its root", slot));
        if (!build && !(slot < SLOTS && walk_seen[slot])) begin
          fail($sformatf("rebuild root %0d was not sent by the walk", slot));
          return;
        end
        count = build ? build_count : walk_count[slot];
        depth = 0;
        root_count = count;
        limit = sah_limit(count);
        in_subtree = 1;
      end else if (!next_valid) begin
        fail($sformatf("node record for slot %0d after the last node of the subtree", slot));
        return;
      end else begin
        if (slot != next_slot)
          fail($sformatf("node record for slot %0d, slot %0d is due", slot, next_slot));
        count = next_count;
        depth = next_depth;
      end

      // take the split from the links
      if (left[LEAF_BIT])
        left_count = left[PAIR_BIT] ? 2 : 1;
      else if (right[LEAF_BIT])
        left_count = count - (right[PAIR_BIT] ? 2 : 1);
      else
        left_count = int'(right[INDEX_BITS - 1:0]) - slot;
      right_count = count - left_count;
      consistent = (left_count >= 1) && (right_count >= 1);
      consistent &= left[LEAF_BIT] ? (left_count == (left[PAIR_BIT] ? 2 : 1))
                                   : (left_count >= 3 && int'(left[INDEX_BITS - 1:0]) == slot + 1);
      consistent &= right[LEAF_BIT] ? (right_count == (right[PAIR_BIT] ? 2 : 1))
                                    : (right_count >= 3 && int'(right[INDEX_BITS - 1:0]) == slot + left_count);
      if (!consistent) begin
        fail($sformatf("links %03h and %03h of slot %0d do not split its %0d instances", left, right, slot, count));
        next_valid = 0;
        return;
      end
      if (depth >= limit && left_count != count >> 1)
        fail($sformatf("slot %0d at depth %0d splits %0d instances %0d | %0d, but a subtree of %0d splits by SAH only at depths below %0d",
                       slot, depth, count, left_count, right_count, root_count, limit));
      if (depth == 0)
        root_left_count = left_count;
      if (depth > tree_depth)
        tree_depth = depth;
      if (left_count != count >> 1 && depth > sah_depth)
        sah_depth = depth;

      // follow the smaller child, the left one on a tie, and stack the other
      next_valid = 1;
      next_depth = depth + 1;
      if (left_count >= 3 && right_count >= 3) begin
        stack_depth.push_back(depth + 1);
        if (right_count < left_count) begin
          stack_slot.push_back(slot + 1);
          stack_count.push_back(left_count);
          next_slot = slot + left_count;
          next_count = right_count;
        end else begin
          stack_slot.push_back(slot + left_count);
          stack_count.push_back(right_count);
          next_slot = slot + 1;
          next_count = left_count;
        end
        if (stack_slot.size() > stack_peak)
          stack_peak = stack_slot.size();
        if (stack_slot.size() > STACK_ENTRIES)
          fail($sformatf("slot %0d needs %0d stack entries, more than %0d", slot, stack_slot.size(), STACK_ENTRIES));
      end else if (left_count >= 3) begin
        next_slot = slot + 1;
        next_count = left_count;
      end else if (right_count >= 3) begin
        next_slot = slot + left_count;
        next_count = right_count;
      end else if (stack_slot.size() > 0) begin
        next_slot = stack_slot.pop_back();
        next_count = stack_count.pop_back();
        next_depth = stack_depth.pop_back();
      end else begin
        next_valid = 0;
      end
    endfunction

  endclass

  shape_monitor shapes;

  // -------------------------------------------------------------------------
  // clk side

  typedef struct {
    index_t index;
    logic [95:0] box;
  } update_t;

  update_t update_queue [$];
  expected_record_t stalled_record;
  bit stall_pending = 0;
  int ready_phase_cycles = 0;
  int ready_pattern = 0;
  int ready_period = 1;

  function automatic void launch_operation();
    bit refused;
    model.records.delete();
    if (armed_command == BUILD) begin
      model.build(armed_count);
      refused = 0;
    end else begin
      refused = model.refit(armed_count, armed_ratio);
    end
    if (!refused)
      foreach (model.records[i])
        expected_records.push_back(model.records[i]);
    expected_rebuilt = model.rebuilt_count;
    expected_large = model.large_rebuild;
    operation_armed = 0;
  endfunction

  function automatic void take_record();
    expected_record_t seen;
    expected_record_t expected;
    seen.links = node_links;
    seen.index = node_index;
    seen.box = node_box;
    if (operation_armed)
      launch_operation();
    records_taken++;
    if (optional_records) begin
      optional_records = 0;
      engine_expect = EXPECT_ACTIVE;
      rule_holdoff_until = $realtime;
    end
    if (expected_records.size() == 0) begin
      fail($sformatf("unexpected record %s", record_text(seen)));
      return;
    end
    expected = expected_records.pop_front();
    if (seen !== expected)
      fail($sformatf("operation %0d record %0d: expected %s, seen %s", operation_number, operation_records, record_text(expected), record_text(seen)));
    operation_records++;

    // follow the shape of the operation
    if (shape_fresh) begin
      shapes.start(shape_build, shape_count);
      shape_fresh = 0;
    end
    if (!shape_abandoned)
      shapes.take(seen);

    // start the rebuild figure
    if (!root_record_seen && seen.links[KIND_BIT] == 1'b0 && seen.index == '0) begin
      root_record_seen = 1;
      rebuild_counting = 1;
      rebuild_cycles_count = 0;
    end

    if (expected_records.size() == 0) begin
      operations_drained++;
      if (engine_expect == EXPECT_ACTIVE) begin
        engine_expect = EXPECT_ENDING;
        ending_cycles = 0;
      end
    end
  endfunction

  function automatic bit next_node_ready();
    if (stall_override || (hold_last_record && expected_records.size() == 1))
      return 0;
    case (ready_mode)
      READY_HIGH:
        return 1;
      READY_LIGHT:
        return $urandom_range(99) >= 12;
      default: begin
        // switch stall patterns
        if (ready_phase_cycles == 0) begin
          ready_pattern = $urandom_range(4);
          ready_period = $urandom_range(2, 9);
          ready_phase_cycles = (ready_pattern == 3) ? $urandom_range(40, 600) : $urandom_range(100, 900);
        end
        ready_phase_cycles--;
        case (ready_pattern)
          0: return $urandom_range(99) >= 50;
          1: return (ready_phase_cycles % ready_period) != 0;
          2: return (ready_phase_cycles % ready_period) == 0;
          3: return 0;
          default: return $urandom_range(99) >= 90;
        endcase
      end
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // outcome of a COMMAND write

  // Shape of update_ready over the window for an accepted command that makes
  // it fall on the given clk edge. Sample n shows it as edge n - 1 left it.
  function automatic logic [1:COMMAND_WINDOW_EDGES] accepted_shape(int fall, bit refusal);
    logic [1:COMMAND_WINDOW_EDGES] shape;
    for (int n = 1; n <= COMMAND_WINDOW_EDGES; n++)
      shape[n] = (n <= fall) || (refusal && n > fall + REFUSAL_CYCLES);
    return shape;
  endfunction

  // Find the clk edge on which update_ready fell in the window, 0 for none
  function automatic int fall_edge(logic [1:COMMAND_WINDOW_EDGES] samples);
    for (int n = 1; n < COMMAND_WINDOW_EDGES; n++)
      if (samples[n] && !samples[n + 1])
        return n;
    return 0;
  endfunction

  // Branches of the engine rule, in the order that the run reports them
  localparam int RULE_BRANCHES = 18;

  function automatic string rule_branch(int n);
    case (n)
      0: return "predicted refused for an unknown code";
      1: return "predicted refused with a command armed";
      2: return "predicted refused with records left";
      3: return "predicted open, a command that the engine takes";
      4: return "predicted open, a REFIT that the engine refuses";
      5: return "known accepted, a REFIT that the engine refuses";
      6: return "seen taken";
      7: return "seen accepted and refused by the engine";
      8: return "seen refused by the registers, engine idle";
      9: return "seen refused by the registers, engine running";
      10: return "read back as accepted";
      11: return "read back as refused";
      12: return "read back unable to tell";
      13: return "window cut by rst_n";
      14: return "read back after rst_n cut the window";
      15: return "predicted verdict left to the next write's read back";
      16: return "predicted verdict not read back before hresetn";
      default: return "undecidable, write of the held value with its window cut";
    endcase
  endfunction

  function automatic int rule_count(int n);
    return rule_counts.exists(rule_branch(n)) ? rule_counts[rule_branch(n)] : 0;
  endfunction

  function automatic void count_rule(int n);
    string name;
    name = rule_branch(n);
    if (!rule_counts.exists(name))
      rule_counts[name] = 0;
    rule_counts[name]++;
  endfunction

  // Predict a COMMAND write from the hclk edge that ends it. The registers
  // refuse it while the engine runs and for an unknown command. Otherwise
  // they accept it only if they have seen the engine idle, which the bench
  // learns from COMMAND read back. The engine refuses a REFIT without a tree
  // built over COUNT. A verdict that the rule predicted stays in
  // command_register, so the read back of a later write checks it too.
  function automatic void watch_command(int id, logic [1:0] code, realtime end_time, int accepted);
    if (command_watched && !command_read && command_accepted < 0)
      fail($sformatf("COMMAND write that ended at %0t never read back", command_end));
    else if (command_watched && !command_read)
      count_rule(15);
    else if (command_watched && command_accepted < 0 && !command_undecided)
      fail($sformatf("no verdict when the next COMMAND write came, on the write that ended at %0t", command_end));
    command_watched = 1;
    command_id = id;
    command_code = code;
    command_end = end_time;
    command_refusal = (code == REFIT[1:0]) && (!model.tree_valid || shadow_count != model.built_count);
    command_idle_before = (engine_expect == EXPECT_IDLE);
    command_accepted = accepted;
    command_before = command_register;
    command_read = (id < 0);
    command_window_cut = 0;
    command_undecided = 0;
    command_reason = "";
    if (code != BUILD[1:0] && code != REFIT[1:0])
      command_reason = "an unknown code";
    else if (operation_armed)
      command_reason = "a command armed";
    else if (expected_records.size() > 0)
      command_reason = $sformatf("%0d records left", expected_records.size());
    if (command_reason != "")
      command_accepted = 0;
    if (code != BUILD[1:0] && code != REFIT[1:0])
      count_rule(0);
    else if (operation_armed)
      count_rule(1);
    else if (expected_records.size() > 0)
      count_rule(2);
    else if (accepted == 1)
      count_rule(5);
    else
      count_rule(command_refusal ? 4 : 3);
    command_shown = -1;
    command_edges = 0;
  endfunction

  // Judge the write once the registers' verdict and update_ready's shape
  // are both known
  function automatic void judge_command();
    if (command_accepted < 0 || command_shown < 0)
      return;
    if (command_accepted == 1 && command_shown == 0) begin
      fail($sformatf("update_ready did not fall for the %s, whose write ended at %0t",
                     command_refusal ? "REFIT that the engine refused" : "command that the registers accepted", command_end));
    end else if (command_accepted == 0 && command_shown == 1) begin
      fail($sformatf("update_ready low while the engine is idle, from clk edge %0d after a COMMAND write that the registers refused",
                     fall_edge(command_samples)));
    end else if (command_accepted == 1 && command_refusal) begin
      refusals_timed++;
      count_rule(7);
      note($sformatf("REFIT refused by the engine: update_ready low for %0d clk cycles from edge %0d after its write ended at %0t",
                     REFUSAL_CYCLES, fall_edge(command_samples), command_end));
    end else if (command_accepted == 1) begin
      count_rule(6);
    end else begin
      count_rule(command_idle_before ? 8 : 9);
    end
  endfunction

  // Take the registers' verdict on the watched write
  function automatic void settle_command(bit accepted);
    if (accepted)
      command_register = command_code;
    if (command_accepted >= 0) begin
      if (accepted != command_accepted && command_reason != "")
        fail($sformatf("COMMAND reads %0d after a write that the registers must refuse for %s, which ended at %0t",
                       command_code, command_reason, command_end));
      else if (accepted != command_accepted)
        fail($sformatf("the registers %s the COMMAND write that ended at %0t", accepted ? "accepted" : "refused", command_end));
      return;
    end
    command_accepted = accepted;
    judge_command();
  endfunction

  // Report a write of the value that COMMAND held, read back, whose window
  // rst_n cut. Accepted and refused read the same and rst_n ends the shape
  // that would tell them apart, so the write is counted as undecidable
  // instead of being dropped with its verdict open.
  function automatic void leave_undecided();
    command_undecided = 1;
    count_rule(17);
    note($sformatf("COMMAND write of %0d, the value that it found, ended at %0t with its window cut by rst_n: undecidable",
                   command_code, command_end));
  endfunction

  // Read the verdict from COMMAND, which holds either the write or the
  // value that it found. A write of the value already there leaves the
  // verdict to update_ready's shape.
  function automatic void read_back_command(logic [1:0] value);
    command_read = 1;
    if (command_window_cut)
      count_rule(14);
    if (value !== command_code && value !== command_before) begin
      fail($sformatf("COMMAND reads %0d after the write of %0d that ended at %0t, expected that or %0d",
                     value, command_code, command_end, command_before));
    end else if (command_code === command_before) begin
      count_rule(12);
      if (command_accepted < 0 && command_shown >= 0) begin
        command_accepted = command_shown;
        judge_command();
      end else if (command_accepted < 0 && command_window_cut) begin
        leave_undecided();
      end
    end else if (value === command_code) begin
      count_rule(10);
      settle_command(1);
    end else begin
      count_rule(11);
      settle_command(0);
    end
  endfunction

  // Drop the watch under a reset. rst_n only cuts the window, since COMMAND
  // keeps its value, but hresetn clears COMMAND, so an open verdict not yet
  // read back would be lost.
  function automatic void reset_watch();
    if (!command_watched)
      return;
    if (hresetn !== 1'b1) begin
      if (!command_read && command_accepted < 0)
        fail($sformatf("COMMAND not read back before hresetn fell at %0t, after the write that ended at %0t", $realtime, command_end));
      else if (!command_read)
        count_rule(16);
      else if (command_accepted < 0 && !command_undecided)
        fail($sformatf("no verdict when hresetn fell at %0t, on the COMMAND write that ended at %0t", $realtime, command_end));
      command_watched = 0;
    end else if (command_edges < COMMAND_WINDOW_EDGES && !command_window_cut) begin
      command_window_cut = 1;
      count_rule(13);
      if (command_read && command_accepted < 0)
        leave_undecided();
    end
  endfunction

  // Close the window of the watched write. A write that the registers refuse
  // leaves update_ready high if the engine was idle, and otherwise lets it
  // only rise as the running operation ends.
  function automatic void close_window();
    bit accepted_seen;
    bit refused_seen;
    int fall;
    int low;
    accepted_seen = (command_samples == accepted_shape(COMMAND_START_EDGES, command_refusal))
                    || (late_sync && command_samples == accepted_shape(COMMAND_START_EDGES + 1, command_refusal));
    fall = fall_edge(command_samples);
    refused_seen = command_idle_before ? (&command_samples) : (fall == 0);
    if (!accepted_seen && !refused_seen) begin
      low = 0;
      while (fall > 0 && fall + low < COMMAND_WINDOW_EDGES && !command_samples[fall + low + 1])
        low++;
      if (fall == 0)
        fail($sformatf("update_ready low while the engine is idle, before the COMMAND write that ended at %0t", command_end));
      else if (command_refusal && low > REFUSAL_CYCLES)
        fail($sformatf("update_ready low while the engine is idle, %0d clk cycles from edge %0d for the REFIT that the engine refused, expected %0d",
                       low, fall, REFUSAL_CYCLES));
      else
        fail($sformatf("update_ready %b as clk edges 0 to %0d left it after the COMMAND write that ended at %0t, expected a fall on edge %0d%s",
                       command_samples, COMMAND_WINDOW_EDGES - 1, command_end, COMMAND_START_EDGES,
                       late_sync ? $sformatf(" or %0d", COMMAND_START_EDGES + 1) : ""));
      command_shown = (fall != 0);
      if (command_accepted < 0)
        command_accepted = command_shown;
      return;
    end
    command_shown = accepted_seen;
    if (command_read && command_accepted < 0)
      command_accepted = command_shown;
    if (accepted_seen) begin
      engine_expect = command_refusal ? EXPECT_IDLE : EXPECT_ACTIVE;
      rule_holdoff_until = $realtime;
    end
    judge_command();
  endfunction

  always @(posedge clk) begin : clk_monitor
    bit accepted;

    // count reset edges
    if (rst_n === 1'b0) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      rst_high_edges++;
      rst_low_edges = 0;
    end
    if (rst_n === 1'b0 && rst_low_edges >= RESET_NODE_EDGES - 1)
      clk_checks = 1;

    // accept updates
    accepted = (update_valid === 1'b1 && update_ready === 1'b1);
    if (accepted) begin
      model.instance_box[update_index] = update_box;
      void'(update_queue.pop_front());
    end

    if (clk_checks) begin
      // control outputs known
      if ($isunknown(update_ready) || $isunknown(node_valid))
        fail($sformatf("update_ready %b node_valid %b unknown after reset", update_ready, node_valid));

      // start the expected operation
      if (operation_armed && update_ready === 1'b0) begin
        start_cycles = int'(($realtime - armed_time) / clk_period) + 1;
        if (start_cycles > longest_start)
          longest_start = start_cycles;
        launch_operation();
      end
      if (operation_armed && rst_n === 1'b1 && $realtime > armed_time + START_BOUND * clk_period)
        fail($sformatf("update_ready still high %0d clk cycles after the command write", START_BOUND));

      // Drop the shape of an operation that rst_n ends, whose last records
      // can still come out in the first edges of the reset.
      if (rst_n === 1'b0) begin
        shape_abandoned = 1;
      end else if (update_ready === 1'b1) begin
        shape_fresh = 1;
        shape_abandoned = 0;
      end

      // take and hold records
      if (stall_pending && rst_n === 1'b1 && rst_high_edges > 1) begin
        if (node_valid !== 1'b1)
          fail($sformatf("node_valid fell with record %s not taken", record_text(stalled_record)));
        else if ({node_links, node_index, node_box} !== stalled_record)
          fail($sformatf("stalled record changed from %s to %s", record_text(stalled_record), record_text({node_links, node_index, node_box})));
      end
      if (node_valid === 1'b1 && node_ready === 1'b1)
        take_record();
      stall_pending = (node_valid === 1'b1 && node_ready === 1'b0);
      stalled_record = {node_links, node_index, node_box};
      if (node_valid === 1'b1 && $isunknown({node_links, node_index, node_box}))
        fail("record fields unknown while node_valid is high");

      // reset rules, where scan_mode does not hold the reset off
      if (rst_n === 1'b0 && scan_mode !== 1'b1 && rst_low_edges >= RESET_READY_EDGES && update_ready !== 1'b0)
        fail($sformatf("update_ready high %0d clk edges into rst_n", rst_low_edges));
      if (rst_n === 1'b0 && scan_mode !== 1'b1 && rst_low_edges >= RESET_NODE_EDGES && node_valid !== 1'b0)
        fail($sformatf("node_valid high %0d clk edges into rst_n", rst_low_edges));
      if (node_valid === 1'b1 && update_ready === 1'b1)
        fail("node_valid and update_ready high together");

      // engine rules
      // A reset that meets a watched write leaves its outcome to the reset
      // rules.
      if (hresetn !== 1'b1)
        busy_seen_clear = 0;
      if (rst_n !== 1'b1 || hresetn !== 1'b1)
        reset_watch();
      if (command_watched && !command_window_cut && command_edges < COMMAND_WINDOW_EDGES && $realtime > command_end) begin
        command_edges++;
        command_samples[command_edges] = (update_ready === 1'b1);
        if (command_edges == COMMAND_WINDOW_EDGES)
          close_window();
      end
      if (rst_n === 1'b1 && rst_high_edges > RELEASE_BOUND && $realtime >= rule_holdoff_until) begin
        if (engine_expect == EXPECT_IDLE) begin
          if (update_ready !== 1'b1 && !(command_watched && !command_window_cut && command_edges < COMMAND_WINDOW_EDGES))
            fail("update_ready low while the engine is idle");
          if (node_valid !== 1'b0 && !optional_records && expected_records.size() == 0)
            fail($sformatf("node_valid high while the engine is idle, record %s", record_text({node_links, node_index, node_box})));
        end else if (engine_expect == EXPECT_ACTIVE) begin
          if (update_ready !== 1'b0 && !optional_records && expected_records.size() > 0)
            fail($sformatf("update_ready high with %0d records still to send", expected_records.size()));
        end
      end

      // end of an operation
      if (engine_expect == EXPECT_ENDING) begin
        ending_cycles++;
        if (update_ready === 1'b1) begin
          engine_expect = EXPECT_IDLE;
          rule_holdoff_until = $realtime;
          ready_rise_time = $realtime;
          if (ending_cycles > longest_ending)
            longest_ending = ending_cycles;
        end else if (ending_cycles > END_BOUND && rst_n === 1'b1) begin
          fail($sformatf("update_ready still low %0d clk cycles after the last record", ending_cycles));
          engine_expect = EXPECT_UNKNOWN;
        end
      end

      // count figures
      if (command_counting && $realtime > command_start_time) begin
        command_cycles_count++;
        if (update_ready === 1'b0) begin
          command_seen_low = 1;
        end else if (command_seen_low) begin
          command_figure = command_cycles_count;
          command_counting = 0;
        end
      end
      if (rebuild_counting) begin
        if (rebuild_cycles_count > 0 && update_ready === 1'b1) begin
          rebuild_figure = rebuild_cycles_count;
          rebuild_counting = 0;
        end else begin
          rebuild_cycles_count++;
        end
      end
    end

    // drive the update port
    if (update_valid === 1'b1 && !accepted) begin
      update_valid <= 1'b1;
    end else if (update_queue.size() > 0 && $urandom_range(99) >= update_gap_percent) begin
      update_valid <= 1'b1;
      update_index <= update_queue[0].index;
      update_box <= update_queue[0].box;
    end else begin
      update_valid <= 1'b0;
      update_index <= index_t'($urandom);
      update_box <= {$urandom, $urandom, $urandom};
    end

    // drive node_ready
    node_ready <= next_node_ready();
  end

  // -------------------------------------------------------------------------
  // hclk side

  typedef struct {
    bit          active;
    bit          select;
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [2:0]  size;
    bit          back_to_back;
    int          waits;
    int          id;
  } ahb_transfer_t;

  ahb_transfer_t ahb_queue [$];
  ahb_transfer_t address_phase;
  ahb_transfer_t data_phase;
  int ahb_next_id = 0;
  bit ahb_finished [int];
  bit ahb_lost [int];
  logic [31:0] ahb_read_data [int];
  realtime ahb_end_time [int];
  int ahb_sample_edge [int];
  int ahb_end_edge [int];
  int ahb_completions = 0;
  int data_wait_states = 0;
  bit data_phase_timed = 0;
  int data_phase_edge = 0;
  bit master_follows_reset = 1;
  bit idle_deselect = 0;
  bit other_data_phase = 0;
  bit other_ready = 1'b1;
  int other_waits = 0;
  bit default_data_phase = 0;

  // decoder ready
  assign hready = default_data_phase ? 1'b1 : (other_data_phase ? other_ready : hreadyout);

  // Hand the engine rule what it reads on the bus: STATUS with busy 0, a
  // COMMAND write sampled after hresetn rose and before that, and COMMAND
  // read back after it
  function automatic void follow_transfer(ahb_transfer_t transfer, logic [31:0] data);
    bit sampled_high;
    sampled_high = ahb_sample_edge.exists(transfer.id) && ahb_sample_edge[transfer.id] >= 1;
    if (transfer.address[7:2] == STATUS_ADDRESS[7:2] && !transfer.write && sampled_high && data[BUSY] === 1'b0)
      busy_seen_clear = 1;
    if (transfer.address[7:2] != COMMAND_ADDRESS[7:2])
      return;
    if (!transfer.write && command_watched && !command_read && transfer.id > command_id)
      read_back_command(data[1:0]);
    if (transfer.write && sampled_high && !busy_seen_clear && engine_expect != EXPECT_UNKNOWN)
      watch_command(transfer.id, transfer.data[1:0], $realtime, -1);
  endfunction

  function automatic void finish_transfer(ahb_transfer_t transfer, bit lost, logic [31:0] data);
    if (transfer.id < 0)
      return;
    ahb_finished[transfer.id] = 1;
    ahb_lost[transfer.id] = lost;
    ahb_read_data[transfer.id] = data;
    ahb_end_time[transfer.id] = $realtime;
    ahb_end_edge[transfer.id] = hrst_high_edges;

    // start the command figure
    if (!lost && transfer.write && transfer.select && transfer.address[7:2] == COMMAND_ADDRESS[7:2]) begin
      command_counting = 1;
      command_start_time = $realtime;
      command_cycles_count = 0;
      command_seen_low = 0;
      command_figure = -1;
      rebuild_counting = 0;
      root_record_seen = 0;
      rebuild_figure = -1;
    end
    if (!lost && transfer.select)
      follow_transfer(transfer, data);
    ahb_completions++;
  endfunction

  function automatic ahb_transfer_t noise_transfer();
    ahb_transfer_t transfer;
    transfer.active = 1;
    transfer.select = 0;
    transfer.write = $urandom_range(1);
    transfer.address = 8'($urandom);
    transfer.data = $urandom;
    transfer.size = 3'd2;
    transfer.back_to_back = 0;
    transfer.waits = -1;
    transfer.id = -1;
    return transfer;
  endfunction

  // A data phase held in the release tail ends as if its address phase had
  // come on the edge that releases the registers.
  function automatic int expected_wait_states(bit write, int sample_edge);
    int held;
    held = (sample_edge < REGISTER_RELEASE_EDGES) ? REGISTER_RELEASE_EDGES - sample_edge : 0;
    return held + (write ? 0 : 1);
  endfunction

  always @(posedge hclk) begin : ahb_master
    bit bus_ready;
    bit load;
    bit slave_phase;

    // count reset edges
    if (hresetn === 1'b0) begin
      hrst_low_edges++;
      hrst_high_edges = 0;
    end else begin
      hrst_high_edges++;
      hrst_low_edges = 0;
    end
    if (hresetn === 1'b0 && hrst_low_edges >= HRESET_FIRST_ACTED_EDGES)
      hclk_checks = 1;

    // slave outputs
    slave_phase = data_phase.active && data_phase.select;
    if (hclk_checks) begin
      if (hresp !== 1'b0)
        fail($sformatf("hresp %b, expected OKAY", hresp));
      if ($isunknown(hreadyout))
        fail("hreadyout unknown after reset");
      if (hresetn === 1'b0 && hreadyout !== 1'b1 && (hrst_low_edges >= HRESET_ACTED_EDGES || !slave_phase))
        fail($sformatf("hreadyout low on hclk edge %0d into hresetn%s", hrst_low_edges, slave_phase ? ", with a data phase dropped" : ""));
      if (hresetn === 1'b1 && hreadyout !== 1'b1 && !slave_phase)
        fail($sformatf("hreadyout low on hclk edge %0d after hresetn rose, with no data phase pending", hrst_high_edges));
    end

    // The master leaves reset through its own two-flop synchronizer, so its
    // first address phase is sampled on the third hclk edge after hresetn rises.
    if (master_follows_reset && (hresetn !== 1'b1 || hrst_high_edges < BUS_RELEASE_EDGES)) begin
      // drop the transfers on the bus
      if (address_phase.active)
        finish_transfer(address_phase, 1, '0);
      if (data_phase.active)
        finish_transfer(data_phase, 1, '0);
      address_phase.active = 0;
      data_phase.active = 0;
      data_wait_states = 0;
      hsel <= 1'b0;
      htrans <= 2'b00;
      other_data_phase <= 1'b0;
      default_data_phase <= 1'b0;
      other_ready <= 1'b1;
    end else begin
      bus_ready = (hready === 1'b1);

      // count wait states
      if (!bus_ready && slave_phase) begin
        data_wait_states++;
        if (hclk_checks && data_wait_states > WAIT_STATE_BOUND)
          stop($sformatf("data phase of the transfer to %02h (write %0d) not completed after %0d wait states", data_phase.address, data_phase.write, data_wait_states));
      end

      if (bus_ready) begin
        // complete the data phase
        if (data_phase.active && data_phase.select) begin
          if (!data_phase.write && $isunknown(hrdata))
            fail($sformatf("hrdata %h unknown on a read of %02h", hrdata, data_phase.address));
          if (data_phase_timed && data_wait_states != expected_wait_states(data_phase.write, data_phase_edge))
            fail($sformatf("transfer to %02h (write %0d) sampled on hclk edge %0d after hresetn rose took %0d wait states, expected %0d", data_phase.address, data_phase.write, data_phase_edge, data_wait_states, expected_wait_states(data_phase.write, data_phase_edge)));
          finish_transfer(data_phase, 0, hrdata);
        end

        // move the address phase on
        data_phase = address_phase;
        data_wait_states = 0;
        data_phase_timed = hclk_checks && hresetn === 1'b1 && hrst_high_edges > BUS_RELEASE_EDGES;
        data_phase_edge = hrst_high_edges;
        if (data_phase.active && data_phase.id >= 0)
          ahb_sample_edge[data_phase.id] = hrst_high_edges;
        address_phase.active = 0;
        hwdata <= (data_phase.active && data_phase.write) ? data_phase.data : $urandom;
        other_data_phase <= data_phase.active && !data_phase.select;
        default_data_phase <= !data_phase.active && !hsel;
        if (data_phase.active && !data_phase.select) begin
          if (data_phase.waits >= 0)
            other_waits = data_phase.waits;
          else
            other_waits = $urandom_range(3) == 0 ? $urandom_range(1, 2) : 0;
          other_ready <= (other_waits == 0);
        end else begin
          other_ready <= 1'b1;
        end
      end else if (other_data_phase) begin
        other_waits--;
        other_ready <= (other_waits <= 0);
      end

      // present the next address phase
      load = !address_phase.active;
      if (load) begin
        if (ahb_queue.size() > 0 && (ahb_queue[0].back_to_back || $urandom_range(99) >= ahb_noise_percent)) begin
          address_phase = ahb_queue.pop_front();
        end else if (ahb_noise_percent > 0 && $urandom_range(99) < ahb_noise_percent) begin
          address_phase = noise_transfer();
        end
      end
      if (address_phase.active) begin
        hsel <= address_phase.select;
        haddr <= address_phase.address;
        htrans <= 2'b10;
        hwrite <= address_phase.write;
        hsize <= address_phase.size;
      end else if (bus_ready) begin
        hsel <= idle_deselect ? 1'b0 : 1'($urandom_range(1));
        haddr <= 8'($urandom);
        htrans <= 2'b00;
        hwrite <= $urandom_range(1);
        hsize <= 3'd2;
      end
    end
  end

  // clock edge times, to place events against both clocks
  realtime clk_rise_time = 0.0;
  realtime clk_rise_period = 1.0;
  realtime hclk_rise_time = 0.0;
  realtime hclk_rise_period = 4.0;

  always @(posedge clk) begin : clk_edge_times
    clk_rise_period = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  always @(posedge hclk) begin : hclk_edge_times
    hclk_rise_period = $realtime - hclk_rise_time;
    hclk_rise_time = $realtime;
  end

  // Keep the stimulus in a class, so that Verilator compiles each task once
  // instead of inlining it into every caller.
  class bench_sequences;

    // AHB requests
    task ahb_issue(input bit write, input logic [7:0] address, input logic [31:0] data, input bit back_to_back, output int id);
      ahb_transfer_t transfer;
      transfer.active = 1;
      transfer.select = 1;
      transfer.write = write;
      transfer.address = address;
      transfer.data = data;
      transfer.size = 3'd2;
      transfer.back_to_back = back_to_back;
      transfer.waits = -1;

      // vary hsize and haddr[1:0]
      if (random_hsize && $urandom_range(3) == 0) begin
        transfer.size = 3'($urandom_range(1));
        transfer.address[1:0] = 2'($urandom);
      end
      transfer.id = ahb_next_id;
      ahb_next_id++;
      ahb_queue.push_back(transfer);
      id = transfer.id;
      if (write && address[7:2] == COMMAND_ADDRESS[7:2])
        large_known = 0;
    endtask

    // a transfer to another slave with set wait states
    function void ahb_issue_other(input int waits);
      ahb_transfer_t transfer;
      transfer = noise_transfer();
      transfer.waits = waits;
      ahb_queue.push_back(transfer);
    endfunction

    // drop queued requests
    function void ahb_flush();
      while (ahb_queue.size() > 0) begin
        ahb_transfer_t transfer;
        transfer = ahb_queue.pop_front();
        finish_transfer(transfer, 1, '0);
      end
    endfunction

    task ahb_wait(input int id, output logic [31:0] data, output bit lost);
      // wait on a counter, since a named event can stay triggered in Verilator
      while (!ahb_finished.exists(id)) begin
        int seen;
        seen = ahb_completions;
        wait (ahb_completions != seen);
      end
      data = ahb_read_data[id];
      lost = ahb_lost[id];
    endtask

    task write_register(input logic [7:0] address, input logic [31:0] data);
      int id;
      logic [31:0] unused;
      bit lost;
      ahb_issue(1, address, data, 0, id);
      ahb_wait(id, unused, lost);
      if (lost)
        fail($sformatf("write of %08h to %02h lost", data, address));
    endtask

    task read_register(input logic [7:0] address, output logic [31:0] data);
      int id;
      bit lost;
      ahb_issue(0, address, '0, 0, id);
      ahb_wait(id, data, lost);
      if (lost)
        fail($sformatf("read of %02h lost", address));
    endtask

    task expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
      logic [31:0] value;
      read_register(address, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
    endtask

    // read STATUS with its invariants
    task read_status(output logic [31:0] status);
      read_register(STATUS_ADDRESS, status);
      if ((status & STATUS_RESERVED) != 0)
        fail($sformatf("STATUS %08h has reserved bits set", status));
      if (!status[BUSY] && engine_expect == EXPECT_ACTIVE && !optional_records && expected_records.size() > 0)
        fail($sformatf("STATUS.busy reads 0 with %0d records still to send", expected_records.size()));
      if (!status[BUSY] && operation_armed && rst_n === 1'b1)
        fail("STATUS.busy reads 0 before the engine took the command");
      if (large_known && status[LARGE_REBUILD] !== large_held)
        fail($sformatf("STATUS %08h: large_rebuild reads %0d without a completion or reset, expected %0d", status, status[LARGE_REBUILD], large_held));
    endtask

    task expect_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
      logic [31:0] status;
      read_status(status);
      if ((status & mask) !== (expected & mask))
        fail($sformatf("%s: STATUS reads %08h, expected %08h under mask %08h", what, status, expected, mask));
    endtask

    // poll STATUS until busy clears
    task wait_idle(output logic [31:0] status);
      int polls;
      polls = 0;
      do begin
        read_status(status);
        polls++;
        if (polls > 40000)
          stop("STATUS.busy never cleared");
        if (status[BUSY])
          repeat ($urandom_range(3)) @(posedge hclk);
      end while (status[BUSY]);
    endtask

    task clear_flags();
      write_register(STATUS_ADDRESS, STATUS_CLEAR);
      expect_status(32'h0, STATUS_FLAGS, "flags after W1C");
    endtask

    // large_rebuild reads 0 once a reset has acted, until the next completion
    function void expect_large_cleared(input logic [31:0] status, input string what);
      if (status[LARGE_REBUILD])
        fail($sformatf("%s: STATUS %08h shows large_rebuild", what, status));
      hold_large(0);
    endfunction

    // -------------------------------------------------------------------------
    // stimulus helpers

    task wait_updates();
      int guard;
      guard = 0;
      while (update_queue.size() > 0 || update_valid === 1'b1) begin
        @(posedge clk);
        guard++;
        if (guard > 200000)
          stop("updates never accepted");
      end
      @(posedge clk);
    endtask

    function logic [95:0] random_box(int style);
      logic [95:0] box;
      for (int axis = 0; axis < 3; axis++) begin
        int low;
        int size;
        case (style)
          0: begin
            low = $urandom_range(60000);
            size = $urandom_range(3000);
          end
          1: begin
            low = 20000 + $urandom_range(2000) + 9000 * $urandom_range(2);
            size = $urandom_range(400);
          end
          2: begin
            low = $urandom_range(65535);
            size = ($urandom_range(3) == 0) ? 0 : $urandom_range(65535 - low);
          end
          default: begin
            low = 1000 * $urandom_range(6);
            size = 50;
          end
        endcase
        if (low + size > 65535)
          size = 65535 - low;
        box[16 * axis +: 16] = 16'(low);
        box[16 * axis + 48 +: 16] = 16'(low + size);
      end
      return box;
    endfunction

    function logic [95:0] moved_box(logic [95:0] box, int reach);
      logic [95:0] result;
      for (int axis = 0; axis < 3; axis++) begin
        int low;
        int size;
        int shift;
        low = box[16 * axis +: 16];
        size = box[16 * axis + 48 +: 16] - box[16 * axis +: 16];
        shift = $urandom_range(2 * reach) - reach;
        low = low + shift;
        if (low < 0)
          low = 0;
        if (low > 65535)
          low = 65535;
        if (low + size > 65535)
          size = 65535 - low;
        result[16 * axis +: 16] = 16'(low);
        result[16 * axis + 48 +: 16] = 16'(low + size);
      end
      return result;
    endfunction

    task queue_update(input int index, input logic [95:0] box);
      update_t update;
      update.index = index_t'(index);
      update.box = box;
      update_queue.push_back(update);
    endtask

    task load_instances(input int count, input int style);
      for (int i = 0; i < count; i++)
        queue_update(i, random_box(style));
      wait_updates();
    endtask

    task move_instances(input int moves, input int count, input int reach);
      for (int i = 0; i < moves; i++) begin
        int index;
        index = $urandom_range(count - 1);
        queue_update(index, moved_box(model.instance_box[index], reach));
      end
    endtask

    // -------------------------------------------------------------------------
    // resets

    task assert_clk_reset();
      rst_n = 1'b0;
      large_known = 0;
    endtask

    task release_clk_reset();
      rst_n = 1'b1;
    endtask

    task assert_ahb_reset();
      hresetn = 1'b0;
      large_known = 0;
      command_register = 2'd0;
      command_cleared_time = $realtime;
      shadow_ratio = 24;
      shadow_count = INSTANCES;
    endtask

    task release_ahb_reset();
      hresetn = 1'b1;
    endtask

    // Keep clear of the edges that start and end the span.
    task random_delay(input realtime span);
      #(span * real'($urandom_range(1, 999)) / 1000.0);
    endtask

    function bit operation_complete();
      return operation_records > 0 && expected_records.size() == 0 && !operation_armed;
    endfunction

    // drop an abandoned operation
    task abandon_operation();
      while (rst_low_edges < RESET_ACTED_EDGES && rst_n === 1'b0)
        @(posedge clk);
      expected_records.delete();
      operation_armed = 0;
      optional_records = 0;
      model.engine_reset();
      engine_expect = EXPECT_IDLE;
      rule_holdoff_until = $realtime;
    endtask

    // both resets together
    task reset_together(input realtime length);
      wait_updates();
      assert_clk_reset();
      assert_ahb_reset();
      #(length);
      abandon_operation();
      release_clk_reset();
      release_ahb_reset();
    endtask

    // -------------------------------------------------------------------------
    // operations

    task wait_drained(input int drained_before);
      wait (operations_drained != drained_before);
    endtask

    task issue_command(input logic [31:0] command, output int id);
      ahb_issue(1, COMMAND_ADDRESS, command, 0, id);
    endtask

    // Arm the model. Its records are computed when update_ready falls, so that
    // every update taken until then counts.
    task arm_operation(input logic [31:0] command, input int count, input int ratio, input realtime end_time);
      operation_number++;
      operation_records = 0;
      armed_command = command;
      armed_count = count;
      armed_ratio = ratio;
      armed_time = end_time;
      shape_build = (command == BUILD);
      shape_count = count;
      // A trial can arm its command after hresetn has cleared it
      if (end_time > command_cleared_time)
        command_register = command[1:0];
      engine_refused = (command == REFIT && (!model.tree_valid || count != model.built_count));
      if (engine_refused) begin
        operation_armed = 0;
        expected_rebuilt = 0;
        expected_large = 0;
        if (command_watched && command_end == end_time)
          settle_command(1);
        else
          watch_command(-1, command[1:0], end_time, 1);
        engine_expect = EXPECT_IDLE;
      end else begin
        operation_armed = 1;
        engine_expect = EXPECT_ACTIVE;
        rule_holdoff_until = end_time + START_BOUND * clk_period;
      end
    endtask

    task start_operation(input logic [31:0] command);
      int id;
      logic [31:0] unused;
      bit lost;
      wait_updates();
      issue_command(command, id);
      ahb_wait(id, unused, lost);
      if (lost)
        fail("command write lost");
      arm_operation(command, shadow_count, shadow_ratio, ahb_end_time[id]);
    endtask

    // check the completion
    task finish_operation(input logic [31:0] command, input bit clear, input bit sticky_refused = 0);
      logic [31:0] status;
      bit refused;
      bit large_rebuilt;
      string outcome;
      refused = engine_refused || sticky_refused;
      wait_idle(status);
      if (operation_armed)
        fail($sformatf("operation %0d: engine finished without taking the command", operation_number));
      if (expected_records.size() != 0)
        fail($sformatf("operation %0d: %0d records missing, next %s", operation_number, expected_records.size(), record_text(expected_records[0])));
      if (!status[DONE] || status[REFUSED] != refused || status[TREE_VALID] != model.tree_valid)
        fail($sformatf("operation %0d: STATUS %08h, expected done 1 refused %0d tree_valid %0d", operation_number, status, refused, model.tree_valid));
      if (status[24:16] != 9'(engine_refused ? 0 : expected_rebuilt))
        fail($sformatf("operation %0d: STATUS reports %0d subtrees rebuilt, expected %0d", operation_number, status[24:16], engine_refused ? 0 : expected_rebuilt));
      large_rebuilt = !engine_refused && expected_large;
      if (status[LARGE_REBUILD] != large_rebuilt)
        fail($sformatf("operation %0d: STATUS %08h shows large_rebuild %0d, expected %0d", operation_number, status, status[LARGE_REBUILD], large_rebuilt));
      hold_large(large_rebuilt);
      outcome = $sformatf("operation %0d %s: %0d records, %0d subtrees rebuilt", operation_number, (command == BUILD) ? "BUILD" : "REFIT", operation_records, status[24:16]);
      if (engine_refused)
        outcome = {outcome, ", refused"};
      if (status[LARGE_REBUILD])
        outcome = {outcome, ", large rebuild"};
      note(outcome);
      engine_expect = EXPECT_IDLE;
      rule_holdoff_until = $realtime;
      if (clear)
        clear_flags();
    endtask

    task run_operation(input logic [31:0] command);
      start_operation(command);
      finish_operation(command, 1);
    endtask

    // write and read back, pipelined
    task configure(input int count, input int ratio);
      int ids [4];
      logic [31:0] values [4];
      bit lost;
      ahb_issue(1, COUNT_ADDRESS, 32'(count), 0, ids[0]);
      ahb_issue(1, RATIO_ADDRESS, 32'(ratio), 1, ids[1]);
      ahb_issue(0, RATIO_ADDRESS, '0, 1, ids[2]);
      ahb_issue(0, COUNT_ADDRESS, '0, 1, ids[3]);
      for (int i = 0; i < 4; i++)
        ahb_wait(ids[i], values[i], lost);
      shadow_count = count;
      shadow_ratio = ratio;
      if (values[2] !== 32'(ratio) || values[3] !== 32'(count))
        fail($sformatf("RATIO %0d and COUNT %0d read back as %0d and %0d", ratio, count, values[2], values[3]));
      expect_status(32'h0, 32'h0000_0002, "configure");
    endtask

    // compare every bit of ID
    function void check_identity(input logic [31:0] value, input string what);
      if (value !== ID_VALUE)
        fail($sformatf("%s: ID reads %08h, expected %08h", what, value, ID_VALUE));
    endfunction

    // check the reset values
    task check_reset_values(input bit both_together);
      logic [31:0] status;
      logic [31:0] id_value;
      read_register(ID_ADDRESS, id_value);
      check_identity(id_value, "after reset");
      expect_register(RATIO_ADDRESS, 32'd24, 32'hFFFF_FFFF, "RATIO after reset");
      expect_register(COUNT_ADDRESS, 32'(INSTANCES), 32'hFFFF_FFFF, "COUNT after reset");
      expect_register(COMMAND_ADDRESS, 32'd0, 32'hFFFF_FFFF, "COMMAND after reset");
      wait_idle(status);
      if (status[REFUSED] || status[DONE] || status[TREE_VALID] || status[24:16] != 0)
        fail($sformatf("STATUS %08h after reset", status));
      expect_large_cleared(status, "after reset");
      if (both_together && status[ENGINE_RESET])
        fail($sformatf("STATUS %08h: engine_reset set after both resets together", status));
    endtask

    // bring up a tree
    task bring_up(input int count, input int ratio, input int style);
      reset_together(MINIMUM_RESET_NS + $urandom_range(20));
      check_reset_values(1);
      clear_flags();
      engine_expect = EXPECT_IDLE;
      load_instances(count, style);
      configure(count, ratio);
      run_operation(BUILD);
    endtask

    // watch for replayed commands
    task watch_idle(input int cycles);
      int records_before;
      records_before = records_taken;
      repeat (cycles) @(posedge clk);
      if (records_taken != records_before)
        fail("records appeared while the engine should be idle");
    endtask

    // -------------------------------------------------------------------------
    // case files

    typedef enum int {ACTION_RESET, ACTION_UPDATE, ACTION_WRITE, ACTION_RUN, ACTION_STATUS, ACTION_FIGURE} action_kind_t;
    typedef enum int {FIGURE_REFIT, FIGURE_REBUILD64, FIGURE_BUILD, FIGURE_STACK_PEAK, FIGURE_SAH_DEPTH, FIGURE_TREE_DEPTH} figure_t;

    typedef struct {
      action_kind_t kind;
      logic [7:0]   address;
      logic [31:0]  data;
      logic [31:0]  mask;
      logic [95:0]  box;
      int           line;
      int           records_before;
      int           records_due;
      int           push_until;
      int           expected;
    } action_t;

    action_t actions [$];
    expected_record_t file_records [$];
    int pushed_records = 0;
    int records_before_file = 0;
    logic [1:0] last_command = 2'd0;
    int last_command_count = 0;

    // A BUILD of every instance gives the build figure
    function string build_figure_name();
      return $sformatf("build%0d_cycles", INSTANCES);
    endfunction

    // Cycle figures take no value, shape figures the model's value.
    function int figure_code(string name, int fields);
      if (fields == 2) begin
        if (name == "refit_cycles")
          return FIGURE_REFIT;
        if (name == "rebuild64_cycles")
          return FIGURE_REBUILD64;
        if (name == build_figure_name())
          return FIGURE_BUILD;
      end else if (fields == 3) begin
        if (name == "stack_peak")
          return FIGURE_STACK_PEAK;
        if (name == "sah_depth")
          return FIGURE_SAH_DEPTH;
        if (name == "tree_depth")
          return FIGURE_TREE_DEPTH;
      end
      return -1;
    endfunction

    // COUNT takes a write whose field holds 3 to INSTANCES
    function bit count_in_range(logic [31:0] data);
      return (data & COUNT_MASK) >= COUNT_LOW && (data & COUNT_MASK) <= INSTANCES;
    endfunction

    function bit is_command(action_t action);
      return action.kind == ACTION_WRITE && action.address[7:2] == COMMAND_ADDRESS[7:2];
    endfunction

    task read_case_file(input string path);
      int file;
      int line_number;
      string line;
      string keyword;
      string name;
      action_t action;
      int fields;
      logic [31:0] first;
      logic [31:0] second;
      logic [31:0] third;
      logic [95:0] box;
      int value;
      expected_record_t record;

      // start from an empty list, since a run may read several files
      actions.delete();
      file_records.delete();
      pushed_records = 0;
      records_before_file = records_taken;
      file = $fopen(path, "r");
      if (file == 0)
        stop($sformatf("cannot open %s", path));
      line_number = 0;
      while ($fgets(line, file) != 0) begin
        line_number++;
        keyword = "";
        fields = $sscanf(line, "%s", keyword);
        if (fields < 1 || keyword.len() == 0 || keyword.substr(0, 0) == "#")
          continue;
        action.line = line_number;
        action.records_before = file_records.size();
        action.address = '0;
        action.data = '0;
        action.mask = '0;
        action.box = '0;
        action.expected = 0;
        if (keyword == "reset") begin
          action.kind = ACTION_RESET;
          actions.push_back(action);
        end else if (keyword == "update") begin
          fields = $sscanf(line, "%s %h %h", keyword, first, box);
          if (fields != 3 || first > INSTANCES - 1)
            stop($sformatf("%s:%0d: malformed update", path, line_number));
          action.kind = ACTION_UPDATE;
          action.data = first;
          action.box = box;
          actions.push_back(action);
        end else if (keyword == "write") begin
          fields = $sscanf(line, "%s %h %h", keyword, first, second);
          if (fields != 3)
            stop($sformatf("%s:%0d: malformed write", path, line_number));
          action.kind = ACTION_WRITE;
          action.address = first[7:0];
          action.data = second;
          actions.push_back(action);
        end else if (keyword == "run") begin
          action.kind = ACTION_RUN;
          actions.push_back(action);
        end else if (keyword == "status") begin
          fields = $sscanf(line, "%s %h %h", keyword, first, second);
          if (fields != 3)
            stop($sformatf("%s:%0d: malformed status", path, line_number));
          action.kind = ACTION_STATUS;
          action.data = first;
          action.mask = second;
          actions.push_back(action);
        end else if (keyword == "figure") begin
          fields = $sscanf(line, "%s %s", keyword, name);
          if (fields == 2 && $sscanf(line, "%s %s %d", keyword, name, value) == 3)
            fields = 3;
          if (figure_code(name, fields) < 0)
            stop($sformatf("%s:%0d: unknown figure", path, line_number));
          action.kind = ACTION_FIGURE;
          action.data = figure_code(name, fields);
          action.expected = value;
          actions.push_back(action);
        end else if (keyword == "record") begin
          fields = $sscanf(line, "%s %h %h %h %h", keyword, first, second, third, box);
          if (fields != 5 || first > 1 || third[KIND_BIT] != first[0] || third >= (32'd1 << LINKS_BITS) || second >= INSTANCES)
            stop($sformatf("%s:%0d: malformed record", path, line_number));
          record.links = third[LINKS_BITS - 1:0];
          record.index = second[INDEX_BITS - 1:0];
          record.box = box;
          file_records.push_back(record);
        end else begin
          stop($sformatf("%s:%0d: unknown action %s", path, line_number, keyword));
        end
      end
      $fclose(file);

      // A run owes the records listed before the next command write.
      foreach (actions[i]) begin
        if (actions[i].kind == ACTION_RUN) begin
          actions[i].records_due = file_records.size();
          for (int j = i + 1; j < actions.size(); j++)
            if (is_command(actions[j])) begin
              actions[i].records_due = actions[j].records_before;
              break;
            end
        end
      end
      foreach (actions[i]) begin
        if (is_command(actions[i])) begin
          actions[i].push_until = file_records.size();
          for (int j = i + 1; j < actions.size(); j++)
            if (actions[j].kind == ACTION_RUN) begin
              actions[i].push_until = actions[j].records_due;
              break;
            end
        end
      end
      note($sformatf("%s: %0d actions, %0d records", path, actions.size(), file_records.size()));
    endtask

    task report_figure(input action_t action);
      string name;
      int value;
      value = -1;
      case (action.data)
        FIGURE_REFIT: begin
          name = "refit_cycles";
          value = command_figure;
          if (last_command != REFIT[1:0])
            fail($sformatf("line %0d: %s follows no REFIT", action.line, name));
        end
        FIGURE_BUILD: begin
          name = build_figure_name();
          value = command_figure;
          if (last_command != BUILD[1:0] || last_command_count != INSTANCES)
            fail($sformatf("line %0d: %s follows no BUILD of %0d", action.line, name, INSTANCES));
        end
        FIGURE_REBUILD64: begin
          name = "rebuild64_cycles";
          value = rebuild_figure;
        end
        FIGURE_STACK_PEAK: begin
          name = "stack_peak";
          value = shapes.stack_peak;
        end
        FIGURE_SAH_DEPTH: begin
          name = "sah_depth";
          value = shapes.sah_depth;
        end
        default: begin
          name = "tree_depth";
          value = shapes.tree_depth;
        end
      endcase

      // compare the shape with the model
      if (action.data >= FIGURE_STACK_PEAK) begin
        if (value != action.expected)
          fail($sformatf("line %0d: operation %0d gave %s %0d, the model %0d", action.line, operation_number, name, value, action.expected));
        else
          note($sformatf("operation %0d: %s %0d, as in the model", operation_number, name, value));
        return;
      end

      // print the cycle count
      if (value < 0)
        fail($sformatf("figure %s was not measured in operation %0d", name, operation_number));
      else if (ready_held_high)
        $display("FIGURE %s %0d", name, value);
      else
        note($sformatf("%s %0d, not a figure with node_ready stalls", name, value));
    endtask

    task run_case_file(input string name);
      string path;
      logic [31:0] status;
      int id;
      logic [31:0] unused;
      bit lost;
      int runs;

      path = {CASE_FOLDER, "/", name, ".txt"};
      read_case_file(path);
      runs = 0;
      foreach (actions[i]) begin
        case (actions[i].kind)
          ACTION_RESET: begin
            reset_together(MINIMUM_RESET_NS);
            wait_idle(status);
            engine_expect = EXPECT_IDLE;
            rule_holdoff_until = $realtime;
            shadow_ratio = 24;
            shadow_count = INSTANCES;
          end
          ACTION_UPDATE:
            queue_update(actions[i].data, actions[i].box);
          ACTION_WRITE: begin
            wait_updates();
            ahb_issue(1, actions[i].address, actions[i].data, 0, id);
            ahb_wait(id, unused, lost);
            if (lost)
              fail($sformatf("line %0d: write lost", actions[i].line));
            if (actions[i].address[7:2] == COUNT_ADDRESS[7:2] && count_in_range(actions[i].data))
              shadow_count = int'(actions[i].data & COUNT_MASK);
            if (is_command(actions[i])) begin
              last_command = actions[i].data[1:0];
              last_command_count = shadow_count;
              shape_build = (last_command == BUILD[1:0]);
              shape_count = shadow_count;
              operation_number++;
              operation_records = 0;
              if (actions[i].push_until > pushed_records) begin
                for (int r = pushed_records; r < actions[i].push_until; r++)
                  expected_records.push_back(file_records[r]);
                pushed_records = actions[i].push_until;
                engine_expect = EXPECT_ACTIVE;
                rule_holdoff_until = ahb_end_time[id] + START_BOUND * clk_period;
              end else begin
                engine_expect = EXPECT_UNKNOWN;
              end
            end
          end
          ACTION_RUN: begin
            wait_idle(status);
            runs++;
            if (records_taken - records_before_file != actions[i].records_due)
              fail($sformatf("line %0d: %0d records seen by the end of the operation, expected %0d", actions[i].line, records_taken - records_before_file, actions[i].records_due));
            note($sformatf("line %0d: operation %0d ended, STATUS %08h, %0d records so far", actions[i].line, operation_number, status, records_taken));
            engine_expect = EXPECT_IDLE;
            rule_holdoff_until = $realtime;
          end
          ACTION_STATUS: begin
            read_status(status);
            if ((status & actions[i].mask) !== (actions[i].data & actions[i].mask))
              fail($sformatf("line %0d: STATUS reads %08h, expected %08h under mask %08h", actions[i].line, status, actions[i].data, actions[i].mask));
            if (actions[i].mask[LARGE_REBUILD])
              hold_large(actions[i].data[LARGE_REBUILD]);
          end
          ACTION_FIGURE:
            report_figure(actions[i]);
        endcase
      end
      if (pushed_records != file_records.size() || records_taken - records_before_file != file_records.size())
        fail($sformatf("%0d records listed, %0d expected by commands, %0d seen", file_records.size(), pushed_records, records_taken - records_before_file));
      note($sformatf("%s done: %0d operations, %0d records", path, runs, records_taken - records_before_file));
    endtask

    // -------------------------------------------------------------------------
    // reset runs

    // rst_n alone in traffic
    task test_reset_clk();
      int count;
      logic [31:0] status;
      bit complete;
      count = $urandom_range(24, 48);
      bring_up(count, 24, 0);

      // reset the update stream
      note("rst_n in the update stream");
      for (int round = 0; round < 3; round++) begin
        move_instances(40, count, 2000);
        repeat ($urandom_range(4, 30)) @(posedge clk);
        random_delay(clk_period);
        assert_clk_reset();
        move_instances(8, count, 2000);
        #(MINIMUM_RESET_NS + $urandom_range(12));
        abandon_operation();
        release_clk_reset();
        wait_updates();
        wait_idle(status);
        if (!status[ENGINE_RESET] || status[TREE_VALID] || status[DONE])
          fail($sformatf("STATUS %08h after rst_n", status));
        expect_large_cleared(status, "after rst_n in the update stream");
        start_operation(REFIT);
        finish_operation(REFIT, 1);
        run_operation(BUILD);
      end

      // reset a BUILD
      note("rst_n in a BUILD");
      for (int round = 0; round < 3; round++) begin
        move_instances(count, count, 3000);
        start_operation(BUILD);
        repeat ($urandom_range(2, 60 * round + 10)) @(posedge clk);
        random_delay(clk_period);
        assert_clk_reset();
        repeat (4) @(posedge hclk);
        if (round == 1) begin
          // wait for the hclk copy
          repeat (2) @(posedge hclk);
          write_register(COMMAND_ADDRESS, REFIT);
          write_register(RATIO_ADDRESS, 32'd30);
          write_register(COUNT_ADDRESS, 32'd40);
          read_status(status);
          if (!status[REFUSED] || !status[ENGINE_RESET] || !status[BUSY])
            fail($sformatf("writes while rst_n held: STATUS %08h, expected busy, refused and engine_reset", status));
          expect_register(COMMAND_ADDRESS, BUILD, 32'hFFFF_FFFF, "COMMAND after a refused write");
          expect_register(RATIO_ADDRESS, 32'(shadow_ratio), 32'hFFFF_FFFF, "RATIO after a write refused in rst_n");
          expect_register(COUNT_ADDRESS, 32'(shadow_count), 32'hFFFF_FFFF, "COUNT after a write refused in rst_n");
        end
        #(MINIMUM_RESET_NS);
        complete = operation_complete();
        abandon_operation();
        release_clk_reset();
        wait_idle(status);
        if (!status[ENGINE_RESET] || status[TREE_VALID] || (status[DONE] && !complete))
          fail($sformatf("STATUS %08h after rst_n in a BUILD, operation complete %0d", status, complete));
        expect_large_cleared(status, "after rst_n in a BUILD");
        watch_idle(200);
        clear_flags();
        start_operation(REFIT);
        finish_operation(REFIT, 1);
      end
      configure(count, 24);
      run_operation(BUILD);

      // reset a REFIT with its records stalled
      note("rst_n in a REFIT with records stalled");
      move_instances(count, count, 6000);
      start_operation(REFIT);
      repeat ($urandom_range(5, 40)) @(posedge clk);
      stall_override = 1;
      repeat (200) @(posedge clk);
      assert_clk_reset();
      #(MINIMUM_RESET_NS + 4);
      abandon_operation();
      stall_override = 0;
      release_clk_reset();
      wait_idle(status);
      if (!status[ENGINE_RESET] || status[TREE_VALID] || status[DONE])
        fail($sformatf("STATUS %08h after rst_n in a REFIT", status));
      expect_large_cleared(status, "after rst_n in a REFIT");
      clear_flags();
      run_operation(REFIT);
      run_operation(BUILD);
      run_operation(REFIT);

      // sweep both crossings
      sweep_clk_reset(0, count);
      sweep_clk_reset(1, count);
      run_operation(BUILD);

      // rst_n alone with large_rebuild set
      reset_in_large_operation(1, 0, BUILD);
      reset_in_large_operation(1, 0, REFIT);
    endtask

    // sweep rst_n in half cycles
    task sweep_clk_reset(input bit completion, input int count);
      logic [31:0] status;
      int steps;
      int small_count;
      small_count = $urandom_range(3, 6);
      configure(small_count, 24);
      if (completion)
        note("rst_n swept across the completion crossing");
      else
        note("rst_n swept across the command crossing");
      steps = completion ? 64 : 32;
      for (int step = 0; step < steps; step++) begin
        int id;
        logic [31:0] unused;
        bit lost;
        bit complete;
        int drained;
        wait_updates();
        drained = operations_drained;
        issue_command(BUILD, id);
        ahb_wait(id, unused, lost);
        arm_operation(BUILD, small_count, shadow_ratio, ahb_end_time[id]);
        if (completion)
          wait_drained(drained);
        #(step * clk_period / 2.0 + clk_period / 4.0);
        assert_clk_reset();
        #(MINIMUM_RESET_NS);
        complete = operation_complete();
        abandon_operation();
        release_clk_reset();
        wait_idle(status);
        if (!status[ENGINE_RESET] || status[TREE_VALID] || (status[DONE] && !complete))
          fail($sformatf("step %0d: STATUS %08h after rst_n, operation complete %0d", step, status, complete));
        expect_large_cleared(status, "after rst_n in the sweep");
        watch_idle(40);
        clear_flags();
        if (step % 8 == 7) begin
          start_operation(REFIT);
          finish_operation(REFIT, 1);
        end
      end
      configure(count, 24);
    endtask

    // -------------------------------------------------------------------------
    // rst_n around the release of hresetn

    // Hold a reset for whole hclk periods, at least 16 ns and three periods.
    // Three cover the edges that either reset needs with hclk at four clk
    // periods.
    function int reset_periods();
      int periods;
      periods = $rtoi($ceil(MINIMUM_RESET_NS / hclk_period));
      return (periods < 3) ? 3 : periods;
    endfunction

    // Every reset edge of these rounds comes a quarter or three quarters of an
    // hclk period after an hclk edge, so that none meets a clock edge.
    task past_hclk_edges(input int edges, input bit late);
      repeat (edges) @(posedge hclk);
      #((late ? 0.75 : 0.25) * hclk_period);
    endtask

    // Drop both resets together and release them skew hclk periods apart, rst_n
    // first for a negative skew. engine_reset must read 0 however they end.
    task both_resets_apart(input int skew);
      logic [31:0] status;
      int apart;
      string periods;
      string what;
      apart = (skew < 0) ? -skew : skew;
      if (apart == 1)
        periods = "1 hclk period";
      else
        periods = $sformatf("%0d hclk periods", apart);
      if (skew < 0)
        what = {"both resets falling together, hresetn rising ", periods, " after rst_n"};
      else if (skew > 0)
        what = {"both resets falling together, rst_n rising ", periods, " after hresetn"};
      else
        what = "both resets falling and rising together";

      // fall together
      past_hclk_edges(1, 0);
      assert_clk_reset();
      assert_ahb_reset();
      past_hclk_edges(reset_periods(), 0);

      // rise in the order asked
      if (skew <= 0) begin
        abandon_operation();
        release_clk_reset();
      end
      if (skew >= 0)
        release_ahb_reset();
      if (skew != 0)
        past_hclk_edges(apart, 0);
      if (skew < 0)
        release_ahb_reset();
      if (skew > 0) begin
        abandon_operation();
        release_clk_reset();
      end

      // read STATUS once busy clears
      wait_idle(status);
      if (status !== 32'h0)
        fail($sformatf("%s: STATUS reads %08h once busy cleared, expected 00000000 with engine_reset 0", what, status));
      else if (skew != 0)
        note($sformatf("%s: STATUS %08h", what, status));
      expect_large_cleared(status, what);
    endtask

    // Drop rst_n alone a quarter hclk period after hclk edge edge_number of
    // the release of hresetn alone, or a quarter period before the next edge
    // if late. The registers leave reset on edge 4, so engine_reset must read
    // 1 for a fall after that edge and 0 for one before it.
    task rst_n_in_release(input int edge_number, input bit late);
      logic [31:0] status;
      logic [31:0] expected;
      string what;
      if (late)
        what = $sformatf("rst_n falling a quarter hclk period before edge %0d from the rise of hresetn", edge_number + 1);
      else
        what = $sformatf("rst_n falling a quarter hclk period after edge %0d from the rise of hresetn", edge_number);
      expected = (edge_number >= REGISTER_RELEASE_EDGES) ? (32'h1 << ENGINE_RESET) : 32'h0;

      // start from both resets
      both_resets_apart(0);

      // drop hresetn alone
      past_hclk_edges(1, 0);
      assert_ahb_reset();
      past_hclk_edges(reset_periods(), 0);
      release_ahb_reset();

      // drop rst_n alone at the chosen point
      past_hclk_edges(edge_number, late);
      assert_clk_reset();
      past_hclk_edges(reset_periods(), late);
      abandon_operation();
      release_clk_reset();

      // read engine_reset once busy clears
      wait_idle(status);
      if (status !== expected)
        fail($sformatf("%s: STATUS reads %08h once busy cleared, expected %08h with engine_reset %0d", what, status, expected,
                       expected[ENGINE_RESET]));
      else
        note($sformatf("%s: STATUS %08h", what, status));
      expect_large_cleared(status, what);
      if (status[ENGINE_RESET])
        clear_flags();
    endtask

    // Sweep the fall of rst_n in half hclk periods from before edge 3 to
    // after edge 6 of the release of hresetn, then release both resets apart
    task test_engine_reset_edges();
      note($sformatf("rst_n alone across the release of hresetn, each reset held %0d hclk periods", reset_periods()));
      for (int half = 5; half <= 12; half++)
        rst_n_in_release(half / 2, half % 2);
      note("both resets together, released apart");
      for (int skew = -6; skew <= 6; skew++)
        if (skew != 0)
          both_resets_apart(skew);
    endtask

    // Present an access behind another slave's data phase, so that the bus
    // takes its address phase on hclk edge sample_edge after hresetn rises
    // whatever hreadyout shows. The master and the other slaves are outside
    // hresetn, and a default slave answers the idle cycles.
    task release_tail_access(input bit write, input int sample_edge);
      int waits;
      int release_edge;
      int id;
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] status;
      bit lost;

      // reset with the bus idle
      waits = $urandom_range(1, 2);
      release_edge = 6 + waits - sample_edge;
      data = 32'(100 + 10 * sample_edge + waits);
      idle_deselect = 1;
      master_follows_reset = 0;
      repeat (2) @(negedge hclk);
      assert_ahb_reset();
      #(MINIMUM_RESET_NS - hclk_period / 2.0);

      // Count hclk edges from here. The other slave's address phase is taken
      // on edge 4 and ours on edge 5 + waits. Release hresetn just before edge
      // release_edge, the first edge after the pin.
      @(negedge hclk);
      fork
        begin
          repeat (release_edge - 1) @(negedge hclk);
          #(hclk_period / 2.0 * real'($urandom_range(50, 950)) / 1000.0);
          release_ahb_reset();
        end
        begin
          repeat (2) @(negedge hclk);
          ahb_issue_other(waits);
          ahb_issue(write, write ? RATIO_ADDRESS : ID_ADDRESS, data, 1, id);
        end
      join
      ahb_wait(id, value, lost);
      master_follows_reset = 1;
      idle_deselect = 0;
      if (ahb_sample_edge[id] != sample_edge)
        fail($sformatf("address phase taken on hclk edge %0d after hresetn rose, planned for edge %0d", ahb_sample_edge[id], sample_edge));

      // check the outcome
      if (write) begin
        read_status(status);
        read_register(RATIO_ADDRESS, value);
        note($sformatf("RATIO write taken on edge %0d ended on edge %0d, RATIO %0d, STATUS %08h", ahb_sample_edge[id], ahb_end_edge[id], value, status));
        if (lost || !((value == data && !status[REFUSED]) || (value == 32'd24 && status[REFUSED])))
          fail($sformatf("RATIO write of %0d taken on hclk edge %0d after hresetn rose: RATIO reads %0d with STATUS %08h", data, sample_edge, value, status));
      end else begin
        note($sformatf("ID read taken on edge %0d ended on edge %0d with %08h", ahb_sample_edge[id], ahb_end_edge[id], value));
        if (lost || value !== ID_VALUE)
          fail($sformatf("ID read taken on hclk edge %0d after hresetn rose returned %08h, expected %08h", sample_edge, value, ID_VALUE));
      end
      wait_idle(status);
      write_register(STATUS_ADDRESS, STATUS_FLAGS);
    endtask

    // hresetn alone in traffic
    task test_reset_ahb();
      int count;
      logic [31:0] status;
      count = $urandom_range(24, 48);
      bring_up(count, 24, 1);
      ahb_noise_percent = 15;
      random_hsize = 1;

      // reset AHB traffic
      note("hresetn in AHB traffic");
      for (int round = 0; round < 6; round++) begin
        int ids [$];
        logic [7:0] addresses [$];
        int id;
        logic [31:0] value;
        bit lost;
        for (int i = 0; i < 12; i++) begin
          logic [7:0] address;
          address = (i % 3 == 0) ? RATIO_ADDRESS : 8'(4 * $urandom_range(5));
          ahb_issue(i % 3 == 0, address, 32'($urandom_range(255)), $urandom_range(1), id);
          ids.push_back(id);
          addresses.push_back(address);
        end
        repeat ($urandom_range(1, 12)) @(posedge hclk);
        random_delay(hclk_period);
        assert_ahb_reset();
        ahb_flush();
        if (round % 2 == 0)
          ahb_issue(1, RATIO_ADDRESS, 32'd77, 1, id);
        else
          ahb_issue(0, RATIO_ADDRESS, '0, 1, id);
        #(MINIMUM_RESET_NS + $urandom_range(8));
        release_ahb_reset();
        foreach (ids[i]) begin
          ahb_wait(ids[i], value, lost);
          if (!lost && addresses[i] == ID_ADDRESS)
            check_identity(value, "ID read in AHB traffic around hresetn");
        end
        ids.delete();
        ahb_wait(id, value, lost);
        if (lost)
          fail("first access after hresetn lost");
        read_status(status);
        read_register(RATIO_ADDRESS, value);
        if (round % 2 == 1 && ahb_read_data[id] != 32'd24)
          fail($sformatf("first read after hresetn: RATIO %0d, expected 24", ahb_read_data[id]));
        if (round % 2 == 0 && !(value == 32'd77 && !status[REFUSED]) && !(value == 32'd24 && status[REFUSED]))
          fail($sformatf("first write after hresetn: RATIO %0d with STATUS %08h", value, status));
        expect_register(COUNT_ADDRESS, 32'(INSTANCES), 32'hFFFF_FFFF, "COUNT after hresetn");
        wait_idle(status);
        if (status[DONE] || status[TREE_VALID])
          fail($sformatf("STATUS %08h after hresetn", status));
        expect_large_cleared(status, "after hresetn in AHB traffic");
        write_register(STATUS_ADDRESS, STATUS_FLAGS);
      end
      ahb_noise_percent = 0;

      // accesses in the release tail
      note("hreadyout on an idle bus through hresetn, and accesses in each edge of its release tail");
      for (int sample_edge = BUS_RELEASE_EDGES + 1; sample_edge <= REGISTER_RELEASE_EDGES + 2; sample_edge++) begin
        release_tail_access(1, sample_edge);
        release_tail_access(0, sample_edge);
      end
      configure(count, 24);

      // reset during a BUILD
      note("hresetn in a BUILD");
      move_instances(count, count, 3000);
      start_operation(BUILD);
      repeat ($urandom_range(10, 80)) @(posedge clk);
      assert_ahb_reset();
      move_instances(4, count, 100);
      #(MINIMUM_RESET_NS + $urandom_range(20));
      release_ahb_reset();
      finish_after_ahb_reset(count);

      // reset with records stalled
      note("hresetn in a REFIT with records stalled");
      move_instances(count, count, 5000);
      start_operation(REFIT);
      repeat ($urandom_range(5, 30)) @(posedge clk);
      stall_override = 1;
      repeat (100) @(posedge clk);
      assert_ahb_reset();
      #(MINIMUM_RESET_NS);
      release_ahb_reset();
      repeat (50) @(posedge clk);
      stall_override = 0;
      finish_after_ahb_reset(count);

      // update during hresetn
      note("updates during hresetn");
      move_instances(30, count, 4000);
      random_delay(hclk_period);
      assert_ahb_reset();
      #(MINIMUM_RESET_NS * 2);
      release_ahb_reset();
      wait_updates();
      wait_idle(status);
      expect_large_cleared(status, "after hresetn in the update stream");
      configure(count, 24);
      run_operation(REFIT);

      sweep_ahb_reset(0, count);
      sweep_ahb_reset(1, count);
      run_operation(BUILD);

      // hresetn alone with large_rebuild set
      reset_in_large_operation(0, 1, BUILD);
      reset_in_large_operation(0, 1, REFIT);
      sweep_ahb_reset_large();

      // a command taken as soon as busy clears after hresetn
      command_after_ignored_completion();
    endtask

    // finish unseen after hresetn
    task finish_after_ahb_reset(input int count);
      logic [31:0] status;
      wait_idle(status);
      if (expected_records.size() != 0 || operation_armed)
        fail($sformatf("STATUS.busy cleared with %0d records missing after hresetn", expected_records.size()));
      if (status[DONE] || status[TREE_VALID] || status[REFUSED])
        fail($sformatf("STATUS %08h after hresetn, expected no completion", status));
      expect_large_cleared(status, "after hresetn in an operation");
      engine_expect = EXPECT_IDLE;
      rule_holdoff_until = $realtime;
      configure(count, 24);
      run_operation(REFIT);
    endtask

    // sweep hresetn in half cycles
    task sweep_ahb_reset(input bit completion, input int count);
      logic [31:0] status;
      int steps;
      int small_count;
      expected_record_t stream [$];
      small_count = $urandom_range(3, 6);
      configure(small_count, 24);
      run_operation(BUILD);
      stream = model.records;
      if (completion)
        note("hresetn swept across the completion crossing");
      else
        note("hresetn swept across the command crossing");
      steps = completion ? 64 : 48;
      for (int step = 0; step < steps; step++) begin
        int id;
        logic [31:0] unused;
        bit lost;
        int taken;
        int drained;
        wait_updates();
        drained = operations_drained;
        issue_command(BUILD, id);
        ahb_wait(id, unused, lost);
        operation_number++;
        operation_records = 0;
        if (completion) begin
          expected_records = stream;
          engine_expect = EXPECT_ACTIVE;
          rule_holdoff_until = ahb_end_time[id] + START_BOUND * clk_period;
          wait_drained(drained);
        end else begin
          // the BUILD may start or not, but never in part
          expected_records = stream;
          optional_records = 1;
          engine_expect = EXPECT_UNKNOWN;
        end
        #(step * clk_period / 2.0 + clk_period / 4.0);
        assert_ahb_reset();
        #(MINIMUM_RESET_NS);
        release_ahb_reset();
        wait_idle(status);
        if (status[DONE] || status[TREE_VALID] || status[REFUSED])
          fail($sformatf("step %0d: STATUS %08h after hresetn, expected no completion", step, status));
        expect_large_cleared(status, "after hresetn in the sweep");
        taken = operation_records;
        if (!completion && taken != 0 && taken != stream.size())
          fail($sformatf("step %0d: %0d of %0d records after hresetn", step, taken, stream.size()));
        if (optional_records && taken == 0) begin
          expected_records.delete();
          optional_records = 0;
        end
        engine_expect = EXPECT_IDLE;
        rule_holdoff_until = $realtime;
        watch_idle(40);
        write_register(COUNT_ADDRESS, 32'(small_count));
      end
      configure(count, 24);
    endtask

    // -------------------------------------------------------------------------
    // hresetn across a command's crossing

    int transfer_taken [TRANSFER_LAST_CYCLE - TRANSFER_FIRST_CYCLE + 1];
    int transfer_dropped [TRANSFER_LAST_CYCLE - TRANSFER_FIRST_CYCLE + 1];
    int transfer_phases [PHASE_BINS];
    int tail_accepted = 0;
    int tail_refused = 0;

    // Tell whether a moment lies within the clearance of a clock's edge
    function bit near_edge(input realtime moment, input realtime edge_time, input realtime period);
      realtime offset;
      offset = moment - edge_time - period * $floor((moment - edge_time) / period + 0.5);
      return offset < EDGE_CLEARANCE_NS && offset > -EDGE_CLEARANCE_NS;
    endfunction

    // Number an hclk edge from the rise of hresetn, the first edge after it
    // being edge 1 and the last one before it edge 0
    function int edge_after_rise(input realtime edge_time, input realtime rise);
      if (edge_time < rise)
        return -$rtoi($floor((rise - edge_time) / hclk_rise_period));
      return $rtoi($ceil((edge_time - rise) / hclk_rise_period));
    endfunction

    // Round to the bench's time precision
    function realtime on_picoseconds(input realtime moment);
      return $floor(moment * 1000.0 + 0.5) / 1000.0;
    endfunction

    // Drop hresetn alone in the given clk cycle of a command's crossing,
    // counted from the clk cycle that holds the hclk edge ending the COMMAND
    // write, with that edge in the given phase bin of the clk period. A master
    // outside the reset then writes REFIT, which the bus samples on the given
    // hclk edge after hresetn rises.
    task transfer_trial(input int trial, input int cycle, input int phase_bin, input bit long_reset, input int sample_edge);
      logic [31:0] command;
      logic [31:0] value;
      logic [31:0] status;
      int count;
      int ratio;
      int id;
      int tail_id;
      int waited;
      int records_left;
      bit lost;
      bit taken;
      bit accepted;
      bit before_accept;
      realtime accept_time;
      realtime cycle_start;
      realtime fraction;
      realtime fall_time;
      realtime rise_time;
      realtime length;
      string what;

      // take fields that differ from the last trial's and from the reset values
      ratio = 25 + trial;
      if (trial % 3 == 2) begin
        command = REFIT;
        count = model.built_count;
        move_instances(count, count, 2500);
      end else begin
        command = BUILD;
        count = 3 + (5 * trial) % (TRANSFER_INSTANCES - 2);
      end
      what = $sformatf("trial %0d, %s of %0d at ratio %0d", trial, (command == BUILD) ? "BUILD" : "REFIT", count, ratio);
      wait_updates();
      configure(count, ratio);
      engine_expect = EXPECT_UNKNOWN;

      // Wait for the phase of the trial. A write queued on a falling edge is
      // sampled on the second rising edge after and ends on the third.
      waited = 0;
      do begin
        @(negedge hclk);
        accept_time = hclk_rise_time + 3.0 * hclk_rise_period;
        cycle_start = clk_rise_time + clk_rise_period * $floor((accept_time - clk_rise_time) / clk_rise_period);
        fraction = (accept_time - cycle_start) / clk_rise_period * PHASE_BINS - real'(phase_bin);
        waited++;
        if (waited > 200)
          stop($sformatf("%s: hclk never reached phase bin %0d against clk", what, phase_bin));
      end while (fraction < 0.1 || fraction > 0.9);

      // place the fall and the rise clear of both clocks' edges
      do begin
        fall_time = cycle_start + clk_rise_period * (real'(cycle) + 0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0);
        fall_time = on_picoseconds(fall_time);
      end while (near_edge(fall_time, accept_time, hclk_rise_period));
      length = real'(MINIMUM_RESET_NS);
      if (long_reset)
        length += real'($urandom_range(1000, 12000)) / 1000.0;
      while (near_edge(fall_time + length, accept_time, hclk_rise_period) || near_edge(fall_time + length, cycle_start, clk_rise_period))
        length += EDGE_CLEARANCE_NS;
      rise_time = on_picoseconds(fall_time + length);
      before_accept = (fall_time < accept_time);

      ahb_issue(1, COMMAND_ADDRESS, command, 0, id);
      taken = 0;
      fork
        // arm the model when the engine takes the command
        begin
          while ($realtime < cycle_start + (COMMAND_START_EDGES + 4) * clk_rise_period) begin
            @(posedge clk);
            if (!taken && update_ready === 1'b0) begin
              taken = 1;
              arm_operation(command, count, ratio, accept_time);
            end
          end
        end

        // drop hresetn alone
        begin
          #(fall_time - $realtime);
          assert_ahb_reset();
          if (clk_rise_time - cycle_start - cycle * clk_rise_period > 0.001 || clk_rise_time - cycle_start - cycle * clk_rise_period < -0.001)
            stop($sformatf("%s: hresetn fell after the clk edge at %0.3f ns, planned after %0.3f ns", what, clk_rise_time, cycle_start + cycle * clk_rise_period));

          // Let the master in the reset drop its transfers on the first edge.
          // From there it acts as a master outside the reset.
          @(posedge hclk);
          @(negedge hclk);
          master_follows_reset = 0;
          idle_deselect = 1;
          fork
            begin
              #(rise_time - $realtime);
              release_ahb_reset();
            end
            begin
              while (edge_after_rise(hclk_rise_time + hclk_rise_period, rise_time) < sample_edge - 1)
                @(negedge hclk);
              if (edge_after_rise(hclk_rise_time + hclk_rise_period, rise_time) != sample_edge - 1)
                stop($sformatf("%s: missed hclk edge %0d after hresetn rose", what, sample_edge - 1));
              ahb_issue(1, COMMAND_ADDRESS, REFIT, 0, tail_id);
            end
          join
        end
      join
      if (!taken) begin
        engine_expect = EXPECT_IDLE;
        rule_holdoff_until = $realtime;
      end

      // the REFIT of the release tail ends on edge 5 like any held write
      ahb_wait(tail_id, value, lost);
      records_left = expected_records.size();
      master_follows_reset = 1;
      idle_deselect = 0;
      if (lost || ahb_sample_edge[tail_id] != sample_edge || ahb_end_edge[tail_id] != REGISTER_RELEASE_EDGES + 1)
        fail($sformatf("%s: REFIT sampled on hclk edge %0d after hresetn rose, planned for %0d, ended on edge %0d, expected %0d, lost %0d",
                       what, ahb_sample_edge[tail_id], sample_edge, ahb_end_edge[tail_id], REGISTER_RELEASE_EDGES + 1, lost));

      // the write itself ends on the edge planned, unless hresetn came first
      if (ahb_lost[id] != before_accept)
        fail($sformatf("%s: COMMAND write lost %0d with hresetn falling %0.3f ns from its last edge", what, ahb_lost[id], fall_time - accept_time));
      else if (!before_accept && (ahb_end_time[id] - accept_time > 0.001 || ahb_end_time[id] - accept_time < -0.001))
        stop($sformatf("%s: COMMAND write ended at %0.3f ns, planned for %0.3f ns", what, ahb_end_time[id], accept_time));

      // The command starts only if its write ended before the fall, and it
      // must have started when the fall comes after the clk edge on which
      // update_ready falls.
      if (taken && before_accept)
        fail($sformatf("%s: the engine took the command, whose write ended on the first hclk edge after hresetn fell", what));
      if (!taken && fall_time > cycle_start + COMMAND_START_EDGES * clk_rise_period)
        fail($sformatf("%s: the command was dropped, with hresetn falling after clk edge %0d of its crossing", what, COMMAND_START_EDGES));

      // registers after the reset
      read_register(ID_ADDRESS, value);
      check_identity(value, $sformatf("%s: after hresetn", what));
      expect_register(RATIO_ADDRESS, 32'd24, 32'hFFFF_FFFF, $sformatf("%s: RATIO after hresetn", what));
      expect_register(COUNT_ADDRESS, 32'(INSTANCES), 32'hFFFF_FFFF, $sformatf("%s: COUNT after hresetn", what));

      // The REFIT of the release tail is accepted if the engine was seen idle,
      // and then refused by the engine, since COUNT reads its reset value.
      read_register(COMMAND_ADDRESS, value);
      accepted = (value == REFIT);
      if (value !== REFIT && value !== 32'd0)
        fail($sformatf("%s: COMMAND reads %08h after a REFIT in the release tail", what, value));
      if (!taken && !accepted)
        fail($sformatf("%s: REFIT written on hclk edge %0d after hresetn refused, with the engine idle", what, sample_edge));
      if (taken && records_left > 0 && accepted)
        fail($sformatf("%s: REFIT written on hclk edge %0d after hresetn accepted with %0d records still to send", what, sample_edge, records_left));
      if (accepted) begin
        arm_operation(REFIT, INSTANCES, 24, ahb_end_time[tail_id]);
        finish_operation(REFIT, 1);
        tail_accepted++;
      end else begin
        wait_idle(status);
        if (expected_records.size() != 0 || operation_armed)
          fail($sformatf("%s: STATUS.busy cleared with %0d records missing", what, expected_records.size()));
        if (!status[REFUSED] || status[DONE] || status[TREE_VALID] || status[ENGINE_RESET] || status[24:16] != 0)
          fail($sformatf("%s: STATUS %08h after a REFIT refused in the release tail", what, status));
        expect_large_cleared(status, what);
        clear_flags();
        tail_refused++;
      end
      engine_expect = EXPECT_IDLE;
      rule_holdoff_until = $realtime;

      // count the outcome
      if (taken)
        transfer_taken[cycle - TRANSFER_FIRST_CYCLE]++;
      else
        transfer_dropped[cycle - TRANSFER_FIRST_CYCLE]++;
      transfer_phases[phase_bin]++;
      note($sformatf("%s: hresetn for %0.3f ns from %0.3f ns into clk cycle %0d, write ending %0.3f ns into cycle 0: %s, REFIT on edge %0d %s",
                     what, length, fall_time - cycle_start - cycle * clk_rise_period, cycle, accept_time - cycle_start,
                     taken ? "taken" : "dropped", sample_edge, accepted ? "accepted" : "refused"));
    endtask

    task test_reset_transfer();
      int trial;
      note("hresetn alone in each clk cycle of a command's crossing");
      bring_up(TRANSFER_INSTANCES, 24, 0);

      // walk hclk's phase against clk
      hclk_period = 4.0 * clk_period + HCLK_WALK_NS;
      repeat (3) @(posedge hclk);
      note($sformatf("hclk %0.3f ns against clk %0.3f ns", hclk_rise_period, clk_rise_period));

      // Sweep the fall over the cycles of the crossing, each at every phase of
      // the write's last edge, the minimum length and a longer one in turn.
      trial = 0;
      for (int pass = 0; pass < PHASE_BINS; pass++) begin
        for (int cycle = TRANSFER_FIRST_CYCLE; cycle <= TRANSFER_LAST_CYCLE; cycle++) begin
          transfer_trial(trial, cycle, (pass + cycle - TRANSFER_FIRST_CYCLE) % PHASE_BINS, pass % 2, 1 + trial % 2);
          trial++;
        end
      end

      // report the outcomes and the phases visited
      for (int cycle = TRANSFER_FIRST_CYCLE; cycle <= TRANSFER_LAST_CYCLE; cycle++)
        note($sformatf("clk cycle %0d of the crossing: %0d commands taken, %0d dropped", cycle,
                       transfer_taken[cycle - TRANSFER_FIRST_CYCLE], transfer_dropped[cycle - TRANSFER_FIRST_CYCLE]));
      foreach (transfer_phases[bin])
        if (transfer_phases[bin] == 0)
          fail($sformatf("no trial ended the COMMAND write in phase bin %0d of the clk period", bin));
      note($sformatf("REFIT in the release tail: %0d accepted, %0d refused", tail_accepted, tail_refused));
      if (tail_accepted == 0 || tail_refused == 0)
        fail("the REFIT of the release tail was not both accepted and refused");
      hclk_period = 4.0 * clk_period;
    endtask

    // -------------------------------------------------------------------------
    // REFIT of the release tail after a REFIT that hresetn met

    // Take a REFIT and drop hresetn alone in the clk cycle after update_ready
    // fell. A master outside the reset then writes REFIT, which the bus
    // samples on the given hclk edge after hresetn rises. With the records
    // stalled the engine still runs, so the registers refuse that write.
    // Otherwise hresetn is held until the REFIT has ended, so the registers
    // accept the write and the engine refuses it, since COUNT reads its reset
    // value.
    task tail_refit_round(input int round, input bit stalled, input int sample_edge, output bit reached);
      int id;
      int tail_id;
      int cycle;
      int timed;
      logic [31:0] value;
      logic [31:0] status;
      bit lost;
      bit accepted;
      realtime fall_time;
      realtime length;
      string what;

      what = $sformatf("round %0d, REFIT on hclk edge %0d of the release tail%s", round, sample_edge, stalled ? " with the records stalled" : "");
      reached = 0;
      move_instances(TRANSFER_INSTANCES, TRANSFER_INSTANCES, 2500);
      wait_updates();
      issue_command(REFIT, id);
      ahb_wait(id, value, lost);
      if (lost)
        fail($sformatf("%s: REFIT write lost", what));
      arm_operation(REFIT, shadow_count, shadow_ratio, ahb_end_time[id]);

      // drop hresetn in the cycle after the engine took the REFIT
      cycle = 0;
      while (update_ready !== 1'b0) begin
        @(posedge clk);
        cycle++;
      end
      if (cycle > TRANSFER_LAST_CYCLE)
        fail($sformatf("%s: update_ready fell in clk cycle %0d of the crossing, after cycle %0d", what, cycle, TRANSFER_LAST_CYCLE));
      stall_override = stalled;
      random_delay(clk_period);
      fall_time = $realtime;
      assert_ahb_reset();

      // The master in the reset drops its transfers on the first edge. From
      // there it acts as a master outside the reset.
      @(posedge hclk);
      @(negedge hclk);
      master_follows_reset = 0;
      idle_deselect = 1;
      while ($realtime < fall_time + MINIMUM_RESET_NS)
        @(posedge clk);
      if (!stalled) begin
        while (expected_records.size() > 0 || update_ready !== 1'b1)
          @(posedge clk);
        repeat ($urandom_range(2, 5)) @(posedge hclk);
      end
      if (stalled && expected_records.size() == 0)
        fail($sformatf("%s: the REFIT sent its last record before the stall", what));

      // release hresetn between two hclk edges and queue REFIT for the edge
      timed = refusals_timed;
      @(negedge hclk);
      if (sample_edge == 1)
        ahb_issue(1, COMMAND_ADDRESS, REFIT, 0, tail_id);
      @(posedge hclk);
      #(hclk_period / 2.0 * real'($urandom_range(100, 900)) / 1000.0);
      release_ahb_reset();
      length = $realtime - fall_time;
      if (sample_edge > 1) begin
        repeat (sample_edge - 1) @(negedge hclk);
        ahb_issue(1, COMMAND_ADDRESS, REFIT, 0, tail_id);
      end
      ahb_wait(tail_id, value, lost);
      master_follows_reset = 1;
      idle_deselect = 0;
      if (lost || ahb_sample_edge[tail_id] != sample_edge || ahb_end_edge[tail_id] != REGISTER_RELEASE_EDGES + 1)
        fail($sformatf("%s: REFIT sampled on hclk edge %0d after hresetn rose, ended on edge %0d, expected %0d, lost %0d",
                       what, ahb_sample_edge[tail_id], ahb_end_edge[tail_id], REGISTER_RELEASE_EDGES + 1, lost));
      stall_override = 0;

      // read COMMAND back, which settles the engine rule's prediction
      read_register(COMMAND_ADDRESS, value);
      accepted = (value == REFIT);
      if (accepted == stalled)
        fail($sformatf("%s: COMMAND reads %08h", what, value));
      if (accepted) begin
        arm_operation(REFIT, shadow_count, shadow_ratio, ahb_end_time[tail_id]);
        finish_operation(REFIT, 1);
        reached = (refusals_timed == timed + 1);
        if (!reached)
          fail($sformatf("%s: the registers accepted the REFIT, and the engine rule timed %0d refusals of it", what, refusals_timed - timed));
      end else begin
        wait_idle(status);
        if (expected_records.size() != 0 || operation_armed)
          fail($sformatf("%s: STATUS.busy cleared with %0d records missing", what, expected_records.size()));
        if (!status[REFUSED] || status[DONE] || status[TREE_VALID] || status[ENGINE_RESET] || status[24:16] != 0)
          fail($sformatf("%s: STATUS %08h after a REFIT refused in the release tail", what, status));
        expect_large_cleared(status, what);
        clear_flags();
      end
      engine_expect = EXPECT_IDLE;
      rule_holdoff_until = $realtime;
      note($sformatf("%s: hresetn fell in clk cycle %0d of the crossing for %0.3f ns, REFIT %s", what, cycle,
                     length, accepted ? "accepted and refused by the engine" : "refused by the registers"));
      configure(TRANSFER_INSTANCES, 24);
    endtask

    // -------------------------------------------------------------------------
    // REFIT of the release tail with the engine finishing in the tail

    // Take a REFIT, drop hresetn alone in the clk cycle after update_ready
    // fell, and hold the REFIT's last record at the port. Release hresetn
    // early in an hclk period and let the record go the given number of clk
    // cycles from the rise, so that the engine finishes before, inside or
    // after the release tail. A master outside the reset writes REFIT on the
    // given tail edge. The registers accept it only if they saw the engine
    // idle on the edge that releases them, and the engine then refuses it,
    // since COUNT reads its reset value.
    task finish_in_tail_round(input int round, input int release_cycles, input int sample_edge, output bit accepted, output bit in_tail);
      int id;
      int tail_id;
      int waited;
      logic [31:0] value;
      logic [31:0] status;
      bit lost;
      realtime fall_time;
      realtime rise_time;
      realtime release_time;
      string what;

      what = $sformatf("round %0d, last record %0d clk cycles from the rise, REFIT on hclk edge %0d of the release tail", round, release_cycles, sample_edge);
      move_instances(TRANSFER_INSTANCES, TRANSFER_INSTANCES, 2500);
      wait_updates();
      issue_command(REFIT, id);
      ahb_wait(id, value, lost);
      if (lost)
        fail($sformatf("%s: REFIT write lost", what));
      arm_operation(REFIT, shadow_count, shadow_ratio, ahb_end_time[id]);
      hold_last_record = 1;

      // drop hresetn in the cycle after the engine took the REFIT
      while (update_ready !== 1'b0)
        @(posedge clk);
      random_delay(clk_period);
      fall_time = $realtime;
      assert_ahb_reset();

      // The master in the reset drops its transfers on the first edge. From
      // there it acts as a master outside the reset.
      @(posedge hclk);
      @(negedge hclk);
      master_follows_reset = 0;
      idle_deselect = 1;

      // wait for the last record, held at the port
      waited = 0;
      while ($realtime < fall_time + MINIMUM_RESET_NS || expected_records.size() != 1 || node_valid !== 1'b1) begin
        @(posedge clk);
        waited++;
        if (waited > 4000)
          stop($sformatf("%s: the REFIT's last record never came", what));
      end

      // Plan the rise a little after an hclk edge two periods ahead, which
      // leaves room to let the record go before it.
      @(negedge hclk);
      rise_time = on_picoseconds(hclk_rise_time + 3.0 * hclk_rise_period + hclk_period * (0.05 + 0.1 * real'($urandom_range(1000)) / 1000.0));
      release_time = rise_time + real'(release_cycles) * clk_period;
      fork
        begin
          #(rise_time - $realtime);
          release_ahb_reset();
        end
        begin
          if (release_time > $realtime)
            #(release_time - $realtime);
          hold_last_record = 0;
        end
        begin
          while (edge_after_rise(hclk_rise_time + hclk_rise_period, rise_time) < sample_edge - 1)
            @(negedge hclk);
          ahb_issue(1, COMMAND_ADDRESS, REFIT, 0, tail_id);
        end
      join
      ahb_wait(tail_id, value, lost);
      master_follows_reset = 1;
      idle_deselect = 0;
      if (lost || ahb_sample_edge[tail_id] != sample_edge || ahb_end_edge[tail_id] != REGISTER_RELEASE_EDGES + 1)
        fail($sformatf("%s: REFIT sampled on hclk edge %0d after hresetn rose, ended on edge %0d, expected %0d, lost %0d",
                       what, ahb_sample_edge[tail_id], ahb_end_edge[tail_id], REGISTER_RELEASE_EDGES + 1, lost));

      // see where the engine finished, then read COMMAND back
      waited = 0;
      while (engine_expect == EXPECT_ACTIVE || engine_expect == EXPECT_ENDING) begin
        @(posedge clk);
        waited++;
        if (waited > 4000)
          stop($sformatf("%s: the REFIT never ended", what));
      end
      in_tail = (ready_rise_time > rise_time && ready_rise_time < ahb_end_time[tail_id]);
      read_register(COMMAND_ADDRESS, value);
      accepted = (value == REFIT);
      if (value !== REFIT && value !== 32'd0)
        fail($sformatf("%s: COMMAND reads %08h after a REFIT in the release tail", what, value));
      if (accepted && ready_rise_time > ahb_end_time[tail_id])
        fail($sformatf("%s: REFIT accepted before update_ready rose at %0t", what, ready_rise_time));
      if (accepted) begin
        arm_operation(REFIT, shadow_count, shadow_ratio, ahb_end_time[tail_id]);
        finish_operation(REFIT, 1);
      end else begin
        wait_idle(status);
        if (expected_records.size() != 0 || operation_armed)
          fail($sformatf("%s: STATUS.busy cleared with %0d records missing", what, expected_records.size()));
        if (!status[REFUSED] || status[DONE] || status[TREE_VALID] || status[ENGINE_RESET] || status[24:16] != 0)
          fail($sformatf("%s: STATUS %08h after a REFIT refused in the release tail", what, status));
        expect_large_cleared(status, what);
        clear_flags();
      end
      engine_expect = EXPECT_IDLE;
      rule_holdoff_until = $realtime;
      note($sformatf("%s: update_ready rose %0.3f ns from the rise of hresetn, the write ended %0.3f ns from it, REFIT %s", what,
                     ready_rise_time - rise_time, ahb_end_time[tail_id] - rise_time,
                     accepted ? "accepted and refused by the engine" : "refused by the registers"));
      configure(TRANSFER_INSTANCES, 24);
    endtask

    // -------------------------------------------------------------------------
    // commands behind a COUNT write of the release tail

    // Drop hresetn alone with the engine idle. A master outside the reset
    // writes COUNT on the given tail edge, and COMMAND once COUNT reads back,
    // before anything reads STATUS, so that the engine rule watches it. A
    // BUILD or a REFIT over the tree is taken, an unknown code is refused,
    // and a REFIT right behind a BUILD is refused with the BUILD armed. A
    // REFIT after a REFIT finds COMMAND at its own value, and a REFIT that
    // rst_n meets in its window is judged by the read back alone. A REFIT
    // after a REFIT with rst_n in its window can be judged by neither.
    task tail_command_round(input int round, input int kind, input int sample_edge);
      int count_id;
      int build_id;
      int id;
      int branch;
      int reached_before;
      logic [31:0] command;
      logic [31:0] expected;
      logic [31:0] value;
      logic [31:0] status;
      bit lost;
      realtime rise_time;
      string what;

      case (kind)
        0: command = BUILD;
        2: command = 32'd3;
        default: command = REFIT;
      endcase
      case (kind)
        3: what = " right behind a BUILD";
        4: what = " after a REFIT";
        5: what = " with rst_n in its window";
        6: what = " after a REFIT, with rst_n in its window";
        default: what = "";
      endcase
      what = $sformatf("round %0d, COUNT on hclk edge %0d of the release tail, then COMMAND %0d%s", round, sample_edge, command, what);
      case (kind)
        0, 1: branch = 6;
        2: branch = 0;
        3: branch = 1;
        4: branch = 12;
        5: branch = 14;
        default: branch = 17;
      endcase
      reached_before = rule_count(branch);
      wait_updates();

      // reset with the bus idle
      idle_deselect = 1;
      master_follows_reset = 0;
      @(negedge hclk);
      assert_ahb_reset();
      #(MINIMUM_RESET_NS);
      @(negedge hclk);
      rise_time = on_picoseconds(hclk_rise_time + hclk_rise_period + hclk_period / 2.0 * real'($urandom_range(100, 900)) / 1000.0);
      fork
        begin
          #(rise_time - $realtime);
          release_ahb_reset();
        end
        begin
          while (edge_after_rise(hclk_rise_time + hclk_rise_period, rise_time) < sample_edge - 1)
            @(negedge hclk);
          ahb_issue(1, COUNT_ADDRESS, 32'(TRANSFER_INSTANCES), 0, count_id);
        end
      join
      ahb_wait(count_id, value, lost);
      master_follows_reset = 1;
      idle_deselect = 0;
      if (lost || ahb_sample_edge[count_id] != sample_edge || ahb_end_edge[count_id] != REGISTER_RELEASE_EDGES + 1)
        fail($sformatf("%s: COUNT sampled on hclk edge %0d after hresetn rose, ended on edge %0d, expected %0d, lost %0d",
                       what, ahb_sample_edge[count_id], ahb_end_edge[count_id], REGISTER_RELEASE_EDGES + 1, lost));
      expect_register(COUNT_ADDRESS, 32'(TRANSFER_INSTANCES), 32'hFFFF_FFFF, $sformatf("%s: COUNT", what));
      shadow_count = TRANSFER_INSTANCES;

      // write COMMAND
      // The BUILD ahead of the REFIT is left unwatched, as a trial leaves its
      // command, so that the REFIT ends with the BUILD armed.
      if (kind == 4 || kind == 6) begin
        ahb_issue(1, COMMAND_ADDRESS, REFIT, 0, id);
        ahb_wait(id, value, lost);
        if (lost)
          fail($sformatf("%s: first REFIT write lost", what));
        arm_operation(REFIT, shadow_count, shadow_ratio, ahb_end_time[id]);
        expect_register(COMMAND_ADDRESS, REFIT, 32'hFFFF_FFFF, $sformatf("%s: COMMAND after the first REFIT", what));

        // wait for the completion without reading STATUS
        while (operation_armed || expected_records.size() > 0 || engine_expect != EXPECT_IDLE)
          @(posedge clk);
        repeat (REGISTER_RELEASE_EDGES + 4) @(posedge hclk);
      end
      if (kind == 3) begin
        engine_expect = EXPECT_UNKNOWN;
        ahb_issue(1, COMMAND_ADDRESS, BUILD, 0, build_id);
        ahb_issue(1, COMMAND_ADDRESS, REFIT, 1, id);
        ahb_wait(build_id, value, lost);
        if (lost)
          fail($sformatf("%s: BUILD write lost", what));
        arm_operation(BUILD, shadow_count, shadow_ratio, ahb_end_time[build_id]);
      end else begin
        ahb_issue(1, COMMAND_ADDRESS, command, 0, id);
      end
      ahb_wait(id, value, lost);
      if (lost)
        fail($sformatf("%s: COMMAND write lost", what));
      if (kind != 2 && kind != 3)
        arm_operation(command, shadow_count, shadow_ratio, ahb_end_time[id]);

      // rst_n in the window, two clk edges after the write
      if (kind == 5 || kind == 6) begin
        repeat (2) @(posedge clk);
        random_delay(clk_period);
        assert_clk_reset();
        #(MINIMUM_RESET_NS);
        abandon_operation();
        release_clk_reset();
      end

      // read COMMAND back, which settles the engine rule's verdict
      read_register(COMMAND_ADDRESS, value);
      expected = (kind == 2) ? 32'd0 : (kind == 3) ? BUILD : command;
      if (value !== expected)
        fail($sformatf("%s: COMMAND reads %08h, expected %08h", what, value, expected));
      if (kind == 2) begin
        read_status(status);
        if (status[4:0] !== 5'b00010)
          fail($sformatf("%s: STATUS %08h after an unknown command", what, status));
        clear_flags();
      end else if (kind == 5 || kind == 6) begin
        wait_idle(status);
        if (!status[ENGINE_RESET] || status[TREE_VALID])
          fail($sformatf("%s: STATUS %08h after rst_n", what, status));
        expect_large_cleared(status, what);
        clear_flags();
        run_operation(BUILD);
      end else begin
        finish_operation((kind == 3) ? BUILD : command, 1, kind == 3);
      end
      if (rule_count(branch) == reached_before)
        fail($sformatf("%s: the engine rule did not reach the branch %s", what, rule_branch(branch)));
      engine_expect = EXPECT_IDLE;
      rule_holdoff_until = $realtime;
      note($sformatf("%s: COMMAND reads %0d, engine rule %s", what, value, rule_branch(branch)));
      configure(TRANSFER_INSTANCES, 24);
    endtask

    task test_refused_tail_refit();
      int reached;
      bit round_reached;
      int inside_accepted;
      int inside_refused;
      bit round_accepted;
      bit round_inside;
      note("REFIT in the release tail of hresetn, after a REFIT that hresetn met in its crossing");
      bring_up(TRANSFER_INSTANCES, 24, 0);

      // alternate the stall, each tail edge once with and once without
      reached = 0;
      for (int round = 0; round < 6; round++) begin
        tail_refit_round(round, round % 2, 1 + (round / 2) % 3, round_reached);
        reached += round_reached;
      end
      note($sformatf("REFIT of the release tail accepted and refused by the engine in %0d of 3 rounds", reached));
      if (reached != 3)
        fail($sformatf("REFIT of the release tail accepted and refused by the engine in %0d rounds, expected 3", reached));

      // let the engine finish around the release tail
      inside_accepted = 0;
      inside_refused = 0;
      for (int round = 0; round < FINISH_ROUNDS; round++) begin
        finish_in_tail_round(round, FINISH_FIRST_CYCLE + round, 1 + round % 3, round_accepted, round_inside);
        if (round_inside && round_accepted)
          inside_accepted++;
        if (round_inside && !round_accepted)
          inside_refused++;
      end
      note($sformatf("REFIT of the release tail accepted with the engine finishing inside the tail in %0d of %0d rounds, refused by the registers in %0d",
                     inside_accepted, FINISH_ROUNDS, inside_refused));
      if (inside_accepted == 0)
        fail("no REFIT of the release tail accepted with the engine finishing inside the tail");

      // commands behind a COUNT write of the release tail
      for (int kind = 0; kind < 7; kind++)
        tail_command_round(kind, kind, 1 + kind % 3);
    endtask

    // -------------------------------------------------------------------------
    // resets at the shift clock rate

    // Hold the resets from a falling edge over that many rising edges, 0
    // leaving a reset alone, and queue an ID read while hresetn is low if
    // asked. Both clocks run in phase at this rate, so the rising edges of clk
    // count for hclk too.
    task pulse_resets(input int clk_edges, input int hclk_edges, input bit read_id, output int id);
      int edges;
      id = -1;
      @(negedge clk);
      if (clk_edges > 0)
        assert_clk_reset();
      if (hclk_edges > 0)
        assert_ahb_reset();
      if (read_id)
        ahb_issue(0, ID_ADDRESS, '0, 1, id);
      edges = 0;
      while (edges < clk_edges || edges < hclk_edges) begin
        @(posedge clk);
        edges++;
        @(negedge clk);
        if (edges == clk_edges)
          release_clk_reset();
        if (edges == hclk_edges)
          release_ahb_reset();
      end
    endtask

    task shift_rate_resets(input int count);
      int id;
      logic [31:0] status;
      logic [31:0] value;
      bit lost;
      bit complete;

      // A reset of 16 ns spans one or two edges here, which leaves the clk
      // domain's checks off. Nothing is judged until the next reset.
      note($sformatf("both resets for %0d ns at the shift clock rate, fewer edges than they need", MINIMUM_RESET_NS));
      @(negedge clk);
      assert_clk_reset();
      assert_ahb_reset();
      #(MINIMUM_RESET_NS);
      release_clk_reset();
      release_ahb_reset();
      repeat (20) @(posedge clk);

      // both resets at their minimum in edges, with an ID read waiting
      note($sformatf("rst_n for %0d clk edges and hresetn for %0d hclk edges", MINIMUM_RST_EDGES_IN_PHASE, MINIMUM_HRESET_EDGES_IN_PHASE));
      pulse_resets(MINIMUM_RST_EDGES_IN_PHASE, MINIMUM_HRESET_EDGES_IN_PHASE, 1, id);
      ahb_wait(id, value, lost);
      if (lost)
        fail("first read after the resets lost");
      else
        check_identity(value, "first read after the resets");
      check_reset_values(1);
      clear_flags();
      engine_expect = EXPECT_IDLE;
      rule_holdoff_until = $realtime;

      // build and refit a small scene
      load_instances(count, 1);
      configure(count, 24);
      run_operation(BUILD);
      move_instances(count, count, 3000);
      run_operation(REFIT);

      // rst_n alone in a BUILD
      note($sformatf("rst_n alone for %0d clk edges in a BUILD", MINIMUM_RST_EDGES_IN_PHASE));
      move_instances(count, count, 3000);
      start_operation(BUILD);
      repeat ($urandom_range(2, 40)) @(posedge clk);
      pulse_resets(MINIMUM_RST_EDGES_IN_PHASE, 0, 0, id);
      complete = operation_complete();
      abandon_operation();
      wait_idle(status);
      if (!status[ENGINE_RESET] || status[TREE_VALID] || (status[DONE] && !complete))
        fail($sformatf("STATUS %08h after rst_n in a BUILD, operation complete %0d", status, complete));
      expect_large_cleared(status, "after rst_n at the shift rate");
      clear_flags();
      start_operation(REFIT);
      finish_operation(REFIT, 1);
      run_operation(BUILD);

      // hresetn alone while idle
      note($sformatf("hresetn alone for %0d hclk edges", MINIMUM_HRESET_EDGES_IN_PHASE));
      pulse_resets(0, MINIMUM_HRESET_EDGES_IN_PHASE, 0, id);
      check_reset_values(0);
      clear_flags();
      configure(count, 24);
      move_instances(count, count, 3000);
      run_operation(REFIT);

      // Reset the slave alone in a BUILD, after an even and then an odd number
      // of commands since the last hresetn. The command toggle then stands at
      // 0 and at 1, and clearing it sends the clk side one more toggle edge.
      for (int round = 0; round < 2; round++) begin
        note($sformatf("hresetn alone for %0d hclk edges in a BUILD, command toggle at %0d", MINIMUM_HRESET_EDGES_IN_PHASE, round));
        if (round == 1)
          run_operation(REFIT);
        move_instances(count, count, 3000);
        start_operation(BUILD);

        // Wait for the engine to take the BUILD, four clk edges after the
        // write at this rate, so that the reset meets it running
        repeat ($urandom_range(6, 20)) @(posedge clk);
        pulse_resets(0, MINIMUM_HRESET_EDGES_IN_PHASE, 0, id);
        finish_after_ahb_reset(count);
      end
    endtask

    // Change the periods a quarter period after a falling edge, so that the
    // phases under way keep their old length, and lengthen the next hclk phase
    // to set the offset between the clocks. No reset is needed after it.
    task switch_to_functional();
      @(negedge clk);
      #(clk_period / 4.0);
      clk_period = functional_period;
      hclk_period = 4.0 * functional_period;
      hclk_stretch = hclk_phase;
      repeat (2) @(posedge hclk);
      note($sformatf("clk %0.3f ns, hclk %0.3f ns at phase %0.3f ns from here on", clk_period, hclk_period, hclk_phase));
    endtask

    // -------------------------------------------------------------------------
    // resets at minimum length

    task test_reset_both();
      realtime asserted_at;
      int count;
      logic [31:0] status;
      bit complete;
      int id;
      logic [31:0] value;
      bit lost;

      // start from the power-up state at the shift clock rate
      count = $urandom_range(12, 32);
      rst_n = 1'b1;
      hresetn = 1'b1;
      repeat (20) @(posedge clk);
      shift_rate_resets(count);
      switch_to_functional();

      // Only the first reset starts from the power-up state, so start this
      // one in a REFIT, with RATIO and COUNT away from their reset values.
      note("both resets at 16 ns in a REFIT, with RATIO and COUNT written");
      configure(count, $urandom_range(25, 255));
      move_instances(count, count, 8000);
      start_operation(REFIT);
      repeat ($urandom_range(3, 40)) @(posedge clk);
      random_delay(clk_period);
      assert_clk_reset();
      random_delay(clk_period);
      assert_ahb_reset();
      asserted_at = $realtime;

      // queue accesses for the release
      repeat (RESET_ACTED_EDGES) @(posedge clk);
      queue_update(count - 1, random_box(2));
      ahb_issue(0, ID_ADDRESS, '0, 1, id);
      #(asserted_at + MINIMUM_RESET_NS - $realtime);
      abandon_operation();
      release_clk_reset();
      release_ahb_reset();
      ahb_wait(id, value, lost);
      if (lost)
        fail("first read after reset lost");
      else
        check_identity(value, "first read after reset");
      check_reset_values(0);
      clear_flags();
      engine_expect = EXPECT_IDLE;
      rule_holdoff_until = $realtime;
      load_instances(count - 1, 2);
      configure(count, 20);
      run_operation(BUILD);

      // rst_n alone in a REFIT
      note("rst_n alone at 16 ns in a REFIT");
      move_instances(count, count, 8000);
      start_operation(REFIT);
      repeat ($urandom_range(3, 40)) @(posedge clk);
      assert_clk_reset();
      move_instances(3, count, 100);
      #(MINIMUM_RESET_NS);
      complete = operation_complete();
      abandon_operation();
      release_clk_reset();
      wait_idle(status);
      if (!status[ENGINE_RESET] || status[TREE_VALID] || (status[DONE] && !complete))
        fail($sformatf("STATUS %08h after rst_n, operation complete %0d", status, complete));
      expect_large_cleared(status, "after rst_n at 16 ns");
      clear_flags();
      run_operation(REFIT);
      run_operation(BUILD);

      // hresetn alone in a BUILD
      note("hresetn alone at 16 ns in a BUILD");
      start_operation(BUILD);
      repeat ($urandom_range(3, 40)) @(posedge clk);
      random_delay(clk_period);
      assert_ahb_reset();
      ahb_issue(0, STATUS_ADDRESS, '0, 0, id);
      #(MINIMUM_RESET_NS);
      release_ahb_reset();
      ahb_wait(id, value, lost);
      if (lost || value[REFUSED] || value[DONE] || value[TREE_VALID] || (!value[BUSY] && expected_records.size() > 0))
        fail($sformatf("first STATUS after hresetn reads %08h with %0d records to send", value, expected_records.size()));
      expect_large_cleared(value, "first STATUS after hresetn");
      finish_after_ahb_reset(count);

      // both in a stalled REFIT
      note("both resets at 16 ns in a REFIT with records stalled");
      for (int round = 0; round < 4; round++) begin
        realtime skew;
        move_instances(count, count, 6000);
        start_operation(REFIT);
        repeat ($urandom_range(3, 30)) @(posedge clk);
        stall_override = (round % 2 == 0);
        repeat ($urandom_range(1, 60)) @(posedge clk);
        skew = real'($urandom_range(8000)) / 1000.0;
        if (round < 2) begin
          assert_clk_reset();
          #(skew);
          assert_ahb_reset();
          #(MINIMUM_RESET_NS - skew);
          release_clk_reset();
          #(skew);
          release_ahb_reset();
        end else begin
          assert_ahb_reset();
          #(skew);
          assert_clk_reset();
          #(MINIMUM_RESET_NS - skew);
          release_ahb_reset();
          #(skew);
          release_clk_reset();
        end
        abandon_operation();
        stall_override = 0;
        ahb_issue(0, COUNT_ADDRESS, '0, 0, id);
        ahb_wait(id, value, lost);
        if (value != 32'(INSTANCES))
          fail($sformatf("COUNT %0d after both resets", value));
        wait_idle(status);
        if (status[TREE_VALID] || status[DONE] || status[REFUSED])
          fail($sformatf("STATUS %08h after both resets", status));
        expect_large_cleared(status, "after both resets in a REFIT");
        clear_flags();
        configure(count, 20);
        start_operation(REFIT);
        finish_operation(REFIT, 1);
        run_operation(BUILD);
      end

      // sweep both resets
      note("both resets swept across the command crossing");
      configure(3, 20);
      for (int step = 0; step < 24; step++) begin
        logic [31:0] unused;
        wait_updates();
        issue_command(BUILD, id);
        ahb_wait(id, unused, lost);
        arm_operation(BUILD, 3, shadow_ratio, ahb_end_time[id]);
        #(step * clk_period / 2.0 + clk_period / 4.0);
        assert_clk_reset();
        assert_ahb_reset();
        #(MINIMUM_RESET_NS);
        abandon_operation();
        release_clk_reset();
        release_ahb_reset();
        wait_idle(status);
        if (status[TREE_VALID] || status[DONE] || status[REFUSED] || status[ENGINE_RESET])
          fail($sformatf("step %0d: STATUS %08h after both resets together", step, status));
        expect_large_cleared(status, "after both resets in the sweep");
        watch_idle(40);
        clear_flags();
        write_register(COUNT_ADDRESS, 32'd3);
        shadow_count = 3;
      end
      configure(count, 20);
      run_operation(BUILD);

      // both resets with large_rebuild set
      reset_in_large_operation(1, 1, BUILD);
      reset_in_large_operation(1, 1, REFIT);

      sticky_flags_and_scan_mode(count);
    endtask

    // Clear the sticky flags with one write each, naming one flag, and see
    // that the others keep their value
    task clear_flags_alone(input logic [31:0] expected);
      logic [31:0] status;
      logic [31:0] flags;
      read_status(status);
      flags = status & STATUS_FLAGS;
      if (flags !== expected)
        fail($sformatf("STATUS %08h before the flags are cleared one at a time, expected flags %08h", status, expected));
      for (int flag = 0; flag < 32; flag++)
        if (STATUS_FLAGS[flag]) begin
          write_register(STATUS_ADDRESS, 32'h1 << flag);
          flags[flag] = 1'b0;
          expect_status(flags, STATUS_FLAGS, $sformatf("STATUS after a write of bit %0d alone", flag));
        end
    endtask

    // See that resets under scan_mode leave the tree, the registers and the
    // flags as they were
    task expect_nothing_reset(input string what);
      logic [31:0] status;
      read_status(status);
      if (status[BUSY] || !status[TREE_VALID] || (status & STATUS_FLAGS) != 0)
        fail($sformatf("STATUS %08h after %s, expected the tree valid and no flag", status, what));
      expect_register(RATIO_ADDRESS, 32'd40, 32'hFFFF_FFFF, {"RATIO after ", what});
      expect_register(COUNT_ADDRESS, 32'(shadow_count), 32'hFFFF_FFFF, {"COUNT after ", what});
    endtask

    // Set every sticky flag and clear them one at a time. Then apply resets
    // under scan_mode, which holds the internal resets inactive, so that the
    // tree, the registers and the update stream stay as they were.
    task sticky_flags_and_scan_mode(input int count);
      logic [31:0] status;
      note("every sticky flag set, then cleared one at a time");
      load_instances(count, 0);
      configure(count, 40);
      run_operation(BUILD);

      // set engine_reset, refused and done
      wait_updates();
      assert_clk_reset();
      #(MINIMUM_RESET_NS);
      abandon_operation();
      release_clk_reset();
      wait_idle(status);
      write_register(COMMAND_ADDRESS, 32'd3);
      start_operation(REFIT);
      finish_operation(REFIT, 0, 1);
      clear_flags_alone(32'h16);
      run_operation(BUILD);

      // both resets under scan_mode, with updates flowing
      note($sformatf("both resets for %0d ns under scan_mode", MINIMUM_RESET_NS + 8));
      move_instances(count, count, 2000);
      wait_updates();
      scan_mode = 1'b1;
      @(negedge clk);
      rst_n = 1'b0;
      hresetn = 1'b0;
      move_instances(6, count, 500);
      #(MINIMUM_RESET_NS + 8);
      rst_n = 1'b1;
      hresetn = 1'b1;
      repeat (REGISTER_RELEASE_EDGES + 2) @(posedge hclk);
      scan_mode = 1'b0;
      wait_updates();
      expect_nothing_reset("both resets under scan_mode");
      run_operation(REFIT);

      // The asynchronous clears of hresetn's synchronizers stay blocked under
      // scan_mode, so scan_mode may fall as soon as hresetn has risen.
      note("hresetn under scan_mode, which falls as hresetn rises");
      scan_mode = 1'b1;
      random_delay(hclk_period);
      hresetn = 1'b0;
      #(MINIMUM_RESET_NS + 8);
      hresetn = 1'b1;
      #(EDGE_CLEARANCE_NS);
      scan_mode = 1'b0;
      repeat (REGISTER_RELEASE_EDGES + 2) @(posedge hclk);
      expect_nothing_reset("hresetn under scan_mode");
      run_operation(REFIT);
    endtask

    // -------------------------------------------------------------------------
    // degenerate splits

    task test_split_corners();
      logic [95:0] flat;
      int count;
      note("identical boxes flat along one axis");
      reset_together(MINIMUM_RESET_NS);
      check_reset_values(1);
      for (int axis = 0; axis < 3; axis++) begin
        count = $urandom_range(3, 40);
        flat = random_box(0);
        for (int other = 0; other < 3; other++)
          if (other != axis)
            flat[16 * other + 48 +: 16] = flat[16 * other +: 16] + 16'($urandom_range(3));
        for (int i = 0; i < count; i++)
          queue_update(i, flat);
        wait_updates();
        configure(count, 24);
        run_operation(BUILD);
        run_operation(REFIT);
      end

      // At ratio 16 a node is degraded exactly when its area grew at all.
      note("ratio 16 with no motion and with one-unit growth");
      count = $urandom_range(40, 120);
      load_instances(count, 0);
      configure(count, 16);
      run_operation(BUILD);
      run_operation(REFIT);
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < 4; i++) begin
          int index;
          int axis;
          logic [95:0] grown;
          index = $urandom_range(count - 1);
          axis = $urandom_range(2);
          grown = model.instance_box[index];
          if (grown[16 * axis + 48 +: 16] != 16'hFFFF)
            grown[16 * axis + 48 +: 16] = grown[16 * axis + 48 +: 16] + 16'd1;
          queue_update(index, grown);
        end
        run_operation(REFIT);
        run_operation(REFIT);
      end

      reversed_row();
      split_sweep();
    endtask

    // Make the root split once at every bin of every axis, so that each
    // evaluator's prefix and suffix entry of every split decides a BUILD.
    // Two wide boxes lie left of the split and sixteen thin ones right of
    // it, along an axis that spans the grid. Every box has the same centre
    // on the other axes, which leaves them no split, and the wide boxes make
    // any other split of this axis dearer.
    task split_sweep();
      int role [SWEEP_COUNT];
      note("root split at every bin of every axis");
      configure(SWEEP_COUNT, 24);
      for (int axis = 0; axis < 3; axis++) begin
        for (int split = 1; split < 16; split++) begin

          // shuffle the roles over the indices
          for (int i = 0; i < SWEEP_COUNT; i++)
            role[i] = i;
          role.shuffle();

          for (int i = 0; i < SWEEP_COUNT; i++)
            queue_update(i, sweep_box(axis, split, role[i]));
          wait_updates();
          run_operation(BUILD);
          if (shapes.root_left_count != 2)
            fail($sformatf("axis %0d split %0d: the root split its %0d instances %0d | %0d, not 2 | %0d",
                           axis, split, SWEEP_COUNT, shapes.root_left_count, SWEEP_COUNT - shapes.root_left_count,
                           SWEEP_COUNT - 2));
        end
      end
    endtask

    // Roles 0 and 1 are the wide boxes in bins 0 and split - 1, roles 2 to 9
    // thin boxes in bin split and the rest thin boxes in bin 15.
    function logic [95:0] sweep_box(int axis, int split, int role);
      logic [95:0] box;
      int bin;
      int position;
      int half;
      half = (role < 2) ? 4096 : 128;
      for (int other = 0; other < 3; other++) begin
        box[16 * other +: 16] = 16'(20000 - half);
        box[16 * other + 48 +: 16] = 16'(20000 + half);
      end
      bin = (role == 0) ? 0 : (role == 1) ? split - 1 : (role < 10) ? split : 15;
      position = (bin == 0) ? 0 : (bin == 15) ? 65535 : 4096 * bin + 2048;
      box[16 * axis +: 16] = 16'(position);
      box[16 * axis + 48 +: 16] = 16'(position);
      return box;
    endfunction

    // Place a row along x in descending index order, so that the root's
    // partition exchanges nearly every entry and writes leaf words back to
    // back from both ends
    task reversed_row();
      int count;
      int pitch;
      count = $urandom_range(INSTANCES / 4, INSTANCES / 2);
      pitch = 60000 / count;
      note($sformatf("row of %0d instances along x in descending index order", count));
      for (int i = 0; i < count; i++) begin
        logic [95:0] box;
        box = random_box(3);
        box[15:0] = 16'(2000 + pitch * (count - 1 - i));
        box[63:48] = box[15:0] + 16'($urandom_range(pitch / 2));
        queue_update(i, box);
      end
      wait_updates();
      configure(count, 24);
      run_operation(BUILD);
      configure(count, 0);
      run_operation(REFIT);
    endtask

    // -------------------------------------------------------------------------
    // bins that count past 255

    // Put five eighths of every instance in one spot, so that one bin counts
    // past 255 while the other bins still leave a valid split.
    task test_large_bins();
      logic [95:0] spot;
      note("bins of more than 255 instances");
      reset_together(MINIMUM_RESET_NS);
      check_reset_values(1);
      spot = random_box(3);
      for (int i = 0; i < INSTANCES; i++)
        queue_update(i, (i % 8 < 5) ? moved_box(spot, 20) : random_box(0));
      wait_updates();
      configure(INSTANCES, 24);
      run_operation(BUILD);
      move_instances(64, INSTANCES, 4000);
      run_operation(REFIT);
    endtask

    // -------------------------------------------------------------------------
    // refusals while busy

    task test_busy();
      int count;
      logic [31:0] status;
      int ids [4];
      logic [31:0] unused;
      bit lost;
      count = $urandom_range(40, 64);
      bring_up(count, 24, 0);
      ahb_noise_percent = 10;
      random_hsize = 1;

      // writes right behind a command
      note("command, RATIO and COUNT writes while busy");
      for (int round = 0; round < 4; round++) begin
        logic [31:0] command;
        command = (round % 2 == 0 || round == 3) ? BUILD : REFIT;
        move_instances(count, count, 2500);
        wait_updates();
        stall_override = 1;
        ahb_issue(1, COMMAND_ADDRESS, command, 0, ids[0]);
        ahb_issue(1, COMMAND_ADDRESS, (round < 2) ? REFIT : BUILD, 1, ids[1]);
        ahb_issue(1, RATIO_ADDRESS, 32'd200, round % 2, ids[2]);
        ahb_issue(1, COUNT_ADDRESS, 32'(count - 1), 0, ids[3]);
        ahb_wait(ids[0], unused, lost);
        arm_operation(command, shadow_count, shadow_ratio, ahb_end_time[ids[0]]);
        for (int i = 1; i < 4; i++)
          ahb_wait(ids[i], unused, lost);

        // updates wait while busy
        move_instances(6, count, 500);
        read_status(status);
        if (!status[BUSY] || !status[REFUSED])
          fail($sformatf("STATUS %08h after writes while busy", status));
        expect_register(COMMAND_ADDRESS, command, 32'hFFFF_FFFF, "COMMAND after refused writes");
        expect_register(RATIO_ADDRESS, 32'(shadow_ratio), 32'hFFFF_FFFF, "RATIO after a refused write");
        expect_register(COUNT_ADDRESS, 32'(shadow_count), 32'hFFFF_FFFF, "COUNT after a refused write");
        if (round == 3) begin
          write_register(STATUS_ADDRESS, 32'h2);
          expect_status(32'h1, 32'h3, "refused cleared while busy");
          write_register(RATIO_ADDRESS, 32'd1);
          expect_status(32'h3, 32'h3, "refused again while busy");
        end
        stall_override = 0;
        finish_operation(command, 1, 1);
      end

      // values out of range
      note("invalid values while idle");
      begin
        logic [31:0] values [6];
        values = '{32'd0, 32'd3, 32'd0, 32'd2, 32'(INSTANCES + 1), COUNT_MASK};
        for (int i = 0; i < 6; i++) begin
          write_register((i < 2) ? COMMAND_ADDRESS : COUNT_ADDRESS, values[i]);
          expect_status(32'h2, 32'h7, $sformatf("write of %0d refused", values[i]));
          clear_flags();
        end
        expect_register(COUNT_ADDRESS, 32'(count), 32'hFFFF_FFFF, "COUNT after refused writes");
        watch_idle(50);
      end

      // ignore bits outside fields
      note("bits outside the fields");
      begin
        int id;
        logic [31:0] unused;
        write_register(RATIO_ADDRESS, 32'hABCD_EF00 | 32'(shadow_ratio));
        write_register(COUNT_ADDRESS, ~COUNT_MASK | 32'(count));
        expect_register(RATIO_ADDRESS, 32'(shadow_ratio), 32'hFFFF_FFFF, "RATIO written with high bits");
        expect_register(COUNT_ADDRESS, 32'(count), 32'hFFFF_FFFF, "COUNT written with high bits");
        expect_status(32'h0, 32'h7, "writes with high bits");
        wait_updates();
        issue_command(32'hFFFF_FFF1, id);
        ahb_wait(id, unused, lost);
        arm_operation(BUILD, count, shadow_ratio, ahb_end_time[id]);
        expect_register(COMMAND_ADDRESS, BUILD, 32'hFFFF_FFFF, "COMMAND written with high bits");
        finish_operation(BUILD, 1);
      end

      // REFIT after COUNT changed
      note("REFIT after COUNT changed");
      configure(count - 1, 24);
      start_operation(REFIT);
      finish_operation(REFIT, 1);
      configure(count, 24);
      move_instances(count, count, 4000);
      run_operation(REFIT);

      // stream updates into commands
      note("updates streaming into commands");
      for (int round = 0; round < 4; round++) begin
        int id;
        logic [31:0] command;
        command = (round == 1) ? BUILD : REFIT;
        move_instances(300, count, 3000);
        repeat ($urandom_range(20, 120)) @(posedge clk);
        issue_command(command, id);
        ahb_wait(id, unused, lost);
        arm_operation(command, shadow_count, shadow_ratio, ahb_end_time[id]);
        finish_operation(command, 1);
        wait_updates();
      end

      // ratio extremes
      note("ratio 0 and 255");
      configure(count, 0);
      move_instances(4, count, 200);
      run_operation(REFIT);
      configure(count, 255);
      move_instances(count, count, 9000);
      run_operation(REFIT);
      configure(3, 24);
      run_operation(BUILD);
      start_operation(REFIT);
      finish_operation(REFIT, 1);
      configure(count, 24);
      run_operation(BUILD);
      run_operation(REFIT);

      test_large_bound();
    endtask

    // -------------------------------------------------------------------------
    // large rebuilds

    // Read STATUS while the operation still has records to send, so before its
    // completion, where large_rebuild still shows the last one.
    task expect_large_in_operation(input bit value, input string what);
      logic [31:0] status;
      while (operation_armed)
        @(posedge clk);
      repeat ($urandom_range(20, 200)) @(posedge clk);
      read_status(status);
      if (expected_records.size() == 0)
        fail($sformatf("%s: the operation ended before STATUS was read", what));
      else if (status[LARGE_REBUILD] != value)
        fail($sformatf("%s: STATUS %08h shows large_rebuild %0d before the completion, expected %0d", what, status, status[LARGE_REBUILD], value));
    endtask

    // BUILD and whole-tree REFIT on each side of 64 instances, and a refused
    // REFIT right after a large rebuild
    task test_large_bound();
      int count;
      count = LARGE_SUBTREE_BOUND + 1;
      note($sformatf("BUILD of %0d and %0d instances", count - 1, count));
      load_instances(count, 0);
      configure(count - 1, 24);
      run_operation(BUILD);
      configure(count, 24);
      start_operation(BUILD);
      expect_large_in_operation(0, "BUILD of 65 after a BUILD of 64");
      finish_operation(BUILD, 0);

      // large_rebuild is not W1C
      note("STATUS written with every bit set after a large BUILD");
      write_register(STATUS_ADDRESS, 32'hFFFF_FFFF);
      expect_status(32'h0000_0028, 32'h0000_003F, "STATUS after writing every bit");

      note("REFIT refused right after a large BUILD");
      configure(count - 1, 24);
      start_operation(REFIT);
      finish_operation(REFIT, 1);

      // ratio 0 degrades the root, so the whole tree is the rebuilt subtree
      note($sformatf("REFIT at ratio 0 over %0d instances, then BUILD and REFIT over %0d", count, count - 1));
      configure(count, 0);
      run_operation(REFIT);
      configure(count - 1, 24);
      start_operation(BUILD);
      expect_large_in_operation(1, "BUILD of 64 after a large REFIT");
      finish_operation(BUILD, 1);
      configure(count - 1, 0);
      run_operation(REFIT);
      configure(count, 24);
      run_operation(BUILD);
    endtask

    // Reset in the rebuild of a large operation that follows a large BUILD,
    // so that large_rebuild reads 1 when the reset comes.
    task reset_in_large_operation(input bit clk_reset, input bit ahb_reset, input logic [31:0] command);
      logic [31:0] status;
      string what;
      string reset_name;
      string command_name;
      int count;
      int walk_records;
      int target;
      bit complete;
      count = LARGE_SUBTREE_BOUND + 1 + $urandom_range(40);
      reset_name = "hresetn alone";
      if (clk_reset && ahb_reset)
        reset_name = "both resets";
      else if (clk_reset)
        reset_name = "rst_n alone";
      command_name = "BUILD";
      if (command == REFIT)
        command_name = "REFIT at ratio 0";
      what = $sformatf("%s in a %s of %0d instances", reset_name, command_name, count);
      note({what, ", after a large BUILD"});
      load_instances(count, 0);
      configure(count, 24);
      run_operation(BUILD);
      if (command == REFIT)
        configure(count, 0);
      start_operation(command);

      // reset a few records into the rebuild, past the walk
      while (operation_armed)
        @(posedge clk);
      walk_records = 0;
      if (command == REFIT) begin
        foreach (model.records[i]) begin
          if (model.records[i].links[KIND_BIT] == 1'b0 && model.records[i].index == '0) begin
            walk_records = i + 1;
            break;
          end
        end
      end
      target = walk_records + $urandom_range(1, (model.records.size() - walk_records) / 2);
      while (operation_records < target)
        @(posedge clk);
      random_delay(clk_period);
      if (expected_records.size() == 0)
        fail({what, ": the reset came after the last record"});
      if (clk_reset)
        assert_clk_reset();
      if (ahb_reset)
        assert_ahb_reset();
      #(MINIMUM_RESET_NS + $urandom_range(8));
      complete = operation_complete();
      if (clk_reset) begin
        abandon_operation();
        release_clk_reset();
      end
      if (ahb_reset)
        release_ahb_reset();

      // hresetn alone: the engine ends the operation unseen and keeps its tree
      if (!clk_reset) begin
        finish_after_ahb_reset(count);
        configure(count, 0);
        run_operation(REFIT);
        return;
      end

      // the tree is lost, so the next REFIT is refused
      wait_idle(status);
      if (status[TREE_VALID] || (status[DONE] && !complete) || status[ENGINE_RESET] == ahb_reset)
        fail($sformatf("%s: STATUS %08h after the reset", what, status));
      expect_large_cleared(status, what);
      watch_idle(100);
      clear_flags();
      configure(count, 24);
      start_operation(REFIT);
      finish_operation(REFIT, 1);
      run_operation(BUILD);
    endtask

    // hresetn across the completion crossing of a large BUILD, whose
    // completion must be ignored
    task sweep_ahb_reset_large();
      logic [31:0] status;
      int count;
      expected_record_t stream [$];
      count = LARGE_SUBTREE_BOUND + 1;
      note("hresetn swept across the completion crossing of a large BUILD");
      load_instances(count, 0);
      configure(count, 24);
      run_operation(BUILD);
      stream = model.records;
      for (int step = 0; step < 16; step++) begin
        int id;
        logic [31:0] unused;
        bit lost;
        int drained;
        wait_updates();
        drained = operations_drained;
        issue_command(BUILD, id);
        ahb_wait(id, unused, lost);
        operation_number++;
        operation_records = 0;
        expected_records = stream;
        engine_expect = EXPECT_ACTIVE;
        rule_holdoff_until = ahb_end_time[id] + START_BOUND * clk_period;
        wait_drained(drained);
        #(step * clk_period * 1.25 + clk_period / 4.0);
        assert_ahb_reset();
        #(MINIMUM_RESET_NS);
        release_ahb_reset();
        wait_idle(status);
        if (status[DONE] || status[TREE_VALID] || status[REFUSED])
          fail($sformatf("step %0d: STATUS %08h after hresetn, expected no completion", step, status));
        expect_large_cleared(status, $sformatf("step %0d: hresetn at the completion of a large BUILD", step));
        engine_expect = EXPECT_IDLE;
        rule_holdoff_until = $realtime;
        watch_idle(40);
        configure(count, 24);
      end
      run_operation(BUILD);
    endtask

    // After hresetn alone in a REFIT, write REFIT back to back from its last
    // record on, until the engine takes one. The hidden REFIT's completion
    // must be ignored, so the REFIT taken shows no completion until its own.
    task command_after_ignored_completion();
      logic [31:0] status;
      note("REFIT written back to back after hresetn alone in a REFIT");
      load_instances(INSTANCES, 0);
      configure(INSTANCES, 24);
      run_operation(BUILD);
      for (int round = 0; round < 16; round++) begin
        int ids [$];
        int id;
        logic [31:0] unused;
        bit lost;
        bit ready_rose;
        int guard;

        // hide a REFIT, and end it on a random cycle
        start_operation(REFIT);
        while (operation_armed)
          @(posedge clk);
        repeat ($urandom_range(20, 600)) @(posedge clk);
        random_delay(clk_period);
        assert_ahb_reset();
        #(MINIMUM_RESET_NS);
        release_ahb_reset();
        while (expected_records.size() > 1)
          @(posedge clk);
        stall_override = 1;
        repeat ($urandom_range(16, 40)) @(posedge clk);
        stall_override = 0;
        while (expected_records.size() > 0)
          @(posedge clk);

        // keep two writes queued until the engine takes one
        engine_expect = EXPECT_UNKNOWN;
        ready_rose = 0;
        guard = 0;
        while (!(ready_rose && update_ready === 1'b0)) begin
          if (ahb_queue.size() < 2) begin
            ahb_issue(1, COMMAND_ADDRESS, REFIT, 1, id);
            ids.push_back(id);
          end
          @(posedge clk);
          ready_rose |= (update_ready === 1'b1);
          guard++;
          if (guard > 4000)
            stop("no REFIT written after hresetn was taken");
        end
        arm_operation(REFIT, INSTANCES, 24, $realtime);
        ahb_flush();
        foreach (ids[i])
          ahb_wait(ids[i], unused, lost);

        // no completion can have come while the walk still sends records
        read_status(status);
        if (status[DONE] && expected_records.size() > 0)
          fail($sformatf("round %0d: STATUS %08h shows done with %0d records of the REFIT still to send", round, status, expected_records.size()));
        finish_operation(REFIT, 1, 1);
      end
    endtask

    // -------------------------------------------------------------------------
    // resets in operations over every instance

    // Start an operation and reset at the minimum length once a number of its
    // records, drawn from the range given, has been taken, with updates
    // waiting. hresetn alone lets the operation end unseen and REFITs after
    // it. A reset of the clk domain loses the tree.
    task reset_in_operation(input bit clk_reset, input bit ahb_reset, input logic [31:0] command, input int first_record,
                            input int last_record);
      logic [31:0] status;
      string what;
      int target;
      bit complete;
      what = $sformatf("%s in a %s of %0d instances", clk_reset ? (ahb_reset ? "both resets" : "rst_n alone") : "hresetn alone",
                       (command == BUILD) ? "BUILD" : "REFIT", shadow_count);
      start_operation(command);
      while (operation_armed)
        @(posedge clk);
      target = $urandom_range(first_record, last_record);
      while (operation_records < target)
        @(posedge clk);
      random_delay(clk_period);
      if (expected_records.size() == 0)
        fail({what, ": the reset came after the last record"});
      else
        note($sformatf("%s, %0d records into it, next %s", what, operation_records, record_text(expected_records[0])));
      if (clk_reset)
        assert_clk_reset();
      if (ahb_reset)
        assert_ahb_reset();
      move_instances(8, shadow_count, 500);
      #(MINIMUM_RESET_NS);
      complete = operation_complete();
      if (clk_reset) begin
        abandon_operation();
        release_clk_reset();
      end
      if (ahb_reset)
        release_ahb_reset();
      if (!clk_reset) begin
        finish_after_ahb_reset(shadow_count);
        return;
      end
      wait_idle(status);
      if (status[TREE_VALID] || (status[DONE] && !complete) || status[ENGINE_RESET] == ahb_reset)
        fail($sformatf("%s: STATUS %08h after the reset", what, status));
      expect_large_cleared(status, what);
      clear_flags();
    endtask

    // Meet the walk at the top slots and a BUILD deep in its rebuild
    task test_reset_full();
      note($sformatf("resets at %0d ns in operations over all %0d instances", MINIMUM_RESET_NS, INSTANCES));
      bring_up(INSTANCES, 24, 0);

      // resets in the walk
      move_instances(INSTANCES / 4, INSTANCES, 1500);
      reset_in_operation(0, 1, REFIT, 1, 40);
      move_instances(INSTANCES / 4, INSTANCES, 1500);
      reset_in_operation(1, 0, REFIT, 1, 40);
      start_operation(REFIT);
      finish_operation(REFIT, 1);

      // resets in the rebuild of a BUILD, and in its leaf-order records
      reset_in_operation(1, 1, BUILD, INSTANCES / 4, INSTANCES / 2);
      reset_in_operation(1, 0, BUILD, INSTANCES / 4, INSTANCES / 2);
      reset_in_operation(0, 1, BUILD, INSTANCES / 2, INSTANCES);
    endtask

    // -------------------------------------------------------------------------
    // update streams

    task refit_after(input string stream);
      note($sformatf("REFIT after %s", stream));
      run_operation(REFIT);
    endtask

    // Send each kind of update stream into a tree over every instance but
    // the last, and REFIT after it. Consecutive indices fall in different
    // instance banks, so the streams differ in how they meet the banks.
    task test_update_streams();
      int count;
      int banks;
      int id;
      logic [31:0] unused;
      bit lost;
      count = INSTANCES - 1;
      banks = INSTANCES / 256;
      note($sformatf("update streams into a tree of %0d instances", count));
      bring_up(count, 24, 0);

      // an index above COUNT is stored and left out
      queue_update(INSTANCES - 1, random_box(0));
      refit_after($sformatf("an update of index %0d, above COUNT", INSTANCES - 1));

      // every instance in ascending order
      for (int i = 0; i < count; i++)
        queue_update(i, moved_box(model.instance_box[i], 60));
      refit_after("every instance in ascending order, one a cycle");

      // the top quarter in descending order
      for (int i = count - 1; i >= 3 * INSTANCES / 4; i--)
        queue_update(i, moved_box(model.instance_box[i], 2500));
      refit_after("the top quarter of the indices in descending order");

      // one instance bank
      for (int i = $urandom_range(banks - 1); i < count; i += banks)
        queue_update(i, moved_box(model.instance_box[i], 400));
      refit_after($sformatf("every %0dth index, all in one instance bank", banks));

      // one index several times on consecutive edges, the last update kept
      for (int round = 0; round < 24; round++) begin
        int index;
        index = (round == 0) ? count - 1 : $urandom_range(count - 1);
        for (int k = 0; k < 3; k++)
          queue_update(index, random_box(0));
        queue_update(index, moved_box(model.instance_box[index], 1500));
      end
      refit_after("one index updated four times on consecutive edges, 24 times over");

      // random indices with gaps
      update_gap_percent = 60;
      move_instances(count / 2, count, 1500);
      refit_after("random indices with gaps");
      update_gap_percent = 0;

      // a stream still running when the command is written, taken up to the
      // edge on which update_ready falls, and the rest after the operation
      move_instances(count, count, 800);
      repeat ($urandom_range(20, 200)) @(posedge clk);
      issue_command(REFIT, id);
      ahb_wait(id, unused, lost);
      if (lost)
        fail("REFIT written into a stream lost");
      arm_operation(REFIT, shadow_count, shadow_ratio, ahb_end_time[id]);
      finish_operation(REFIT, 1);
      note($sformatf("REFIT written into a stream, %0d updates left for the next operation", update_queue.size()));
      wait_updates();
      refit_after("the end of that stream");

      // BUILD over every instance takes the one stored above COUNT
      configure(INSTANCES, 24);
      run_operation(BUILD);
      move_instances(INSTANCES / 4, INSTANCES, 2000);
      refit_after($sformatf("random updates over all %0d instances", INSTANCES));
    endtask

  endclass

  bench_sequences sequences;

  // -------------------------------------------------------------------------
  // tests of a run

  // A run takes one test or several with commas between.
  string tests [$];

  function automatic void split_tests(string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i == first)
          stop($sformatf("empty test name in %s", list));
        tests.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  function automatic void choose_traffic(string test);
    ready_mode = READY_HIGH;
    update_gap_percent = 0;
    ahb_noise_percent = 0;
    random_hsize = 0;
    case (test)
      "figures":
        update_gap_percent = 20;
      "refit_order", "holes":
        ahb_noise_percent = 10;
      "bins", "large_bins": begin
        ready_mode = READY_LIGHT;
        update_gap_percent = 10;
      end
      "edges", "split_corners": begin
        ready_mode = READY_LIGHT;
        random_hsize = 1;
      end
      "lopsided":
        update_gap_percent = 40;
      "backpressure": begin
        ready_mode = READY_HEAVY;
        update_gap_percent = 30;
        ahb_noise_percent = 10;
      end
      "count": begin
        ahb_noise_percent = 10;
        random_hsize = 1;
      end
      "reset_clk", "reset_ahb", "reset_both", "reset_transfer", "reset_full", "busy", "refusals", "update_streams":
        ready_mode = READY_LIGHT;
      default: ;
    endcase
    ready_held_high = (ready_mode == READY_HIGH);
  endfunction

  task automatic run_test(string test);
    case (test)
      "workload":
        sequences.run_case_file("workload");
      "figures": begin
        sequences.run_case_file("workload");
        sequences.run_case_file("clustered");
      end
      "refit_order":
        sequences.run_case_file("refit_order");
      "holes":
        sequences.run_case_file("holes");
      "bins": begin
        sequences.run_case_file("bins");
        sequences.test_large_bins();
      end
      "large_bins":
        sequences.test_large_bins();
      "edges": begin
        sequences.run_case_file("edges");
        sequences.test_split_corners();
      end
      "split_corners":
        sequences.test_split_corners();
      "lopsided":
        sequences.run_case_file("lopsided");
      "backpressure":
        sequences.run_case_file("holes");
      "build":
        sequences.run_case_file("build");
      "count":
        sequences.run_case_file("count");
      "streams":
        sequences.run_case_file("streams");
      "update_streams":
        sequences.test_update_streams();
      "reset_clk":
        sequences.test_reset_clk();
      "engine_reset_edges":
        sequences.test_engine_reset_edges();
      "reset_ahb": begin
        sequences.test_reset_ahb();
        sequences.test_reset_transfer();
      end
      "reset_transfer":
        sequences.test_reset_transfer();
      "reset_full":
        sequences.test_reset_full();
      "refused_tail_refit":
        sequences.test_refused_tail_refit();
      "reset_both":
        sequences.test_reset_both();
      "busy": begin
        sequences.run_case_file("busy");
        sequences.test_busy();
      end
      "refusals":
        sequences.test_busy();
      default:
        stop($sformatf("unknown test %s", test));
    endcase
  endtask

  // -------------------------------------------------------------------------
  // main

  initial begin : main
    real period;
    logic [31:0] status;
    $timeformat(-9, 3, " ns", 0);
    model = new();
    shapes = new();
    sequences = new();
    address_phase.active = 0;
    data_phase.active = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    split_tests(test_name);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    late_sync = $test$plusargs("late_sync");
    hclk_period = 4.0 * clk_period;
    void'($urandom(seed));
    hclk_phase = clk_period * (real'($urandom_range(3)) + 0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0);
    functional_period = clk_period;
    hclk_stretch = hclk_phase;

    // start reset_both at the shift clock rate, both clocks in phase
    if (tests[0] == "reset_both") begin
      clk_period = SHIFT_PERIOD_NS;
      hclk_period = SHIFT_PERIOD_NS;
      hclk_stretch = 0.0;
    end
    note($sformatf("seed %0d, clk %0.3f ns, hclk %0.3f ns at phase %0.3f ns", seed, clk_period, hclk_period, hclk_stretch));

    // start the clocks
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      forever begin
        realtime half;
        half = hclk_period / 2.0 + hclk_stretch;
        hclk_stretch = 0.0;
        #(half);
        hclk = ~hclk;
      end
      begin
        #(3.0e6);
        stop("watchdog expired");
      end
    join_none

    // choose the traffic of the first test and reset
    choose_traffic(tests[0]);
    if (tests[0] != "reset_both") begin
      rst_n = 1'b0;
      hresetn = 1'b0;
      #(MINIMUM_RESET_NS + 4);
      rst_n = 1'b1;
      hresetn = 1'b1;
      sequences.wait_idle(status);
      engine_expect = EXPECT_IDLE;
    end

    // run the tests in turn, each from a reset of its own
    foreach (tests[i]) begin
      if (i > 0) begin
        if (tests[i] == "reset_both")
          stop("reset_both starts at the shift clock rate, so it must be the first test of a run");
        choose_traffic(tests[i]);
        note($sformatf("test %s", tests[i]));
      end
      run_test(tests[i]);
    end

    // close with a register sweep
    sequences.expect_register(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID at the end of the run");
    sequences.expect_status(32'h0, 32'h0, "STATUS at the end of the run");
    sequences.expect_register(8'h14, 32'h0, 32'hFFFF_FFFF, "unmapped address");
    sequences.expect_register(8'hFC, 32'h0, 32'hFFFF_FFFF, "unmapped address");
    sequences.watch_idle(20);
    note($sformatf("longest wait for update_ready: %0d cycles to fall after a command, %0d to rise after the last record", longest_start, longest_ending));

    // report the engine rule's branches, and fail a verdict still open
    if (command_watched && !command_read && command_accepted < 0)
      fail($sformatf("COMMAND not read back when the run ended, after the write that ended at %0t", command_end));
    if (command_watched && command_read && command_accepted < 0 && !command_undecided)
      fail($sformatf("no verdict when the run ended, on the COMMAND write that ended at %0t", command_end));
    for (int n = 0; n < RULE_BRANCHES; n++)
      note($sformatf("engine rule: %0d %s", rule_count(n), rule_branch(n)));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s, %0d errors", test_name, error_count);
    $finish;
  end

endmodule
