// =============================================================================
// clock_mux.sv : functional or scan clock select
// =============================================================================

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  assign select_n = ~select;

  // The kit has no mux cell, so an AO22 is instantiated as the clock root.
  // As an instance it survives synthesis and gives timing a fixed pin where
  // the two clocks meet. The select only moves with test_mode, which is static
  // in each mode, so the mux need not switch without glitches.
  AO22x2_ASAP7_75t_L u_cell (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
