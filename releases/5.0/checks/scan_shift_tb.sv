// Scan shift through every chain

`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_shift_settings::*;

  localparam realtime PERIOD = 10ns;
  localparam realtime SAMPLE = 1ns;

  logic       clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  logic [7:0] stimulus [CYCLES];

  scan_shift_dut dut (
    .clock   (clock),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at 100 MHz, in phase, rising in the middle of each cycle
  always #(PERIOD / 2) clock = ~clock;

  // Sample each chain's output early in the low phase, then drive its next input
  initial begin
    $timeformat(-9, 0, " ns", 0);
    $readmemb(STIMULUS, stimulus);
    $display("scan_shift: shifting %0d cycles at %0t a cycle", CYCLES, PERIOD);
    #SAMPLE;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      $display("cycle %0d %b", cycle, scan_out);
      scan_in = stimulus[cycle];
      if (cycle % 500 == 499) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      end
      #PERIOD;
    end
    $display("scan_shift: done");
    $finish;
  end

endmodule
