// SAH cost evaluator

module cost_evaluator
  import daleth_pkg::*;
#(
  parameter int INSTANCES = 512,
  localparam int INDEX_BITS = $clog2(INSTANCES),
  localparam int COUNT_BITS = INDEX_BITS + 1,
  // An 18-bit quantized area of at most 195,075 times a count of at most
  // 1,024 stays below 2^28, so products and costs keep 28 and 29 bits.
  localparam int PRODUCT_BITS = 28,
  localparam int COST_BITS = PRODUCT_BITS + 1,
  localparam type bin_word_t = struct packed {
    logic [COUNT_BITS-1:0] count;
    qbox_t                 qbox;
  }
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  valid,
  input  logic                  descending,
  input  logic                  first,
  input  logic                  last,
  input  logic [3:0]            split,
  input  logic [1:0]            axis,
  input  bin_word_t             bin,
  output logic                  finished,
  output logic                  best_valid,
  output logic [COST_BITS-1:0]  best_cost,
  output logic [1:0]            best_axis,
  output logic [3:0]            best_split,
  output logic [COUNT_BITS-1:0] best_count
);

  // low part of the count in the product split
  localparam int SPLIT_BITS = COUNT_BITS / 2;

  typedef struct packed {
    logic       descending;
    logic [3:0] split;
    logic [1:0] axis;
  } tag_t;

  qbox_t                              union_box;
  qbox_t                              union_next;
  logic [COUNT_BITS-1:0]              union_count;
  tag_t                               union_tag;
  logic [7:0]                         extent_x;
  logic [7:0]                         extent_y;
  logic [7:0]                         extent_z;
  logic [17:0]                        area;
  logic [COUNT_BITS-1:0]              area_count;
  tag_t                               area_tag;
  logic [PRODUCT_BITS-SPLIT_BITS-1:0] product_high;
  logic [17+SPLIT_BITS:0]             product_low;
  logic [PRODUCT_BITS-1:0]            product;
  logic [COUNT_BITS-1:0]              product_count;
  tag_t                               product_tag;
  logic [COST_BITS-1:0]               cost;
  logic                               cost_usable;
  logic [COUNT_BITS-1:0]              cost_count;
  tag_t                               cost_tag;
  logic [3:0]                         stage_valid;
  logic [3:0]                         stage_last;
  logic                               cost_valid;
  logic                               improves;
  logic [15:1][PRODUCT_BITS-1:0]      suffix_product;
  logic [15:1]                        suffix_filled;
  logic [PRODUCT_BITS-1:0]            suffix_read;
  logic                               suffix_read_filled;

  // stage controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
      stage_last <= 4'd0;
      finished <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:0], valid};
      stage_last <= {stage_last[2:0], last};
      finished <= stage_last[3];
    end
  end

  // accumulate the pass
  assign union_next = first ? bin.qbox : qbox_union(union_box, bin.qbox);

  always_ff @(posedge clk) begin
    union_box <= union_next;
    if (first) begin
      union_count <= bin.count;
    end else begin
      union_count <= union_count + bin.count;
    end
    union_tag <= '{descending: descending, split: split, axis: axis};
  end

  // Take the extents with the union, which leaves the area stage only the
  // products and their sum.
  always_ff @(posedge clk) begin
    extent_x <= union_next[31:24] - union_next[7:0];
    extent_y <= union_next[39:32] - union_next[15:8];
    extent_z <= union_next[47:40] - union_next[23:16];
  end

  // area of the union
  always_ff @(posedge clk) begin
    area <= 18'(16'(extent_x) * 16'(extent_y))
          + 18'(16'(extent_y) * 16'(extent_z))
          + 18'(16'(extent_z) * 16'(extent_x));
    area_count <= union_count;
    area_tag <= union_tag;
  end

  // area times count, split at the count's midpoint to close in one cycle
  always_ff @(posedge clk) begin
    product_high <= area * area_count[COUNT_BITS-1:SPLIT_BITS];
    product_low <= area * area_count[SPLIT_BITS-1:0];
    product_count <= area_count;
    product_tag <= area_tag;
  end

  assign product = {product_high, SPLIT_BITS'(0)} + PRODUCT_BITS'(product_low);

  // Store the suffix products on the descending pass. The ascending pass
  // reads them in this same stage, so the next axis's descending pass, which
  // follows at once, never overwrites an entry before it is used.
  always_ff @(posedge clk) begin
    for (int k = 1; k < 16; k++) begin
      if (stage_valid[2] && product_tag.descending && product_tag.split == 4'(k)) begin
        suffix_product[k] <= product;
        suffix_filled[k] <= product_count != '0;
      end
    end
  end

  // suffix entry of this split
  always_comb begin
    suffix_read = '0;
    suffix_read_filled = 1'b0;
    for (int k = 1; k < 16; k++) begin
      if (product_tag.split == 4'(k)) begin
        suffix_read = suffix_product[k];
        suffix_read_filled = suffix_filled[k];
      end
    end
  end

  // split cost on the ascending pass
  always_ff @(posedge clk) begin
    cost <= {1'b0, product} + {1'b0, suffix_read};
    cost_usable <= product_count != '0 && suffix_read_filled;
    cost_count <= product_count;
    cost_tag <= product_tag;
  end

  assign cost_valid = stage_valid[3] && !cost_tag.descending && cost_usable;

  // Keep the first lowest cost, which gives ties to the lower axis and split.
  assign improves = cost_valid && (!best_valid || cost < best_cost);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      best_valid <= 1'b0;
    end else if (improves) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (improves) begin
      best_cost <= cost;
      best_axis <= cost_tag.axis;
      best_split <= cost_tag.split;
      best_count <= cost_count;
    end
  end

endmodule
