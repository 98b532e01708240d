// Engine clock gate probe

`timescale 1ns/1ps

// Edges of one engine clock gate, each filed under the sequencer's cycle that
// opened the gate for it
module engine_clock_probe #(
  parameter string NAME = "refit",
  parameter int    TAIL = 3
) (
  input logic clk,
  input logic gated_clk,
  input logic reset_n,
  input logic phase,
  input logic pulse
);

  typedef enum {START, RESET, PHASE, TAIL_CYCLE, PULSE, IDLE} cycle_t;

  cycle_t      cycle = START;
  bit          booked = 1'b1;
  bit          reset_seen = 1'b0;
  bit          reset_before = 1'b0;
  int unsigned since_phase = TAIL;
  int          edges_in_cycle = 0;
  longint      edges = 0;
  longint      start_edges = 0;
  longint      reset_edges = 0;
  longint      phase_cycles = 0;
  longint      phase_edges = 0;
  longint      missed_cycles = 0;
  longint      tail_edges = 0;
  longint      pulse_edges = 0;
  longint      idle_cycles = 0;
  longint      idle_edges = 0;

  // Count the gate's edges
  always @(posedge gated_clk) begin
    edges++;
    edges_in_cycle++;
  end

  // Sort each clk edge by the cycle before it, whose values the gate latched.
  // The gate stays open for one edge after rst_n rises, since the enable
  // register still holds its reset value.
  always @(posedge clk) begin
    if (reset_n === 1'b0) begin
      reset_seen = 1'b1;
    end
    if (!reset_seen) begin
      cycle = START;
    end else if (reset_n !== 1'b1 || reset_before) begin
      cycle = RESET;
    end else if (phase === 1'b1) begin
      cycle = PHASE;
    end else if (since_phase < TAIL) begin
      cycle = TAIL_CYCLE;
    end else if (pulse === 1'b1) begin
      cycle = PULSE;
    end else begin
      cycle = IDLE;
    end

    // Restart the tail count at every phase cycle
    if (cycle == PHASE) begin
      since_phase = 0;
    end else if (cycle == START || cycle == RESET) begin
      since_phase = TAIL;
    end else if (since_phase < TAIL) begin
      since_phase++;
    end
    reset_before = reset_n !== 1'b1;
    booked = 1'b0;
  end

  // Book the edge of the last clk edge at mid-cycle, clear of the races at the edge
  function automatic void book();
    if (booked) begin
      return;
    end
    case (cycle)
      START: start_edges += edges_in_cycle;
      RESET: reset_edges += edges_in_cycle;
      PHASE: begin
        phase_cycles++;
        phase_edges += edges_in_cycle;
        if (edges_in_cycle == 0) begin
          missed_cycles++;
        end
      end
      TAIL_CYCLE: tail_edges += edges_in_cycle;
      PULSE: pulse_edges += edges_in_cycle;
      IDLE: begin
        idle_cycles++;
        idle_edges += edges_in_cycle;
      end
    endcase
    edges_in_cycle = 0;
    booked = 1'b1;
  endfunction

  always @(negedge clk)
    book();

  final begin
    book();
    $display("engine clock: %s: %0d edges, %0d phase cycles, %0d phase edges, %0d missed, %0d tail edges, %0d pulse edges, %0d reset edges, %0d idle cycles, %0d idle edges, %0d edges before reset",
             NAME, edges, phase_cycles, phase_edges, missed_cycles, tail_edges, pulse_edges, reset_edges, idle_cycles,
             idle_edges, start_edges);
  end

endmodule

// Refit gate: open in the walk and its tail
bind engine_control engine_clock_probe #(.NAME("refit")) u_refit_clock_probe (
  .clk      (clk),
  .gated_clk(daleth_bvh.refit_clk),
  .reset_n  (rst_n),
  .phase    (state == STATE_REFIT),
  .pulse    (1'b0)
);

// Rebuild gate: open in its phase and tail, in the walk's first cycle, and
// for each degraded flag and the walk's done
bind engine_control engine_clock_probe #(.NAME("rebuild")) u_rebuild_clock_probe (
  .clk      (clk),
  .gated_clk(daleth_bvh.rebuild_clk),
  .reset_n  (rst_n),
  .phase    (state == STATE_REBUILD),
  .pulse    (refit_start || degraded_valid || refit_done)
);
