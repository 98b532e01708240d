// 128-bit single-port SRAM, 256 words

module sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic macro_clk;

  // Clock the macro only for an access
  // The test enable is tied low. The macro holds no scan state, so in shift
  // its clock follows the enable register like any other cycle.
  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(1'b0),
    .gated_clk  (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk    (macro_clk),
    .ce_in  (enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

  // Open the gate for every access. The enable as the macro sampled it is
  // held to the falling edge, where the gated clock must still be high. Only
  // the check reads it, so synthesis drops it.
  bit access_taken;

  always_ff @(posedge clk) begin
    access_taken <= enable;
  end

  clock_open_for_access: assert property (@(negedge clk) access_taken |-> macro_clk)
    else $error("SRAM clock gate closed in a cycle with an access");

endmodule
