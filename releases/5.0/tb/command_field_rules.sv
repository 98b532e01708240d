// Command field rules

// Let the hclk command fields change only by a write of the new value, or to
// their reset values while the delayed register reset is asserted and the clk
// side's copy of hresetn has been low for at least one clk period. Hold the
// clk-side fields while the engine runs, since it reads them throughout.
module command_field_rules
  import bvh_reference::*;
(
  input logic                  clk,
  input logic                  clk_reset_n,
  input logic                  engine_idle,
  input logic [1:0]            command,
  input logic [7:0]            ratio,
  input logic [COUNT_BITS-1:0] count,
  input logic                  hclk,
  input logic                  hsel,
  input logic [7:0]            haddr,
  input logic [1:0]            htrans,
  input logic                  hwrite,
  input logic                  hready,
  input logic [31:0]           hwdata,
  input logic                  clk_bus_reset_n,
  input logic                  hclk_reset_delayed_n,
  input logic [1:0]            register_command,
  input logic [7:0]            register_ratio,
  input logic [COUNT_BITS-1:0] register_count
);

  // fields as one vector, COUNT in the low bits
  localparam int FIELD_BITS = 10 + COUNT_BITS;
  typedef logic [COUNT_BITS-1:0] value_t;

  localparam logic [5:0] COMMAND_WORD = 6'h00;
  localparam logic [5:0] RATIO_WORD = 6'h01;
  localparam logic [5:0] COUNT_WORD = 6'h02;

  realtime clk_rise_time = 0.0;
  realtime clk_period = 0.0;
  realtime bus_reset_fall_time = 0.0;
  bit armed = 0;
  bit reset_seen = 0;
  bit write_pending = 0;
  logic [5:0] write_word = '0;

  // conditions of the last hclk edge
  logic [FIELD_BITS-1:0] fields_before;
  logic [FIELD_BITS-1:0] written_before;
  bit [2:0] writes_before;
  bit clear_allowed;
  string clear_text;
  realtime edge_time_before;

  // clk side of the last clk edge
  bit running_before = 0;
  logic [FIELD_BITS-1:0] taken_before;
  realtime clk_edge_time_before;

  // measure the clk period
  always @(posedge clk) begin
    clk_period = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  always @(posedge clk) begin : running_rules
    if (running_before && {command, ratio, count} !== taken_before)
      $error("clk-side fields changed from %0d, %0d, %0d to %0d, %0d, %0d on the clk edge at %0.3f ns while the engine ran",
             taken_before[FIELD_BITS-1 -: 2], taken_before[COUNT_BITS +: 8], taken_before[COUNT_BITS-1:0], command, ratio, count,
             clk_edge_time_before);
    running_before = clk_reset_n === 1'b1 && engine_idle === 1'b0;
    taken_before = {command, ratio, count};
    clk_edge_time_before = $realtime;
  end

  always @(negedge clk_bus_reset_n) begin
    bus_reset_fall_time = $realtime;
  end

  function automatic void judge(input string name, input value_t old_value, input value_t new_value, input bit written,
                                input value_t written_value, input value_t reset_value);
    if (new_value === old_value || (written && new_value === written_value) || (clear_allowed && new_value === reset_value))
      return;
    $error("%s field changed from %0d to %0d on the hclk edge at %0.3f ns without a write of that value, %s",
           name, old_value, new_value, edge_time_before, clear_text);
  endfunction

  always @(posedge hclk) begin : rules
    logic [FIELD_BITS-1:0] fields;

    // judge the change made on the last edge
    fields = {register_command, register_ratio, register_count};
    if (armed && !$isunknown(fields_before) && fields !== fields_before) begin
      judge("COMMAND", value_t'(fields_before[FIELD_BITS-1 -: 2]), value_t'(fields[FIELD_BITS-1 -: 2]), writes_before[2],
            value_t'(written_before[FIELD_BITS-1 -: 2]), value_t'(0));
      judge("RATIO", value_t'(fields_before[COUNT_BITS +: 8]), value_t'(fields[COUNT_BITS +: 8]), writes_before[1],
            value_t'(written_before[COUNT_BITS +: 8]), value_t'(24));
      judge("COUNT", fields_before[COUNT_BITS-1:0], fields[COUNT_BITS-1:0], writes_before[0], written_before[COUNT_BITS-1:0],
            value_t'(INSTANCES));
    end

    // note what this edge may change
    writes_before[2] = write_pending && hready === 1'b1 && write_word == COMMAND_WORD;
    writes_before[1] = write_pending && hready === 1'b1 && write_word == RATIO_WORD;
    writes_before[0] = write_pending && hready === 1'b1 && write_word == COUNT_WORD;
    written_before = {hwdata[1:0], hwdata[7:0], hwdata[COUNT_BITS-1:0]};
    clear_allowed = hclk_reset_delayed_n === 1'b0 && clk_bus_reset_n === 1'b0 && $realtime - bus_reset_fall_time >= clk_period;
    clear_text = $sformatf("with hclk_reset_delayed_n %b and clk_bus_reset_n %b, which fell %0.3f ns before, against a clk period of %0.3f ns",
                           hclk_reset_delayed_n, clk_bus_reset_n, $realtime - bus_reset_fall_time, clk_period);
    fields_before = fields;
    edge_time_before = $realtime;
    // judge from the end of the first reset on, since a random start may
    // leave the fields anywhere before it
    reset_seen |= (hclk_reset_delayed_n === 1'b0);
    armed |= reset_seen && hclk_reset_delayed_n === 1'b1;

    // follow the bus into the next data phase
    if (hready === 1'b1) begin
      write_pending = hsel === 1'b1 && htrans[1] === 1'b1 && hwrite === 1'b1;
      write_word = haddr[7:2];
    end
  end

endmodule

// Let the clk-side fields take the held hclk fields on every toggle edge
// outside the clk reset while the engine is idle, those of the bus reset too.
module crossing_field_rules
  import bvh_reference::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  bus_reset_n,
  input logic                  engine_idle,
  input logic                  toggle_synchronized,
  input logic                  toggle_seen,
  input logic [1:0]            request_command,
  input logic [7:0]            request_ratio,
  input logic [COUNT_BITS-1:0] request_count,
  input logic [1:0]            command,
  input logic [7:0]            ratio,
  input logic [COUNT_BITS-1:0] count
);

  localparam int FIELD_BITS = 10 + COUNT_BITS;

  bit edge_before = 0;
  logic bus_reset_before;
  logic [FIELD_BITS-1:0] held;
  realtime edge_time_before;

  always @(posedge clk) begin : rules
    if (edge_before && {command, ratio, count} !== held)
      $error("clk-side fields %0d, %0d, %0d after the toggle edge at %0.3f ns, the hclk side held %0d, %0d, %0d, clk_bus_reset_n %b",
             command, ratio, count, edge_time_before, held[FIELD_BITS-1 -: 2], held[COUNT_BITS +: 8], held[COUNT_BITS-1:0],
             bus_reset_before);
    edge_before = rst_n === 1'b1 && engine_idle === 1'b1 && !$isunknown({toggle_synchronized, toggle_seen})
                  && toggle_synchronized != toggle_seen;
    bus_reset_before = bus_reset_n;
    held = {request_command, request_ratio, request_count};
    edge_time_before = $realtime;
  end

endmodule

bind daleth_bvh command_field_rules u_command_field_rules (
  .clk                 (clk),
  .clk_reset_n         (clk_reset_n),
  .engine_idle         (engine_idle),
  .command             (command),
  .ratio               (ratio),
  .count               (count),
  .hclk                (hclk),
  .hsel                (hsel),
  .haddr               (haddr),
  .htrans              (htrans),
  .hwrite              (hwrite),
  .hready              (hready),
  .hwdata              (hwdata),
  .clk_bus_reset_n     (clk_bus_reset_n),
  .hclk_reset_delayed_n(hclk_reset_delayed_n),
  .register_command    (register_command),
  .register_ratio      (register_ratio),
  .register_count      (register_count)
);

bind command_crossing crossing_field_rules u_crossing_field_rules (
  .clk                (clk),
  .rst_n              (rst_n),
  .bus_reset_n        (bus_reset_n),
  .engine_idle        (engine_idle),
  .toggle_synchronized(toggle_synchronized),
  .toggle_seen        (toggle_seen),
  .request_command    (request_command),
  .request_ratio      (request_ratio),
  .request_count      (request_count),
  .command            (command),
  .ratio              (ratio),
  .count              (count)
);
