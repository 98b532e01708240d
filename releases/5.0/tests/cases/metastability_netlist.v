// command_valid's register as the final netlist of release 4.0 places it

module metastability_netlist (clk, scan_enable, arrival, scan_in, command_valid_n);
  input clk;
  input scan_enable;
  input arrival;
  input scan_in;
  output command_valid_n;

 SDFHx1_ASAP7_75t_L \u_command_crossing.command_valid$_DFF_P_  (.CLK(clk),
    .QN(command_valid_n),
    .D(arrival),
    .SE(scan_enable),
    .SI(scan_in));
endmodule
