// Instance box store

module instance_store
  import daleth_pkg::*;
#(
  parameter int INSTANCES = 512,
  localparam int INDEX_BITS = $clog2(INSTANCES),
  localparam int BANKS = INSTANCES / 256,
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  write_valid,
  input  logic [INDEX_BITS-1:0] write_index,
  input  box_t                  write_box,
  input  logic                  refit_read_valid,
  input  logic [INDEX_BITS-1:0] refit_read_index,
  input  logic                  rebuild_read_valid,
  input  logic [INDEX_BITS-1:0] rebuild_read_index,
  output box_t                  read_box
);

  logic                  read_valid;
  logic [INDEX_BITS-1:0] read_index;
  logic                  request_valid;
  logic [INDEX_BITS-1:0] request_index;

  logic       bank_enable [BANKS];
  logic       bank_write [BANKS];
  logic [7:0] bank_address [BANKS];
  box_t       bank_write_box [BANKS];

  // Only the box bits of the word are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] bank_read_data [BANKS];
  /* verilator lint_on UNUSEDSIGNAL */

  logic                 read_started;
  logic [BANK_BITS-1:0] enabled_bank;
  logic                 read_pending;
  logic [BANK_BITS-1:0] read_bank;

  // Merge the readers
  assign read_valid = refit_read_valid | rebuild_read_valid;
  assign read_index = ({INDEX_BITS{refit_read_valid}} & refit_read_index) | ({INDEX_BITS{rebuild_read_valid}} & rebuild_read_index);

  // Give the update priority. After power-up the update taken on the last
  // ready edge can meet readers that their reset has not reached yet, and it
  // must still land.
  assign request_valid = write_valid | read_valid;
  assign request_index = write_valid ? write_index : read_index;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic selected;

    assign selected = request_valid && (request_index[BANK_BITS-1:0] == BANK_BITS'(bank));

    // Register the request beside the macro
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= selected;
      end
    end

    always_ff @(posedge clk) begin
      if (selected) begin
        bank_write[bank] <= write_valid;
        bank_address[bank] <= request_index[INDEX_BITS-1:BANK_BITS];
      end
    end

    always_ff @(posedge clk) begin
      if (selected && write_valid) begin
        bank_write_box[bank] <= write_box;
      end
    end

    sram_256x128 u_sram (
      .clk         (clk),
      .enable      (bank_enable[bank]),
      .write_enable(bank_write[bank]),
      .address     (bank_address[bank]),
      .write_data  ({32'b0, bank_write_box[bank]}),
      .read_data   (bank_read_data[bank])
    );
  end

  // Find the bank that takes the access, at most one a cycle
  always_comb begin
    read_started = 1'b0;
    enabled_bank = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      read_started = read_started | (bank_enable[bank] & !bank_write[bank]);
      if (bank_enable[bank]) begin
        enabled_bank = enabled_bank | BANK_BITS'(bank);
      end
    end
  end

  // Track the read through the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_started;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= enabled_bank;
  end

  // Register the word of the bank that was read
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_box <= bank_read_data[read_bank][95:0];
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
    $onehot0({write_valid === 1'b1, refit_read_valid === 1'b1, rebuild_read_valid === 1'b1}));

endmodule
