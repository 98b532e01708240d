// Node record stream

module node_stream
  import daleth_pkg::*;
#(
  parameter int INSTANCES = 512,
  parameter int DEPTH = 8,
  localparam int INDEX_BITS = $clog2(INSTANCES),
  localparam type link_t = struct packed {logic leaf; logic pair; logic [INDEX_BITS-1:0] index;},
  localparam type record_t = struct packed {logic kind; link_t right; link_t left; logic [INDEX_BITS-1:0] index; box_t box;},
  localparam int LINKS_BITS = 1 + 2 * $bits(link_t)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  record_valid,
  input  record_t               record,
  output logic                  record_ready,
  output logic                  empty,
  output logic [95:0]           node_box,
  output logic [LINKS_BITS-1:0] node_links,
  output logic [INDEX_BITS-1:0] node_index,
  output logic                  node_valid,
  input  logic                  node_ready
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  record_t                 entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;
  logic [POINTER_BITS:0]   fill_next;
  logic                    advance;
  logic                    pop;

  // Load the port register when it is empty or its record is taken
  assign advance = !node_valid || node_ready;
  assign pop = advance && (fill != 0);
  assign fill_next = fill + (POINTER_BITS + 1)'(record_valid) - (POINTER_BITS + 1)'(pop);

  // Store each record sent
  always_ff @(posedge clk) begin
    if (record_valid) begin
      entries[write_pointer] <= record;
    end
  end

  // Advance the pointers and the fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      record_ready <= 1'b0;
    end else begin
      if (record_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill_next;
      record_ready <= fill_next <= (POINTER_BITS + 1)'(DEPTH - 2);
    end
  end

  // Drive the port from its register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
    end else if (advance) begin
      node_valid <= fill != 0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      node_box <= entries[read_pointer].box;
      node_links <= {entries[read_pointer].kind, entries[read_pointer].right, entries[read_pointer].left};
      node_index <= entries[read_pointer].index;
    end
  end

  assign empty = (fill == 0) && !node_valid;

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

  // Producers keep to the room that record_ready promises
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_edges < 3'd5)
    !(record_valid === 1'b1 && pop === 1'b0 && fill === (POINTER_BITS + 1)'(DEPTH)));

endmodule
