// AHB register fed from the hclk copy of hresetn, missing from the settling bounds

module reset_copies_case (clk, hclk, rst_n, hresetn, scan_en, scan_mode, hsel, seen_out);
 input clk;
 input hclk;
 input rst_n;
 input hresetn;
 input scan_en;
 input scan_mode;
 input hsel;
 output seen_out;

 wire bus_clear_n;
 wire engine_clear_n;
 wire one;
 wire zero;
 wire bus_stage0_n;
 wire bus_stage0;
 wire bus_stage1_n;
 wire bus_reset_n;
 wire engine_stage0_n;
 wire engine_stage0;
 wire engine_stage1_n;
 wire engine_reset_n;
 wire seen_next;
 wire seen_n;
 wire seen;
 wire delayed_n;

 TIEHIx1_ASAP7_75t_L tie_one (.H(one));
 TIELOx1_ASAP7_75t_L tie_zero (.L(zero));
 OR2x2_ASAP7_75t_L bus_clear (.A(hresetn), .B(scan_mode), .Y(bus_clear_n));
 OR2x2_ASAP7_75t_L engine_clear (.A(rst_n), .B(scan_mode), .Y(engine_clear_n));
 DFFASRHQNx1_ASAP7_75t_L \u_bvh.u_hclk_bus_reset.stage[0]$_DFF_PP0_  (.CLK(hclk), .D(one), .RESETN(bus_clear_n), .SETN(one),
    .QN(bus_stage0_n));
 INVx1_ASAP7_75t_L bus_invert0 (.A(bus_stage0_n), .Y(bus_stage0));
 DFFASRHQNx1_ASAP7_75t_L \u_bvh.u_hclk_bus_reset.stage[1]$_DFF_PP0_  (.CLK(hclk), .D(bus_stage0), .RESETN(bus_clear_n),
    .SETN(one), .QN(bus_stage1_n));
 INVx1_ASAP7_75t_L bus_invert1 (.A(bus_stage1_n), .Y(bus_reset_n));
 DFFASRHQNx1_ASAP7_75t_L \u_bvh.u_hclk_engine_reset.stage[0]$_DFF_PP0_  (.CLK(hclk), .D(one), .RESETN(engine_clear_n),
    .SETN(one), .QN(engine_stage0_n));
 INVx1_ASAP7_75t_L engine_invert0 (.A(engine_stage0_n), .Y(engine_stage0));
 DFFASRHQNx1_ASAP7_75t_L \u_bvh.u_hclk_engine_reset.stage[1]$_DFF_PP0_  (.CLK(hclk), .D(engine_stage0),
    .RESETN(engine_clear_n), .SETN(one), .QN(engine_stage1_n));
 INVx1_ASAP7_75t_L engine_invert1 (.A(engine_stage1_n), .Y(engine_reset_n));
 AND2x2_ASAP7_75t_L seen_gate (.A(bus_reset_n), .B(hsel), .Y(seen_next));
 SDFHx1_ASAP7_75t_L \u_bvh.u_ahb_registers.bus_reset_seen$_SDFF_PP0_  (.CLK(hclk), .D(seen_next), .SE(scan_en), .SI(zero),
    .QN(seen_n));
 INVx1_ASAP7_75t_L seen_invert (.A(seen_n), .Y(seen));
 SDFHx1_ASAP7_75t_L \u_bvh.u_ahb_registers.seen_delayed$_DFF_P_  (.CLK(hclk), .D(seen), .SE(scan_en), .SI(zero),
    .QN(delayed_n));
 INVx1_ASAP7_75t_L delayed_invert (.A(delayed_n), .Y(seen_out));
endmodule
