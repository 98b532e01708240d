// Rebuild scheduler

module rebuild_scheduler
  import daleth_pkg::*;
#(
  parameter int EVALUATOR_COUNT = 3,
  parameter int INSTANCES = 512,
  localparam int INDEX_BITS = $clog2(INSTANCES),
  localparam int COUNT_BITS = INDEX_BITS + 1,
  localparam int SLOTS = INSTANCES - 1,
  localparam int STACK_DEPTH = INDEX_BITS + 1,
  localparam int MAX_LIMIT = SAH_DEPTH + INDEX_BITS - $clog2(SAH_BASE_COUNT),
  localparam int DEPTH_BITS = $clog2(MAX_LIMIT + 1),
  localparam type link_t = struct packed {
    logic                  leaf;
    logic                  pair;
    logic [INDEX_BITS-1:0] index;
  },
  localparam type node_word_t = struct packed {
    logic                  valid;
    logic [COUNT_BITS-1:0] count;
    logic [INDEX_BITS-1:0] first;
    box_t                  box;
  },
  localparam type link_word_t = struct packed {
    logic  valid;
    link_t right;
    link_t left;
    area_t area;
  },
  localparam type record_t = struct packed {
    logic                  kind;
    link_t                 right;
    link_t                 left;
    logic [INDEX_BITS-1:0] index;
    box_t                  box;
  }
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic                  build,
  input  logic [COUNT_BITS-1:0] count,
  output logic                  done,
  output logic [8:0]            rebuilt_count,
  output logic                  large_subtree,
  input  logic                  clear_degraded,
  input  logic                  degraded_valid,
  input  logic [INDEX_BITS-1:0] degraded_slot,
  output logic                  inst_valid,
  output logic [INDEX_BITS-1:0] inst_index,
  input  box_t                  inst_rdata,
  output logic                  node_valid,
  output logic                  node_write,
  output logic [INDEX_BITS-1:0] node_slot,
  output node_word_t            node_wdata,
  input  node_word_t            node_rdata,
  output logic                  link_valid,
  output logic                  link_write,
  output logic [INDEX_BITS-1:0] link_slot,
  output link_word_t            link_wdata,
  input  link_word_t            link_rdata,
  output logic                  leaf_valid,
  output logic                  leaf_write,
  output logic [INDEX_BITS-2:0] leaf_word,
  output logic [31:0]           leaf_wdata,
  input  logic [31:0]           leaf_rdata,
  output logic                  record_valid,
  output record_t               record,
  input  logic                  record_ready
);

  typedef enum logic [3:0] {
    IDLE,
    BUILD_INIT,
    SEARCH_ANY,
    SEARCH_GROUP,
    SEARCH_BIT,
    SEARCH_SLOT,
    READ_NODE,
    NODE,
    SAH,
    SPLIT,
    PASS,
    FINISH,
    POP,
    LEAF_RECORDS,
    COMPLETE
  } state_t;

  state_t state;
  logic   build_mode;

  // degraded flags and search, in groups of 32 slots
  localparam int GROUP_BITS = 32;
  localparam int GROUPS = INSTANCES / GROUP_BITS;
  localparam int OFFSET_BITS = $clog2(GROUP_BITS);
  localparam int GROUP_INDEX_BITS = $clog2(GROUPS);

  logic [SLOTS-1:0]            degraded;
  logic [INSTANCES-1:0]        padded;
  logic                        clear_all;
  logic [INDEX_BITS-1:0]       cursor;
  logic [GROUP_INDEX_BITS-1:0] search_group;
  logic [GROUPS-1:0]           group_flags;
  logic [GROUPS-1:0]           group_any;
  logic [GROUP_INDEX_BITS-1:0] group;
  logic [GROUP_BITS-1:0]       group_bits;
  logic [GROUP_INDEX_BITS-1:0] next_group;
  logic [INDEX_BITS-1:0]       found_slot;

  // current node
  logic [INDEX_BITS-1:0] current_slot;
  logic [INDEX_BITS-1:0] current_first;
  logic [COUNT_BITS-1:0] current_count;
  box_t                  current_box;
  logic [DEPTH_BITS-1:0] current_depth;
  logic [DEPTH_BITS-1:0] next_depth;
  logic [DEPTH_BITS-1:0] depth_limit;
  logic                  reading_root;
  logic [INDEX_BITS-2:0] root_first_word;
  logic [INDEX_BITS-2:0] root_last_word;

  // split choice
  logic [COUNT_BITS-1:0] split_left;
  logic                  sah_split;
  logic [1:0]            split_axis;
  logic [3:0]            split_bin;
  logic                  used_partitioner;
  logic [15:0]           node_min;

  // children
  logic [COUNT_BITS-1:0] right_count_next;
  logic [INDEX_BITS-1:0] left_slot;
  logic [INDEX_BITS-1:0] right_slot;
  logic [INDEX_BITS-1:0] right_first;
  logic [COUNT_BITS-1:0] right_count;
  link_t                 left_link;
  link_t                 right_link;
  box_t                  child_left_box;
  box_t                  child_right_box;
  logic                  left_internal;
  logic                  right_internal;
  logic                  hole_left;
  logic                  hole_right;
  logic                  push;
  logic                  continue_left;
  logic                  continue_right;

  // finish steps
  logic                  finishing;
  logic                  hole_left_done;
  logic                  hole_right_done;
  logic                  push_done;
  logic                  do_hole_left;
  logic                  do_hole_right;
  logic                  do_push;
  logic                  steps_pending;
  logic                  own_turn;
  logic                  own_fire;
  logic                  read_issue;
  logic [INDEX_BITS-1:0] read_slot;
  logic [3:0]            node_read_tag;

  // pending subtrees
  logic [INDEX_BITS-1:0]  stack_slot [STACK_DEPTH];
  logic [DEPTH_BITS-1:0]  stack_depth [STACK_DEPTH];
  logic [STACK_DEPTH-1:0] stack_valid;

  // leaf port of the scheduler itself
  logic                  own_leaf_valid;
  logic                  own_leaf_write;
  logic [INDEX_BITS-2:0] own_leaf_word;
  logic [31:0]           own_leaf_wdata;
  logic [INDEX_BITS-2:0] leaf_issue;
  logic                  issue_done;
  logic                  init_write;
  logic                  record_read;
  logic [INDEX_BITS-1:0] identity_upper;
  logic [3:0]            record_tag_valid;
  logic [INDEX_BITS-2:0] record_tag_word [4];
  logic                  leaf_return;
  logic                  leaf_emit;
  logic                  leaf_drop;
  logic                  leaf_last;

  // units
  logic                  area_valid;
  area_t                 area;
  logic                  sah_start;
  logic                  sah_busy;
  logic                  sah_done;
  logic                  sah_split_valid;
  logic [1:0]            sah_axis;
  logic [3:0]            sah_split_bin;
  logic [COUNT_BITS-1:0] sah_left_count;
  logic [15:0]           sah_reciprocal;
  logic                  sah_leaf_valid;
  logic [INDEX_BITS-2:0] sah_leaf_word;
  logic                  sah_inst_valid;
  logic [INDEX_BITS-1:0] sah_inst_index;
  logic                  sah_leaf_request;
  logic                  sah_inst_request;

  logic                  pass_start;
  logic                  pass_direct;
  logic                  left_leaf;
  logic [INDEX_BITS-1:0] pass_first;
  logic [COUNT_BITS-1:0] pass_count;
  logic [COUNT_BITS-1:0] pass_left_count;
  logic                  pass_done;
  box_t                  pass_left_box;
  box_t                  pass_right_box;
  logic                  pass_leaf_valid;
  logic [INDEX_BITS-2:0] pass_leaf_word;
  logic                  pass_inst_valid;
  logic [INDEX_BITS-1:0] pass_inst_index;

  logic                  partition_start;
  logic                  partition_done;
  box_t                  partition_left_box;
  box_t                  partition_right_box;
  logic                  partition_leaf_valid;
  logic                  partition_leaf_write;
  logic [INDEX_BITS-2:0] partition_leaf_word;
  logic [31:0]           partition_leaf_wdata;
  logic                  partition_inst_valid;
  logic [INDEX_BITS-1:0] partition_inst_index;

  // sequence the operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= build ? BUILD_INIT : SEARCH_ANY;
          end
        end
        BUILD_INIT: begin
          if (pass_done) begin
            state <= NODE;
          end
        end
        SEARCH_ANY: begin
          state <= SEARCH_GROUP;
        end
        SEARCH_GROUP: begin
          if (group_bits != '0) begin
            state <= SEARCH_SLOT;
          end else begin
            state <= (group_any == '0) ? COMPLETE : SEARCH_BIT;
          end
        end
        SEARCH_BIT: begin
          state <= SEARCH_SLOT;
        end
        SEARCH_SLOT: begin
          state <= READ_NODE;
        end
        READ_NODE: begin
          if (node_read_tag[3]) begin
            state <= NODE;
          end
        end
        NODE: begin
          state <= (current_depth < depth_limit) ? SAH : SPLIT;
        end
        SAH: begin
          if (sah_done) begin
            state <= SPLIT;
          end
        end
        SPLIT: begin
          state <= (sah_split || current_count >= COUNT_BITS'(5)) ? PASS : FINISH;
        end
        PASS: begin
          if (used_partitioner ? partition_done : pass_done) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (own_fire) begin
            if (continue_left || continue_right) begin
              state <= NODE;
            end else if (stack_valid[0]) begin
              state <= POP;
            end else begin
              state <= LEAF_RECORDS;
            end
          end
        end
        POP: begin
          state <= READ_NODE;
        end
        LEAF_RECORDS: begin
          if (leaf_emit && leaf_last) begin
            state <= build_mode ? COMPLETE : SEARCH_ANY;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign done = (state == COMPLETE);

  // Flag a subtree of more than SAH_BASE_COUNT instances while it is built.
  // From SAH to LEAF_RECORDS the depth limit is the subtree's own, and only
  // there, since a REFIT's start loads the limit for N before any root is read.
  assign large_subtree = (state inside {SAH, SPLIT, PASS, FINISH, POP, LEAF_RECORDS})
                      && (depth_limit > DEPTH_BITS'(SAH_DEPTH));

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      build_mode <= build;
    end
  end

  // count rebuilt subtrees
  // Nine bits hold the count at both sizes, since every rebuilt subtree holds
  // three or more instances (at most 341 of 1,024).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebuilt_count <= 9'd0;
    end else if (state == IDLE && start) begin
      rebuilt_count <= 9'd0;
    end else if ((state == BUILD_INIT && pass_done) || (state == READ_NODE && node_read_tag[3] && reading_root)) begin
      rebuilt_count <= rebuilt_count + 9'd1;
    end
  end

  // flag degraded slots
  assign clear_all = clear_degraded || (start && build);

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (clear_all) begin
        degraded[i] <= 1'b0;
      end else if (degraded_valid && degraded_slot == INDEX_BITS'(i)) begin
        degraded[i] <= 1'b1;
      end
    end
  end

  // skip the slots of each rebuilt subtree
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      cursor <= '0;
    end else if (state == READ_NODE && node_read_tag[3] && reading_root) begin
      cursor <= INDEX_BITS'(COUNT_BITS'(current_slot) + node_rdata.count - COUNT_BITS'(1));
    end
  end

  // find the lowest flagged slot at or above the cursor
  assign padded = {1'b0, degraded};
  assign search_group = (state == SEARCH_ANY) ? cursor[INDEX_BITS-1:OFFSET_BITS] : group;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_flags[g] = |padded[GROUP_BITS * g +: GROUP_BITS];
    end
  end

  always_comb begin
    next_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        next_group = GROUP_INDEX_BITS'(g);
      end
    end
  end

  always_comb begin
    found_slot = {group, OFFSET_BITS'(0)};
    for (int i = GROUP_BITS - 1; i >= 0; i--) begin
      if (group_bits[i]) begin
        found_slot = {group, OFFSET_BITS'(i)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEARCH_ANY) begin
      group_any <= group_flags & ({{(GROUPS - 1){1'b1}}, 1'b0} << cursor[INDEX_BITS-1:OFFSET_BITS]);
      group_bits <= padded[GROUP_BITS * search_group +: GROUP_BITS] & ({GROUP_BITS{1'b1}} << cursor[OFFSET_BITS-1:0]);
      group <= cursor[INDEX_BITS-1:OFFSET_BITS];
    end
    if (state == SEARCH_GROUP && group_bits == '0) begin
      group <= next_group;
    end
    if (state == SEARCH_BIT) begin
      group_bits <= padded[GROUP_BITS * search_group +: GROUP_BITS];
    end
  end

  // load the current node
  assign next_depth = (current_depth == depth_limit) ? current_depth : current_depth + DEPTH_BITS'(1);

  // SAH depth limit of a subtree rebuilt from a root of root_count instances
  // The limit grows by one for each doubling of the root count past
  // SAH_BASE_COUNT, so that a 64-instance rebuild keeps its cycle bound while
  // BUILD splits by SAH down to ranges of about four instances.
  function automatic logic [DEPTH_BITS-1:0] sah_limit(logic [COUNT_BITS-1:0] root_count);
    logic [DEPTH_BITS-1:0] limit;
    limit = DEPTH_BITS'(SAH_DEPTH);
    for (int level = 1; level <= MAX_LIMIT - SAH_DEPTH; level++) begin
      if (root_count > COUNT_BITS'(SAH_BASE_COUNT << (level - 1))) begin
        limit = DEPTH_BITS'(SAH_DEPTH + level);
      end
    end
    return limit;
  endfunction

  // fix the SAH depth limit from the subtree root's count
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      depth_limit <= sah_limit(count);
    end
    if (state == READ_NODE && node_read_tag[3] && reading_root) begin
      depth_limit <= sah_limit(node_rdata.count);
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      current_slot <= '0;
      current_first <= '0;
      current_count <= count;
      current_depth <= '0;
      root_first_word <= '0;
      root_last_word <= (INDEX_BITS - 1)'((count - COUNT_BITS'(1)) >> 1);
    end
    if (state == BUILD_INIT && pass_done) begin
      current_box <= pass_left_box;
    end
    if (state == SEARCH_SLOT) begin
      current_slot <= found_slot;
      current_depth <= '0;
    end
    if (state == READ_NODE && node_read_tag[3]) begin
      current_first <= node_rdata.first;
      current_count <= node_rdata.count;
      current_box <= node_rdata.box;
    end
    if (state == READ_NODE && node_read_tag[3] && reading_root) begin
      root_first_word <= node_rdata.first[INDEX_BITS-1:1];
      root_last_word <= (INDEX_BITS - 1)'((COUNT_BITS'(node_rdata.first) + node_rdata.count - COUNT_BITS'(1)) >> 1);
    end
    if (own_fire && continue_left) begin
      current_slot <= left_slot;
      current_count <= split_left;
      current_box <= child_left_box;
      current_depth <= next_depth;
    end
    if (own_fire && continue_right) begin
      current_slot <= right_slot;
      current_first <= right_first;
      current_count <= right_count;
      current_box <= child_right_box;
      current_depth <= next_depth;
    end
    if (state == POP) begin
      current_slot <= stack_slot[0];
      current_depth <= stack_depth[0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEARCH_SLOT) begin
      reading_root <= 1'b1;
    end else if (state == POP) begin
      reading_root <= 1'b0;
    end
  end

  // choose the split
  assign sah_start = (state == NODE) && (current_depth < depth_limit);

  always_ff @(posedge clk) begin
    if (state == NODE) begin
      split_left <= current_count >> 1;
      sah_split <= 1'b0;
    end else if (state == SAH && sah_done) begin
      split_left <= sah_split_valid ? sah_left_count : (current_count >> 1);
      sah_split <= sah_split_valid;
      split_axis <= sah_axis;
      split_bin <= sah_split_bin;
    end
  end

  always_comb begin
    case (split_axis)
      2'd1: node_min = current_box[31:16];
      2'd2: node_min = current_box[47:32];
      default: node_min = current_box[15:0];
    endcase
  end

  // start the pass
  // A middle pass covers only internal children, because a leaf child needs no box.
  assign partition_start = (state == SPLIT) && sah_split;
  assign left_leaf = (split_left < COUNT_BITS'(3));
  assign pass_direct = (state == IDLE);
  assign pass_start = (state == IDLE && start && build) || (state == SPLIT && !sah_split && current_count >= COUNT_BITS'(5));

  always_comb begin
    if (pass_direct) begin
      pass_first = '0;
      pass_count = count;
      pass_left_count = count;
    end else if (left_leaf) begin
      pass_first = current_first + split_left[INDEX_BITS-1:0];
      pass_count = current_count - split_left;
      pass_left_count = '0;
    end else begin
      pass_first = current_first;
      pass_count = current_count;
      pass_left_count = split_left;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SPLIT) begin
      used_partitioner <= sah_split;
    end
  end

  // link of a child from its count
  function automatic link_t child_link(logic [COUNT_BITS-1:0] child_count, logic [INDEX_BITS-1:0] child_first,
                                       logic [INDEX_BITS-1:0] child_slot);
    link_t link;
    link.leaf = (child_count <= COUNT_BITS'(2));
    link.pair = (child_count == COUNT_BITS'(2));
    link.index = (child_count <= COUNT_BITS'(2)) ? child_first : child_slot;
    return link;
  endfunction

  // work out both children
  assign right_count_next = current_count - split_left;

  always_ff @(posedge clk) begin
    left_slot <= current_slot + INDEX_BITS'(1);
    right_slot <= current_slot + split_left[INDEX_BITS-1:0];
    right_first <= current_first + split_left[INDEX_BITS-1:0];
    right_count <= right_count_next;
    left_link <= child_link(split_left, current_first, current_slot + INDEX_BITS'(1));
    right_link <= child_link(right_count_next, current_first + split_left[INDEX_BITS-1:0], current_slot + split_left[INDEX_BITS-1:0]);
  end

  assign child_left_box = used_partitioner ? partition_left_box : pass_left_box;
  assign child_right_box = used_partitioner ? partition_right_box : pass_right_box;
  assign left_internal = (split_left >= COUNT_BITS'(3));
  assign right_internal = (right_count >= COUNT_BITS'(3));
  assign hole_left = (split_left == COUNT_BITS'(2));
  assign hole_right = (right_count == COUNT_BITS'(2));
  assign push = left_internal && right_internal;
  assign continue_left = left_internal && (!right_internal || split_left <= right_count);
  assign continue_right = right_internal && !continue_left;

  // write holes, pushed child, then the node
  // The pushed child's node word goes to the store now, so the stack keeps only its slot and the pop reads the
  // box back. The child's own finish later writes the same word again.
  assign finishing = (state == FINISH);
  assign do_hole_left = finishing && hole_left && !hole_left_done;
  assign do_hole_right = finishing && hole_right && !hole_right_done && !do_hole_left;
  assign do_push = finishing && push && !push_done;
  assign steps_pending = (hole_left && !hole_left_done) || (hole_right && !hole_right_done) || (push && !push_done);
  assign own_turn = finishing && !steps_pending;
  assign own_fire = own_turn && area_valid && record_ready;

  always_ff @(posedge clk) begin
    if (!finishing) begin
      hole_left_done <= 1'b0;
      hole_right_done <= 1'b0;
      push_done <= 1'b0;
    end else begin
      hole_left_done <= hole_left_done || do_hole_left;
      hole_right_done <= hole_right_done || do_hole_right;
      push_done <= push_done || do_push;
    end
  end

  // read the node word of a subtree root or a popped child
  assign read_issue = (state == SEARCH_SLOT) || (state == POP);
  assign read_slot = (state == POP) ? stack_slot[0] : found_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_read_tag <= 4'd0;
    end else begin
      node_read_tag <= {node_read_tag[2:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
      node_write <= 1'b0;
      node_slot <= '0;
      node_wdata <= '0;
    end else begin
      node_valid <= do_hole_left || do_hole_right || do_push || own_fire || read_issue;
      node_write <= do_hole_left || do_hole_right || do_push || own_fire;
      if (do_hole_left) begin
        node_slot <= left_slot;
        node_wdata <= '0;
      end else if (do_hole_right) begin
        node_slot <= right_slot;
        node_wdata <= '0;
      end else if (do_push && !continue_left) begin
        node_slot <= left_slot;
        node_wdata <= '{valid: 1'b1, count: split_left, first: current_first, box: child_left_box};
      end else if (do_push) begin
        node_slot <= right_slot;
        node_wdata <= '{valid: 1'b1, count: right_count, first: right_first, box: child_right_box};
      end else if (own_fire) begin
        node_slot <= current_slot;
        node_wdata <= '{valid: 1'b1, count: current_count, first: current_first, box: current_box};
      end else if (read_issue) begin
        node_slot <= read_slot;
        node_wdata <= '0;
      end else begin
        node_slot <= '0;
        node_wdata <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_write <= 1'b0;
      link_slot <= '0;
      link_wdata <= '0;
    end else begin
      link_valid <= do_hole_left || do_hole_right || own_fire;
      link_write <= do_hole_left || do_hole_right || own_fire;
      if (do_hole_left) begin
        link_slot <= left_slot;
        link_wdata <= '0;
      end else if (do_hole_right) begin
        link_slot <= right_slot;
        link_wdata <= '0;
      end else if (own_fire) begin
        link_slot <= current_slot;
        link_wdata <= '{valid: 1'b1, right: right_link, left: left_link, area: area};
      end else begin
        link_slot <= '0;
        link_wdata <= '0;
      end
    end
  end

  // push or pop subtrees
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stack_valid <= '0;
    end else if (own_fire && push) begin
      stack_valid <= {stack_valid[STACK_DEPTH-2:0], 1'b1};
    end else if (state == POP) begin
      stack_valid <= {1'b0, stack_valid[STACK_DEPTH-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (own_fire && push) begin
      stack_slot[0] <= continue_left ? right_slot : left_slot;
      stack_depth[0] <= next_depth;
      for (int i = 1; i < STACK_DEPTH; i++) begin
        stack_slot[i] <= stack_slot[i - 1];
        stack_depth[i] <= stack_depth[i - 1];
      end
    end else if (state == POP) begin
      for (int i = 0; i < STACK_DEPTH - 1; i++) begin
        stack_slot[i] <= stack_slot[i + 1];
        stack_depth[i] <= stack_depth[i + 1];
      end
    end
  end

  // write identity order, read leaves back
  assign identity_upper = (leaf_issue == root_last_word && current_count[0]) ? '0 : {leaf_issue, 1'b1};
  assign init_write = (state == BUILD_INIT) && !issue_done;
  assign record_read = (state == LEAF_RECORDS) && !issue_done && record_ready;

  always_ff @(posedge clk) begin
    if (state == IDLE || (own_fire && !continue_left && !continue_right)) begin
      issue_done <= 1'b0;
    end else if (leaf_drop) begin
      issue_done <= 1'b0;
    end else if (init_write || record_read) begin
      issue_done <= (leaf_issue == root_last_word);
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      leaf_issue <= '0;
    end else if (own_fire && !continue_left && !continue_right) begin
      leaf_issue <= root_first_word;
    end else if (leaf_drop) begin
      leaf_issue <= record_tag_word[3];
    end else if (init_write || record_read) begin
      leaf_issue <= leaf_issue + (INDEX_BITS - 1)'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_leaf_valid <= 1'b0;
      own_leaf_write <= 1'b0;
      own_leaf_word <= '0;
      own_leaf_wdata <= 32'd0;
    end else begin
      own_leaf_valid <= init_write || record_read;
      own_leaf_write <= init_write;
      own_leaf_word <= (init_write || record_read) ? leaf_issue : '0;
      own_leaf_wdata <= init_write ? {16'(identity_upper), 16'({leaf_issue, 1'b0})} : 32'd0;
    end
  end

  // send leaf records
  // A word that returns while the stream is full is dropped and read again, because the store output is not held.
  assign leaf_return = (state == LEAF_RECORDS) && record_tag_valid[3];
  assign leaf_emit = leaf_return && record_ready;
  assign leaf_drop = leaf_return && !record_ready;
  assign leaf_last = (record_tag_word[3] == root_last_word);

  always_ff @(posedge clk) begin
    if (!rst_n || leaf_drop) begin
      record_tag_valid <= 4'd0;
    end else begin
      record_tag_valid <= {record_tag_valid[2:0], record_read};
    end
  end

  always_ff @(posedge clk) begin
    record_tag_word[0] <= leaf_issue;
    record_tag_word[1] <= record_tag_word[0];
    record_tag_word[2] <= record_tag_word[1];
    record_tag_word[3] <= record_tag_word[2];
  end

  assign record_valid = own_fire || leaf_emit;

  always_comb begin
    if (state == LEAF_RECORDS) begin
      record.kind = 1'b1;
      record.right = '0;
      record.left = '0;
      record.index = INDEX_BITS'(record_tag_word[3]);
      record.box = {64'd0, leaf_rdata};
    end else begin
      record.kind = 1'b0;
      record.right = right_link;
      record.left = left_link;
      record.index = current_slot;
      record.box = current_box;
    end
  end

  // merge client requests
  // Idle clients drive zero, so their requests merge by OR.
  assign sah_leaf_request = sah_busy && sah_leaf_valid;
  assign sah_inst_request = sah_busy && sah_inst_valid;

  assign leaf_valid = own_leaf_valid || pass_leaf_valid || partition_leaf_valid || sah_leaf_request;
  assign leaf_write = own_leaf_write || partition_leaf_write;
  assign leaf_word = own_leaf_word | pass_leaf_word | partition_leaf_word | (sah_leaf_request ? sah_leaf_word : '0);
  assign leaf_wdata = own_leaf_wdata | partition_leaf_wdata;
  assign inst_valid = pass_inst_valid || partition_inst_valid || sah_inst_request;
  assign inst_index = pass_inst_index | partition_inst_index | (sah_inst_request ? sah_inst_index : '0);

  // Judge the checks only from the release of a reset held for five edges,
  // which only a reset at the pins gives. From a random start the
  // synchronizers can show a reset of up to four edges that clears only part
  // of the block. The count stops at 5 until that release and then stays at
  // 6. Only the checks read it, so synthesis drops it.
  bit [2:0] reset_edges;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_edges < 3'd5) begin
      reset_edges <= reset_edges + 3'd1;
    end else if (!rst_n && reset_edges == 3'd7) begin
      // restart a count that a random start left
      reset_edges <= 3'd1;
    end else if (rst_n && reset_edges != 3'd6) begin
      reset_edges <= (reset_edges == 3'd5) ? 3'd6 : 3'd0;
    end
  end

  // Report each release until the checks are on
  reset_guard: assert property (@(posedge clk) rst_n !== 1'b1 || reset_edges == 3'd0 || reset_edges == 3'd6)
    else if ($sampled(reset_edges) == 3'd7) $info("reset released with no clk edge counted since a random start, checks stay off");
    else $info("reset held %0d of the %0d clk edges that the checks need, checks %0s", $sampled(reset_edges), 5, ($sampled(reset_edges) == 3'd5) ? "on" : "stay off");

  // check one client a port and the stack bound
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_edges < 3'd5)
    $onehot0({own_leaf_valid, pass_leaf_valid, partition_leaf_valid, sah_leaf_request}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_edges < 3'd5)
    $onehot0({pass_inst_valid, partition_inst_valid, sah_inst_request}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_edges < 3'd5)
    !(own_fire && push && stack_valid[STACK_DEPTH-1]));

  node_area u_node_area (
    .clk   (clk),
    .rst_n (rst_n),
    .start (state == NODE),
    .box   (current_box),
    .valid (area_valid),
    .area  (area)
  );

  sah_core #(
    .EVALUATOR_COUNT (EVALUATOR_COUNT),
    .INSTANCES       (INSTANCES)
  ) u_sah_core (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (sah_start),
    .first       (current_first),
    .count       (current_count),
    .box         (current_box),
    .busy        (sah_busy),
    .done        (sah_done),
    .split_valid (sah_split_valid),
    .axis        (sah_axis),
    .split_bin   (sah_split_bin),
    .left_count  (sah_left_count),
    .reciprocal  (sah_reciprocal),
    .leaf_valid  (sah_leaf_valid),
    .leaf_word   (sah_leaf_word),
    .leaf_rdata  (leaf_rdata),
    .inst_valid  (sah_inst_valid),
    .inst_index  (sah_inst_index),
    .inst_rdata  (inst_rdata)
  );

  partitioner #(
    .INSTANCES (INSTANCES)
  ) u_partitioner (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (partition_start),
    .first       (current_first),
    .count       (current_count),
    .left_count  (split_left),
    .axis        (split_axis),
    .split_bin   (split_bin),
    .reciprocal  (sah_reciprocal),
    .node_min    (node_min),
    .done        (partition_done),
    .left_box    (partition_left_box),
    .right_box   (partition_right_box),
    .leaf_valid  (partition_leaf_valid),
    .leaf_write  (partition_leaf_write),
    .leaf_word   (partition_leaf_word),
    .leaf_wdata  (partition_leaf_wdata),
    .leaf_rdata  (leaf_rdata),
    .inst_valid  (partition_inst_valid),
    .inst_index  (partition_inst_index),
    .inst_rdata  (inst_rdata)
  );

  box_pass #(
    .INSTANCES (INSTANCES)
  ) u_box_pass (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (pass_start),
    .direct     (pass_direct),
    .first      (pass_first),
    .count      (pass_count),
    .left_count (pass_left_count),
    .done       (pass_done),
    .left_box   (pass_left_box),
    .right_box  (pass_right_box),
    .leaf_valid (pass_leaf_valid),
    .leaf_word  (pass_leaf_word),
    .leaf_rdata (leaf_rdata),
    .inst_valid (pass_inst_valid),
    .inst_index (pass_inst_index),
    .inst_rdata (inst_rdata)
  );

endmodule
