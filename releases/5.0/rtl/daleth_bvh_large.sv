// Daleth-BVH large-scene top level

module daleth_bvh_large #(
  parameter int EVALUATOR_COUNT = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // Box update in
  input  logic        update_valid,
  output logic        update_ready,
  input  logic [95:0] update_box,
  input  logic [9:0]  update_index,

  // Node out
  output logic [95:0] node_box,
  output logic [24:0] node_links,
  output logic [9:0]  node_index,
  output logic        node_valid,
  input  logic        node_ready,

  // AHB-Lite
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Scan, stitched after placement
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  daleth_bvh #(
    .EVALUATOR_COUNT(EVALUATOR_COUNT),
    .INSTANCES      (1024)
  ) u_bvh (
    .clk         (clk),
    .rst_n       (rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .update_valid(update_valid),
    .update_ready(update_ready),
    .update_box  (update_box),
    .update_index(update_index),
    .node_box    (node_box),
    .node_links  (node_links),
    .node_index  (node_index),
    .node_valid  (node_valid),
    .node_ready  (node_ready),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hready      (hready),
    .hwdata      (hwdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
