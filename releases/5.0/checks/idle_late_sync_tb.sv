// Command after hresetn with a late completion toggle

`timescale 1ns / 1ps

module idle_late_sync_tb;

  localparam realtime CLK_HALF = 0.5ns;
  localparam realtime HCLK_HALF = 2.0ns;
  localparam realtime HCLK_OFFSET = 0.25ns;
  localparam realtime RESET_LENGTH = 16ns;
  localparam int INSTANCES = 65;
  localparam int INDEX_BITS = design_settings::INDEX_BITS;
  localparam int LINKS_BITS = design_settings::LINKS_BITS;
  localparam int SLOTS = 4;
  localparam int FIRST_OFFSET = 1;
  localparam int LAST_OFFSET = 6;
  localparam int RESET_AFTER_CYCLES = 40;
  localparam int SETTLE_HCLK_CYCLES = 64;
  localparam int WAIT_TIMEOUT = 20000;

  localparam logic [7:0] COMMAND_ADDRESS = 8'h00;
  localparam logic [7:0] COUNT_ADDRESS = 8'h08;
  localparam logic [7:0] STATUS_ADDRESS = 8'h0C;
  localparam logic [31:0] BUILD = 32'd1;
  localparam logic [31:0] REFIT = 32'd2;
  localparam logic [31:0] STATUS_CLEAR = 32'h0000_0016;

  // A REFIT taken after hresetn meets COUNT at its reset value, the design's
  // full instance count, so the engine refuses it and its own completion shows done, refused and the tree
  // that the BUILD left. A REFIT write refused for busy only sets refused.
  localparam logic [31:0] STATUS_OWN_COMPLETION = 32'h0000_000E;
  localparam logic [31:0] STATUS_WRITE_REFUSED = 32'h0000_0002;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        update_valid = 1'b0;
  logic [95:0] update_box = '0;
  logic [INDEX_BITS-1:0] update_index = '0;
  logic        node_ready = 1'b1;
  logic        hsel = 1'b0;
  logic [7:0]  haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  wire         update_ready;
  wire  [95:0] node_box;
  wire  [LINKS_BITS-1:0] node_links;
  wire  [INDEX_BITS-1:0] node_index;
  wire         node_valid;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire  [7:0]  scan_out;

  // The only slave on its bus sees its own ready
  assign hready = hreadyout;

  `DESIGN_TOP dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .update_valid(update_valid),
    .update_ready(update_ready),
    .update_box  (update_box),
    .update_index(update_index),
    .node_box    (node_box),
    .node_links  (node_links),
    .node_index  (node_index),
    .node_valid  (node_valid),
    .node_ready  (node_ready),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hready      (hready),
    .hwdata      (hwdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  // clk can be held low for a while to move the end of an operation against
  // the hclk edges. The clocks never share an edge, so the order of events at
  // an edge never decides a crossing.
  int clk_pause_cycles = 0;

  initial begin
    forever begin
      #CLK_HALF clk = 1'b1;
      #CLK_HALF clk = 1'b0;
      repeat (clk_pause_cycles) #(2 * CLK_HALF);
      clk_pause_cycles = 0;
    end
  end

  initial begin
    #HCLK_OFFSET;
    forever begin
      #HCLK_HALF hclk = 1'b1;
      #HCLK_HALF hclk = 1'b0;
    end
  end

  // Late synchronizer model
  // The completion toggle and the idle level flip on one clk edge and take
  // three and four hclk stages to the registers, so the completion returns
  // an edge before busy can read 0. A late first flop on the toggle uses up
  // that edge, and a command written in the first idle cycle must still not
  // take the completion. A late idle level only adds margin, so the toggle
  // is the default.
  //
  // A first synchronizer flop that goes metastable on a change and settles to
  // the old value takes the new one an hclk edge later. The model forces the
  // flop to its old value on the edge that would take the change, releases it
  // on the next edge and checks that the force held and that the flop then
  // took its input. +late_sync=toggle (the default) delays the completion
  // toggle, +late_sync=idle the engine's idle level and +late_sync=none
  // neither.
  string late_sync = "toggle";
  int    late_edges = 0;
  int    model_errors = 0;
  bit    toggle_held = 1'b0;
  logic  toggle_forced;
  bit    toggle_released = 1'b0;
  logic  toggle_taken;
  bit    idle_held = 1'b0;
  logic  idle_forced;
  bit    idle_released = 1'b0;
  logic  idle_taken;

  function automatic void model_error(string flop, logic value, logic expected);
    $display("idle_late_sync: late %s model: first flop %b, expected %b, at %0t", flop, value, expected, $realtime);
    model_errors++;
  endfunction

  always @(posedge hclk) begin
    if (late_sync == "toggle") begin
      if (toggle_released && `DESIGN_CORE.u_completion_crossing.u_toggle_sync.first_stage !== toggle_taken) begin
        model_error("toggle", `DESIGN_CORE.u_completion_crossing.u_toggle_sync.first_stage, toggle_taken);
      end
      toggle_released = 1'b0;
      if (toggle_held) begin
        if (`DESIGN_CORE.u_completion_crossing.u_toggle_sync.first_stage !== toggle_forced) begin
          model_error("toggle", `DESIGN_CORE.u_completion_crossing.u_toggle_sync.first_stage, toggle_forced);
        end
        release `DESIGN_CORE.u_completion_crossing.u_toggle_sync.first_stage;
        toggle_held = 1'b0;
        toggle_released = 1'b1;
        toggle_taken = `DESIGN_CORE.u_completion_crossing.u_toggle_sync.data_in;
      end else if (!$isunknown({`DESIGN_CORE.u_completion_crossing.u_toggle_sync.data_in, `DESIGN_CORE.u_completion_crossing.u_toggle_sync.first_stage})
                   && `DESIGN_CORE.u_completion_crossing.u_toggle_sync.data_in != `DESIGN_CORE.u_completion_crossing.u_toggle_sync.first_stage) begin
        toggle_forced = `DESIGN_CORE.u_completion_crossing.u_toggle_sync.first_stage;
        if (toggle_forced) begin
          force `DESIGN_CORE.u_completion_crossing.u_toggle_sync.first_stage = 1'b1;
        end else begin
          force `DESIGN_CORE.u_completion_crossing.u_toggle_sync.first_stage = 1'b0;
        end
        toggle_held = 1'b1;
        late_edges++;
      end
    end
  end

  always @(posedge hclk) begin
    if (late_sync == "idle") begin
      if (idle_released && `DESIGN_CORE.u_idle_sync.first_stage !== idle_taken) begin
        model_error("idle", `DESIGN_CORE.u_idle_sync.first_stage, idle_taken);
      end
      idle_released = 1'b0;
      if (idle_held) begin
        if (`DESIGN_CORE.u_idle_sync.first_stage !== idle_forced) begin
          model_error("idle", `DESIGN_CORE.u_idle_sync.first_stage, idle_forced);
        end
        release `DESIGN_CORE.u_idle_sync.first_stage;
        idle_held = 1'b0;
        idle_released = 1'b1;
        idle_taken = `DESIGN_CORE.u_idle_sync.data_in;
      end else if (!$isunknown({`DESIGN_CORE.u_idle_sync.data_in, `DESIGN_CORE.u_idle_sync.first_stage})
                   && `DESIGN_CORE.u_idle_sync.data_in != `DESIGN_CORE.u_idle_sync.first_stage) begin
        idle_forced = `DESIGN_CORE.u_idle_sync.first_stage;
        if (idle_forced) begin
          force `DESIGN_CORE.u_idle_sync.first_stage = 1'b1;
        end else begin
          force `DESIGN_CORE.u_idle_sync.first_stage = 1'b0;
        end
        idle_held = 1'b1;
        late_edges++;
      end
    end
  end

  // Note when update_ready rises
  // The engine's last record is taken on that clk edge, and the completion
  // toggle flips on the next one.
  realtime ready_rise_time = 0.0ns;

  always @(posedge update_ready) begin
    ready_rise_time = $realtime;
  end

  // AHB-Lite master
  task automatic ahb_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    do begin
      @(posedge hclk);
    end while (hreadyout !== 1'b1);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    do begin
      @(posedge hclk);
    end while (hreadyout !== 1'b1);
  endtask

  task automatic ahb_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    do begin
      @(posedge hclk);
    end while (hreadyout !== 1'b1);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    do begin
      @(posedge hclk);
    end while (hreadyout !== 1'b1);
    data = hrdata;
  endtask

  task automatic give_up(string what);
    $display("idle_late_sync: RESULT TIMEOUT %s within %0d cycles, at %0t", what, WAIT_TIMEOUT, $realtime);
    $finish;
  endtask

  task automatic wait_not_busy(output logic [31:0] status);
    int polls = 0;
    do begin
      ahb_read(STATUS_ADDRESS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < WAIT_TIMEOUT);
    if (polls >= WAIT_TIMEOUT) begin
      give_up("STATUS.busy did not clear");
    end
  endtask

  // Update port
  // Every instance gets a small box of its own, placed by its index.
  function automatic logic [95:0] instance_box(int index);
    logic [95:0] box;
    for (int axis = 0; axis < 3; axis++) begin
      int low;
      low = (index * (7919 + 104 * axis) + 1237 * axis) % 60000;
      box[16 * axis +: 16] = 16'(low);
      box[16 * axis + 48 +: 16] = 16'(low + 200 + (index * 37 + axis * 11) % 900);
    end
    return box;
  endfunction

  task automatic load_instances();
    for (int index = 0; index < INSTANCES; index++) begin
      @(negedge clk);
      update_valid = 1'b1;
      update_index = INDEX_BITS'(index);
      update_box = instance_box(index);
      do begin
        @(posedge clk);
      end while (update_ready !== 1'b1);
    end
    @(negedge clk);
    update_valid = 1'b0;
  endtask

  // Outcome of every trial
  int trials = 0;
  int accepted = 0;
  int wrong = 0;
  int split_slots = 0;
  int short_operations = 0;
  int unbracketed_slots = 0;

  // One trial
  // Run a BUILD of INSTANCES, move its end by slot clk cycles against hclk,
  // assert hresetn alone in it and write REFIT once, with the write's data
  // phase in the hclk cycle that starts offset edges after the first hclk
  // edge that sees update_ready high. Only a write taken in the first cycle
  // in which busy reads 0 can meet the BUILD's completion.
  task automatic run_trial(input int slot, input int offset, output bit taken, output bit split);
    logic [31:0] status;
    logic [31:0] command;
    logic [31:0] expected;
    realtime     seen_time;
    bit          running;
    bit          right;
    int          guard;

    ahb_write(COUNT_ADDRESS, INSTANCES);
    ahb_write(STATUS_ADDRESS, STATUS_CLEAR);
    ahb_write(COMMAND_ADDRESS, BUILD);

    // Wait for the BUILD to start
    guard = 0;
    while (update_ready !== 1'b0 && guard < WAIT_TIMEOUT) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= WAIT_TIMEOUT) begin
      give_up("BUILD did not start");
    end
    repeat (RESET_AFTER_CYCLES / 2) @(posedge clk);
    clk_pause_cycles = slot;
    repeat (RESET_AFTER_CYCLES / 2) @(posedge clk);

    // Assert hresetn alone
    @(negedge hclk);
    #0.5ns;
    hresetn = 1'b0;
    #RESET_LENGTH;
    hresetn = 1'b1;
    repeat (5) @(posedge hclk);
    running = (update_ready === 1'b0);
    if (!running) begin
      short_operations++;
    end

    // Write REFIT once at the chosen offset
    guard = 0;
    do begin
      @(posedge hclk);
      guard++;
    end while (update_ready !== 1'b1 && guard < WAIT_TIMEOUT);
    if (guard >= WAIT_TIMEOUT) begin
      give_up("BUILD did not end");
    end
    seen_time = $realtime;
    split = (seen_time - ready_rise_time) < 2.0 * CLK_HALF;
    repeat (offset - 1) @(posedge hclk);
    ahb_write(COMMAND_ADDRESS, REFIT);

    // Read the outcome once any completion has returned
    repeat (SETTLE_HCLK_CYCLES) @(posedge hclk);
    wait_not_busy(status);
    ahb_read(COMMAND_ADDRESS, command);
    taken = (command == REFIT);
    expected = taken ? STATUS_OWN_COMPLETION : STATUS_WRITE_REFUSED;
    right = (status === expected) && (taken || command === 32'd0);
    trials++;
    if (taken) begin
      accepted++;
    end
    if (!right) begin
      wrong++;
    end
    $display("idle_late_sync: slot %0d offset %0d: hclk edge %0s the toggle's clk edge, REFIT %0s, STATUS %08h, expected %08h%0s%0s",
             slot, offset, split ? "between update_ready and" : "after", taken ? "taken" : "refused", status, expected,
             running ? "" : ", BUILD ended before the registers left reset", right ? "" : " WRONG");
  endtask

  // Reset, load and sweep
  initial begin
    bit taken;
    bit split;
    bit slot_split;
    int first_taken;
    bit order_broken;
    logic [31:0] status;

    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("late_sync=%s", late_sync)) begin
      late_sync = "toggle";
    end
    if (late_sync != "toggle" && late_sync != "idle" && late_sync != "none") begin
      $display("idle_late_sync: RESULT FAIL unknown +late_sync=%s", late_sync);
      $finish;
    end
    $display("idle_late_sync: first synchronizer flop resolving one hclk edge late: %s", late_sync);
    $display("idle_late_sync: a COMMAND written once busy reads 0 after hresetn alone must show its own completion, never the older BUILD's");

    #RESET_LENGTH;
    #1ns;
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_not_busy(status);
    load_instances();

    for (int slot = 0; slot < SLOTS; slot++) begin
      first_taken = 0;
      order_broken = 1'b0;
      slot_split = 1'b0;
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        run_trial(slot, offset, taken, split);
        slot_split |= split;
        if (taken && first_taken == 0) begin
          first_taken = offset;
        end
        if (!taken && first_taken != 0) begin
          order_broken = 1'b1;
        end
      end

      // Require a refused write before the first taken one
      if (first_taken <= FIRST_OFFSET || order_broken) begin
        unbracketed_slots++;
        $display("idle_late_sync: slot %0d: writes not refused up to one offset and taken after it", slot);
      end
      if (slot_split) begin
        split_slots++;
      end
    end

    // Judge the sweep
    $display("idle_late_sync: %0d trials, %0d REFIT writes taken, %0d wrong outcomes, %0d of %0d slots with an hclk edge between update_ready and the toggle, %0d late synchronizer edges, %0t simulated",
             trials, accepted, wrong, split_slots, SLOTS, late_edges, $realtime);
    if (wrong == 0 && model_errors == 0 && split_slots > 0 && split_slots < SLOTS && unbracketed_slots == 0
        && short_operations == 0 && (late_sync == "none" || late_edges > 0)) begin
      $display("idle_late_sync: RESULT PASS");
    end else begin
      $display("idle_late_sync: RESULT FAIL %0d wrong outcomes, %0d model errors, %0d slots unbracketed, %0d split slots, %0d BUILDs ended in the reset",
               wrong, model_errors, unbracketed_slots, split_slots, short_operations);
    end
    $finish;
  end

endmodule
