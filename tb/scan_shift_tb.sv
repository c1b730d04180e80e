// =============================================================================
// scan_shift_tb.sv : scan shift bench of the routed netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS = 8;
  localparam time   PERIOD = 10ns;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic        clk        = 1'b0;
  logic        rst_n      = 1'b1;
  logic        scan_clk   = 1'b0;
  logic        scan_en    = 1'b1;
  logic        test_mode  = 1'b1;
  logic        ring_clk   = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;

  logic        in_ready, upd_valid, dlv_valid, rel_valid, ring_out_valid;
  logic [40:0] upd_data;
  logic [95:0] dlv_data;
  logic [31:0] rel_data;
  logic [7:0]  ring_out_data;

  pdcp_rx_reorder dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .in_valid       (1'b0),
    .in_data        (96'b0),
    .in_ready       (in_ready),
    .upd_valid      (upd_valid),
    .upd_data       (upd_data),
    .upd_ready      (1'b0),
    .dlv_valid      (dlv_valid),
    .dlv_data       (dlv_data),
    .dlv_ready      (1'b0),
    .rel_valid      (rel_valid),
    .rel_data       (rel_data),
    .rel_ready      (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Chain figures
  // ---------------------------------------------------------------------------

  int cycles;
  int length [CHAINS];
  int invert [CHAINS];

  initial begin
    int value;

    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "no +cycles");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value))
        $fatal(1, "no +length%0d", chain);
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value))
        $fatal(1, "no +invert%0d", chain);
      invert[chain] = value;
      if (length[chain] < 1 || length[chain] + 20 > cycles)
        $fatal(1, "chain %0d: %0d flops do not fit %0d cycles", chain, length[chain], cycles);
    end
  end

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // A walking one and a walking zero placed by chain number, then
  // alternating bits and a PRBS-15 seeded by chain.
  logic [14:0] prbs [CHAINS];

  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < 32)
      return cycle == 4 + chain;
    if (cycle < 64)
      return cycle != 36 + chain;
    if (cycle < 128)
      return cycle[0] ^ chain[0];
    pattern_bit = prbs[chain][14];
    prbs[chain] = {prbs[chain][13:0], prbs[chain][14] ^ prbs[chain][13]};
  endfunction

  // ---------------------------------------------------------------------------
  // Scan clock
  // ---------------------------------------------------------------------------

  initial begin
    #(PERIOD);
    forever begin
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // ---------------------------------------------------------------------------
  // Shift and check
  // ---------------------------------------------------------------------------

  // scan_in changes and scan_out is sampled in the middle of the low phase.
  // The value sampled before rising edge t left scan_in before edge t - length.
  logic driven [];
  int   checked [CHAINS];
  int   wrong [CHAINS];
  int   first_cycle [CHAINS];
  logic first_expected [CHAINS];
  logic first_got [CHAINS];
  int   failures;

  initial begin
    logic expected;

    #(PERIOD * 3 / 4);
    driven = new[CHAINS * cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs[chain]    = 15'h1 + 15'(chain * 1187);
      checked[chain] = 0;
      wrong[chain]   = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = driven[chain * cycles + cycle - length[chain]] ^ invert[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_cycle[chain]    = cycle;
              first_expected[chain] = expected;
              first_got[chain]      = scan_out[chain];
            end
            wrong[chain]++;
          end
        end
        driven[chain * cycles + cycle] = pattern_bit(chain, cycle);
        scan_in[chain] = driven[chain * cycles + cycle];
      end
      #(PERIOD);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0)
        $display("chain %0d: checked %0d, wrong 0", chain, checked[chain]);
      else begin
        $display("chain %0d: checked %0d, wrong %0d, first at cycle %0d, expected %b, got %b", chain,
                 checked[chain], wrong[chain], first_cycle[chain], first_expected[chain], first_got[chain]);
        failures++;
      end
    end
    if (failures != 0) begin
      $error("%0d chains shifted wrong bits", failures);
      $display("SHIFT FAIL");
    end else
      $display("SHIFT PASS");
    $finish;
  end

endmodule
