// SRAM access duty probe

`timescale 1ns/1ps

package macro_duty_state;

  longint clk_edges = 0;
  event clk_edge;

endpackage

// Edge count of the block's clock
module macro_duty_clock (
  input logic clk
);

  import macro_duty_state::*;

  always @(posedge clk) begin
    clk_edges++;
    -> clk_edge;
  end

endmodule

// Edges at one macro clock pin, and clk edges with the pin's enable high
module macro_duty_port #(
  parameter string PORT = "clk"
) (
  input logic clock,
  input logic enable
);

  import macro_duty_state::*;

  longint edges = 0;
  longint accesses = 0;

  // Count the accesses on the free clock, so that a gate that stays shut is seen
  always @(posedge clock)
    edges++;

  always @(clk_edge)
    if (enable === 1'b1)
      accesses++;

  final
    $display("macro duty: %m %s: %0d clock edges, %0d accesses, %0d clk edges", PORT, edges, accesses, clk_edges);

endmodule

bind daleth_bvh macro_duty_clock u_duty_clock (
  .clk(clk)
);

bind fakeram_256x128 macro_duty_port #(.PORT("clk")) u_duty (
  .clock (clk),
  .enable(ce_in)
);

bind fakeram_256x64 macro_duty_port #(.PORT("clk")) u_duty (
  .clock (clk),
  .enable(ce_in)
);

bind fakeram7_256x32 macro_duty_port #(.PORT("clk")) u_duty (
  .clock (clk),
  .enable(ce_in)
);

bind fakeregfile_64x64 macro_duty_port #(.PORT("wclk")) u_write_duty (
  .clock (wclk),
  .enable(wen_in)
);

bind fakeregfile_64x64 macro_duty_port #(.PORT("rclk")) u_read_duty (
  .clock (rclk),
  .enable(ren_in)
);
