// Operation sequencer

module engine_control
  import daleth_pkg::*;
#(
  parameter int INSTANCES = 512,
  localparam int COUNT_BITS = $clog2(INSTANCES) + 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  command_valid,
  input  logic [1:0]            command,
  input  logic [COUNT_BITS-1:0] count,
  output logic                  engine_idle,
  output logic                  engine_idle_next,
  output logic                  refit_start,
  output logic                  rebuild_start,
  output logic                  build,
  output logic                  clear_degraded,
  input  logic                  refit_done,
  input  logic                  rebuild_done,
  input  logic [8:0]            rebuilt_count,
  input  logic                  large_subtree,
  input  logic                  degraded_valid,
  input  logic                  stream_empty,
  input  logic                  record_valid,
  output logic                  record_from_rebuild,
  output logic                  refit_clock_enable,
  output logic                  rebuild_clock_enable,
  output logic                  complete,
  output logic                  complete_refused,
  output logic                  complete_tree_valid,
  output logic [8:0]            complete_rebuilt_count,
  output logic                  complete_large_rebuild
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ACCEPT,
    STATE_REFIT,
    STATE_REBUILD,
    STATE_DRAIN
  } state_t;

  localparam logic [1:0] TAIL_CYCLES = 2'd3;

  state_t                state;
  state_t                state_next;
  logic                  refuse;
  logic                  refused;
  logic                  tree_valid;
  logic [COUNT_BITS-1:0] built_count;
  logic                  build_accepted;
  logic                  build_ending;
  logic                  refit_leaving;
  logic                  rebuild_leaving;
  logic [1:0]            refit_tail;
  logic [1:0]            rebuild_tail;
  logic [1:0]            refit_tail_next;
  logic [1:0]            rebuild_tail_next;
  logic                  refit_starting;
  logic                  build_start;
  logic                  drained;
  logic                  rebuild_clock_phase;
  logic                  large_rebuild;

  // Count the stream drained once no record is stored, shown or being sent
  assign drained = stream_empty && !record_valid;

  // Refuse a refit without a tree built over the same count
  assign refuse = (command != COMMAND_BUILD) && (!tree_valid || (count != built_count));

  // Choose the next state
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (command_valid) begin
          state_next = STATE_ACCEPT;
        end
      end
      STATE_ACCEPT: begin
        if (refuse) begin
          state_next = STATE_DRAIN;
        end else if (command == COMMAND_BUILD) begin
          state_next = STATE_REBUILD;
        end else begin
          state_next = STATE_REFIT;
        end
      end
      STATE_REFIT: begin
        if (refit_done) begin
          state_next = STATE_REBUILD;
        end
      end
      STATE_REBUILD: begin
        if (rebuild_done && drained) begin
          state_next = STATE_IDLE;
        end else if (rebuild_done) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (drained) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  assign refit_starting = (state == STATE_ACCEPT) && (state_next == STATE_REFIT);
  assign engine_idle_next = rst_n && (state_next == STATE_IDLE);

  // Start the rebuild with the walk's done
  assign rebuild_start = build_start || ((state == STATE_REFIT) && refit_done);

  // Step the sequence and pulse the starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      engine_idle <= 1'b0;
      refit_start <= 1'b0;
      clear_degraded <= 1'b0;
      build_start <= 1'b0;
      record_from_rebuild <= 1'b0;
      complete <= 1'b0;
    end else begin
      state <= state_next;
      // Raise idle with the completion's toggle, not one edge ahead of it
      engine_idle <= (state == STATE_IDLE) && (state_next == STATE_IDLE);
      refit_start <= refit_starting;
      clear_degraded <= refit_starting;
      build_start <= (state == STATE_ACCEPT) && (state_next == STATE_REBUILD);
      record_from_rebuild <= state_next == STATE_REBUILD;
      complete <= (state != STATE_IDLE) && (state_next == STATE_IDLE);
    end
  end

  // Record the outcome of the accepted command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= 1'b0;
      build <= 1'b0;
    end else if (state == STATE_ACCEPT) begin
      refused <= refuse;
      build <= command == COMMAND_BUILD;
    end
  end

  // Invalidate the tree while a build runs and validate it when the build ends
  assign build_accepted = (state == STATE_ACCEPT) && (state_next == STATE_REBUILD);
  assign build_ending = build && (state != STATE_IDLE) && (state_next == STATE_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= !build_accepted && (tree_valid || build_ending);
    end
  end

  always_ff @(posedge clk) begin
    if (build_ending) begin
      built_count <= count;
    end
  end

  // Note a large subtree in the running operation. The flag clears in the
  // first idle cycle, on the edge on which the completion takes it.
  always_ff @(posedge clk) begin
    if (!rst_n || state == STATE_IDLE) begin
      large_rebuild <= 1'b0;
    end else if (large_subtree) begin
      large_rebuild <= 1'b1;
    end
  end

  // Report the operation with the completion
  assign complete_refused = refused;
  assign complete_tree_valid = tree_valid;
  assign complete_rebuilt_count = refused ? 9'd0 : rebuilt_count;
  assign complete_large_rebuild = large_rebuild;

  // Count a short tail after each phase so that the unit's last pulses settle
  assign refit_leaving = (state == STATE_REFIT) && (state_next != STATE_REFIT);
  assign rebuild_leaving = (state == STATE_REBUILD) && (state_next != STATE_REBUILD);
  assign refit_tail_next = refit_leaving ? TAIL_CYCLES : refit_tail - 2'(refit_tail != 2'd0);
  assign rebuild_tail_next = rebuild_leaving ? TAIL_CYCLES : rebuild_tail - 2'(rebuild_tail != 2'd0);

  // Enable each side's clock in its phase, in its tail and in reset. The
  // gated units need clock edges to take their synchronous reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refit_tail <= 2'd0;
      rebuild_tail <= 2'd0;
      refit_clock_enable <= 1'b1;
      rebuild_clock_phase <= 1'b1;
    end else begin
      refit_tail <= refit_tail_next;
      rebuild_tail <= rebuild_tail_next;
      refit_clock_enable <= (state_next == STATE_REFIT) || (refit_tail_next != 2'd0);
      rebuild_clock_phase <= (state_next == STATE_REBUILD) || (rebuild_tail_next != 2'd0) || refit_starting;
    end
  end

  // Open the rebuild side also for each degraded flag that the walk sets and
  // for the walk's done, which starts the rebuild in the same cycle.
  assign rebuild_clock_enable = rebuild_clock_phase || degraded_valid || refit_done;

endmodule
