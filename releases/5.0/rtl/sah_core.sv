// SAH split choice

module sah_core
  import daleth_pkg::*;
#(
  parameter int EVALUATOR_COUNT = 3,
  parameter int INSTANCES = 512,
  localparam int INDEX_BITS = $clog2(INSTANCES),
  localparam int COUNT_BITS = INDEX_BITS + 1,
  // cost width of the evaluators
  localparam int COST_BITS = 29,
  localparam type bin_word_t = struct packed {
    logic [COUNT_BITS-1:0] count;
    qbox_t                 qbox;
  }
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [INDEX_BITS-1:0] first,
  input  logic [COUNT_BITS-1:0] count,
  input  box_t                  box,
  output logic                  busy,
  output logic                  done,
  output logic                  split_valid,
  output logic [1:0]            axis,
  output logic [3:0]            split_bin,
  output logic [COUNT_BITS-1:0] left_count,
  output logic [15:0]           reciprocal,
  output logic                  leaf_valid,
  output logic [INDEX_BITS-2:0] leaf_word,
  input  logic [31:0]           leaf_rdata,
  output logic                  inst_valid,
  output logic [INDEX_BITS-1:0] inst_index,
  input  box_t                  inst_rdata
);

  localparam int ROUNDS = (3 + EVALUATOR_COUNT - 1) / EVALUATOR_COUNT;

  // Launch the sweep so that the first instance reaches the multiply stage,
  // seven cycles after its leaf read, in the cycle the reciprocal settles,
  // eighteen cycles after start.
  localparam logic [3:0] LAUNCH_DELAY = 4'd10;

  typedef struct packed {
    logic       descending;
    logic       first;
    logic [3:0] split;
    logic [1:0] round;
  } read_tag_t;

  box_t                                       node_box;
  logic                                       box_loaded;
  logic [3:0]                                 launch_timer;
  logic                                       launch;
  logic                                       swept;
  logic                                       evaluating;
  logic                                       descending;
  logic [3:0]                                 bin_index;
  logic [1:0]                                 round;
  logic                                       final_read;
  logic [2:0]                                 bin_read;
  read_tag_t                                  read_tag;
  logic [2:0]                                 tag_valid;
  logic [2:0]                                 tag_last;
  read_tag_t [2:0]                            tag;
  bin_word_t [2:0]                            bin_words;
  logic [EVALUATOR_COUNT-1:0]                 finished;
  logic [EVALUATOR_COUNT-1:0]                 best_valid;
  logic [EVALUATOR_COUNT-1:0][COST_BITS-1:0]  best_cost;
  logic [EVALUATOR_COUNT-1:0][1:0]            best_axis;
  logic [EVALUATOR_COUNT-1:0][3:0]            best_split;
  logic [EVALUATOR_COUNT-1:0][COUNT_BITS-1:0] best_count;
  logic [EVALUATOR_COUNT-1:0]                 winner;
  logic [1:0]                                 winning_axis;
  logic [3:0]                                 winning_split;
  logic [COUNT_BITS-1:0]                      winning_count;

  // node capture
  always_ff @(posedge clk) begin
    if (start) begin
      node_box <= box;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      box_loaded <= 1'b0;
      busy <= 1'b0;
    end else begin
      box_loaded <= start;
      busy <= start || (busy && !finished[0]);
    end
  end

  // Judge the checks only from the release of a reset held for five edges,
  // which only a reset at the pins gives. From a random start the
  // synchronizers can show a reset of up to four edges that clears only part
  // of the block. The count stops at 5 until that release and then stays at
  // 6. Only the checks read it, so synthesis drops it.
  bit [2:0] reset_edges;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_edges < 3'd5) begin
      reset_edges <= reset_edges + 3'd1;
    end else if (!rst_n && reset_edges == 3'd7) begin
      // restart a count that a random start left
      reset_edges <= 3'd1;
    end else if (rst_n && reset_edges != 3'd6) begin
      reset_edges <= (reset_edges == 3'd5) ? 3'd6 : 3'd0;
    end
  end

  // Report each release until the checks are on
  reset_guard: assert property (@(posedge clk) rst_n !== 1'b1 || reset_edges == 3'd0 || reset_edges == 3'd6)
    else if ($sampled(reset_edges) == 3'd7) $info("reset released with no clk edge counted since a random start, checks stay off");
    else $info("reset held %0d of the %0d clk edges that the checks need, checks %0s", $sampled(reset_edges), 5, ($sampled(reset_edges) == 3'd5) ? "on" : "stay off");

  // one node at a time
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_edges < 3'd5) start |-> !busy);

  reciprocal u_reciprocal (
    .clk   (clk),
    .rst_n (rst_n),
    .start (box_loaded),
    .box   (node_box),
    .value (reciprocal)
  );

  // sweep launch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_timer <= 4'd0;
    end else if (start) begin
      launch_timer <= LAUNCH_DELAY;
    end else if (launch_timer != 4'd0) begin
      launch_timer <= launch_timer - 4'd1;
    end
  end

  assign launch = launch_timer == 4'd1;

  bin_sweep #(
    .INSTANCES (INSTANCES)
  ) u_sweep (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (start),
    .first      (first),
    .count      (count),
    .launch     (launch),
    .node_min   (node_box[47:0]),
    .reciprocal (reciprocal),
    .swept      (swept),
    .read       (bin_read),
    .read_bin   (bin_index),
    .bin_words  (bin_words),
    .leaf_valid (leaf_valid),
    .leaf_word  (leaf_word),
    .leaf_rdata (leaf_rdata),
    .inst_valid (inst_valid),
    .inst_index (inst_index),
    .inst_rdata (inst_rdata)
  );

  // Evaluator reads start right behind the last bin request, because the
  // merge forwards the writes still in flight. Each round reads bins 15 to 1
  // for the suffixes, then 0 to 14 for the prefixes and the split costs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evaluating <= 1'b0;
    end else if (swept) begin
      evaluating <= 1'b1;
    end else if (final_read) begin
      evaluating <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (swept) begin
      descending <= 1'b1;
      bin_index <= 4'd15;
      round <= 2'd0;
    end else if (evaluating) begin
      if (descending && bin_index == 4'd1) begin
        descending <= 1'b0;
        bin_index <= 4'd0;
      end else if (descending) begin
        bin_index <= bin_index - 4'd1;
      end else if (bin_index == 4'd14) begin
        descending <= 1'b1;
        bin_index <= 4'd15;
        round <= round + 2'd1;
      end else begin
        bin_index <= bin_index + 4'd1;
      end
    end
  end

  assign final_read = evaluating && !descending && bin_index == 4'd14 && round == 2'(ROUNDS - 1);

  // axes read in this round
  for (genvar a = 0; a < 3; a++) begin : g_read
    assign bin_read[a] = evaluating && round == 2'(a / EVALUATOR_COUNT);
  end

  // Delay the read tags by the three cycles from request to merged word.
  assign read_tag.descending = descending;
  assign read_tag.first = descending ? bin_index == 4'd15 : bin_index == 4'd0;
  assign read_tag.split = descending ? bin_index : bin_index + 4'd1;
  assign read_tag.round = round;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 3'd0;
      tag_last <= 3'd0;
    end else begin
      tag_valid <= {tag_valid[1:0], evaluating};
      tag_last <= {tag_last[1:0], final_read};
    end
  end

  always_ff @(posedge clk) begin
    tag <= {tag[1:0], read_tag};
  end

  // evaluators, one axis each per round
  for (genvar e = 0; e < EVALUATOR_COUNT; e++) begin : g_evaluator
    logic [1:0] evaluator_axis;
    bin_word_t  evaluator_bin;

    assign evaluator_axis = 2'(e + EVALUATOR_COUNT * tag[2].round);

    always_comb begin
      case (evaluator_axis)
        2'd1: evaluator_bin = bin_words[1];
        2'd2: evaluator_bin = bin_words[2];
        default: evaluator_bin = bin_words[0];
      endcase
    end

    cost_evaluator #(
      .INSTANCES (INSTANCES)
    ) u_evaluator (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (start),
      .valid      (tag_valid[2] && evaluator_axis != 2'd3),
      .descending (tag[2].descending),
      .first      (tag[2].first),
      .last       (tag_last[2]),
      .split      (tag[2].split),
      .axis       (evaluator_axis),
      .bin        (evaluator_bin),
      .finished   (finished[e]),
      .best_valid (best_valid[e]),
      .best_cost  (best_cost[e]),
      .best_axis  (best_axis[e]),
      .best_split (best_split[e]),
      .best_count (best_count[e])
    );
  end

  // Pick the lowest cost over the evaluators, ties to the lower axis.
  always_comb begin
    for (int i = 0; i < EVALUATOR_COUNT; i++) begin
      winner[i] = best_valid[i];
      for (int j = 0; j < EVALUATOR_COUNT; j++) begin
        if (j != i && best_valid[j] && {best_cost[j], best_axis[j]} < {best_cost[i], best_axis[i]}) begin
          winner[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    winning_axis = 2'd0;
    winning_split = 4'd0;
    winning_count = '0;
    for (int i = 0; i < EVALUATOR_COUNT; i++) begin
      if (winner[i]) begin
        winning_axis = winning_axis | best_axis[i];
        winning_split = winning_split | best_split[i];
        winning_count = winning_count | best_count[i];
      end
    end
  end

  // result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      split_valid <= 1'b0;
    end else begin
      done <= finished[0];
      if (finished[0]) begin
        split_valid <= |winner;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finished[0]) begin
      axis <= winning_axis;
      split_bin <= winning_split;
      left_count <= winning_count;
    end
  end

endmodule
