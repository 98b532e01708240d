// Reset synchronizer

module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1,
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic [STAGES-1:0] stage;

  if (ASYNC_ASSERT) begin : g_async_assert
    logic clear_n;

    // Block the clear in scan so that the chain can shift
    assign clear_n = reset_in_n | scan_mode;

    // Assert at once, release on the clock
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        stage <= '0;
      end else begin
        stage <= {stage[STAGES-2:0], 1'b1};
      end
    end
  end else begin : g_sync_assert
    // Assert and release on the clock
    always_ff @(posedge clk) begin
      stage <= {stage[STAGES-2:0], reset_in_n};
    end
  end

  // Hold the reset inactive in scan
  assign reset_out_n = stage[STAGES-1] | scan_mode;

endmodule
