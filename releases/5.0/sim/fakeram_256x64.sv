// Behavioural model of fakeram_256x64

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // Read the old word, also during a write, and keep it while disabled
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

  // Replace the word on a write
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

endmodule
