// =============================================================================
// node_bank.sv : one node bank, four macros with merge writes
// =============================================================================

module node_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // request from the crossbar
  input  logic        req_valid,
  input  logic [3:0]  req_master,
  input  logic [3:0]  req_tag,
  input  logic [8:0]  req_index,
  input  logic        req_desc,
  input  logic        req_write,
  input  logic [3:0]  req_mask,
  input  logic [63:0] req_wdata,

  // response to the crossbar
  output logic        rsp_valid,
  output logic [3:0]  rsp_master,
  output logic [3:0]  rsp_tag,
  output logic        rsp_write,
  output logic [63:0] rsp_rdata
);

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  logic        request_clk;
  logic        request_valid;
  logic [3:0]  request_master;
  logic [3:0]  request_tag;
  logic [8:0]  request_index;
  logic        request_desc;
  logic        request_write;
  logic [3:0]  request_mask;
  logic [63:0] request_wdata;
  logic        request_masked;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= req_valid;
  end

  // The fields stay loaded after the request has passed, which a masked
  // write needs: it writes from them two cycles later.
  always_ff @(posedge request_clk) begin
    request_master <= req_master;
    request_tag    <= req_tag;
    request_index  <= req_index;
    request_desc   <= req_desc;
    request_write  <= req_write;
    request_mask   <= req_mask;
    request_wdata  <= req_wdata;
  end

  assign request_masked = request_write & ~request_desc & (request_mask != 4'b1111);

  // ---------------------------------------------------------------------------
  // Access stage, macro has sampled
  // ---------------------------------------------------------------------------

  logic        access_valid;
  logic [3:0]  access_master;
  logic [3:0]  access_tag;
  logic        access_write;
  logic        access_read;
  logic        access_merge;
  logic [1:0]  access_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_read  <= 1'b0;
      access_merge <= 1'b0;
    end else begin
      access_valid <= request_valid;
      access_read  <= request_valid & (~request_write | request_masked);
      access_merge <= request_valid & request_masked;
    end
  end

  always_ff @(posedge clk) begin
    access_master <= request_master;
    access_tag    <= request_tag;
    access_write  <= request_write;
    access_select <= {request_desc, request_index[8]};
  end

  // ---------------------------------------------------------------------------
  // Response register
  // ---------------------------------------------------------------------------

  logic        response_clk;
  logic        merge_valid;
  logic [63:0] read_word;
  logic [63:0] link_lo_rdata;
  logic [63:0] link_hi_rdata;
  logic [63:0] desc_lo_rdata;
  logic [63:0] desc_hi_rdata;

  always_comb begin
    case (access_select)
      2'b00:   read_word = link_lo_rdata;
      2'b01:   read_word = link_hi_rdata;
      2'b10:   read_word = desc_lo_rdata;
      default: read_word = desc_hi_rdata;
    endcase
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access_read),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid   <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      rsp_valid   <= access_valid;
      merge_valid <= access_merge;
    end
  end

  always_ff @(posedge clk) begin
    rsp_master <= access_master;
    rsp_tag    <= access_tag;
    rsp_write  <= access_write;
  end

  always_ff @(posedge response_clk)
    rsp_rdata <= read_word;

  // ---------------------------------------------------------------------------
  // Macro inputs
  // ---------------------------------------------------------------------------

  logic [63:0] group_mask;
  logic [63:0] write_word;
  logic        macro_access;
  logic        macro_write;
  logic [3:0]  macro_select;
  logic [3:0]  macro_enable;

  assign group_mask = {{6{request_mask[3]}}, {13{request_mask[2]}},
                       {13{request_mask[1]}}, {32{request_mask[0]}}};

  // merge_valid marks the write half of a masked write: the old word is in
  // the response register and the request fields are still loaded
  assign write_word = merge_valid ? ((rsp_rdata & ~group_mask) | (request_wdata & group_mask))
                                  : request_wdata;

  assign macro_access = request_valid | merge_valid;
  assign macro_write  = merge_valid | (request_valid & request_write & ~request_masked);

  assign macro_select[0] = ~request_desc & ~request_index[8];
  assign macro_select[1] = ~request_desc &  request_index[8];
  assign macro_select[2] =  request_desc & ~request_index[8];
  assign macro_select[3] =  request_desc &  request_index[8];

  // chip enables held low during scan shift
  assign macro_enable = {4{macro_access & ~scan_en}} & macro_select;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  sram_256x64 u_link_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_enable[0]),
    .we      (macro_write),
    .addr    (request_index[7:0]),
    .wdata   (write_word),
    .rdata   (link_lo_rdata)
  );

  sram_256x64 u_link_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_enable[1]),
    .we      (macro_write),
    .addr    (request_index[7:0]),
    .wdata   (write_word),
    .rdata   (link_hi_rdata)
  );

  sram_256x64 u_desc_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_enable[2]),
    .we      (macro_write),
    .addr    (request_index[7:0]),
    .wdata   (write_word),
    .rdata   (desc_lo_rdata)
  );

  sram_256x64 u_desc_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_enable[3]),
    .we      (macro_write),
    .addr    (request_index[7:0]),
    .wdata   (write_word),
    .rdata   (desc_hi_rdata)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // A masked write owns the bank for two more cycles
  assert property (@(posedge clk) disable iff (!rst_n)
                   ((request_valid & request_masked) | access_merge) |-> !req_valid)
    else $error("node_bank: request during a masked write");

endmodule
