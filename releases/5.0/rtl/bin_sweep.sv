// Bin sweep

module bin_sweep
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
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  load,
  input  logic [INDEX_BITS-1:0] first,
  input  logic [COUNT_BITS-1:0] count,
  input  logic                  launch,
  input  logic [47:0]           node_min,
  input  logic [15:0]           reciprocal,
  output logic                  swept,
  input  logic [2:0]            read,
  input  logic [3:0]            read_bin,
  output bin_word_t [2:0]       bin_words,
  output logic                  leaf_valid,
  output logic [INDEX_BITS-2:0] leaf_word,
  input  logic [31:0]           leaf_rdata,
  output logic                  inst_valid,
  output logic [INDEX_BITS-1:0] inst_index,
  input  box_t                  inst_rdata
);

  localparam qbox_t EMPTY_QBOX = {24'h000000, 24'hFFFFFF};

  logic [1:0]       node_set;
  logic             sweeping;
  logic             opening;
  logic [INDEX_BITS-1:0] position;
  logic [COUNT_BITS-1:0] remaining;
  logic             final_position;
  logic             word_read;
  logic [2:0]       leaf_pending;
  logic [2:0]       leaf_odd;
  logic [2:0]       leaf_fresh;
  logic [2:0]       leaf_last;
  logic [INDEX_BITS-1:0] held_entry;
  logic [4:0]       instance_pending;
  logic [4:0]       instance_last;
  qbox_t            quantized;
  logic             binning;
  logic [2:0][3:0]  centroid;
  logic [2:0]       bin_read;
  logic [2:0][5:0]  bin_address;
  qbox_t            request_qbox;
  qbox_t            merge_qbox;

  // bin set, round robin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_set <= 2'd0;
    end else if (load) begin
      node_set <= node_set + 2'd1;
    end
  end

  // range walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b0;
    end else if (launch) begin
      sweeping <= 1'b1;
    end else if (final_position) begin
      sweeping <= 1'b0;
    end
  end

  assign final_position = sweeping && remaining == COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (load) begin
      position <= first;
      remaining <= count;
      opening <= 1'b1;
    end else if (sweeping) begin
      position <= position + INDEX_BITS'(1);
      remaining <= remaining - COUNT_BITS'(1);
      opening <= 1'b0;
    end
  end

  // Read a leaf word at the first position and at every even one, since a
  // word holds two positions.
  assign word_read = sweeping && (opening || !position[0]);
  assign leaf_valid = word_read;
  assign leaf_word = position[INDEX_BITS-1:1];

  // leaf read tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_pending <= 3'd0;
    end else begin
      leaf_pending <= {leaf_pending[1:0], sweeping};
    end
  end

  always_ff @(posedge clk) begin
    leaf_odd <= {leaf_odd[1:0], position[0]};
    leaf_fresh <= {leaf_fresh[1:0], word_read};
    leaf_last <= {leaf_last[1:0], final_position};
  end

  // Keep the odd entry of each word for the position that follows.
  always_ff @(posedge clk) begin
    if (leaf_fresh[2]) begin
      held_entry <= leaf_rdata[16 +: INDEX_BITS];
    end
  end

  // instance read
  assign inst_valid = leaf_pending[2];

  always_comb begin
    if (!leaf_fresh[2]) begin
      inst_index = held_entry;
    end else if (leaf_odd[2]) begin
      inst_index = leaf_rdata[16 +: INDEX_BITS];
    end else begin
      inst_index = leaf_rdata[INDEX_BITS-1:0];
    end
  end

  // instance and quantizer tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      instance_pending <= 5'd0;
    end else begin
      instance_pending <= {instance_pending[3:0], leaf_pending[2]};
    end
  end

  always_ff @(posedge clk) begin
    instance_last <= {instance_last[3:0], leaf_last[2]};
  end

  // quantizer slices, minima then maxima
  for (genvar c = 0; c < 6; c++) begin : g_slice
    quantizer #(
      .ROUND_UP (c >= 3)
    ) u_quantizer (
      .clk        (clk),
      .value      (inst_rdata[16 * c +: 16]),
      .node_min   (node_min[16 * (c % 3) +: 16]),
      .reciprocal (reciprocal),
      .quantized  (quantized[8 * c +: 8])
    );
  end

  assign binning = instance_pending[4];
  assign swept = binning && instance_last[4];

  // bin requests
  for (genvar a = 0; a < 3; a++) begin : g_axis
    assign centroid[a] = centroid_bin(quantized[8 * a +: 8], quantized[8 * (a + 3) +: 8]);
    assign bin_read[a] = binning || read[a];
    assign bin_address[a] = {node_set, binning ? centroid[a] : read_bin};

    bin_merge #(
      .INSTANCES (INSTANCES)
    ) u_merge (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (load),
      .clear_set (node_set + 2'd1),
      .read      (bin_read[a]),
      .merge     (binning),
      .address   (bin_address[a]),
      .qbox      (merge_qbox),
      .bin       (bin_words[a])
    );
  end

  // Give evaluator reads an empty box so the merge leaves the bin as read.
  always_ff @(posedge clk) begin
    request_qbox <= binning ? quantized : EMPTY_QBOX;
    merge_qbox <= request_qbox;
  end

endmodule
