// =============================================================================
// reset_sync.sv : reset synchronizer with test bypass
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stages;
  logic       test_mode_n;

  // Asynchronous assert, release two edges after rst_n_in rises
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};
  end

  // In test mode the pin drives the domain directly, so the tester controls
  // reset without passing through these two unscanned flops. The select is a
  // kit AO22 so that synthesis cannot fold the raw pin into a consensus term,
  // which would leave it a structural path to every flop in functional mode.
  assign test_mode_n = ~test_mode;

  AO22x2_ASAP7_75t_L u_bypass (
    .A1 (stages[1]),
    .A2 (test_mode_n),
    .B1 (rst_n_in),
    .B2 (test_mode),
    .Y  (rst_n_out)
  );

endmodule
