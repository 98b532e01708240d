// 64-bit two-port register file, 64 words

module sram_64x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  // Clock each port only for its access
  // The test enables are tied low. The macro holds no scan state, so in
  // shift its clocks follow the enable registers like any other cycle.
  clock_gate u_write_clock_gate (
    .clk        (clk),
    .enable     (write_enable),
    .test_enable(1'b0),
    .gated_clk  (write_clk)
  );

  clock_gate u_read_clock_gate (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(1'b0),
    .gated_clk  (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk     (write_clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ('1),
    .rclk     (read_clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data)
  );

  // Open each gate for every access of its port. The enables as the macro
  // sampled them are held to the falling edge, where the gated clocks must
  // still be high. Only the checks read them, so synthesis drops them.
  bit write_taken;
  bit read_taken;

  always_ff @(posedge clk) begin
    write_taken <= write_enable;
    read_taken <= read_enable;
  end

  write_clock_open_for_access: assert property (@(negedge clk) write_taken |-> write_clk)
    else $error("bin write clock gate closed in a cycle with a write");

  read_clock_open_for_access: assert property (@(negedge clk) read_taken |-> read_clk)
    else $error("bin read clock gate closed in a cycle with a read");

endmodule
