// =============================================================================
// clock_mux_stand_in.sv : clock mux text read by synthesis only
// =============================================================================

// gatesyn infers no clock gate behind a clock that two inputs make, so the
// functional clock passes a buffer here and the AO22 is kept beside it with
// an open output. netlist_edit.tcl moves the clock back onto the AO22 and
// removes the buffer, and eqcheck proves the result against rtl/clock_mux.sv.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;
  logic mux_out;

  assign select_n = ~select;

  (* keep *)
  AO22x2_ASAP7_75t_L u_cell (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (mux_out)
  );

  BUFx2_ASAP7_75t_L u_pass (
    .A (clk0),
    .Y (clk_out)
  );

endmodule
