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

  // Asynchronous assert, release two edges after rst_n_in rises
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};
  end

  // In test mode the pin drives the domain directly, so the tester controls
  // reset without passing through these two unscanned flops.
  assign rst_n_out = test_mode ? rst_n_in : stages[1];

endmodule
