// Leaf order store

module leaf_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        refit_valid,
  input  logic [7:0]  refit_word,
  input  logic        rebuild_valid,
  input  logic        rebuild_write,
  input  logic [7:0]  rebuild_word,
  input  logic [31:0] rebuild_wdata,
  output logic [31:0] read_data
);

  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_word;

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [31:0] macro_wdata;
  logic [31:0] macro_read_data;

  logic        read_pending;

  // Merge the clients
  assign request_valid = refit_valid | rebuild_valid;
  assign request_write = rebuild_valid & rebuild_write;
  assign request_word = ({8{refit_valid}} & refit_word) | ({8{rebuild_valid}} & rebuild_word);

  // Register the request beside the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
    end else begin
      macro_enable <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      macro_write <= request_write;
      macro_address <= request_word;
    end
  end

  always_ff @(posedge clk) begin
    if (request_write) begin
      macro_wdata <= rebuild_wdata;
    end
  end

  sram_256x32 u_sram (
    .clk         (clk),
    .enable      (macro_enable),
    .write_enable(macro_write),
    .address     (macro_address),
    .write_data  (macro_wdata),
    .read_data   (macro_read_data)
  );

  // Track the read through the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_enable & !macro_write;
    end
  end

  // Register the word that was read
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_read_data;
    end
  end

  // Judge the checks only from the release of a reset held for five edges,
  // which only a reset at the pins gives. From a random start the
  // synchronizers can show a reset of up to four edges that clears only part
  // of the block. The count stops at 5 until that release and then stays at
  // 6. Only the checks read it, so synthesis drops it.
  bit [2:0] reset_edges;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_edges < 3'd5) begin
      reset_edges <= reset_edges + 3'd1;
    end else if (!rst_n && reset_edges == 3'd7) begin
      // restart a count that a random start left
      reset_edges <= 3'd1;
    end else if (rst_n && reset_edges != 3'd6) begin
      reset_edges <= (reset_edges == 3'd5) ? 3'd6 : 3'd0;
    end
  end

  // Report each release until the checks are on
  reset_guard: assert property (@(posedge clk) rst_n !== 1'b1 || reset_edges == 3'd0 || reset_edges == 3'd6)
    else if ($sampled(reset_edges) == 3'd7) $info("reset released with no clk edge counted since a random start, checks stay off");
    else $info("reset held %0d of the %0d clk edges that the checks need, checks %0s", $sampled(reset_edges), 5, ($sampled(reset_edges) == 3'd5) ? "on" : "stay off");

  // Clients are exclusive by phase
  client_exclusive: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_edges < 3'd5)
    !(refit_valid === 1'b1 && rebuild_valid === 1'b1));

endmodule
