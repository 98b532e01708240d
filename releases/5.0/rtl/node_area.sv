// Node half area

module node_area
  import daleth_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  input  logic  start,
  input  box_t  box,
  output logic  valid,
  output area_t area
);

  logic [15:0] extent_x;
  logic [15:0] extent_y;
  logic [15:0] extent_z;
  logic [2:0]  feed;
  logic [15:0] multiplicand;
  logic [15:0] multiplier;
  logic        product_valid;
  logic        product_last;
  logic [23:0] product_upper;
  logic [23:0] product_lower;

  // take the extents
  always_ff @(posedge clk) begin
    if (start) begin
      extent_x <= box[63:48] - box[15:0];
      extent_y <= box[79:64] - box[31:16];
      extent_z <= box[95:80] - box[47:32];
    end
  end

  // feed dx*dy, dy*dz and dz*dx through one multiplier
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed <= 3'd0;
    end else begin
      feed <= {feed[1:0], start};
    end
  end

  always_comb begin
    if (feed[1]) begin
      multiplicand = extent_y;
      multiplier = extent_z;
    end else if (feed[2]) begin
      multiplicand = extent_z;
      multiplier = extent_x;
    end else begin
      multiplicand = extent_x;
      multiplier = extent_y;
    end
  end

  // multiply in two byte halves
  always_ff @(posedge clk) begin
    product_upper <= multiplicand[15:8] * multiplier;
    product_lower <= multiplicand[7:0] * multiplier;
    product_last <= feed[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= |feed;
    end
  end

  // sum the three products
  always_ff @(posedge clk) begin
    if (start) begin
      area <= '0;
    end else if (product_valid) begin
      area <= area + {2'd0, product_upper, 8'd0} + {10'd0, product_lower};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (start) begin
      valid <= 1'b0;
    end else if (product_valid && product_last) begin
      valid <= 1'b1;
    end
  end

endmodule
