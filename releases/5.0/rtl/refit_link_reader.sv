// Refit link reader

module refit_link_reader
  import daleth_pkg::*;
#(
  parameter int INSTANCES = 512,
  parameter int DEPTH = 8,
  localparam int INDEX_BITS = $clog2(INSTANCES),
  localparam type link_t = struct packed {logic leaf; logic pair; logic [INDEX_BITS-1:0] index;},
  localparam type link_word_t = struct packed {logic valid; link_t right; link_t left; area_t area;}
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  input  logic [INDEX_BITS-1:0] first_slot,

  input  logic                  port_busy,
  output logic                  read_valid,
  output logic [INDEX_BITS-1:0] read_slot,
  input  link_word_t            read_data,

  output logic                  fetch_valid,
  output logic                  fetch_node,
  output link_t                 fetch_left,
  output link_t                 fetch_right,
  input  logic                  fetch_take,

  output logic                  walk_valid,
  output logic                  walk_node,
  output link_t                 walk_left,
  output link_t                 walk_right,
  input  logic                  walk_take
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic                   reading;
  logic [INDEX_BITS-1:0]  next_slot;
  logic [POINTER_WIDTH:0] held;
  logic [2:0]             in_flight;
  logic [POINTER_WIDTH:0] write_pointer;
  logic [POINTER_WIDTH:0] fetch_pointer;
  logic [POINTER_WIDTH:0] walk_pointer;

  logic                   entry_node  [DEPTH];
  link_t                  entry_left  [DEPTH];
  link_t                  entry_right [DEPTH];

  // Reserve a queue entry
  assign read_valid = reading & ~port_busy & (held != (POINTER_WIDTH + 1)'(DEPTH));
  assign read_slot = next_slot;

  // Count slots and entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      next_slot <= '0;
      held <= '0;
      in_flight <= '0;
      write_pointer <= '0;
      fetch_pointer <= '0;
      walk_pointer <= '0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        next_slot <= first_slot;
      end else if (read_valid) begin
        next_slot <= next_slot - INDEX_BITS'(1);
        reading <= (next_slot != '0);
      end

      held <= held + (POINTER_WIDTH + 1)'(read_valid) - (POINTER_WIDTH + 1)'(walk_take);
      in_flight <= {in_flight[1:0], read_valid};

      if (in_flight[2]) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (fetch_take) begin
        fetch_pointer <= fetch_pointer + 1'b1;
      end

      if (walk_take) begin
        walk_pointer <= walk_pointer + 1'b1;
      end
    end
  end

  // Store the landed word
  always_ff @(posedge clk) begin
    if (in_flight[2]) begin
      entry_node[write_pointer[POINTER_WIDTH-1:0]] <= read_data.valid;
      entry_left[write_pointer[POINTER_WIDTH-1:0]] <= read_data.left;
      entry_right[write_pointer[POINTER_WIDTH-1:0]] <= read_data.right;
    end
  end

  // Fetch side
  assign fetch_valid = (fetch_pointer != write_pointer);
  assign fetch_node = entry_node[fetch_pointer[POINTER_WIDTH-1:0]];
  assign fetch_left = entry_left[fetch_pointer[POINTER_WIDTH-1:0]];
  assign fetch_right = entry_right[fetch_pointer[POINTER_WIDTH-1:0]];

  // Walk side, behind the fetch side
  assign walk_valid = (walk_pointer != fetch_pointer);
  assign walk_node = entry_node[walk_pointer[POINTER_WIDTH-1:0]];
  assign walk_left = entry_left[walk_pointer[POINTER_WIDTH-1:0]];
  assign walk_right = entry_right[walk_pointer[POINTER_WIDTH-1:0]];

endmodule
