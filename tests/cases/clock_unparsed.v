// =============================================================================
// clock_unparsed.v : netlist with an assign statement, for the gating check
// =============================================================================

module clock_unparsed (clk, enable, scan_en, d, q);
  input clk;
  input enable;
  input scan_en;
  input d;
  output q;
  wire gated, qn;

  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated));
  SDFHx1_ASAP7_75t_L \data$_DFF_P_  (.CLK(gated), .D(d), .SE(scan_en), .SI(d), .QN(qn));
  assign q = qn;
endmodule
