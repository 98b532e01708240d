// Refit leaf fetch

module refit_leaf_fetch
  import daleth_pkg::*;
#(
  parameter int INSTANCES = 512,
  parameter int INDEX_DEPTH = 4,
  parameter int BOX_DEPTH = 4,
  localparam int INDEX_BITS = $clog2(INSTANCES),
  localparam type link_t = struct packed {logic leaf; logic pair; logic [INDEX_BITS-1:0] index;}
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        link_valid,
  input  logic                        link_node,
  input  link_t                       link_left,
  input  link_t                       link_right,
  output logic                        link_take,

  output logic                        leaf_valid,
  output logic [INDEX_BITS-2:0]       leaf_word,
  input  logic [31:0]                 leaf_rdata,

  output logic                        inst_valid,
  output logic [INDEX_BITS-1:0]       inst_index,
  input  box_t                        inst_rdata,

  output logic [$clog2(BOX_DEPTH):0]  box_count,
  output logic                        box_arriving,
  output box_t                        head_box,
  input  logic                        box_take
);

  localparam int INDEX_WIDTH = $clog2(INDEX_DEPTH);
  localparam int BOX_WIDTH = $clog2(BOX_DEPTH);

  // Node expansion, pending bits: left, left + 1, right, right + 1
  logic [INDEX_BITS-1:0]  left_index;
  logic [INDEX_BITS-1:0]  right_index;
  logic [3:0]             pending;
  logic [3:0]             pending_after;
  logic                   opened;
  logic [INDEX_BITS-1:0]  position;
  logic                   emit;

  // Leaf-order reads
  logic                   leaf_odd;
  logic                   leaf_opens;
  logic                   leaf_closes;
  logic [2:0]             leaf_flight;
  logic [2:0]             leaf_flight_odd;
  logic [2:0]             leaf_flight_opens;
  logic [2:0]             leaf_flight_closes;

  // Index queue
  logic [INDEX_WIDTH:0]   index_reserved;
  logic [INDEX_WIDTH-1:0] index_push_pointer;
  logic [INDEX_WIDTH-1:0] index_head_pointer;
  logic [INDEX_WIDTH:0]   index_count;
  logic [INDEX_BITS-1:0]  index_entry   [INDEX_DEPTH];
  logic                   index_opens   [INDEX_DEPTH];
  logic                   index_closes  [INDEX_DEPTH];
  logic [INDEX_BITS-1:0]  landed_index;
  logic                   index_empty;
  logic [INDEX_BITS-1:0]  head_index;
  logic                   head_opens;
  logic                   head_closes;
  logic                   issue;

  // Instance reads
  logic                   inst_opens;
  logic                   inst_closes;
  logic [2:0]             inst_flight;
  logic [2:0]             inst_flight_opens;
  logic [2:0]             inst_flight_closes;
  box_t                   gathered_box;
  box_t                   gathered_next;
  logic                   push;

  // Box queue
  logic [BOX_WIDTH:0]     box_reserved;
  logic [BOX_WIDTH:0]     box_tail;
  box_t                   box_entry [BOX_DEPTH];

  // Pick the next position
  always_comb begin
    position = right_index;
    if (pending[0]) begin
      position = left_index;
    end else if (pending[1]) begin
      position = left_index + INDEX_BITS'(1);
    end else if (pending[2]) begin
      position = right_index;
    end else if (pending[3]) begin
      position = right_index + INDEX_BITS'(1);
    end
  end

  // Reserve an index entry
  assign emit = (pending != 4'd0) & (index_reserved != (INDEX_WIDTH + 1)'(INDEX_DEPTH));
  assign pending_after = emit ? (pending & (pending - 4'd1)) : pending;

  // Expand a node
  assign link_take = link_valid & (pending_after == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      opened <= 1'b0;
    end else if (link_take) begin
      pending <= {4{link_node}} & {link_right.leaf & link_right.pair, link_right.leaf, link_left.leaf & link_left.pair, link_left.leaf};
      opened <= 1'b0;
    end else begin
      pending <= pending_after;
      opened <= opened | emit;
    end
  end

  always_ff @(posedge clk) begin
    if (link_take) begin
      left_index <= link_left.index;
      right_index <= link_right.index;
    end
  end

  // Request the leaf word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_valid <= 1'b0;
    end else begin
      leaf_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    leaf_word <= position[INDEX_BITS-1:1];
    leaf_odd <= position[0];
    leaf_opens <= ~opened;
    leaf_closes <= (pending_after == 4'd0);
  end

  // Track leaf reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_flight <= '0;
    end else begin
      leaf_flight <= {leaf_flight[1:0], leaf_valid};
    end
  end

  always_ff @(posedge clk) begin
    leaf_flight_odd <= {leaf_flight_odd[1:0], leaf_odd};
    leaf_flight_opens <= {leaf_flight_opens[1:0], leaf_opens};
    leaf_flight_closes <= {leaf_flight_closes[1:0], leaf_closes};
  end

  // Queue the instance index
  assign landed_index = leaf_flight_odd[2] ? leaf_rdata[16 +: INDEX_BITS] : leaf_rdata[INDEX_BITS-1:0];

  always_ff @(posedge clk) begin
    if (leaf_flight[2]) begin
      index_entry[index_push_pointer] <= landed_index;
      index_opens[index_push_pointer] <= leaf_flight_opens[2];
      index_closes[index_push_pointer] <= leaf_flight_closes[2];
    end
  end

  // Bypass an empty queue
  assign index_empty = (index_count == '0);
  assign head_index = index_empty ? landed_index : index_entry[index_head_pointer];
  assign head_opens = index_empty ? leaf_flight_opens[2] : index_opens[index_head_pointer];
  assign head_closes = index_empty ? leaf_flight_closes[2] : index_closes[index_head_pointer];

  // Issue with a box entry reserved
  assign issue = (~index_empty | leaf_flight[2]) & (~head_opens | (box_reserved != (BOX_WIDTH + 1)'(BOX_DEPTH)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_reserved <= '0;
      index_push_pointer <= '0;
      index_head_pointer <= '0;
      index_count <= '0;
      box_reserved <= '0;
    end else begin
      index_reserved <= index_reserved + (INDEX_WIDTH + 1)'(emit) - (INDEX_WIDTH + 1)'(issue);
      if (leaf_flight[2]) begin
        index_push_pointer <= index_push_pointer + 1'b1;
      end
      if (issue) begin
        index_head_pointer <= index_head_pointer + 1'b1;
      end
      index_count <= index_count + (INDEX_WIDTH + 1)'(leaf_flight[2]) - (INDEX_WIDTH + 1)'(issue);
      box_reserved <= box_reserved + (BOX_WIDTH + 1)'(issue & head_opens) - (BOX_WIDTH + 1)'(box_take);
    end
  end

  // Request the instance box
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inst_valid <= 1'b0;
    end else begin
      inst_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    inst_index <= head_index;
    inst_opens <= head_opens;
    inst_closes <= head_closes;
  end

  // Track instance reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inst_flight <= '0;
    end else begin
      inst_flight <= {inst_flight[1:0], inst_valid};
    end
  end

  always_ff @(posedge clk) begin
    inst_flight_opens <= {inst_flight_opens[1:0], inst_opens};
    inst_flight_closes <= {inst_flight_closes[1:0], inst_closes};
  end

  // Unite the landed instances
  assign gathered_next = inst_flight_opens[2] ? inst_rdata : box_union(gathered_box, inst_rdata);

  always_ff @(posedge clk) begin
    if (inst_flight[2]) begin
      gathered_box <= gathered_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= inst_flight[2] & inst_flight_closes[2];
    end
  end

  // Shift the box queue. The oldest box stays in entry 0, so that the walk's
  // union starts from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      box_count <= '0;
    end else begin
      box_count <= box_count + (BOX_WIDTH + 1)'(push) - (BOX_WIDTH + 1)'(box_take);
    end
  end

  assign box_tail = box_count - (BOX_WIDTH + 1)'(box_take);

  always_ff @(posedge clk) begin
    for (int i = 0; i < BOX_DEPTH - 1; i++) begin
      if (push & (box_tail == (BOX_WIDTH + 1)'(i))) begin
        box_entry[i] <= gathered_box;
      end else if (box_take) begin
        box_entry[i] <= box_entry[i + 1];
      end
    end
    if (push & (box_tail == (BOX_WIDTH + 1)'(BOX_DEPTH - 1))) begin
      box_entry[BOX_DEPTH - 1] <= gathered_box;
    end
  end

  assign head_box = box_entry[0];
  assign box_arriving = push;

endmodule
