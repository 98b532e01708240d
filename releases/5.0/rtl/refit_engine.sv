// Refit engine

module refit_engine
  import daleth_pkg::*;
#(
  parameter int INSTANCES = 512,
  localparam int INDEX_BITS = $clog2(INSTANCES),
  localparam int COUNT_BITS = INDEX_BITS + 1,
  localparam type link_t = struct packed {logic leaf; logic pair; logic [INDEX_BITS-1:0] index;},
  localparam type node_word_t = struct packed {logic valid; logic [COUNT_BITS-1:0] count; logic [INDEX_BITS-1:0] first; box_t box;},
  localparam type link_word_t = struct packed {logic valid; link_t right; link_t left; area_t area;},
  localparam type record_t = struct packed {logic kind; link_t right; link_t left; logic [INDEX_BITS-1:0] index; box_t box;}
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  input  logic [COUNT_BITS-1:0] count,
  input  logic [7:0]            ratio,
  output logic                  done,

  output logic                  link_valid,
  output logic [INDEX_BITS-1:0] link_slot,
  input  link_word_t            link_rdata,

  output logic                  leaf_valid,
  output logic [INDEX_BITS-2:0] leaf_word,
  input  logic [31:0]           leaf_rdata,

  output logic                  inst_valid,
  output logic [INDEX_BITS-1:0] inst_index,
  input  box_t                  inst_rdata,

  output logic                  node_valid,
  output logic                  node_write,
  output logic [INDEX_BITS-1:0] node_slot,
  output node_word_t            node_wdata,
  input  node_word_t            node_rdata,

  output logic                  degraded_valid,
  output logic [INDEX_BITS-1:0] degraded_slot,

  output logic                  record_valid,
  output record_t               record,
  input  logic                  record_ready
);

  localparam int LINK_DEPTH = 8;
  localparam int INDEX_DEPTH = 4;
  localparam int BOX_DEPTH = 4;
  localparam int BOX_COUNT_WIDTH = $clog2(BOX_DEPTH) + 1;

  // Walk control
  logic                  active;
  logic                  phase;
  logic                  go;
  logic                  advance;
  logic                  unite;
  logic                  finishing;
  logic [7:0]            ratio_held;
  logic [INDEX_BITS-1:0] first_slot;
  logic                  walk_open;
  logic [INDEX_BITS-1:0] walk_slot;
  logic                  walk_take;

  // Link queue, walk side
  logic                  walk_valid;
  logic                  walk_node;
  link_t                 walk_left;
  link_t                 walk_right;
  logic [INDEX_BITS-1:0] walk_distance;

  // Link queue, fetch side
  logic                  fetch_valid;
  logic                  fetch_node;
  link_t                 fetch_left;
  link_t                 fetch_right;
  logic                  fetch_take;
  logic                  fetch_read;
  logic [INDEX_BITS-1:0] fetch_slot;

  // Leaf box queue
  logic [BOX_COUNT_WIDTH-1:0] box_count;
  logic                       box_arriving;
  box_t                       head_box;
  logic                       box_take;

  // Request stage
  logic                  request_node;
  logic [INDEX_BITS-1:0] request_slot;
  link_t                 request_left;
  link_t                 request_right;
  logic                  request_near;
  logic                  request_read;
  logic                  node_read;

  // Gather stage
  logic                  gather_node;
  logic [INDEX_BITS-1:0] gather_slot;
  link_t                 gather_left;
  link_t                 gather_right;
  logic                  gather_near;
  logic                  gather_leaf;
  logic [2:0]            read_flight;
  box_t                  fetched_box;
  logic [COUNT_BITS-1:0] fetched_count;
  box_t                  far_box;
  logic [COUNT_BITS-1:0] far_count;
  box_t                  left_box;
  logic [COUNT_BITS-1:0] left_count;
  logic [INDEX_BITS-1:0] left_first;
  box_t                  right_box;
  logic [COUNT_BITS-1:0] right_count;

  // Last union result
  box_t                  result_box;
  logic [COUNT_BITS-1:0] result_count;
  logic [INDEX_BITS-1:0] result_first;
  logic [INDEX_BITS-1:0] result_slot;
  link_t                 result_left;
  link_t                 result_right;
  logic                  fresh;
  logic                  write_pending;
  logic                  record_pending;

  // Degraded check
  logic [1:0]            area_flight;
  logic                  area_valid;
  area_t                 half_area_value;
  area_t                 build_area;
  logic [INDEX_BITS-1:0] written_slot;
  logic [INDEX_BITS-1:0] landed_slot;
  logic [41:0]           threshold;
  logic                  compare;

  assign first_slot = count[INDEX_BITS-1:0] - INDEX_BITS'(2);

  refit_link_reader #(
    .INSTANCES(INSTANCES),
    .DEPTH(LINK_DEPTH)
  ) link_reader (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .first_slot(first_slot),
    .port_busy(fresh),
    .read_valid(fetch_read),
    .read_slot(fetch_slot),
    .read_data(link_rdata),
    .fetch_valid(fetch_valid),
    .fetch_node(fetch_node),
    .fetch_left(fetch_left),
    .fetch_right(fetch_right),
    .fetch_take(fetch_take),
    .walk_valid(walk_valid),
    .walk_node(walk_node),
    .walk_left(walk_left),
    .walk_right(walk_right),
    .walk_take(walk_take)
  );

  refit_leaf_fetch #(
    .INSTANCES(INSTANCES),
    .INDEX_DEPTH(INDEX_DEPTH),
    .BOX_DEPTH(BOX_DEPTH)
  ) leaf_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .link_valid(fetch_valid),
    .link_node(fetch_node),
    .link_left(fetch_left),
    .link_right(fetch_right),
    .link_take(fetch_take),
    .leaf_valid(leaf_valid),
    .leaf_word(leaf_word),
    .leaf_rdata(leaf_rdata),
    .inst_valid(inst_valid),
    .inst_index(inst_index),
    .inst_rdata(inst_rdata),
    .box_count(box_count),
    .box_arriving(box_arriving),
    .head_box(head_box),
    .box_take(box_take)
  );

  // Decide each two-cycle period on its first cycle and stall the whole walk
  // together, so that a node read in flight always lands in the gather stage.
  // A pending record must leave on that cycle.
  assign go = active & ~phase & ~(record_pending & ~record_ready) & (~gather_leaf | (box_count != '0) | box_arriving);
  assign unite = advance & gather_node;

  // Count the walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= 1'b0;
      advance <= 1'b0;
      walk_open <= 1'b0;
      walk_slot <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        walk_open <= 1'b1;
        walk_slot <= first_slot;
      end else begin
        if (finishing) begin
          active <= 1'b0;
        end
        if (walk_take) begin
          walk_open <= (walk_slot != '0);
          walk_slot <= walk_slot - INDEX_BITS'(1);
        end
      end
      phase <= active & ~phase;
      advance <= go;
    end
  end

  // Capture the ratio
  always_ff @(posedge clk) begin
    if (start) begin
      ratio_held <= ratio;
    end
  end

  // Load the request stage
  assign walk_take = advance & walk_open & walk_valid;
  assign walk_distance = walk_right.index - walk_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_node <= 1'b0;
      request_read <= 1'b0;
    end else if (advance) begin
      request_node <= walk_take & walk_node;
      request_read <= walk_take & walk_node & ~walk_right.leaf & (walk_distance > INDEX_BITS'(2));
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      request_slot <= walk_slot;
      request_left <= walk_left;
      request_right <= walk_right;
      request_near <= (walk_distance <= INDEX_BITS'(2));
    end
  end

  // Read a right child three or more slots away. A nearer one is written too
  // late for the read, but it is still the last union result.
  assign node_read = go & request_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_flight <= '0;
    end else begin
      read_flight <= {read_flight[1:0], node_read};
    end
  end

  // Hold the read through a stall
  always_ff @(posedge clk) begin
    if (read_flight[2]) begin
      fetched_box <= node_rdata.box;
      fetched_count <= node_rdata.count;
    end
  end

  // Load the gather stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_node <= 1'b0;
      gather_leaf <= 1'b0;
    end else if (advance) begin
      gather_node <= request_node;
      gather_leaf <= request_node & (request_left.leaf | request_right.leaf);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      gather_slot <= request_slot;
      gather_left <= request_left;
      gather_right <= request_right;
      gather_near <= request_near;
    end
  end

  // Select the children. The queue entry already unites all leaf instances
  // of the node.
  assign box_take = unite & gather_leaf;
  assign far_box = read_flight[2] ? node_rdata.box : fetched_box;
  assign far_count = read_flight[2] ? node_rdata.count : fetched_count;

  always_comb begin
    if (gather_left.leaf) begin
      left_box = head_box;
      left_count = {(COUNT_BITS - 2)'(0), gather_left.pair, ~gather_left.pair};
      left_first = gather_left.index;
    end else begin
      left_box = result_box;
      left_count = result_count;
      left_first = result_first;
    end

    if (gather_right.leaf) begin
      right_box = head_box;
      right_count = {(COUNT_BITS - 2)'(0), gather_right.pair, ~gather_right.pair};
    end else if (gather_near) begin
      right_box = result_box;
      right_count = result_count;
    end else begin
      right_box = far_box;
      right_count = far_count;
    end
  end

  // Unite the children
  always_ff @(posedge clk) begin
    if (unite) begin
      result_box <= box_union(left_box, right_box);
      result_count <= left_count + right_count;
      result_first <= left_first;
      result_slot <= gather_slot;
      result_left <= gather_left;
      result_right <= gather_right;
    end
  end

  // Send the record
  assign record_valid = record_pending & record_ready;
  assign record = '{kind: 1'b0, right: result_right, left: result_left, index: result_slot, box: result_box};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
      write_pending <= 1'b0;
      record_pending <= 1'b0;
    end else begin
      fresh <= unite;
      write_pending <= fresh;
      record_pending <= unite | (record_pending & ~record_ready);
    end
  end

  // Node reads and writes
  assign node_valid = node_read | write_pending;
  assign node_write = write_pending;
  assign node_slot = write_pending ? result_slot : request_right.index;
  assign node_wdata = '{valid: 1'b1, count: result_count, first: result_first, box: result_box};

  // Share the link port
  assign link_valid = fresh | fetch_read;
  assign link_slot = fresh ? result_slot : fetch_slot;

  // Compute the half area
  area_unit area (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(write_pending),
    .in_box(result_box),
    .out_valid(area_valid),
    .out_area(half_area_value)
  );

  // Track the build-time area read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      area_flight <= '0;
      compare <= 1'b0;
    end else begin
      area_flight <= {area_flight[0], write_pending};
      compare <= area_valid;
    end
  end

  // Carry the slot number. These registers load on events at least two
  // cycles apart, so each holds until the next one has taken it.
  always_ff @(posedge clk) begin
    if (write_pending) begin
      written_slot <= result_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (area_flight[1]) begin
      build_area <= link_rdata.area;
      landed_slot <= written_slot;
    end
  end

  // Scale the build-time area
  always_ff @(posedge clk) begin
    if (area_valid) begin
      threshold <= build_area * ratio_held;
    end
  end

  // Flag a degraded node
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      degraded_valid <= 1'b0;
    end else begin
      degraded_valid <= compare & ({4'd0, half_area_value, 4'd0} > threshold);
    end
  end

  always_ff @(posedge clk) begin
    if (compare) begin
      degraded_slot <= landed_slot;
    end
  end

  // Finish after the last flag
  assign finishing = active & ~walk_open & ~request_node & ~gather_node & ~record_pending & ~fresh & ~write_pending & (area_flight == 2'd0) & ~area_valid & ~compare;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finishing;
    end
  end

endmodule
