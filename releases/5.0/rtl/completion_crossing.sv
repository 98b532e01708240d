// Completion handshake from clk to hclk

module completion_crossing (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       complete,
  input  logic       complete_refused,
  input  logic       complete_tree_valid,
  input  logic [8:0] complete_rebuilt_count,
  input  logic       complete_large_rebuild,
  input  logic       hclk,
  input  logic       hrst_n,
  input  logic       engine_reset_n,
  output logic       completion_valid,
  output logic       refused,
  output logic       tree_valid,
  output logic [8:0] rebuilt_count,
  output logic       large_rebuild
);

  logic complete_toggle;
  logic toggle_synchronized;
  logic toggle_seen;

  // Flip the toggle and hold the outcome until the next completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_toggle <= 1'b0;
      refused <= 1'b0;
      tree_valid <= 1'b0;
      rebuilt_count <= 9'd0;
      large_rebuild <= 1'b0;
    end else if (complete) begin
      complete_toggle <= !complete_toggle;
      refused <= complete_refused;
      tree_valid <= complete_tree_valid;
      rebuilt_count <= complete_rebuilt_count;
      large_rebuild <= complete_large_rebuild;
    end
  end

  sync_bit u_toggle_sync (
    .clk     (hclk),
    .data_in (complete_toggle),
    .data_out(toggle_synchronized)
  );

  // Follow the toggle through resets too. An edge that a reset makes is
  // absorbed while that reset holds the receiver, so it is never reported.
  always_ff @(posedge hclk) begin
    toggle_seen <= toggle_synchronized;
  end

  // Report an edge outside reset
  always_ff @(posedge hclk) begin
    if (!hrst_n || !engine_reset_n) begin
      completion_valid <= 1'b0;
    end else begin
      completion_valid <= toggle_synchronized != toggle_seen;
    end
  end

endmodule
