// Tie cell

module tie_cell #(
  parameter bit VALUE = 1'b0
) (
  output logic level
);

  if (VALUE) begin : g_cell
    TIEHIx1_ASAP7_75t_L u_cell (
      .H(level)
    );
  end else begin : g_cell
    TIELOx1_ASAP7_75t_L u_cell (
      .L(level)
    );
  end

endmodule
