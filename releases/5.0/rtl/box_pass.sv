// Box pass

module box_pass
  import daleth_pkg::*;
#(
  parameter int INSTANCES = 512,
  localparam int INDEX_BITS = $clog2(INSTANCES),
  localparam int COUNT_BITS = INDEX_BITS + 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic                  direct,
  input  logic [INDEX_BITS-1:0] first,
  input  logic [COUNT_BITS-1:0] count,
  input  logic [COUNT_BITS-1:0] left_count,
  output logic                  done,
  output box_t                  left_box,
  output box_t                  right_box,
  output logic                  leaf_valid,
  output logic [INDEX_BITS-2:0] leaf_word,
  input  logic [31:0]           leaf_rdata,
  output logic                  inst_valid,
  output logic [INDEX_BITS-1:0] inst_index,
  input  box_t                  inst_rdata
);

  localparam box_t EMPTY_BOX = {{48{1'b0}}, {48{1'b1}}};

  logic                  from_leaves;
  logic [INDEX_BITS-1:0] position;
  logic [COUNT_BITS-1:0] remaining;
  logic [COUNT_BITS-1:0] left_remaining;
  logic                  first_issue;
  logic                  issue;
  logic                  leaf_read;

  // leaf read tags, stage 0 beside the request and stage 3 with the data
  logic [3:0]            leaf_tag_valid;
  logic [3:0]            leaf_tag_fresh;
  logic [3:0]            leaf_tag_upper;
  logic [3:0]            leaf_tag_right;
  logic [3:0]            leaf_tag_last;
  logic [INDEX_BITS-1:0] held_upper;
  logic [INDEX_BITS-1:0] entry;

  // instance read tags
  logic                  inst_request;
  logic [INDEX_BITS-1:0] inst_entry;
  logic                  inst_right;
  logic                  inst_last;
  logic [3:0]            inst_tag_valid;
  logic [3:0]            inst_tag_right;
  logic [3:0]            inst_tag_last;

  // issue one position a cycle
  assign issue = (remaining != '0);
  assign leaf_read = issue && from_leaves && (!position[0] || first_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (start) begin
      remaining <= count;
    end else if (issue) begin
      remaining <= remaining - COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      from_leaves <= !direct;
      position <= first;
      left_remaining <= left_count;
      first_issue <= 1'b1;
    end else if (issue) begin
      position <= position + INDEX_BITS'(1);
      first_issue <= 1'b0;
      if (left_remaining != '0) begin
        left_remaining <= left_remaining - COUNT_BITS'(1);
      end
    end
  end

  // request leaf words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_valid <= 1'b0;
      leaf_word <= '0;
    end else begin
      leaf_valid <= leaf_read;
      leaf_word <= leaf_read ? position[INDEX_BITS-1:1] : '0;
    end
  end

  // track leaf reads to their data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_tag_valid <= 4'd0;
    end else begin
      leaf_tag_valid <= {leaf_tag_valid[2:0], issue && from_leaves};
    end
  end

  always_ff @(posedge clk) begin
    leaf_tag_fresh <= {leaf_tag_fresh[2:0], leaf_read};
    leaf_tag_upper <= {leaf_tag_upper[2:0], position[0]};
    leaf_tag_right <= {leaf_tag_right[2:0], left_remaining == '0};
    leaf_tag_last <= {leaf_tag_last[2:0], remaining == COUNT_BITS'(1)};
  end

  // pick the entry
  // An odd position after the first takes the upper half held from the word read one cycle earlier.
  always_comb begin
    if (!leaf_tag_upper[3]) begin
      entry = leaf_rdata[INDEX_BITS-1:0];
    end else if (leaf_tag_fresh[3]) begin
      entry = leaf_rdata[16 +: INDEX_BITS];
    end else begin
      entry = held_upper;
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_tag_fresh[3]) begin
      held_upper <= leaf_rdata[16 +: INDEX_BITS];
    end
  end

  // request instance boxes
  assign inst_request = from_leaves ? leaf_tag_valid[3] : issue;
  assign inst_entry = from_leaves ? entry : position;
  assign inst_right = from_leaves ? leaf_tag_right[3] : (left_remaining == '0);
  assign inst_last = from_leaves ? leaf_tag_last[3] : (remaining == COUNT_BITS'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inst_valid <= 1'b0;
      inst_index <= '0;
    end else begin
      inst_valid <= inst_request;
      inst_index <= inst_request ? inst_entry : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inst_tag_valid <= 4'd0;
    end else begin
      inst_tag_valid <= {inst_tag_valid[2:0], inst_request};
    end
  end

  always_ff @(posedge clk) begin
    inst_tag_right <= {inst_tag_right[2:0], inst_right};
    inst_tag_last <= {inst_tag_last[2:0], inst_last};
  end

  // accumulate both sides
  always_ff @(posedge clk) begin
    if (start) begin
      left_box <= EMPTY_BOX;
      right_box <= EMPTY_BOX;
    end else if (inst_tag_valid[3]) begin
      if (inst_tag_right[3]) begin
        right_box <= box_union(right_box, inst_rdata);
      end else begin
        left_box <= box_union(left_box, inst_rdata);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= inst_tag_valid[3] && inst_tag_last[3];
    end
  end

endmodule
