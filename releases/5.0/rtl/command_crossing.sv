// Command handshake from hclk to clk

module command_crossing #(
  parameter int INSTANCES = 512,
  localparam int COUNT_BITS = $clog2(INSTANCES) + 1
) (
  input  logic                  hclk,
  input  logic                  hrst_n,
  input  logic                  request,
  input  logic [1:0]            request_command,
  input  logic [7:0]            request_ratio,
  input  logic [COUNT_BITS-1:0] request_count,
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bus_reset_n,
  input  logic                  engine_idle,
  output logic                  command_valid,
  output logic [1:0]            command,
  output logic [7:0]            ratio,
  output logic [COUNT_BITS-1:0] count
);

  logic request_toggle;
  logic toggle_synchronized;
  logic toggle_seen;
  logic toggle_edge;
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

  // Take a toggle edge only while the engine is idle, as every command is
  // accepted. The engine reads the fields while it runs, so an edge that
  // hresetn makes during an operation must load nothing.
  assign toggle_edge = (toggle_synchronized != toggle_seen) && rst_n && engine_idle;
  assign arrival = toggle_edge && bus_reset_n;

  // Take the command on an edge outside reset
  always_ff @(posedge clk) begin
    if (!rst_n || !bus_reset_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= arrival;
    end
  end

  // Take the held fields on every toggle edge, the bus reset's too
  // The bus reset asserts at any time against clk, so it gates command_valid
  // alone. A field register then never takes a value that it decides.
  always_ff @(posedge clk) begin
    if (toggle_edge) begin
      command <= request_command;
      ratio <= request_ratio;
      count <= request_count;
    end
  end

endmodule
