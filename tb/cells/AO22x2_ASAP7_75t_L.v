// =============================================================================
// AO22x2_ASAP7_75t_L.v : behavioural AND-OR cell for simulation
// =============================================================================

module AO22x2_ASAP7_75t_L (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
