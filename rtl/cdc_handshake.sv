// =============================================================================
// cdc_handshake.sv : register access crossing, ring clock to core clock
// =============================================================================

module cdc_handshake (
  // ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_start,
  input  logic [15:0] ring_addr,
  input  logic        ring_write,
  input  logic [31:0] ring_wdata,
  output logic        ring_idle,
  output logic        ring_core_ready,
  output logic        ring_done,
  output logic [31:0] ring_rdata,
  output logic [7:0]  ring_status,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_done,
  output logic        acc_valid,
  output logic [15:0] acc_addr,
  output logic        acc_write,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic [7:0]  acc_status
);

  localparam logic [7:0] STATUS_ABORTED = 8'h02;

  // ---------------------------------------------------------------------------
  // Ring side
  // ---------------------------------------------------------------------------

  logic        request;
  logic        ack_sync;
  logic        start_access;
  logic        start_abort;
  logic        finish;
  logic        abort;
  logic [15:0] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;

  // Core side, read across only while ack_sync is high
  logic        acknowledge;
  logic        core_ready;
  logic [31:0] response_rdata;
  logic [7:0]  response_status;

  sync_2ff #(.WIDTH(2)) u_sync_ring (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({acknowledge, core_ready}),
    .q     ({ack_sync, ring_core_ready})
  );

  // The synchronizer resets to ack low and core not ready, and both settle in
  // the same cycle, so a start after reset always sees the true pair.
  assign ring_idle = !request && !ack_sync;

  // An acknowledge wins over a falling core-ready in the same cycle, because
  // the response registers are never reset and the access did complete.
  assign start_access = ring_start && ring_idle && ring_core_ready;
  assign start_abort  = ring_start && ring_idle && !ring_core_ready;
  assign finish       = request && ack_sync;
  assign abort        = request && !ack_sync && !ring_core_ready;

  // Request
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      request <= 1'b0;
    else if (start_access)
      request <= 1'b1;
    else if (finish || abort)
      request <= 1'b0;
  end

  // Operands, held while the request is high
  always_ff @(posedge ring_clk) begin
    if (start_access) begin
      hold_addr  <= ring_addr;
      hold_write <= ring_write;
      hold_wdata <= ring_wdata;
    end
  end

  // Response
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_done <= 1'b0;
    else
      ring_done <= finish || abort || start_abort;
  end

  always_ff @(posedge ring_clk) begin
    if (finish) begin
      ring_rdata  <= response_rdata;
      ring_status <= response_status;
    end else if (abort || start_abort) begin
      ring_rdata  <= '0;
      ring_status <= STATUS_ABORTED;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    CORE_WAIT = 2'd0,
    CORE_IDLE = 2'd1,
    CORE_BUSY = 2'd2,
    CORE_ACK  = 2'd3
  } core_state_e;

  core_state_e core_state;
  core_state_e core_next;
  logic        req_sync;
  logic [5:0]  settle_count;
  logic        settled;

  sync_2ff #(.WIDTH(1)) u_sync_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (req_sync)
  );

  // Core-ready stays low for 32 cycles after any core reset, however short.
  // A ring side that raised its request on the stale high level then sees the
  // fall and aborts before this side leaves CORE_WAIT, and req_sync has long
  // left its reset value.
  assign settled = settle_count[5];

  logic settle_clk;

  clock_gate u_settle_gate (
    .clk         (clk),
    .enable      (!settled || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (settle_clk)
  );

  always_ff @(posedge settle_clk) begin
    if (!rst_n)
      settle_count <= 6'd0;
    else
      settle_count <= settle_count + 6'd1;
  end

  // After a reset the request may still be high from an access that the ring
  // side is about to abort, so the core waits to see it low before serving.
  always_comb begin
    core_next = core_state;
    case (core_state)
      CORE_WAIT: if (settled && init_done && !req_sync)   core_next = CORE_IDLE;
      CORE_IDLE: if (req_sync)                            core_next = CORE_BUSY;
      CORE_BUSY: if (acc_done)                            core_next = CORE_ACK;
      CORE_ACK:  if (!req_sync)                           core_next = CORE_IDLE;
      default:                                            core_next = CORE_WAIT;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      core_state <= CORE_WAIT;
    else
      core_state <= core_next;
  end

  // Acknowledge and core-ready change on the same edge. Core-ready stays low
  // while an access runs whose request has gone, so a ring side that was reset
  // meanwhile cannot take that access's acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      core_ready  <= 1'b0;
      acc_valid   <= 1'b0;
    end else begin
      acknowledge <= (core_next == CORE_ACK);
      core_ready  <= init_done && ((core_next == CORE_IDLE) || ((core_next != CORE_WAIT) && req_sync));
      acc_valid   <= (core_state == CORE_IDLE) && req_sync;
    end
  end

  // Operands and response, no reset
  always_ff @(posedge clk) begin
    if ((core_state == CORE_IDLE) && req_sync) begin
      acc_addr  <= hold_addr;
      acc_write <= hold_write;
      acc_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if ((core_state == CORE_BUSY) && acc_done) begin
      response_rdata  <= acc_rdata;
      response_status <= acc_status;
    end
  end

endmodule
