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

  fakeregfile_64x64 u_macro (
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ('1),
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data)
  );

endmodule
