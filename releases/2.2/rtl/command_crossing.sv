// Command handshake from hclk to clk

module command_crossing (
  input  logic       hclk,
  input  logic       hrst_n,
  input  logic       request,
  input  logic [1:0] request_command,
  input  logic [7:0] request_ratio,
  input  logic [9:0] request_count,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bus_reset_n,
  output logic       command_valid,
  output logic [1:0] command,
  output logic [7:0] ratio,
  output logic [9:0] count
);

  logic request_toggle;
  logic toggle_synchronized;
  logic toggle_seen;
  logic arrival;

  // Flip the toggle for each accepted command
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      request_toggle <= 1'b0;
    end else if (request) begin
      request_toggle <= !request_toggle;
    end
  end

  sync_bit u_toggle_sync (
    .clk     (clk),
    .data_in (request_toggle),
    .data_out(toggle_synchronized)
  );

  // Follow the toggle through resets too. An edge that a reset makes is
  // absorbed while that reset holds the receiver, so it is never replayed.
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_synchronized;
  end

  assign arrival = (toggle_synchronized != toggle_seen) && rst_n && bus_reset_n;

  // Take the command and its held fields on an edge outside reset
  always_ff @(posedge clk) begin
    if (!rst_n || !bus_reset_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= arrival;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      command <= request_command;
      ratio <= request_ratio;
      count <= request_count;
    end
  end

endmodule
