// =============================================================================
// update_queue.sv : RX_DELIV update stream FIFO
// =============================================================================

module update_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // state pipeline, one slot reserved at S0 for every write at S3
  input  logic        pipe_reserve,
  input  logic        pipe_return,
  input  logic        pipe_write,
  input  logic [40:0] pipe_data,
  output logic        pipe_ok,

  // stream port
  output logic        upd_valid,
  output logic [40:0] upd_data,
  input  logic        upd_ready
);

  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Pointers, occupancy and free space
  // ---------------------------------------------------------------------------

  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] space;
  logic                  out_valid;
  logic                  move;

  assign pipe_ok = (space != '0);
  assign move    = (count != '0) && (!out_valid || upd_ready);

  // Both counts are formed ahead of the ready port, which then only selects,
  // because the ready input arrives late in the cycle.
  logic [COUNT_BITS-1:0] count_stay;
  logic [COUNT_BITS-1:0] count_pop;
  logic [COUNT_BITS-1:0] space_stay;
  logic [COUNT_BITS-1:0] space_pop;

  assign count_stay = count + COUNT_BITS'(pipe_write);
  assign count_pop  = count_stay - COUNT_BITS'(1);
  assign space_stay = space - COUNT_BITS'(pipe_reserve) + COUNT_BITS'(pipe_return);
  assign space_pop  = space_stay + COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      space     <= COUNT_BITS'(DEPTH);
    end else begin
      write_ptr <= write_ptr + PTR_BITS'(pipe_write);
      read_ptr  <= read_ptr + PTR_BITS'(move);
      count     <= move ? count_pop : count_stay;
      space     <= move ? space_pop : space_stay;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [40:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write_here;
    logic entry_clk;
    logic [40:0] stored;

    assign write_here = pipe_write && (write_ptr == PTR_BITS'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= pipe_data;
    end

    assign entry[i] = stored;
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic        out_clk;
  logic [40:0] out_data;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= entry[read_ptr];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (move)
      out_valid <= 1'b1;
    else if (upd_ready)
      out_valid <= 1'b0;
  end

  assign upd_valid = out_valid;
  assign upd_data  = out_data;

endmodule
