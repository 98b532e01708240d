// Behavioural model of TIELOx1_ASAP7_75t_L

module TIELOx1_ASAP7_75t_L (
  output logic L
);

  assign L = 1'b0;

endmodule
