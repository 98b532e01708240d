// Half surface area pipeline

module area_unit
  import daleth_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,

  input  logic  in_valid,
  input  box_t  in_box,

  output logic  out_valid,
  output area_t out_area
);

  logic        extent_valid;
  logic [15:0] extent_x;
  logic [15:0] extent_y;
  logic [15:0] extent_z;

  logic        product_valid;
  logic [23:0] xy_low;
  logic [23:0] xy_high;
  logic [23:0] yz_low;
  logic [23:0] yz_high;
  logic [23:0] zx_low;
  logic [23:0] zx_high;

  // Stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extent_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      extent_valid <= in_valid;
      product_valid <= extent_valid;
      out_valid <= product_valid;
    end
  end

  // Take the extents
  always_ff @(posedge clk) begin
    if (in_valid) begin
      extent_x <= box_coord(in_box, 0, 1'b1) - box_coord(in_box, 0, 1'b0);
      extent_y <= box_coord(in_box, 1, 1'b1) - box_coord(in_box, 1, 1'b0);
      extent_z <= box_coord(in_box, 2, 1'b1) - box_coord(in_box, 2, 1'b0);
    end
  end

  // Multiply by byte halves to keep each stage to one 16 x 8 product
  always_ff @(posedge clk) begin
    if (extent_valid) begin
      xy_low <= extent_x * extent_y[7:0];
      xy_high <= extent_x * extent_y[15:8];
      yz_low <= extent_y * extent_z[7:0];
      yz_high <= extent_y * extent_z[15:8];
      zx_low <= extent_z * extent_x[7:0];
      zx_high <= extent_z * extent_x[15:8];
    end
  end

  // Sum the six partial products
  always_ff @(posedge clk) begin
    if (product_valid) begin
      out_area <= area_t'(xy_low) + area_t'(yz_low) + area_t'(zx_low) + (area_t'(xy_high) << 8) + (area_t'(yz_high) << 8) + (area_t'(zx_high) << 8);
    end
  end

endmodule
