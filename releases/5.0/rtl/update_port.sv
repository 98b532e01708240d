// Box update port

module update_port
  import daleth_pkg::*;
#(
  parameter int INSTANCES = 512,
  localparam int INDEX_BITS = $clog2(INSTANCES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ready_rst_n,
  input  logic                  engine_idle_next,
  input  logic                  update_valid,
  input  box_t                  update_box,
  input  logic [INDEX_BITS-1:0] update_index,
  output logic                  update_ready,
  output logic                  write_valid,
  output logic [INDEX_BITS-1:0] write_index,
  output box_t                  write_box
);

  logic valid_sampled;
  logic ready_sampled;

  // Register the port as it stands on every edge
  always_ff @(posedge clk) begin
    valid_sampled <= update_valid;
    write_box <= update_box;
    write_index <= update_index;
  end

  // Remember whether the port was ready on that edge. The logic reset reaches
  // this flop two cycles after update_ready falls, so an update taken on the
  // last ready edge is still written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_sampled <= 1'b0;
    end else begin
      ready_sampled <= update_ready;
    end
  end

  assign write_valid = valid_sampled & ready_sampled;

  // Offer room only while the engine is idle. A command that arrives makes
  // the engine busy on the next edge, so ready falls on that edge too.
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      update_ready <= 1'b0;
    end else begin
      update_ready <= engine_idle_next;
    end
  end

endmodule
