// Leaf order store

module leaf_store #(
  parameter int INSTANCES = 512,
  localparam int INDEX_BITS = $clog2(INSTANCES),
  localparam int LEAF_BANKS = INSTANCES / 512
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  refit_valid,
  input  logic [INDEX_BITS-2:0] refit_word,
  input  logic                  rebuild_valid,
  input  logic                  rebuild_write,
  input  logic [INDEX_BITS-2:0] rebuild_word,
  input  logic [31:0]           rebuild_wdata,
  output logic [31:0]           read_data
);

  logic                        request_valid;
  logic                        request_write;
  logic [INDEX_BITS-2:0]       request_word;
  logic [7:0]                  request_address;
  logic [LEAF_BANKS-1:0]       selected;

  logic [LEAF_BANKS-1:0]       macro_enable;
  logic [LEAF_BANKS-1:0]       macro_write;
  logic [LEAF_BANKS-1:0][7:0]  macro_address;
  logic [LEAF_BANKS-1:0][31:0] macro_wdata;
  logic [LEAF_BANKS-1:0][31:0] macro_read_data;
  logic [31:0]                 read_word;

  logic                        read_pending;

  // Merge the clients
  assign request_valid = refit_valid | rebuild_valid;
  assign request_write = rebuild_valid & rebuild_write;
  assign request_word = ({(INDEX_BITS - 1){refit_valid}} & refit_word) | ({(INDEX_BITS - 1){rebuild_valid}} & rebuild_word);

  // Split the word between the banks, even words in bank 0
  if (LEAF_BANKS == 1) begin : g_one_bank
    assign selected = request_valid;
    assign request_address = request_word;
  end else begin : g_two_banks
    assign selected = {request_valid & request_word[0], request_valid & !request_word[0]};
    assign request_address = request_word[INDEX_BITS-2:1];
  end

  // Register the request beside the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= '0;
    end else begin
      macro_enable <= selected;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < LEAF_BANKS; bank++) begin
      if (selected[bank]) begin
        macro_write[bank] <= request_write;
        macro_address[bank] <= request_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < LEAF_BANKS; bank++) begin
      if (selected[bank] && request_write) begin
        macro_wdata[bank] <= rebuild_wdata;
      end
    end
  end

  // Keep the first bank's macro outside the generate block, so that the
  // one-macro store of 512 instances keeps its instance name.
  sram_256x32 u_sram (
    .clk         (clk),
    .enable      (macro_enable[0]),
    .write_enable(macro_write[0]),
    .address     (macro_address[0]),
    .write_data  (macro_wdata[0]),
    .read_data   (macro_read_data[0])
  );

  for (genvar bank = 1; bank < LEAF_BANKS; bank++) begin : g_bank
    sram_256x32 u_sram (
      .clk         (clk),
      .enable      (macro_enable[bank]),
      .write_enable(macro_write[bank]),
      .address     (macro_address[bank]),
      .write_data  (macro_wdata[bank]),
      .read_data   (macro_read_data[bank])
    );
  end

  // Track the read through the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= |(macro_enable & ~macro_write);
    end
  end

  // Pick the bank that was read
  if (LEAF_BANKS == 1) begin : g_one_read
    assign read_word = macro_read_data[0];
  end else begin : g_bank_read
    logic read_bank;

    always_ff @(posedge clk) begin
      read_bank <= macro_enable[1];
    end

    assign read_word = macro_read_data[read_bank];
  end

  // Register the word that was read
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= read_word;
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
