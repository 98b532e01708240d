// Bin merge and forwarding

module bin_merge
  import daleth_pkg::*;
#(
  parameter int INSTANCES = 512,
  localparam int INDEX_BITS = $clog2(INSTANCES),
  localparam int COUNT_BITS = INDEX_BITS + 1,
  localparam type bin_word_t = struct packed {
    logic [COUNT_BITS-1:0] count;
    qbox_t                 qbox;
  }
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic [1:0] clear_set,
  input  logic       read,
  input  logic       merge,
  input  logic [5:0] address,
  input  qbox_t      qbox,
  output bin_word_t  bin
);

  localparam bin_word_t EMPTY_BIN = '{count: '0, qbox: {24'h000000, 24'hFFFFFF}};

  logic        read_request;
  logic        merge_request;
  logic [5:0]  read_address;
  logic        merge_write;
  logic [5:0]  merge_address;
  logic        forward_write;
  logic        forward_written;
  logic        stored_valid;
  logic [63:0] read_data;
  logic [63:0] bin_valid;
  bin_word_t   current;
  bin_word_t   merged;
  logic        write_enable;
  logic [5:0]  write_address;
  bin_word_t   write_data;
  bin_word_t   written_data;

  // request beside the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      merge_request <= 1'b0;
    end else begin
      read_request <= read;
      merge_request <= merge;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= address;
  end

  // The macro writes two edges after the read that fed the merge, so a read
  // misses the results of the two requests before it. Match both here, on
  // set and bin, and take them in the merge cycle in place of the macro word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_write <= 1'b0;
    end else begin
      merge_write <= merge_request;
    end
  end

  always_ff @(posedge clk) begin
    merge_address <= read_address;
    forward_write <= merge_write && merge_address == read_address;
    forward_written <= write_enable && write_address == read_address;
    stored_valid <= bin_valid[read_address];
  end

  // newest copy of the bin
  always_comb begin
    if (forward_write) begin
      current = write_data;
    end else if (forward_written) begin
      current = written_data;
    end else if (stored_valid) begin
      current = read_data[$bits(bin_word_t)-1:0];
    end else begin
      current = EMPTY_BIN;
    end
  end

  // Merge the instance. An evaluator read comes with an empty box and no
  // count, so it passes the bin through unchanged.
  assign merged.count = current.count + COUNT_BITS'(merge_write);
  assign merged.qbox = qbox_union(current.qbox, qbox);

  // write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= merge_write;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= merge_address;
    write_data <= merged;
    written_data <= write_data;
  end

  // Clear a set's valid bits when a node takes it. A bin whose bit is clear
  // reads as empty, so the macro itself is never cleared.
  always_ff @(posedge clk) begin
    if (clear) begin
      bin_valid[16 * clear_set +: 16] <= 16'd0;
    end
    if (write_enable) begin
      bin_valid[write_address] <= 1'b1;
    end
  end

  // bin macro
  sram_64x64 u_bins (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (64'(write_data)),
    .read_enable   (read_request),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  assign bin = write_data;

endmodule
