// Coordinate quantizer

module quantizer #(
  parameter bit ROUND_UP = 1'b0
) (
  input  logic        clk,
  input  logic [15:0] value,
  input  logic [15:0] node_min,
  input  logic [15:0] reciprocal,
  output logic [7:0]  quantized
);

  localparam logic [32:0] ROUNDING = ROUND_UP ? 33'h0FFFF : 33'd0;

  logic [15:0] offset;
  logic [23:0] product_high;
  logic [23:0] product_low;
  logic [32:0] scaled;

  // offset from the node minimum
  always_ff @(posedge clk) begin
    offset <= value - node_min;
  end

  // Split the 16x16 product at the reciprocal's byte boundary so that each
  // 16x8 half closes in one cycle.
  always_ff @(posedge clk) begin
    product_high <= offset * reciprocal[15:8];
    product_low <= offset * reciprocal[7:0];
  end

  // join the halves
  assign scaled = {1'b0, product_high, 8'd0} + {9'd0, product_low} + ROUNDING;

  // clamp a rounded-up maximum
  always_comb begin
    if (ROUND_UP && scaled[32:24] != 9'd0) begin
      quantized = 8'hFF;
    end else begin
      quantized = scaled[23:16];
    end
  end

endmodule
