// AHB-Lite register slave

module ahb_registers
  import daleth_pkg::*;
#(
  parameter int EVALUATOR_COUNT = 3,
  parameter int INSTANCES = 512,
  localparam int COUNT_BITS = $clog2(INSTANCES) + 1
) (
  input  logic                  hclk,
  input  logic                  bus_reset_n,
  input  logic                  hrst_n,
  input  logic                  fields_rst_n,
  input  logic                  engine_reset_n,
  input  logic                  hsel,
  input  logic                  hwrite,
  input  logic                  hready,
  // Every transfer is taken as a word, so the size, the byte address and the
  // sequential bit are not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            haddr,
  input  logic [1:0]            htrans,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  hreadyout,
  output logic                  hresp,
  output logic [31:0]           hrdata,
  output logic                  command_request,
  output logic [1:0]            command,
  output logic [7:0]            ratio,
  output logic [COUNT_BITS-1:0] count,
  input  logic                  engine_idle,
  input  logic                  completion_valid,
  input  logic                  completion_refused,
  input  logic                  completion_tree_valid,
  input  logic [8:0]            completion_rebuilt_count,
  input  logic                  completion_large_rebuild
);

  localparam logic [5:0] ADDRESS_COMMAND = 6'h00;
  localparam logic [5:0] ADDRESS_RATIO = 6'h01;
  localparam logic [5:0] ADDRESS_COUNT = 6'h02;
  localparam logic [5:0] ADDRESS_STATUS = 6'h03;
  localparam logic [5:0] ADDRESS_ID = 6'h04;

  // Give the 1,024-instance part its own part number and revision, because
  // software tells the COUNT range and the record width from the ID.
  localparam logic [15:0] PART_NUMBER = (INSTANCES == 1024) ? 16'hDB7F : 16'hDB7E;
  localparam logic [7:0] REVISION = (INSTANCES == 1024) ? 8'h52 : 8'h42;

  localparam logic [7:0] RATIO_RESET = 8'd24;
  localparam logic [COUNT_BITS-1:0] COUNT_RESET = COUNT_BITS'(INSTANCES);
  localparam logic [COUNT_BITS-1:0] COUNT_LOWEST = COUNT_BITS'(3);
  localparam logic [COUNT_BITS-1:0] COUNT_HIGHEST = COUNT_BITS'(INSTANCES);

  logic        transfer;
  logic        bus_reset_seen;
  logic        recorded_in_reset;
  logic        phase_kept;
  logic        phase_valid;
  logic        phase_write;
  logic [5:0]  word_address;
  logic        phase_held;
  logic        registers_ready;
  logic        write_phase;
  logic        read_phase;

  logic        write_command;
  logic        write_ratio;
  logic        write_count;
  logic        write_status;
  logic        command_known;
  logic        count_in_range;
  logic        refuse;
  logic        completion_taken;

  logic        pending;
  logic        idle_seen;
  logic        busy;
  logic        refused;
  logic        done;
  logic        tree_valid;
  logic        engine_reset;
  logic        engine_in_reset;
  logic        engine_was_in_reset;
  logic [8:0]  rebuilt_count;
  logic        large_rebuild;
  logic [7:0]  revision;
  logic [31:0] read_value;

  // Sample the address phase
  assign transfer = hsel && hready && htrans[1];

  // Keep a transfer through the bus reset once that reset is older than one
  // edge, and hold it for one more edge, so that one taken on the first hclk
  // edge after hresetn rises is not lost. A transfer offered while hresetn is
  // low is then dropped within two edges.
  always_ff @(posedge hclk) begin
    bus_reset_seen <= !bus_reset_n;
    recorded_in_reset <= transfer && !bus_reset_n;
  end

  assign phase_held = phase_valid && !hreadyout;
  assign phase_kept = bus_reset_seen && (transfer || (phase_held && recorded_in_reset));

  // Record the address phase
  always_ff @(posedge hclk) begin
    if (!bus_reset_n && !phase_kept) begin
      phase_valid <= 1'b0;
      phase_write <= 1'b0;
      word_address <= 6'd0;
    end else begin
      if (!phase_held) begin
        phase_valid <= transfer;
      end
      if (transfer) begin
        phase_write <= hwrite;
        word_address <= haddr[7:2];
      end
    end
  end

  // Find the edge that releases hrst_n. The register reset follows the bus
  // reset through two stages, so the registers are out of reset from the next
  // edge once the bus reset has read high on two edges in a row.
  assign registers_ready = hrst_n || (bus_reset_n && !bus_reset_seen);

  // Hold a data phase until the registers are out of reset. Give every read one
  // wait state, so that it sees the write of the data phase before it.
  always_ff @(posedge hclk) begin
    if (!bus_reset_n && !phase_kept) begin
      hreadyout <= 1'b1;
    end else if (transfer) begin
      hreadyout <= hwrite && registers_ready;
    end else if (phase_held) begin
      hreadyout <= phase_write ? registers_ready : hrst_n;
    end else begin
      hreadyout <= 1'b1;
    end
  end

  // End the data phase
  assign write_phase = phase_valid && phase_write && hreadyout;
  assign read_phase = phase_held && !phase_write && hrst_n;

  assign hresp = 1'b0;

  // Decode the write data phase
  assign write_command = write_phase && (word_address == ADDRESS_COMMAND);
  assign write_ratio = write_phase && (word_address == ADDRESS_RATIO);
  assign write_count = write_phase && (word_address == ADDRESS_COUNT);
  assign write_status = write_phase && (word_address == ADDRESS_STATUS);

  assign command_known = (hwdata[1:0] == COMMAND_BUILD) || (hwdata[1:0] == COMMAND_REFIT);
  assign count_in_range = (hwdata[COUNT_BITS-1:0] >= COUNT_LOWEST) && (hwdata[COUNT_BITS-1:0] <= COUNT_HIGHEST);

  // Accept a command only while idle and with the engine out of reset
  assign busy = pending || !idle_seen;
  assign command_request = write_command && command_known && !busy && engine_reset_n;
  assign refuse = (write_command && !command_request)
               || ((write_ratio || write_count) && busy)
               || (write_count && !count_in_range);

  // Hold the command fields while it runs
  // Clear them on the delayed register reset alone. The clk side has then
  // been held off by the bus reset for two hclk edges, so it never starts a
  // command with a field that the reset is changing.
  always_ff @(posedge hclk) begin
    if (!fields_rst_n) begin
      command <= 2'd0;
      ratio <= RATIO_RESET;
      count <= COUNT_RESET;
    end else begin
      if (command_request) begin
        command <= hwdata[1:0];
      end
      if (write_ratio && !busy) begin
        ratio <= hwdata[7:0];
      end
      if (write_count && !busy && count_in_range) begin
        count <= hwdata[COUNT_BITS-1:0];
      end
    end
  end

  // Take the engine's idle level on the edge that releases hrst_n, so that a
  // write held through the release tail sees it when it lands on the next edge.
  always_ff @(posedge hclk) begin
    if (!registers_ready || !engine_reset_n) begin
      idle_seen <= 1'b0;
    end else begin
      idle_seen <= engine_idle;
    end
  end

  // Track the command until its completion returns
  assign completion_taken = completion_valid && pending;

  always_ff @(posedge hclk) begin
    if (!hrst_n || !engine_reset_n) begin
      pending <= 1'b0;
      tree_valid <= 1'b0;
      rebuilt_count <= 9'd0;
      large_rebuild <= 1'b0;
    end else begin
      pending <= command_request || (pending && !completion_taken);
      if (completion_taken) begin
        tree_valid <= completion_tree_valid;
        rebuilt_count <= completion_rebuilt_count;
        large_rebuild <= completion_large_rebuild;
      end
    end
  end

  // Flag an engine reset that starts while this side runs
  assign engine_in_reset = !engine_reset_n;

  // Follow the engine's reset through the bus reset too. An rst_n that falls
  // after the edge on which this side leaves reset must still set the flag.
  always_ff @(posedge hclk) begin
    engine_was_in_reset <= engine_in_reset;
  end

  // Keep the sticky flags, with a new event winning over its clear
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      refused <= 1'b0;
      done <= 1'b0;
      engine_reset <= 1'b0;
    end else begin
      if (refuse || (completion_taken && completion_refused)) begin
        refused <= 1'b1;
      end else if (write_status && hwdata[1]) begin
        refused <= 1'b0;
      end
      if (completion_taken) begin
        done <= 1'b1;
      end else if (write_status && hwdata[2]) begin
        done <= 1'b0;
      end
      if ((engine_in_reset && !engine_was_in_reset) || (write_command && engine_in_reset)) begin
        engine_reset <= 1'b1;
      end else if (write_status && hwdata[4]) begin
        engine_reset <= 1'b0;
      end
    end
  end

  // Take each revision bit from a tie cell of its own. Synthesis and layout
  // keep these cells, so that a metal-only change can move a bit to the spare
  // tie cell of the other value beside it.
  for (genvar index = 0; index < 8; index++) begin : g_revision
    tie_cell #(
      .VALUE(REVISION[index])
    ) u_tie (
      .level(revision[index])
    );
  end

  // Read the addressed register
  always_comb begin
    case (word_address)
      ADDRESS_COMMAND: read_value = {30'd0, command};
      ADDRESS_RATIO: read_value = {24'd0, ratio};
      ADDRESS_COUNT: read_value = {(32 - COUNT_BITS)'(0), count};
      ADDRESS_STATUS: read_value = {7'd0, rebuilt_count, 10'd0, large_rebuild, engine_reset, tree_valid, done, refused, busy};
      ADDRESS_ID: read_value = {PART_NUMBER, revision, 8'(EVALUATOR_COUNT)};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (read_phase) begin
      hrdata <= read_value;
    end
  end

  // Judge the check only from the release of a bus reset held for three
  // edges, which only a reset at the pins gives. From a random start the
  // synchronizer can show a reset of up to two edges that clears only part of
  // the slave. The count stops at 3 until that release and then stays at 4.
  // Only the check reads it, so synthesis drops it.
  bit [2:0] bus_reset_edges;

  always_ff @(posedge hclk) begin
    if (!bus_reset_n && bus_reset_edges < 3'd3) begin
      bus_reset_edges <= bus_reset_edges + 3'd1;
    end else if (!bus_reset_n && bus_reset_edges > 3'd4) begin
      // restart a count that a random start left
      bus_reset_edges <= 3'd1;
    end else if (bus_reset_n && bus_reset_edges != 3'd4) begin
      bus_reset_edges <= (bus_reset_edges == 3'd3) ? 3'd4 : 3'd0;
    end
  end

  // Report each release until the check is on
  bus_reset_guard: assert property (@(posedge hclk) bus_reset_n !== 1'b1 || bus_reset_edges == 3'd0 || bus_reset_edges == 3'd4)
    else if ($sampled(bus_reset_edges) > 3'd4) $info("bus reset released with no hclk edge counted since a random start, check stays off");
    else $info("bus reset held %0d of the %0d hclk edges that the check needs, check %0s", $sampled(bus_reset_edges), 3, ($sampled(bus_reset_edges) == 3'd3) ? "on" : "stays off");

  // Check that hrst_n releases on the edge that registers_ready foresees
  release_foreseen: assert property (@(posedge hclk) disable iff (bus_reset_n !== 1'b1 || bus_reset_edges < 3'd3)
    registers_ready |=> hrst_n);

endmodule
