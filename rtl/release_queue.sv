// =============================================================================
// release_queue.sv : release stream FIFO with release engine port
// =============================================================================

module release_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // state pipeline, one slot reserved at S0 for every write at S3
  input  logic        pipe_reserve,
  input  logic        pipe_return,
  input  logic        pipe_write,
  input  logic [31:0] pipe_data,
  output logic        pipe_ok,

  // release engine
  input  logic        push_valid,
  input  logic [31:0] push_handle,
  output logic        push_ready,

  // stream port
  output logic        rel_valid,
  output logic [31:0] rel_data,
  input  logic        rel_ready,

  output logic        evt_released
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
  logic                  push_take;
  logic                  move;
  logic [PTR_BITS-1:0]   push_ptr;

  assign push_ready = (space != '0);
  assign pipe_ok    = (space > COUNT_BITS'(1)) || ((space == COUNT_BITS'(1)) && !push_valid);
  assign push_take  = push_valid && push_ready;
  assign move       = (count != '0) && (!out_valid || rel_ready);
  assign push_ptr   = write_ptr + PTR_BITS'(pipe_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      space     <= COUNT_BITS'(DEPTH);
    end else begin
      write_ptr <= write_ptr + PTR_BITS'(pipe_write) + PTR_BITS'(push_take);
      read_ptr  <= read_ptr + PTR_BITS'(move);
      count     <= count + COUNT_BITS'(pipe_write) + COUNT_BITS'(push_take) - COUNT_BITS'(move);
      space     <= space - COUNT_BITS'(pipe_reserve) - COUNT_BITS'(push_take)
                 + COUNT_BITS'(pipe_return) + COUNT_BITS'(move);
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [31:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic pipe_here;
    logic push_here;
    logic entry_clk;
    logic [31:0] stored;

    assign pipe_here = pipe_write && (write_ptr == PTR_BITS'(i));
    assign push_here = push_take && (push_ptr == PTR_BITS'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pipe_here || push_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= pipe_here ? pipe_data : push_handle;
    end

    assign entry[i] = stored;
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic        out_clk;
  logic [31:0] out_data;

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
    else if (rel_ready)
      out_valid <= 1'b0;
  end

  assign rel_valid = out_valid;
  assign rel_data  = out_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      evt_released <= 1'b0;
    else
      evt_released <= out_valid && rel_ready;
  end

endmodule
