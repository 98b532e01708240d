// Stitched netlist of the 1,024-instance top whose update_ready flop has no reset

module daleth_bvh_large (clk, rst_n, hclk, hresetn, update_valid, update_ready, update_box, update_index, node_box,
    node_links, node_index, node_valid, node_ready, hsel, haddr, htrans, hwrite, hsize, hready, hwdata, hreadyout,
    hresp, hrdata, scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input hclk;
  input hresetn;
  input update_valid;
  output update_ready;
  input [95:0] update_box;
  input [9:0] update_index;
  output [95:0] node_box;
  output [24:0] node_links;
  output [9:0] node_index;
  output node_valid;
  input node_ready;
  input hsel;
  input [7:0] haddr;
  input [1:0] htrans;
  input hwrite;
  input [2:0] hsize;
  input hready;
  input [31:0] hwdata;
  output hreadyout;
  output hresp;
  output [31:0] hrdata;
  input scan_en;
  input scan_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire low;
  wire ready_n;
  wire valid_n;
  wire chain0_q1;
  wire chain1_q1;
  wire chain2_q0;
  wire chain3_q0;
  wire chain4_q1;
  wire chain5_q0;
  wire chain5_lockup;
  wire chain5_q1;
  wire chain6_q0;
  wire chain7_q0;

  assign node_box = 96'h0;
  assign node_links = 25'h0;
  assign node_index = 10'h0;
  assign hrdata = 32'h0;

  TIELOx1_ASAP7_75t_L tie_low (.L(low));
  TIELOx1_ASAP7_75t_L hresp_tie (.L(hresp));

  // Hold update_ready's start value: the flop loads its own output
  SDFHx1_ASAP7_75t_L ready_flop (.CLK(clk), .D(ready_n), .SE(scan_en), .SI(scan_in[0]), .QN(ready_n));
  INVx1_ASAP7_75t_L ready_inverter (.A(ready_n), .Y(update_ready));
  SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk), .D(chain0_q1), .SE(scan_en), .SI(ready_n), .QN(chain0_q1));
  BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(chain0_q1), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L valid_flop (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(valid_n));
  INVx1_ASAP7_75t_L valid_inverter (.A(valid_n), .Y(node_valid));
  SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk), .D(chain1_q1), .SE(scan_en), .SI(valid_n), .QN(chain1_q1));
  BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(chain1_q1), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(clk), .D(chain2_q0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
  BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(chain2_q0), .Y(scan_out[2]));

  SDFHx1_ASAP7_75t_L chain3_flop0 (.CLK(clk), .D(chain3_q0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
  BUFx2_ASAP7_75t_L scan_out_buffer_3 (.A(chain3_q0), .Y(scan_out[3]));

  SDFHx1_ASAP7_75t_L hreadyout_flop (.CLK(hclk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(hreadyout));
  SDFHx1_ASAP7_75t_L chain4_flop1 (.CLK(hclk), .D(chain4_q1), .SE(scan_en), .SI(hreadyout), .QN(chain4_q1));
  BUFx2_ASAP7_75t_L scan_out_buffer_4 (.A(chain4_q1), .Y(scan_out[4]));

  SDFHx1_ASAP7_75t_L chain5_flop0 (.CLK(hclk), .D(chain5_q0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
  DLLx1_ASAP7_75t_L chain5_lockup_latch (.CLK(hclk), .D(chain5_q0), .Q(chain5_lockup));
  SDFHx1_ASAP7_75t_L chain5_flop1 (.CLK(clk), .D(chain5_q1), .SE(scan_en), .SI(chain5_lockup), .QN(chain5_q1));
  BUFx2_ASAP7_75t_L scan_out_buffer_5 (.A(chain5_q1), .Y(scan_out[5]));

  SDFHx1_ASAP7_75t_L chain6_flop0 (.CLK(clk), .D(chain6_q0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
  BUFx2_ASAP7_75t_L scan_out_buffer_6 (.A(chain6_q0), .Y(scan_out[6]));

  SDFHx1_ASAP7_75t_L chain7_flop0 (.CLK(clk), .D(chain7_q0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
  BUFx2_ASAP7_75t_L scan_out_buffer_7 (.A(chain7_q0), .Y(scan_out[7]));
endmodule
