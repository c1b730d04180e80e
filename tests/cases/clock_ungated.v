// =============================================================================
// clock_ungated.v : netlist with every flop ungated, for the gating check
// =============================================================================

module clock_ungated (clk, scan_clk, test_mode, scan_en, d, q);
  input clk;
  input scan_clk;
  input test_mode;
  input scan_en;
  input [3:0] d;
  output [3:0] q;
  wire select_n, root, trunk, leaf_0, leaf_1;
  wire [3:0] qn;

  INVx1_ASAP7_75t_L u_select (.A(test_mode), .Y(select_n));
  AO22x2_ASAP7_75t_L u_clk_mux (.A1(clk), .A2(select_n), .B1(scan_clk), .B2(test_mode), .Y(root));
  BUFx12_ASAP7_75t_L clkbuf_0_root (.A(root), .Y(trunk));
  BUFx4_ASAP7_75t_L clkbuf_1_0_root (.A(trunk), .Y(leaf_0));
  BUFx4_ASAP7_75t_L clkbuf_1_1_root (.A(trunk), .Y(leaf_1));

  SDFHx1_ASAP7_75t_L \data[0]$_DFF_P_  (.CLK(leaf_0), .D(d[0]), .SE(scan_en), .SI(d[3]), .QN(qn[0]));
  SDFHx1_ASAP7_75t_L \data[1]$_DFF_P_  (.CLK(leaf_0), .D(d[1]), .SE(scan_en), .SI(qn[0]), .QN(qn[1]));
  SDFHx1_ASAP7_75t_L \data[2]$_DFF_P_  (.CLK(leaf_1), .D(d[2]), .SE(scan_en), .SI(qn[1]), .QN(qn[2]));
  SDFHx1_ASAP7_75t_L \data[3]$_DFF_P_  (.CLK(leaf_1), .D(d[3]), .SE(scan_en), .SI(qn[2]), .QN(qn[3]));

  INVx1_ASAP7_75t_L u_q0 (.A(qn[0]), .Y(q[0]));
  INVx1_ASAP7_75t_L u_q1 (.A(qn[1]), .Y(q[1]));
  INVx1_ASAP7_75t_L u_q2 (.A(qn[2]), .Y(q[2]));
  INVx1_ASAP7_75t_L u_q3 (.A(qn[3]), .Y(q[3]));
endmodule
