// Leaf range partitioner

module partitioner
  import daleth_pkg::*;
#(
  parameter int INSTANCES = 512,
  localparam int INDEX_BITS = $clog2(INSTANCES),
  localparam int COUNT_BITS = INDEX_BITS + 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [INDEX_BITS-1:0] first,
  input  logic [COUNT_BITS-1:0] count,
  input  logic [COUNT_BITS-1:0] left_count,
  input  logic [1:0]            axis,
  input  logic [3:0]            split_bin,
  input  logic [15:0]           reciprocal,
  input  logic [15:0]           node_min,
  output logic                  done,
  output box_t                  left_box,
  output box_t                  right_box,
  output logic                  leaf_valid,
  output logic                  leaf_write,
  output logic [INDEX_BITS-2:0] leaf_word,
  output logic [31:0]           leaf_wdata,
  input  logic [31:0]           leaf_rdata,
  output logic                  inst_valid,
  output logic [INDEX_BITS-1:0] inst_index,
  input  box_t                  inst_rdata
);

  localparam box_t EMPTY_BOX = {{48{1'b0}}, {48{1'b1}}};

  // entries in flight a side
  localparam int CREDITS = 16;

  typedef struct packed {
    logic [INDEX_BITS-1:0] entry;
    logic                  left;
  } class_t;

  logic                  running;
  logic                  read_turn;
  logic [15:0]           scale;
  logic [INDEX_BITS-1:0] left_last;
  logic [INDEX_BITS-1:0] boundary;

  // scan cursors
  logic [INDEX_BITS-1:0] left_scan;
  logic [INDEX_BITS-1:0] right_scan;
  logic                  left_scan_done;
  logic                  right_scan_done;
  logic                  left_scan_started;
  logic                  right_scan_started;
  logic [4:0]            left_outstanding;
  logic [4:0]            right_outstanding;

  logic [1:0]            left_fetched;
  logic [1:0]            right_fetched;
  logic                  left_ok;
  logic                  right_ok;
  logic                  fetch_left;
  logic                  fetch_right;
  logic                  fetch;
  logic                  left_pair;
  logic                  right_pair;
  logic [INDEX_BITS-1:0] left_fetch_end;
  logic [INDEX_BITS-1:0] right_fetch_end;
  logic [INDEX_BITS-2:0] fetch_word;
  logic                  fetch_pair;
  logic                  fetch_upper_first;
  logic                  fetch_opening;

  // fetch tags, stage 0 beside the request and stage 3 with the data
  logic [3:0] fetch_tag_valid;
  logic [3:0] fetch_tag_right;
  logic [3:0] fetch_tag_pair;
  logic [3:0] fetch_tag_upper_first;
  logic [3:0] fetch_tag_opening;

  logic [INDEX_BITS-1:0] return_first;
  logic [INDEX_BITS-1:0] return_second;
  logic                  second_pending;
  logic [INDEX_BITS-1:0] second_entry;
  logic                  second_right;

  // instance tags
  logic                  request_right;
  logic [3:1]            inst_tag_valid;
  logic [3:1]            inst_tag_right;
  logic [INDEX_BITS-1:0] inst_tag_entry [1:3];
  logic [15:0]           low_coord;
  logic [15:0]           high_coord;

  // classification pipeline
  logic                  offset_valid;
  logic                  offset_right;
  logic [INDEX_BITS-1:0] offset_entry;
  box_t                  offset_box;
  logic [15:0]           offset_low;
  logic [15:0]           offset_high;

  logic                  product_valid;
  logic                  product_right;
  logic [INDEX_BITS-1:0] product_entry;
  box_t                  product_box;
  logic [23:0]           product_low_upper;
  logic [23:0]           product_low_lower;
  logic [23:0]           product_high_upper;
  logic [23:0]           product_high_lower;

  logic [31:0]           low_product;
  logic [32:0]           high_product;
  logic                  quantized_valid;
  logic                  quantized_right;
  logic [INDEX_BITS-1:0] quantized_entry;
  box_t                  quantized_box;
  logic [7:0]            quantized_low;
  logic [7:0]            quantized_high;

  logic [8:0]            bin_sum;
  logic                  classified_valid;
  logic                  classified_right;
  logic [INDEX_BITS-1:0] classified_entry;
  box_t                  classified_box;
  logic                  classified_left;

  // classified entries, one queue a side
  class_t     left_queue [CREDITS];
  class_t     right_queue [CREDITS];
  logic [4:0] left_write_pointer;
  logic [4:0] left_read_pointer;
  logic [4:0] right_write_pointer;
  logic [4:0] right_read_pointer;
  class_t     left_head;
  class_t     right_head;
  logic       left_head_valid;
  logic       right_head_valid;

  // exchange state
  logic [INDEX_BITS-1:0] left_position;
  logic [INDEX_BITS-1:0] right_position;
  logic                  left_finished;
  logic                  right_finished;
  logic [INDEX_BITS-1:0] left_word_lower;
  logic [INDEX_BITS-1:0] right_word_upper;
  logic                  left_dirty;
  logic                  right_dirty;
  logic                  left_buffer_valid;
  logic [INDEX_BITS-2:0] left_buffer_word;
  logic [31:0]           left_buffer_data;
  logic                  right_buffer_valid;
  logic [INDEX_BITS-2:0] right_buffer_word;
  logic [31:0]           right_buffer_data;

  logic                  left_misplaced;
  logic                  right_misplaced;
  logic                  left_exit;
  logic                  right_exit;
  logic                  left_shared;
  logic                  right_shared;
  logic                  left_stall;
  logic                  right_stall;
  logic                  exchange;
  logic                  left_take;
  logic                  right_take;
  logic [INDEX_BITS-1:0] left_value;
  logic [INDEX_BITS-1:0] right_value;
  logic                  left_changed;
  logic                  right_changed;

  logic                  merge_pending;
  logic                  write_left;
  logic                  write_right;
  logic                  write_merge;
  logic                  write_any;
  logic [INDEX_BITS-2:0] write_word;
  logic [31:0]           write_data;

  // run from start until every entry is taken and written back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (done) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= running && !done && left_finished && right_finished && !left_buffer_valid && !right_buffer_valid
              && !left_dirty && !right_dirty;
    end
  end

  // alternate read and write turns on the leaf port
  always_ff @(posedge clk) begin
    if (start) begin
      read_turn <= 1'b1;
    end else begin
      read_turn <= !read_turn;
    end
  end

  // latch the range split and scale
  // The reciprocal is copied so that the multipliers start from a local flop.
  always_ff @(posedge clk) begin
    if (start) begin
      left_last <= first + left_count[INDEX_BITS-1:0] - INDEX_BITS'(1);
      boundary <= first + left_count[INDEX_BITS-1:0];
      scale <= reciprocal;
    end
  end

  // choose the side with fewer entries in flight
  assign left_ok = running && !left_scan_done && (left_outstanding <= 5'(CREDITS - 2));
  assign right_ok = running && !right_scan_done && (right_outstanding <= 5'(CREDITS - 2));
  assign fetch_left = read_turn && left_ok && (!right_ok || left_outstanding <= right_outstanding);
  assign fetch_right = read_turn && right_ok && !fetch_left;
  assign fetch = fetch_left || fetch_right;

  // size each cursor's next fetch
  assign left_pair = !left_scan[0] && (left_scan != left_last);
  assign right_pair = right_scan[0] && (right_scan != boundary);
  assign left_fetch_end = left_pair ? {left_scan[INDEX_BITS-1:1], 1'b1} : left_scan;
  assign right_fetch_end = right_pair ? {right_scan[INDEX_BITS-1:1], 1'b0} : right_scan;
  assign fetch_word = fetch_left ? left_scan[INDEX_BITS-1:1] : right_scan[INDEX_BITS-1:1];
  assign fetch_pair = fetch_left ? left_pair : right_pair;
  assign fetch_upper_first = fetch_left ? left_scan[0] : right_scan[0];
  assign fetch_opening = fetch_left ? !left_scan_started : !right_scan_started;

  always_ff @(posedge clk) begin
    if (start) begin
      left_scan <= first;
      right_scan <= first + count[INDEX_BITS-1:0] - INDEX_BITS'(1);
      left_scan_done <= 1'b0;
      right_scan_done <= 1'b0;
      left_scan_started <= 1'b0;
      right_scan_started <= 1'b0;
    end else begin
      if (fetch_left) begin
        left_scan <= left_fetch_end + INDEX_BITS'(1);
        left_scan_done <= (left_fetch_end == left_last);
        left_scan_started <= 1'b1;
      end
      if (fetch_right) begin
        right_scan <= right_fetch_end - INDEX_BITS'(1);
        right_scan_done <= (right_fetch_end == boundary);
        right_scan_started <= 1'b1;
      end
    end
  end

  // count entries in flight a side
  assign left_fetched = fetch_left ? (left_pair ? 2'd2 : 2'd1) : 2'd0;
  assign right_fetched = fetch_right ? (right_pair ? 2'd2 : 2'd1) : 2'd0;

  always_ff @(posedge clk) begin
    if (start) begin
      left_outstanding <= 5'd0;
      right_outstanding <= 5'd0;
    end else begin
      left_outstanding <= left_outstanding + 5'(left_fetched) - 5'(left_take);
      right_outstanding <= right_outstanding + 5'(right_fetched) - 5'(right_take);
    end
  end

  // drive the leaf port
  assign merge_pending = left_finished && right_finished && (left_dirty || right_dirty);
  assign write_left = running && !fetch && left_buffer_valid;
  assign write_right = running && !fetch && !left_buffer_valid && right_buffer_valid;
  assign write_merge = running && !fetch && !left_buffer_valid && !right_buffer_valid && merge_pending;
  assign write_any = write_left || write_right || write_merge;

  always_comb begin
    if (write_left) begin
      write_word = left_buffer_word;
      write_data = left_buffer_data;
    end else if (write_right) begin
      write_word = right_buffer_word;
      write_data = right_buffer_data;
    end else begin
      write_word = boundary[INDEX_BITS-1:1];
      write_data = {16'(right_word_upper), 16'(left_word_lower)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_valid <= 1'b0;
      leaf_write <= 1'b0;
      leaf_word <= '0;
      leaf_wdata <= 32'd0;
    end else begin
      leaf_valid <= fetch || write_any;
      leaf_write <= write_any;
      leaf_word <= fetch ? fetch_word : (write_any ? write_word : '0);
      leaf_wdata <= write_any ? write_data : 32'd0;
    end
  end

  // track fetches to their data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_tag_valid <= 4'd0;
    end else begin
      fetch_tag_valid <= {fetch_tag_valid[2:0], fetch};
    end
  end

  always_ff @(posedge clk) begin
    fetch_tag_right <= {fetch_tag_right[2:0], fetch_right};
    fetch_tag_pair <= {fetch_tag_pair[2:0], fetch_pair};
    fetch_tag_upper_first <= {fetch_tag_upper_first[2:0], fetch_upper_first};
    fetch_tag_opening <= {fetch_tag_opening[2:0], fetch_opening};
  end

  // split words into instance reads
  assign return_first = fetch_tag_upper_first[3] ? leaf_rdata[16 +: INDEX_BITS] : leaf_rdata[INDEX_BITS-1:0];
  assign return_second = fetch_tag_upper_first[3] ? leaf_rdata[INDEX_BITS-1:0] : leaf_rdata[16 +: INDEX_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= fetch_tag_valid[3] && fetch_tag_pair[3];
    end
  end

  always_ff @(posedge clk) begin
    second_entry <= return_second;
    second_right <= fetch_tag_right[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inst_valid <= 1'b0;
      inst_index <= '0;
    end else begin
      inst_valid <= fetch_tag_valid[3] || second_pending;
      if (fetch_tag_valid[3]) begin
        inst_index <= return_first;
      end else if (second_pending) begin
        inst_index <= second_entry;
      end else begin
        inst_index <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    request_right <= fetch_tag_valid[3] ? fetch_tag_right[3] : second_right;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inst_tag_valid <= 3'd0;
    end else begin
      inst_tag_valid <= {inst_tag_valid[2:1], inst_valid};
    end
  end

  always_ff @(posedge clk) begin
    inst_tag_right <= {inst_tag_right[2:1], request_right};
    inst_tag_entry[1] <= inst_index;
    inst_tag_entry[2] <= inst_tag_entry[1];
    inst_tag_entry[3] <= inst_tag_entry[2];
  end

  // offset the split axis
  always_comb begin
    case (axis)
      2'd1: begin
        low_coord = inst_rdata[31:16];
        high_coord = inst_rdata[79:64];
      end
      2'd2: begin
        low_coord = inst_rdata[47:32];
        high_coord = inst_rdata[95:80];
      end
      default: begin
        low_coord = inst_rdata[15:0];
        high_coord = inst_rdata[63:48];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    offset_right <= inst_tag_right[3];
    offset_entry <= inst_tag_entry[3];
    offset_box <= inst_rdata;
    offset_low <= low_coord - node_min;
    offset_high <= high_coord - node_min;
  end

  // scale by the reciprocal in two byte halves
  always_ff @(posedge clk) begin
    product_right <= offset_right;
    product_entry <= offset_entry;
    product_box <= offset_box;
    product_low_upper <= offset_low[15:8] * scale;
    product_low_lower <= offset_low[7:0] * scale;
    product_high_upper <= offset_high[15:8] * scale;
    product_high_lower <= offset_high[7:0] * scale;
  end

  // round minimum down, maximum up
  assign low_product = {product_low_upper, 8'd0} + {8'd0, product_low_lower};
  assign high_product = {1'b0, product_high_upper, 8'd0} + {9'd0, product_high_lower} + 33'h0_0000_FFFF;

  always_ff @(posedge clk) begin
    quantized_right <= product_right;
    quantized_entry <= product_entry;
    quantized_box <= product_box;
    quantized_low <= low_product[23:16];
    quantized_high <= (high_product[32:24] != 9'd0) ? 8'hFF : high_product[23:16];
  end

  // classify by centroid bin
  assign bin_sum = {1'b0, quantized_low} + {1'b0, quantized_high};

  always_ff @(posedge clk) begin
    classified_right <= quantized_right;
    classified_entry <= quantized_entry;
    classified_box <= quantized_box;
    classified_left <= (bin_sum[8:5] < split_bin);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
      product_valid <= 1'b0;
      quantized_valid <= 1'b0;
      classified_valid <= 1'b0;
    end else begin
      offset_valid <= inst_tag_valid[3];
      product_valid <= offset_valid;
      quantized_valid <= product_valid;
      classified_valid <= quantized_valid;
    end
  end

  // accumulate child boxes by final side
  always_ff @(posedge clk) begin
    if (start) begin
      left_box <= EMPTY_BOX;
      right_box <= EMPTY_BOX;
    end else if (classified_valid) begin
      if (classified_left) begin
        left_box <= box_union(left_box, classified_box);
      end else begin
        right_box <= box_union(right_box, classified_box);
      end
    end
  end

  // queue classified entries
  always_ff @(posedge clk) begin
    if (classified_valid && !classified_right) begin
      left_queue[left_write_pointer[3:0]] <= '{entry: classified_entry, left: classified_left};
    end
    if (classified_valid && classified_right) begin
      right_queue[right_write_pointer[3:0]] <= '{entry: classified_entry, left: classified_left};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      left_write_pointer <= 5'd0;
      right_write_pointer <= 5'd0;
      left_read_pointer <= 5'd0;
      right_read_pointer <= 5'd0;
    end else begin
      if (classified_valid && !classified_right) begin
        left_write_pointer <= left_write_pointer + 5'd1;
      end
      if (classified_valid && classified_right) begin
        right_write_pointer <= right_write_pointer + 5'd1;
      end
      if (left_take) begin
        left_read_pointer <= left_read_pointer + 5'd1;
      end
      if (right_take) begin
        right_read_pointer <= right_read_pointer + 5'd1;
      end
    end
  end

  assign left_head = left_queue[left_read_pointer[3:0]];
  assign right_head = right_queue[right_read_pointer[3:0]];
  assign left_head_valid = (left_read_pointer != left_write_pointer);
  assign right_head_valid = (right_read_pointer != right_write_pointer);

  // pair misplaced entries
  assign left_misplaced = left_head_valid && !left_head.left;
  assign right_misplaced = right_head_valid && right_head.left;
  assign left_exit = left_position[0] || (left_position == left_last);
  assign right_exit = !right_position[0] || (right_position == boundary);
  assign left_shared = left_exit && !left_position[0];
  assign right_shared = right_exit && right_position[0];
  assign left_stall = left_exit && !left_shared && left_buffer_valid && (left_dirty || left_misplaced);
  assign right_stall = right_exit && !right_shared && right_buffer_valid && (right_dirty || right_misplaced);
  assign exchange = left_misplaced && right_misplaced && !left_stall && !right_stall;

  // take entries
  // A misplaced entry with no partner stays in place, so a wrong left count cannot hang the pass.
  assign left_take = left_head_valid && !left_stall && (!left_misplaced || exchange || right_finished);
  assign right_take = right_head_valid && !right_stall && (!right_misplaced || exchange || left_finished);

  assign left_value = exchange ? right_head.entry : left_head.entry;
  assign right_value = exchange ? left_head.entry : right_head.entry;
  assign left_changed = left_dirty || exchange;
  assign right_changed = right_dirty || exchange;

  // write back each cursor's word
  // The word shared at an odd boundary is written once, merged, after both cursors finish.
  always_ff @(posedge clk) begin
    if (start) begin
      left_position <= first;
      right_position <= first + count[INDEX_BITS-1:0] - INDEX_BITS'(1);
      left_finished <= 1'b0;
      right_finished <= 1'b0;
      left_dirty <= 1'b0;
      right_dirty <= 1'b0;
      left_buffer_valid <= 1'b0;
      right_buffer_valid <= 1'b0;
    end else begin
      if (left_take) begin
        left_position <= left_position + INDEX_BITS'(1);
        left_finished <= (left_position == left_last);
        if (left_exit && !left_shared) begin
          left_dirty <= 1'b0;
        end else begin
          left_dirty <= left_changed;
        end
      end
      if (right_take) begin
        right_position <= right_position - INDEX_BITS'(1);
        right_finished <= (right_position == boundary);
        if (right_exit && !right_shared) begin
          right_dirty <= 1'b0;
        end else begin
          right_dirty <= right_changed;
        end
      end
      if (write_merge) begin
        left_dirty <= 1'b0;
        right_dirty <= 1'b0;
      end
      if (left_take && left_exit && !left_shared && left_changed) begin
        left_buffer_valid <= 1'b1;
      end else if (write_left) begin
        left_buffer_valid <= 1'b0;
      end
      if (right_take && right_exit && !right_shared && right_changed) begin
        right_buffer_valid <= 1'b1;
      end else if (write_right) begin
        right_buffer_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (left_take && left_exit && !left_shared && left_changed) begin
      left_buffer_word <= left_position[INDEX_BITS-1:1];
      left_buffer_data <= {16'(left_value), 16'(left_word_lower)};
    end
    if (right_take && right_exit && !right_shared && right_changed) begin
      right_buffer_word <= right_position[INDEX_BITS-1:1];
      right_buffer_data <= {16'(right_word_upper), 16'(right_value)};
    end
  end

  // keep the halves outside the range
  always_ff @(posedge clk) begin
    if (fetch_tag_valid[3] && fetch_tag_opening[3] && !fetch_tag_right[3]) begin
      left_word_lower <= leaf_rdata[INDEX_BITS-1:0];
    end else if (left_take && !left_position[0]) begin
      left_word_lower <= left_value;
    end
    if (fetch_tag_valid[3] && fetch_tag_opening[3] && fetch_tag_right[3]) begin
      right_word_upper <= leaf_rdata[16 +: INDEX_BITS];
    end else if (right_take && right_position[0]) begin
      right_word_upper <= right_value;
    end
  end

endmodule
