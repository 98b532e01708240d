// Top level whose node_valid register has no reset

module daleth_bvh (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        update_valid,
  output logic        update_ready,
  input  logic [95:0] update_box,
  input  logic [8:0]  update_index,
  output logic [95:0] node_box,
  output logic [22:0] node_links,
  output logic [8:0]  node_index,
  output logic        node_valid,
  input  logic        node_ready,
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
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Hold the valid flag once set, with no reset
  always_ff @(posedge clk) begin
    node_valid <= node_valid || update_valid;
  end

  always_ff @(posedge clk) begin
    update_ready <= rst_n;
  end

  assign node_box = '0;
  assign node_links = '0;
  assign node_index = '0;
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;
  assign hrdata = '0;
  assign scan_out = '0;

endmodule
