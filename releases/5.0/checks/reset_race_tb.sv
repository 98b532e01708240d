// Bus reset against the command crossing

`timescale 1ns / 1ps

module reset_race_tb;
  import reset_race_settings::*;
  import design_settings::COUNT_BITS;
  import design_settings::INDEX_BITS;
  import design_settings::LINKS_BITS;

  localparam int CLK_HIGH = CLK_PERIOD - CLK_PERIOD / 2;
  localparam int HCLK_HIGH = HCLK_PERIOD - HCLK_PERIOD / 2;
  localparam int HCLK_HALF = HCLK_PERIOD / 2;
  localparam int CLK_START = 1000;
  localparam int WARM_UP_HCLKS = 12;
  localparam int TRIAL_HCLKS = 32;

  // Stretch one hclk cycle in each trial's reset so that every trial starts a whole number of clk periods after the
  // one before. Each phase then holds the same clk edges against the accepting edge in every trial, whatever the
  // ratio of the clocks, and the longer cycle falls while both domains are in reset.
  localparam int STRETCH = (CLK_PERIOD - (TRIAL_HCLKS * HCLK_PERIOD) % CLK_PERIOD) % CLK_PERIOD;
  localparam int STRETCH_HCLK = 2;
  localparam int TRIAL_LENGTH = TRIAL_HCLKS * HCLK_PERIOD + STRETCH;

  localparam int RESET_HCLKS = 6;
  localparam int WRITE_HCLK = 16;
  localparam int ACCEPT_HCLK = WRITE_HCLK + 3;
  localparam int RELEASE_HCLK = 26;
  localparam int FIELDS = 2 + 8 + COUNT_BITS;
  localparam int FLOPS = FIELDS + 1;
  localparam int NO_FALL = 32'h7fffffff;

  localparam logic [7:0] ADDRESS_COMMAND = 8'h00;
  localparam logic [7:0] ADDRESS_RATIO = 8'h04;
  localparam logic [7:0] ADDRESS_COUNT = 8'h08;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [7:0]  haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;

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
    .update_valid(1'b0),
    .update_ready(update_ready),
    .update_box  (96'd0),
    .update_index('0),
    .node_box    (node_box),
    .node_links  (node_links),
    .node_index  (node_index),
    .node_valid  (node_valid),
    .node_ready  (1'b1),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (3'b010),
    .hready      (hready),
    .hwdata      (hwdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // Registers of the netlist under watch
  wire [FLOPS-1:0]  clk_q;
  wire [FLOPS-1:0]  clk_d;
  wire [FLOPS-1:0]  clk_pin;
  wire [FIELDS-1:0] hclk_q;
  wire [FIELDS-1:0] hclk_d;
  wire [FIELDS-1:0] hclk_pin;
  wire              clk_bus_reset_n;
  wire              hclk_bus_reset_n;
  wire              request_toggle;

  reset_race_probes probes (
    .clk_q           (clk_q),
    .clk_d           (clk_d),
    .clk_pin         (clk_pin),
    .hclk_q          (hclk_q),
    .hclk_d          (hclk_d),
    .hclk_pin        (hclk_pin),
    .clk_bus_reset_n (clk_bus_reset_n),
    .hclk_bus_reset_n(hclk_bus_reset_n),
    .request_toggle  (request_toggle)
  );

  // Times in picoseconds
  function automatic longint now();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  task automatic wait_until(input longint time_ps);
    if (time_ps > now()) begin
      #(real'(time_ps - now()) / 1000.0);
    end
  endtask

  function automatic longint hclk_edge(input int index);
    int trial_index;
    int cycle;
    if (index < WARM_UP_HCLKS) begin
      return longint'(CLK_START + PHASE) + longint'(index) * HCLK_PERIOD;
    end
    trial_index = (index - WARM_UP_HCLKS) / TRIAL_HCLKS;
    cycle = (index - WARM_UP_HCLKS) % TRIAL_HCLKS;
    return longint'(CLK_START + PHASE) + longint'(WARM_UP_HCLKS) * HCLK_PERIOD + longint'(trial_index) * TRIAL_LENGTH
           + longint'(cycle) * HCLK_PERIOD + (cycle >= STRETCH_HCLK ? STRETCH : 0);
  endfunction

  // Pick the point of an hclk cycle farthest from every rising edge of both clocks
  // Resets change there, so that their release meets no recovery or removal window and their assertion no setup
  // window of the synchronizers that sample them.
  function automatic longint quiet_point(input int index);
    longint start;
    longint finish;
    longint best;
    longint best_distance;
    longint point;
    longint distance;
    start = hclk_edge(index);
    finish = hclk_edge(index + 1);
    best = (start + finish) / 2;
    best_distance = -1;
    for (longint edge_time = ((start - CLK_START) / CLK_PERIOD - 1) * CLK_PERIOD + CLK_START;
         edge_time < finish; edge_time += CLK_PERIOD) begin
      point = edge_time + CLK_PERIOD / 2;
      if (point > start && point < finish) begin
        distance = (point - start < finish - point) ? point - start : finish - point;
        if (distance > best_distance) begin
          best = point;
          best_distance = distance;
        end
      end
    end
    return best;
  endfunction

  // Clocks at fixed phase
  initial begin
    #(real'(CLK_START) / 1000.0);
    forever begin
      clk = 1'b1;
      #(real'(CLK_HIGH) / 1000.0);
      clk = 1'b0;
      #(real'(CLK_PERIOD - CLK_HIGH) / 1000.0);
    end
  end

  initial begin
    int index;
    index = 0;
    forever begin
      wait_until(hclk_edge(index));
      hclk = 1'b1;
      #(real'(HCLK_HIGH) / 1000.0);
      hclk = 1'b0;
      index++;
    end
  end

  // Drive one address phase and the data of the phase before, half a cycle ahead of the edge that samples them
  task automatic bus_cycle(input int index, input bit active, input logic [7:0] address, input logic [31:0] data);
    wait_until(hclk_edge(index) - HCLK_HALF);
    hsel = active;
    htrans = active ? 2'b10 : 2'b00;
    hwrite = active;
    haddr = active ? address : 8'h00;
    hwdata = data;
  endtask

  // Record what a trial shows
  int      trial = -1;
  longint  accept_time = 0;
  longint  fall_time = -1;
  longint  trial_end = 0;
  bit      observing = 1'b0;

  longint  clk_bus_reset_time;
  longint  hclk_bus_reset_time;
  longint  valid_d_time;
  longint  field_d_first;
  longint  field_d_last;
  longint  hclk_d_first;

  function automatic void clear_events();
    clk_bus_reset_time = -1;
    hclk_bus_reset_time = -1;
    valid_d_time = -1;
    field_d_first = -1;
    field_d_last = -1;
    hclk_d_first = -1;
  endfunction

  // Take the first effect of the falling hresetn on each path, up to four clk periods after it
  function automatic bit in_fall_window(input longint length);
    return fall_time >= 0 && now() >= fall_time && now() <= fall_time + length;
  endfunction

  always @(clk_bus_reset_n) begin
    if (in_fall_window(4 * CLK_PERIOD) && clk_bus_reset_n !== 1'b1 && clk_bus_reset_time < 0) begin
      clk_bus_reset_time = now();
    end
  end

  always @(hclk_bus_reset_n) begin
    if (in_fall_window(4 * CLK_PERIOD) && hclk_bus_reset_n !== 1'b1 && hclk_bus_reset_time < 0) begin
      hclk_bus_reset_time = now();
    end
  end

  // A closing enable turns a field input back to the register's own value, and command_valid's input to 0
  function automatic bit gated();
    return in_fall_window(4 * CLK_PERIOD) && clk_bus_reset_time >= 0;
  endfunction

  always @(clk_d[0]) begin
    if (gated() && clk_d[0] === 1'b0 && valid_d_time < 0) begin
      valid_d_time = now();
    end
  end

  for (genvar k = 1; k < FLOPS; k++) begin : g_field_gate
    always @(clk_d[k]) begin
      if (gated() && clk_d[k] === clk_q[k]) begin
        if (field_d_first < 0) begin
          field_d_first = now();
        end
        field_d_last = now();
      end
    end
  end

  // Watch the hclk field inputs for three hclk periods, as they clear only on the delayed register reset
  always @(hclk_d) begin
    if (in_fall_window(3 * HCLK_PERIOD) && hclk_bus_reset_time >= 0 && hclk_d_first < 0) begin
      hclk_d_first = now();
    end
  end

  // Report every clk cycle in which command_valid is not 0, with the fields that the engine would take
  always @(posedge clk) begin
    if (observing && clk_q[0] !== 1'b0) begin
      $display("reset_race: start %0d at %0d valid %b command %b ratio %b count %b", trial, now(), clk_q[0],
               clk_q[2:1], clk_q[10:3], clk_q[FLOPS-1:11]);
    end
  end

  // Measure the clock arrival at each watched register once
  longint clk_latency_low = -1;
  longint clk_latency_high = -1;
  longint hclk_latency_low = -1;
  longint hclk_latency_high = -1;
  longint clk_port_time = 0;
  longint hclk_port_time = 0;
  bit     measuring = 1'b0;

  always @(posedge clk) clk_port_time = now();
  always @(posedge hclk) hclk_port_time = now();

  for (genvar k = 0; k < FLOPS; k++) begin : g_clk_latency
    always @(posedge clk_pin[k]) begin
      longint latency;
      latency = now() - clk_port_time;
      if (measuring && (clk_latency_low < 0 || latency < clk_latency_low)) begin
        clk_latency_low = latency;
      end
      if (measuring && latency > clk_latency_high) begin
        clk_latency_high = latency;
      end
    end
  end

  for (genvar k = 0; k < FIELDS; k++) begin : g_hclk_latency
    always @(posedge hclk_pin[k]) begin
      longint latency;
      latency = now() - hclk_port_time;
      if (measuring && (hclk_latency_low < 0 || latency < hclk_latency_low)) begin
        hclk_latency_low = latency;
      end
      if (measuring && latency > hclk_latency_high) begin
        hclk_latency_high = latency;
      end
    end
  end

  // Run the trials
  initial begin
    int first;
    logic toggle_before;
    $display("reset_race: phase %0d trials %0d clk %0d hclk %0d stretch %0d", PHASE, TRIALS, CLK_PERIOD, HCLK_PERIOD,
             STRETCH);

    for (trial = 0; trial < TRIALS; trial++) begin
      first = WARM_UP_HCLKS + trial * TRIAL_HCLKS;
      clear_events();
      fall_time = -1;

      // Reset both domains together, from power-up X on the first trial
      wait_until(quiet_point(first));
      observing = 1'b0;
      rst_n = 1'b0;
      hresetn = 1'b0;
      wait_until(quiet_point(first + RESET_HCLKS));
      rst_n = 1'b1;
      hresetn = 1'b1;

      // Write RATIO, COUNT and then COMMAND back to back
      bus_cycle(first + WRITE_HCLK, 1'b1, ADDRESS_RATIO, 32'd0);
      bus_cycle(first + WRITE_HCLK + 1, 1'b1, ADDRESS_COUNT, 32'(RATIO_VALUE[trial]));
      bus_cycle(first + WRITE_HCLK + 2, 1'b1, ADDRESS_COMMAND, 32'(COUNT_VALUE[trial]));
      $display("reset_race: before %0d valid %b command %b ratio %b count %b hready %b", trial, clk_q[0], clk_q[2:1],
               clk_q[10:3], clk_q[FLOPS-1:11], hreadyout);
      accept_time = hclk_edge(first + ACCEPT_HCLK);
      if (OFFSET[trial] != NO_FALL) begin
        fall_time = accept_time + OFFSET[trial];
      end
      toggle_before = request_toggle;
      observing = 1'b1;
      measuring = (trial == 0);

      // Drop hresetn alone at the trial's offset from the accepting edge
      if (fall_time >= 0) begin
        fork
          begin
            wait_until(fall_time);
            hresetn = 1'b0;
          end
        join_none
      end
      bus_cycle(first + ACCEPT_HCLK, 1'b0, 8'h00, 32'(COMMAND_VALUE[trial]));
      wait_until(accept_time + HCLK_HALF);
      hwdata = 32'd0;
      $display("reset_race: trial %0d offset %0d fall %0d accept %0d toggle %b %b fields %b %b %b", trial,
               OFFSET[trial] == NO_FALL ? -1 : OFFSET[trial], fall_time, accept_time, toggle_before, request_toggle,
               hclk_q[1:0], hclk_q[9:2], hclk_q[FIELDS-1:10]);

      // Release hresetn alone and watch for a late start
      wait_until(quiet_point(first + RELEASE_HCLK));
      hresetn = 1'b1;
      measuring = 1'b0;
      wait_until(hclk_edge(first + TRIAL_HCLKS));
      $display("reset_race: events %0d clk_bus_reset %0d hclk_bus_reset %0d valid_d %0d field_d %0d %0d hclk_d %0d",
               trial, clk_bus_reset_time, hclk_bus_reset_time, valid_d_time, field_d_first, field_d_last, hclk_d_first);
    end
    $display("reset_race: latency clk %0d %0d hclk %0d %0d", clk_latency_low, clk_latency_high, hclk_latency_low,
             hclk_latency_high);
    $display("reset_race: done %0d", TRIALS);
    $finish;
  end

endmodule
