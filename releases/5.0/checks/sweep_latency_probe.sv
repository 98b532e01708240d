// Sweep latency probe

`timescale 1ns/1ps

package sweep_latency_state;

  localparam int BOUND = 12;
  localparam int SHOWN_ERRORS = 5;

  int clk_edge = 0;

endpackage

// Edge count of the unit's clock, which the gated sweep clock follows
module sweep_latency_clock (
  input logic clk
);

  import sweep_latency_state::*;

  // Count after every reader at the edge has taken the old number
  always @(posedge clk)
    clk_edge <= clk_edge + 1;

endmodule

// Latency from each position's leaf-order read to its bin writes
module sweep_latency_probe #(
  parameter int COUNT_BITS = 10
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  load,
  input logic [COUNT_BITS-1:0] count,
  input logic                  sweeping,
  input logic                  leaf_read,
  input logic [2:0]            bin_write
);

  import sweep_latency_state::*;

  bit armed = 0;
  bit node_open = 0;
  int node_count = 0;
  int positions = 0;
  int read_edge = 0;
  int read_edges [$];
  int written [3] = '{0, 0, 0};
  int sweeps = 0;
  int instances = 0;
  int worst = -1;
  int errors = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("ERROR at %0t: %s", $realtime, message);
  endfunction

  // Pair every position with its bin write on each axis. The sweep takes one
  // position a cycle, in order, and each bin macro takes one write for each,
  // so the oldest position not yet written on an axis owns its next write.
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      armed = 1;
      node_open = 0;
      read_edges.delete();
      written = '{0, 0, 0};
    end else if (armed) begin
      // open the node
      if (load === 1'b1) begin
        if (node_open)
          error($sformatf("sweep of %0d instances left with %0d positions swept and not all written", node_count, positions));
        node_open = 1;
        node_count = int'(count);
        positions = 0;
      end

      // take the position of this cycle, from this cycle's word or the one before
      if (sweeping === 1'b1) begin
        if (leaf_read === 1'b1)
          read_edge = clk_edge;
        positions++;
        if (!node_open || positions > node_count)
          error($sformatf("sweep position %0d beyond the %0d instances loaded", positions, node_count));
        read_edges.push_back(read_edge);
      end

      // pair each bin write
      for (int axis = 0; axis < 3; axis++) begin
        if (bin_write[axis] === 1'b1) begin
          if (written[axis] >= read_edges.size()) begin
            error($sformatf("bin write on axis %0d with no sweep position in flight", axis));
          end else begin
            int latency;
            latency = clk_edge - read_edges[written[axis]];
            written[axis]++;
            if (latency > worst)
              worst = latency;
            if (axis == 0)
              instances++;
            if (latency > BOUND)
              error($sformatf("sweep latency %0d cycles from leaf-order read to bin write on axis %0d, over the bound of %0d", latency, axis, BOUND));
          end
        end
      end

      // drop the positions written on every axis
      while (written[0] > 0 && written[1] > 0 && written[2] > 0) begin
        void'(read_edges.pop_front());
        written = '{written[0] - 1, written[1] - 1, written[2] - 1};
      end

      // close the sweep once every position is written
      if (node_open && positions == node_count && written[0] == read_edges.size() && written[1] == read_edges.size() && written[2] == read_edges.size()) begin
        sweeps++;
        node_open = 0;
      end
    end
  end

  final
    $display("sweep latency probe: worst %0d cycles over %0d instances in %0d sweeps, %0d errors", worst, instances, sweeps, errors);

endmodule

bind daleth_bvh sweep_latency_clock u_sweep_latency_clock (
  .clk(clk)
);

// Take the count's width from the sweep, 11 bits at 1,024 instances
bind bin_sweep sweep_latency_probe #(.COUNT_BITS(COUNT_BITS)) u_sweep_latency_probe (
  .clk      (clk),
  .rst_n    (rst_n),
  .load     (load),
  .count    (count),
  .sweeping (sweeping),
  .leaf_read(leaf_valid),
  .bin_write({g_axis[2].u_merge.u_bins.u_macro.wen_in, g_axis[1].u_merge.u_bins.u_macro.wen_in, g_axis[0].u_merge.u_bins.u_macro.wen_in})
);
