// Daleth-BVH top level

module daleth_bvh
  import daleth_pkg::*;
#(
  parameter int EVALUATOR_COUNT = 3,
  parameter int INSTANCES = 512,
  localparam int INDEX_BITS = $clog2(INSTANCES),
  localparam int COUNT_BITS = INDEX_BITS + 1,
  localparam type link_t = struct packed {logic leaf; logic pair; logic [INDEX_BITS-1:0] index;},
  localparam type node_word_t = struct packed {logic valid; logic [COUNT_BITS-1:0] count; logic [INDEX_BITS-1:0] first; box_t box;},
  localparam type link_word_t = struct packed {logic valid; link_t right; link_t left; area_t area;},
  localparam type record_t = struct packed {logic kind; link_t right; link_t left; logic [INDEX_BITS-1:0] index; box_t box;},
  localparam int LINKS_BITS = 1 + 2 * $bits(link_t)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hclk,
  input  logic                  hresetn,

  // Box update in
  input  logic                  update_valid,
  output logic                  update_ready,
  input  logic [95:0]           update_box,
  input  logic [INDEX_BITS-1:0] update_index,

  // Node out
  output logic [95:0]           node_box,
  output logic [LINKS_BITS-1:0] node_links,
  output logic [INDEX_BITS-1:0] node_index,
  output logic                  node_valid,
  input  logic                  node_ready,

  // AHB-Lite
  input  logic                  hsel,
  input  logic [7:0]            haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic                  hready,
  input  logic [31:0]           hwdata,
  output logic                  hreadyout,
  output logic                  hresp,
  output logic [31:0]           hrdata,

  // Scan, stitched after placement
  input  logic                  scan_en,
  input  logic                  scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]            scan_out
);

  // Refuse a size that the stores and the formats do not cover
  if (INSTANCES != 512 && INSTANCES != 1024) begin : g_size_check
    $error("INSTANCES must be 512 or 1024, not %0d", INSTANCES);
  end

  // Resets
  logic update_reset_n;
  logic clk_reset_n;
  logic clk_bus_reset_n;
  logic hclk_bus_reset_n;
  logic hclk_reset_delayed_n;
  logic hclk_reset_n;
  logic hclk_engine_reset_n;

  // Gated clocks
  logic refit_clk;
  logic rebuild_clk;
  logic refit_clock_enable;
  logic rebuild_clock_enable;

  // Registers and crossings
  logic                  command_request;
  logic [1:0]            register_command;
  logic [7:0]            register_ratio;
  logic [COUNT_BITS-1:0] register_count;
  logic                  command_valid;
  logic [1:0]            command;
  logic [7:0]            ratio;
  logic [COUNT_BITS-1:0] count;
  logic                  engine_idle;
  logic                  engine_idle_next;
  logic                  engine_idle_synchronized;
  logic                  engine_idle_hclk;
  logic                  complete;
  logic                  complete_refused;
  logic                  complete_tree_valid;
  logic [8:0]            complete_rebuilt_count;
  logic                  complete_large_rebuild;
  logic                  completion_valid;
  logic                  completion_refused;
  logic                  completion_tree_valid;
  logic [8:0]            completion_rebuilt_count;
  logic                  completion_large_rebuild;

  // Sequencing
  logic                  refit_start;
  logic                  refit_done;
  logic                  rebuild_start;
  logic                  rebuild_done;
  logic                  build;
  logic                  clear_degraded;
  logic                  record_from_rebuild;
  logic [8:0]            rebuilt_count;
  logic                  large_subtree;
  logic                  degraded_valid;
  logic [INDEX_BITS-1:0] degraded_slot;

  // Update writes
  logic                  update_write_valid;
  logic [INDEX_BITS-1:0] update_write_index;
  box_t                  update_write_box;

  // Store requests and read data
  logic                  refit_inst_valid;
  logic [INDEX_BITS-1:0] refit_inst_index;
  logic                  rebuild_inst_valid;
  logic [INDEX_BITS-1:0] rebuild_inst_index;
  box_t                  inst_rdata;

  logic                  refit_node_valid;
  logic                  refit_node_write;
  logic [INDEX_BITS-1:0] refit_node_slot;
  node_word_t            refit_node_wdata;
  logic                  rebuild_node_valid;
  logic                  rebuild_node_write;
  logic [INDEX_BITS-1:0] rebuild_node_slot;
  node_word_t            rebuild_node_wdata;
  node_word_t            node_rdata;

  logic                  refit_link_valid;
  logic [INDEX_BITS-1:0] refit_link_slot;
  logic                  rebuild_link_valid;
  logic                  rebuild_link_write;
  logic [INDEX_BITS-1:0] rebuild_link_slot;
  link_word_t            rebuild_link_wdata;
  link_word_t            link_rdata;

  logic                  refit_leaf_valid;
  logic [INDEX_BITS-2:0] refit_leaf_word;
  logic                  rebuild_leaf_valid;
  logic                  rebuild_leaf_write;
  logic [INDEX_BITS-2:0] rebuild_leaf_word;
  logic [31:0]           rebuild_leaf_wdata;
  logic [31:0]           leaf_rdata;

  // Records
  logic                  refit_record_valid;
  record_t               refit_record;
  logic                  rebuild_record_valid;
  record_t               rebuild_record;
  logic                  stream_record_valid;
  record_t               stream_record;
  logic                  record_ready;
  logic                  stream_empty;

  // Synchronize the clk reset in two steps. update_ready is cleared first and
  // the logic two cycles later, so an update taken on the last ready edge is
  // still written.
  reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_update_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .scan_mode  (scan_mode),
    .reset_out_n(update_reset_n)
  );

  reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_clk_reset (
    .clk        (clk),
    .reset_in_n (update_reset_n),
    .scan_mode  (scan_mode),
    .reset_out_n(clk_reset_n)
  );

  // Synchronize hresetn for the bus side of the AHB slave. The register reset
  // asserts with it and releases two hclk edges later, so that an address
  // phase in the release tail is held, not lost, and the slave knows the
  // release edge ahead. Delay the release by clocked stages rather than a
  // clear driven from a flop, which would race the clock edge.
  reset_sync u_hclk_bus_reset (
    .clk        (hclk),
    .reset_in_n (hresetn),
    .scan_mode  (scan_mode),
    .reset_out_n(hclk_bus_reset_n)
  );

  reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_hclk_reset (
    .clk        (hclk),
    .reset_in_n (hclk_bus_reset_n),
    .scan_mode  (scan_mode),
    .reset_out_n(hclk_reset_delayed_n)
  );

  assign hclk_reset_n = hclk_bus_reset_n && hclk_reset_delayed_n;

  // Synchronize each reset into the other domain
  reset_sync u_hclk_engine_reset (
    .clk        (hclk),
    .reset_in_n (rst_n),
    .scan_mode  (scan_mode),
    .reset_out_n(hclk_engine_reset_n)
  );

  reset_sync u_clk_bus_reset (
    .clk        (clk),
    .reset_in_n (hresetn),
    .scan_mode  (scan_mode),
    .reset_out_n(clk_bus_reset_n)
  );

  // Registers
  ahb_registers #(
    .EVALUATOR_COUNT(EVALUATOR_COUNT),
    .INSTANCES      (INSTANCES)
  ) u_ahb_registers (
    .hclk                    (hclk),
    .bus_reset_n             (hclk_bus_reset_n),
    .hrst_n                  (hclk_reset_n),
    .fields_rst_n            (hclk_reset_delayed_n),
    .engine_reset_n          (hclk_engine_reset_n),
    .hsel                    (hsel),
    .hwrite                  (hwrite),
    .hready                  (hready),
    .haddr                   (haddr),
    .htrans                  (htrans),
    .hsize                   (hsize),
    .hwdata                  (hwdata),
    .hreadyout               (hreadyout),
    .hresp                   (hresp),
    .hrdata                  (hrdata),
    .command_request         (command_request),
    .command                 (register_command),
    .ratio                   (register_ratio),
    .count                   (register_count),
    .engine_idle             (engine_idle_hclk),
    .completion_valid        (completion_valid),
    .completion_refused      (completion_refused),
    .completion_tree_valid   (completion_tree_valid),
    .completion_rebuilt_count(completion_rebuilt_count),
    .completion_large_rebuild(completion_large_rebuild)
  );

  // Crossings
  command_crossing #(
    .INSTANCES(INSTANCES)
  ) u_command_crossing (
    .hclk           (hclk),
    .hrst_n         (hclk_reset_n),
    .request        (command_request),
    .request_command(register_command),
    .request_ratio  (register_ratio),
    .request_count  (register_count),
    .clk            (clk),
    .rst_n          (clk_reset_n),
    .bus_reset_n    (clk_bus_reset_n),
    .engine_idle    (engine_idle),
    .command_valid  (command_valid),
    .command        (command),
    .ratio          (ratio),
    .count          (count)
  );

  completion_crossing u_completion_crossing (
    .clk                   (clk),
    .rst_n                 (clk_reset_n),
    .complete              (complete),
    .complete_refused      (complete_refused),
    .complete_tree_valid   (complete_tree_valid),
    .complete_rebuilt_count(complete_rebuilt_count),
    .complete_large_rebuild(complete_large_rebuild),
    .hclk                  (hclk),
    .hrst_n                (hclk_reset_n),
    .engine_reset_n        (hclk_engine_reset_n),
    .completion_valid      (completion_valid),
    .refused               (completion_refused),
    .tree_valid            (completion_tree_valid),
    .rebuilt_count         (completion_rebuilt_count),
    .large_rebuild         (completion_large_rebuild)
  );

  sync_bit u_idle_sync (
    .clk     (hclk),
    .data_in (engine_idle),
    .data_out(engine_idle_synchronized)
  );

  // Delay the idle level one more hclk edge. It then reaches the registers
  // after the completion that the engine sent with it, also when the
  // toggle's first synchronizer flop resolves late, so a command written
  // after hresetn alone can never take an older operation's completion.
  always_ff @(posedge hclk) begin
    engine_idle_hclk <= engine_idle_synchronized;
  end

  // Sequencer
  engine_control #(
    .INSTANCES(INSTANCES)
  ) u_engine_control (
    .clk                   (clk),
    .rst_n                 (clk_reset_n),
    .command_valid         (command_valid),
    .command               (command),
    .count                 (count),
    .engine_idle           (engine_idle),
    .engine_idle_next      (engine_idle_next),
    .refit_start           (refit_start),
    .rebuild_start         (rebuild_start),
    .build                 (build),
    .clear_degraded        (clear_degraded),
    .refit_done            (refit_done),
    .rebuild_done          (rebuild_done),
    .rebuilt_count         (rebuilt_count),
    .large_subtree         (large_subtree),
    .degraded_valid        (degraded_valid),
    .stream_empty          (stream_empty),
    .record_valid          (stream_record_valid),
    .record_from_rebuild   (record_from_rebuild),
    .refit_clock_enable    (refit_clock_enable),
    .rebuild_clock_enable  (rebuild_clock_enable),
    .complete              (complete),
    .complete_refused      (complete_refused),
    .complete_tree_valid   (complete_tree_valid),
    .complete_rebuilt_count(complete_rebuilt_count),
    .complete_large_rebuild(complete_large_rebuild)
  );

  // Update port
  update_port #(
    .INSTANCES(INSTANCES)
  ) u_update_port (
    .clk             (clk),
    .rst_n           (clk_reset_n),
    .ready_rst_n     (update_reset_n),
    .engine_idle_next(engine_idle_next),
    .update_valid    (update_valid),
    .update_box      (update_box),
    .update_index    (update_index),
    .update_ready    (update_ready),
    .write_valid     (update_write_valid),
    .write_index     (update_write_index),
    .write_box       (update_write_box)
  );

  // Stores
  instance_store #(
    .INSTANCES(INSTANCES)
  ) u_instance_store (
    .clk               (clk),
    .rst_n             (clk_reset_n),
    .write_valid       (update_write_valid),
    .write_index       (update_write_index),
    .write_box         (update_write_box),
    .refit_read_valid  (refit_inst_valid),
    .refit_read_index  (refit_inst_index),
    .rebuild_read_valid(rebuild_inst_valid),
    .rebuild_read_index(rebuild_inst_index),
    .read_box          (inst_rdata)
  );

  node_store #(
    .INSTANCES(INSTANCES)
  ) u_node_store (
    .clk          (clk),
    .rst_n        (clk_reset_n),
    .refit_valid  (refit_node_valid),
    .refit_write  (refit_node_write),
    .refit_slot   (refit_node_slot),
    .refit_wdata  (refit_node_wdata),
    .rebuild_valid(rebuild_node_valid),
    .rebuild_write(rebuild_node_write),
    .rebuild_slot (rebuild_node_slot),
    .rebuild_wdata(rebuild_node_wdata),
    .read_data    (node_rdata)
  );

  // The walk only reads links
  link_store #(
    .INSTANCES(INSTANCES)
  ) u_link_store (
    .clk          (clk),
    .rst_n        (clk_reset_n),
    .refit_valid  (refit_link_valid),
    .refit_write  (1'b0),
    .refit_slot   (refit_link_slot),
    .refit_wdata  ('0),
    .rebuild_valid(rebuild_link_valid),
    .rebuild_write(rebuild_link_write),
    .rebuild_slot (rebuild_link_slot),
    .rebuild_wdata(rebuild_link_wdata),
    .read_data    (link_rdata)
  );

  leaf_store #(
    .INSTANCES(INSTANCES)
  ) u_leaf_store (
    .clk          (clk),
    .rst_n        (clk_reset_n),
    .refit_valid  (refit_leaf_valid),
    .refit_word   (refit_leaf_word),
    .rebuild_valid(rebuild_leaf_valid),
    .rebuild_write(rebuild_leaf_write),
    .rebuild_word (rebuild_leaf_word),
    .rebuild_wdata(rebuild_leaf_wdata),
    .read_data    (leaf_rdata)
  );

  // Clock gates
  clock_gate u_refit_clock_gate (
    .clk        (clk),
    .enable     (refit_clock_enable),
    .test_enable(scan_en),
    .gated_clk  (refit_clk)
  );

  clock_gate u_rebuild_clock_gate (
    .clk        (clk),
    .enable     (rebuild_clock_enable),
    .test_enable(scan_en),
    .gated_clk  (rebuild_clk)
  );

  // Judge the checks only from the release of a reset held for five edges,
  // which only a reset at the pins gives. From a random start the
  // synchronizers can show a reset of up to four edges that clears only part
  // of the block. The count stops at 5 until that release and then stays at
  // 6. Only the checks read it, so synthesis drops it.
  bit [2:0] clk_reset_edges;

  always_ff @(posedge clk) begin
    if (!clk_reset_n && clk_reset_edges < 3'd5) begin
      clk_reset_edges <= clk_reset_edges + 3'd1;
    end else if (!clk_reset_n && clk_reset_edges == 3'd7) begin
      // restart a count that a random start left
      clk_reset_edges <= 3'd1;
    end else if (clk_reset_n && clk_reset_edges != 3'd6) begin
      clk_reset_edges <= (clk_reset_edges == 3'd5) ? 3'd6 : 3'd0;
    end
  end

  // Report each release until the checks are on
  clk_reset_guard: assert property (@(posedge clk) clk_reset_n !== 1'b1 || clk_reset_edges == 3'd0 || clk_reset_edges == 3'd6)
    else if ($sampled(clk_reset_edges) == 3'd7) $info("reset released with no clk edge counted since a random start, checks stay off");
    else $info("reset held %0d of the %0d clk edges that the checks need, checks %0s", $sampled(clk_reset_edges), 5, ($sampled(clk_reset_edges) == 3'd5) ? "on" : "stay off");

  // Pass a gated edge only with its enable high, scan aside
  refit_clock_gated: assert property (@(posedge refit_clk) disable iff (clk_reset_n !== 1'b1 || clk_reset_edges < 3'd5)
    refit_clock_enable || scan_en);

  rebuild_clock_gated: assert property (@(posedge rebuild_clk) disable iff (clk_reset_n !== 1'b1 || clk_reset_edges < 3'd5)
    rebuild_clock_enable || scan_en);

  // Close both gates once the unit has been idle for the gates' tail of
  // three cycles
  clocks_stopped: assert property (@(posedge clk) disable iff (clk_reset_n !== 1'b1 || clk_reset_edges < 3'd5)
    engine_idle && $past(engine_idle) && $past(engine_idle, 2) && $past(engine_idle, 3)
    |-> !refit_clock_enable && !rebuild_clock_enable);

  // Refit walk
  refit_engine #(
    .INSTANCES(INSTANCES)
  ) u_refit_engine (
    .clk           (refit_clk),
    .rst_n         (clk_reset_n),
    .start         (refit_start),
    .count         (count),
    .ratio         (ratio),
    .done          (refit_done),
    .link_valid    (refit_link_valid),
    .link_slot     (refit_link_slot),
    .link_rdata    (link_rdata),
    .leaf_valid    (refit_leaf_valid),
    .leaf_word     (refit_leaf_word),
    .leaf_rdata    (leaf_rdata),
    .inst_valid    (refit_inst_valid),
    .inst_index    (refit_inst_index),
    .inst_rdata    (inst_rdata),
    .node_valid    (refit_node_valid),
    .node_write    (refit_node_write),
    .node_slot     (refit_node_slot),
    .node_wdata    (refit_node_wdata),
    .node_rdata    (node_rdata),
    .degraded_valid(degraded_valid),
    .degraded_slot (degraded_slot),
    .record_valid  (refit_record_valid),
    .record        (refit_record),
    .record_ready  (record_ready)
  );

  // Rebuild
  rebuild_scheduler #(
    .EVALUATOR_COUNT(EVALUATOR_COUNT),
    .INSTANCES      (INSTANCES)
  ) u_rebuild_scheduler (
    .clk           (rebuild_clk),
    .rst_n         (clk_reset_n),
    .start         (rebuild_start),
    .build         (build),
    .count         (count),
    .done          (rebuild_done),
    .rebuilt_count (rebuilt_count),
    .large_subtree (large_subtree),
    .clear_degraded(clear_degraded),
    .degraded_valid(degraded_valid),
    .degraded_slot (degraded_slot),
    .inst_valid    (rebuild_inst_valid),
    .inst_index    (rebuild_inst_index),
    .inst_rdata    (inst_rdata),
    .node_valid    (rebuild_node_valid),
    .node_write    (rebuild_node_write),
    .node_slot     (rebuild_node_slot),
    .node_wdata    (rebuild_node_wdata),
    .node_rdata    (node_rdata),
    .link_valid    (rebuild_link_valid),
    .link_write    (rebuild_link_write),
    .link_slot     (rebuild_link_slot),
    .link_wdata    (rebuild_link_wdata),
    .link_rdata    (link_rdata),
    .leaf_valid    (rebuild_leaf_valid),
    .leaf_write    (rebuild_leaf_write),
    .leaf_word     (rebuild_leaf_word),
    .leaf_wdata    (rebuild_leaf_wdata),
    .leaf_rdata    (leaf_rdata),
    .record_valid  (rebuild_record_valid),
    .record        (rebuild_record),
    .record_ready  (record_ready)
  );

  // Pass the records of the running phase
  assign stream_record_valid = record_from_rebuild ? rebuild_record_valid : refit_record_valid;
  assign stream_record = record_from_rebuild ? rebuild_record : refit_record;

  node_stream #(
    .INSTANCES(INSTANCES),
    .DEPTH    (4)
  ) u_node_stream (
    .clk         (clk),
    .rst_n       (clk_reset_n),
    .record_valid(stream_record_valid),
    .record      (stream_record),
    .record_ready(record_ready),
    .empty       (stream_empty),
    .node_box    (node_box),
    .node_links  (node_links),
    .node_index  (node_index),
    .node_valid  (node_valid),
    .node_ready  (node_ready)
  );

  assign scan_out = 8'd0;

endmodule
