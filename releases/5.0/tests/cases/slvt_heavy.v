// Netlist with 40% SLVT cells

module slvt_heavy (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire n9;

  INVx1_ASAP7_75t_SL inverter_1 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL nand_1 (.A(n1), .B(b), .Y(n2));
  NOR2xp33_ASAP7_75t_SL nor_1 (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_SL buffer_1 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_L inverter_2 (.A(n4), .Y(n5));
  AND2x2_ASAP7_75t_L and_1 (.A(n5), .B(b), .Y(n6));
  OR2x2_ASAP7_75t_L or_1 (.A(n6), .B(a), .Y(n7));
  XOR2xp5_ASAP7_75t_L xor_1 (.A(n7), .B(b), .Y(n8));
  BUFx2_ASAP7_75t_L buffer_2 (.A(n8), .Y(n9));
  DFFHQNx1_ASAP7_75t_L register_1 (.CLK(clk), .D(n9), .QN(y));
  TAPCELL_ASAP7_75t_L tap_1 ();
  TAPCELL_ASAP7_75t_L tap_2 ();
endmodule
