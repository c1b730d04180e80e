// =============================================================================
// node_xbar.sv : crossbar from node-pool masters to the eight banks
// =============================================================================

module node_xbar #(
  parameter int NUM_WALKERS = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // master requests
  input  logic [NUM_WALKERS+1:0]               m_req_valid,
  output logic [NUM_WALKERS+1:0]               m_req_ready,
  input  logic [NUM_WALKERS+1:0][11:0]         m_req_node,
  input  logic [NUM_WALKERS+1:0]               m_req_desc,
  input  logic [NUM_WALKERS+1:0]               m_req_write,
  input  logic [NUM_WALKERS+1:0][3:0]          m_req_mask,
  input  logic [NUM_WALKERS+1:0][63:0]         m_req_wdata,
  input  logic [NUM_WALKERS+1:0][3:0]          m_req_tag,

  // master responses
  output logic [NUM_WALKERS+1:0]               m_rsp_valid,
  output logic [NUM_WALKERS+1:0]               m_rsp_write,
  output logic [NUM_WALKERS+1:0][3:0]          m_rsp_tag,
  output logic [NUM_WALKERS+1:0][63:0]         m_rsp_rdata,

  // bank requests
  output logic [7:0]                           b_req_valid,
  output logic [7:0][3:0]                      b_req_master,
  output logic [7:0][3:0]                      b_req_tag,
  output logic [7:0][8:0]                      b_req_index,
  output logic [7:0]                           b_req_desc,
  output logic [7:0]                           b_req_write,
  output logic [7:0][3:0]                      b_req_mask,
  output logic [7:0][63:0]                     b_req_wdata,

  // bank responses
  input  logic [7:0]                           b_rsp_valid,
  input  logic [7:0][3:0]                      b_rsp_master,
  input  logic [7:0][3:0]                      b_rsp_tag,
  input  logic [7:0]                           b_rsp_write,
  input  logic [7:0][63:0]                     b_rsp_rdata
);

  localparam int NUM_MASTERS = NUM_WALKERS + 2;
  localparam int NUM_BANKS   = 8;

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------

  logic [NUM_BANKS-1:0][NUM_MASTERS-1:0] bank_request;
  logic [NUM_MASTERS-1:0]                master_masked;

  always_comb begin
    for (int m = 0; m < NUM_MASTERS; m++) begin
      master_masked[m] = m_req_write[m] & ~m_req_desc[m] & (m_req_mask[m] != 4'b1111);
      for (int b = 0; b < NUM_BANKS; b++)
        bank_request[b][m] = m_req_valid[m] & (m_req_node[m][11:9] == 3'(b));
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin arbiter per bank
  // ---------------------------------------------------------------------------

  logic [NUM_BANKS-1:0][NUM_MASTERS-1:0] grant;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_arbiter
    logic [NUM_MASTERS-1:0] priority_mask;
    logic [NUM_MASTERS-1:0] eligible;
    logic [NUM_MASTERS-1:0] eligible_high;
    logic [NUM_MASTERS-1:0] grant_high;
    logic [NUM_MASTERS-1:0] grant_any;
    logic [1:0]             blocked_cycles;
    logic                   granted_masked;

    // two idle cycles after a masked write, which the bank needs for its merge
    assign eligible      = bank_request[b] & {NUM_MASTERS{blocked_cycles == 2'd0}};
    assign eligible_high = eligible & priority_mask;
    assign grant_high    = eligible_high & (~eligible_high + 1'b1);
    assign grant_any     = eligible & (~eligible + 1'b1);
    assign grant[b]      = (eligible_high != '0) ? grant_high : grant_any;

    assign granted_masked = (grant[b] & master_masked) != '0;

    // The mask gate also opens in reset, for the mask's synchronous reset
    logic mask_clk;

    clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (grant[b] != '0 || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (!rst_n)
        priority_mask <= '0;
      else
        priority_mask <= ~(grant[b] | (grant[b] - 1'b1));
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        blocked_cycles <= 2'd0;
      else if (granted_masked)
        blocked_cycles <= 2'd2;
      else if (blocked_cycles != 2'd0)
        blocked_cycles <= blocked_cycles - 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Request multiplexers
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      b_req_valid[b]  = grant[b] != '0;
      b_req_master[b] = '0;
      b_req_tag[b]    = '0;
      b_req_index[b]  = '0;
      b_req_desc[b]   = 1'b0;
      b_req_write[b]  = 1'b0;
      b_req_mask[b]   = '0;
      b_req_wdata[b]  = '0;
      for (int m = 0; m < NUM_MASTERS; m++) begin
        b_req_master[b] = b_req_master[b] | ({4{grant[b][m]}} & 4'(m));
        b_req_tag[b]    = b_req_tag[b]    | ({4{grant[b][m]}} & m_req_tag[m]);
        b_req_index[b]  = b_req_index[b]  | ({9{grant[b][m]}} & m_req_node[m][8:0]);
        b_req_desc[b]   = b_req_desc[b]   | (grant[b][m] & m_req_desc[m]);
        b_req_write[b]  = b_req_write[b]  | (grant[b][m] & m_req_write[m]);
        b_req_mask[b]   = b_req_mask[b]   | ({4{grant[b][m]}} & m_req_mask[m]);
        b_req_wdata[b]  = b_req_wdata[b]  | ({64{grant[b][m]}} & m_req_wdata[m]);
      end
    end
  end

  always_comb begin
    for (int m = 0; m < NUM_MASTERS; m++) begin
      m_req_ready[m] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++)
        m_req_ready[m] = m_req_ready[m] | grant[b][m];
    end
  end

  // ---------------------------------------------------------------------------
  // Return registers
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < NUM_MASTERS; m++) begin : g_return
    logic [NUM_BANKS-1:0] hit;
    logic                 return_clk;
    logic                 return_write;
    logic [3:0]           return_tag;
    logic [63:0]          return_rdata;
    logic                 held_valid;
    logic                 held_write;
    logic [3:0]           held_tag;
    logic [63:0]          held_rdata;

    // every access has the same latency and a master is granted at most once
    // a cycle, so at most one bank answers a given master in a cycle
    always_comb begin
      return_write = 1'b0;
      return_tag   = '0;
      return_rdata = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        hit[b]       = b_rsp_valid[b] & (b_rsp_master[b] == 4'(m));
        return_write = return_write | (hit[b] & b_rsp_write[b]);
        return_tag   = return_tag   | ({4{hit[b]}} & b_rsp_tag[b]);
        return_rdata = return_rdata | ({64{hit[b]}} & b_rsp_rdata[b]);
      end
    end

    clock_gate u_return_gate (
      .clk         (clk),
      .enable      (hit != '0),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n)
        held_valid <= 1'b0;
      else
        held_valid <= hit != '0;
    end

    always_ff @(posedge return_clk) begin
      held_write <= return_write;
      held_tag   <= return_tag;
      held_rdata <= return_rdata;
    end

    assign m_rsp_valid[m] = held_valid;
    assign m_rsp_write[m] = held_write;
    assign m_rsp_tag[m]   = held_tag;
    assign m_rsp_rdata[m] = held_rdata;

    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(hit))
      else $error("node_xbar: two banks answer master %0d in one cycle", m);
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  initial assert (NUM_MASTERS <= 16)
    else $error("node_xbar: master index is four bits");

endmodule
