// Reset from an unknown start

`timescale 1ns / 1ps

module reset_x_tb;
  import design_settings::*;

  localparam realtime CLK_HALF = 0.4545ns;
  localparam realtime HCLK_HALF = 1.818ns;
  localparam realtime RESET_LENGTH = 16ns;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 100;
  localparam int READ_TIMEOUT = 64;
  localparam int OUTPUTS = 5;
  localparam logic [7:0] ID_ADDRESS = 8'h10;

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
  always #CLK_HALF clk = ~clk;
  always #HCLK_HALF hclk = ~hclk;

  // Sample the control outputs at both clocks' edges once the resets have acted
  string     names [OUTPUTS] = '{"update_ready", "node_valid", "hreadyout", "hresp", "scan_out"};
  bit        sampling = 1'b0;
  int        samples = 0;
  int        unknown [OUTPUTS] = '{default: 0};
  realtime   first_unknown [OUTPUTS];
  int        read_failures = 0;
  int        mode_failures = 0;

  // Tell whether the settings name an output as a test output
  function automatic bit test_output(string name);
    string list;
    string word;
    list = {" ", reset_x_settings::TEST_OUTPUTS, " "};
    word = {" ", name, " "};
    for (int k = 0; k + word.len() <= list.len(); k++) begin
      if (list.substr(k, k + word.len() - 1) == word) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void sample();
    logic [OUTPUTS-1:0] known;
    known = {!$isunknown(update_ready), !$isunknown(node_valid), !$isunknown(hreadyout), !$isunknown(hresp),
             !$isunknown(scan_out)};
    if (scan_en !== 1'b0 || scan_mode !== 1'b0) begin
      mode_failures++;
    end
    samples++;
    for (int k = 0; k < OUTPUTS; k++) begin
      if (!known[OUTPUTS - 1 - k]) begin
        if (unknown[k] == 0) begin
          first_unknown[k] = $realtime;
        end
        unknown[k]++;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (sampling) begin
      sample();
    end
  end

  always @(posedge hclk) begin
    if (sampling) begin
      sample();
    end
  end

  // Read one register in a single transfer
  task automatic ahb_read(input logic [7:0] address, input string name);
    int waited;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < READ_TIMEOUT);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < READ_TIMEOUT);
    if (waited >= READ_TIMEOUT) begin
      $display("reset_x: read of %s at 0x%02h did not end within %0d hclk cycles", name, address, READ_TIMEOUT);
      read_failures++;
    end else if ($isunknown(hrdata)) begin
      $display("reset_x: read of %s at 0x%02h returned %h, which is unknown", name, address, hrdata);
      read_failures++;
    end else if (address == ID_ADDRESS && hrdata !== ID_VALUE) begin
      $display("reset_x: read of %s at 0x%02h returned 0x%08h, not the design's 0x%08h", name, address, hrdata,
               ID_VALUE);
      read_failures++;
    end else begin
      $display("reset_x: read of %s at 0x%02h returned 0x%08h after %0d hclk cycles", name, address, hrdata, waited);
    end
  endtask

  // Reset, idle, read and idle
  initial begin
    string left_out;
    int    judged;
    int    unknown_samples;
    left_out = "";
    judged = 0;
    unknown_samples = 0;
    $timeformat(-9, 2, " ns", 0);
    $display("reset_x: both resets asserted from an unknown start for %0t", RESET_LENGTH);
    $display("reset_x: scan_en %b and scan_mode %b, held there for functional mode", scan_en, scan_mode);
    #0.25ns;
    $display("reset_x: at %0t update_ready %b, node_valid %b, hreadyout %b, hresp %b, scan_out %b", $realtime,
             update_ready, node_valid, hreadyout, hresp, scan_out);
    #(RESET_LENGTH - 0.25ns);
    rst_n = 1'b1;
    hresetn = 1'b1;
    sampling = 1'b1;
    $display("reset_x: resets released at %0t, sampling from here", $realtime);

    repeat (IDLE_CYCLES) @(posedge clk);
    $display("reset_x: %0d idle clk cycles, reading registers", IDLE_CYCLES);
    ahb_read(8'h04, "RATIO");
    ahb_read(ID_ADDRESS, "ID");
    ahb_read(8'h0c, "STATUS");
    repeat (TAIL_CYCLES) @(posedge clk);

    // Report each output, judging only the control outputs
    for (int k = 0; k < OUTPUTS; k++) begin
      if (test_output(names[k])) begin
        left_out = {left_out, left_out == "" ? "" : " ", names[k]};
        $display("reset_x: %s unknown at %0d of %0d samples, not judged as a test output", names[k], unknown[k],
                 samples);
      end else if (unknown[k] == 0) begin
        judged++;
        $display("reset_x: %s known at all %0d samples", names[k], samples);
      end else begin
        judged++;
        unknown_samples += unknown[k];
        $display("reset_x: %s unknown at %0d of %0d samples, first at %0t", names[k], unknown[k], samples,
                 first_unknown[k]);
      end
    end
    $display("reset_x: not judged: %s", left_out == "" ? "none" : left_out);
    if (mode_failures != 0) begin
      $display("reset_x: scan_en or scan_mode was not 0 at %0d samples", mode_failures);
    end

    // Give the verdict
    if (unknown_samples == 0 && read_failures == 0 && mode_failures == 0) begin
      $display("reset_x: RESULT PASS %0d samples of %0d control outputs, all known", samples, judged);
    end else begin
      $display("reset_x: RESULT FAIL %0d unknown samples, %0d failed reads, %0d samples out of functional mode",
               unknown_samples, read_failures, mode_failures);
    end
    $finish;
  end

endmodule
