// Node scale reciprocal

module reciprocal
  import daleth_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  box_t        box,
  output logic [15:0] value
);

  logic [15:0] extent;
  logic [15:0] largest;
  logic        saturate;
  logic [16:0] remainder;
  logic [18:0] difference;
  logic        quotient_bit;
  logic [4:0]  steps;

  assign extent = largest_extent(box);

  // step counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps <= 5'd0;
    end else if (start) begin
      steps <= 5'd16;
    end else if (steps != 5'd0) begin
      steps <= steps - 5'd1;
    end
  end

  // Divide 2^24 by the extent plus one, one quotient bit a cycle. The first
  // partial remainder is 2^24 >> 16, which is below every divisor over 256.
  // Divisors of 256 or less give a quotient of 2^16 or more, so those force
  // every bit to one and the result saturates at 65535.
  always_ff @(posedge clk) begin
    if (start) begin
      largest <= extent;
      saturate <= extent[15:8] == 8'd0;
    end
  end

  // Subtract the extent plus one as the sum with its complement.
  assign difference = {1'b0, remainder, 1'b0} + {3'b111, ~largest};
  assign quotient_bit = !difference[18] || saturate;

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 17'd256;
    end else if (steps != 5'd0) begin
      if (difference[18]) begin
        remainder <= {remainder[15:0], 1'b0};
      end else begin
        remainder <= difference[16:0];
      end
    end
  end

  // quotient shift
  always_ff @(posedge clk) begin
    if (steps != 5'd0) begin
      value <= {value[14:0], quotient_bit};
    end
  end

endmodule
