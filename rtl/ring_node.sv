// =============================================================================
// ring_node.sv : register ring node, hop-count addressed
// =============================================================================

module ring_node (
  input  logic        clk,
  input  logic        rst_n,

  // ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // crossing
  output logic        acc_start,
  output logic [15:0] acc_addr,
  output logic        acc_write,
  output logic [31:0] acc_wdata,
  input  logic        acc_idle,
  input  logic        core_ready,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic [7:0]  acc_status
);

  localparam logic [7:0] CMD_READ         = 8'h01;
  localparam logic [7:0] CMD_WRITE        = 8'h02;
  localparam logic [7:0] RESPONSE_MARK    = 8'h80;
  localparam logic [7:0] STATUS_BAD_FRAME = 8'h03;
  localparam int         RESPONSE_BYTES   = 6;

  typedef enum logic [2:0] {
    NODE_WAIT    = 3'd0,
    NODE_READY   = 3'd1,
    NODE_TAKE    = 3'd2,
    NODE_EXECUTE = 3'd3,
    NODE_ACCESS  = 3'd4,
    NODE_RESPOND = 3'd5
  } node_state_e;

  node_state_e state;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic       in_valid;
  logic [7:0] in_data;
  logic       prev_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      prev_valid <= 1'b0;
    end else begin
      in_valid   <= ring_in_valid;
      prev_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  // ---------------------------------------------------------------------------
  // Frame classification
  // ---------------------------------------------------------------------------

  logic frame_start;
  logic frame_end;
  logic is_response;
  logic hop_zero;
  logic start_forward;
  logic start_take;
  logic forwarding;
  logic forward_byte;

  assign frame_start   = in_valid && !prev_valid;
  assign frame_end     = !in_valid && prev_valid;
  assign is_response   = in_data[7];
  assign hop_zero      = (in_data[6:0] == 7'd0);
  assign start_forward = frame_start && (state == NODE_READY) && (is_response || !hop_zero);
  assign start_take    = frame_start && (state == NODE_READY) && !is_response && hop_zero;

  always_ff @(posedge clk) begin
    if (!rst_n)
      forwarding <= 1'b0;
    else if (start_forward)
      forwarding <= 1'b1;
    else if (!in_valid)
      forwarding <= 1'b0;
  end

  assign forward_byte = start_forward || (forwarding && in_valid);

  // ---------------------------------------------------------------------------
  // Request collection
  // ---------------------------------------------------------------------------

  logic [3:0] byte_count;
  logic [7:0] command;
  logic       frame_valid;

  always_ff @(posedge clk) begin
    if (start_take)
      byte_count <= 4'd1;
    else if ((state == NODE_TAKE) && in_valid && (byte_count != 4'hf))
      byte_count <= byte_count + 4'd1;
  end

  always_ff @(posedge clk) begin
    if ((state == NODE_TAKE) && in_valid) begin
      case (byte_count)
        4'd1:    command        <= in_data;
        4'd2:    acc_addr[15:8] <= in_data;
        4'd3:    acc_addr[7:0]  <= in_data;
        4'd4,
        4'd5,
        4'd6,
        4'd7:    acc_wdata      <= {acc_wdata[23:0], in_data};
        default: ;
      endcase
    end
  end

  assign frame_valid = ((command == CMD_READ) && (byte_count == 4'd4))
                    || ((command == CMD_WRITE) && (byte_count == 4'd8));

  always_ff @(posedge clk) begin
    if ((state == NODE_TAKE) && frame_end)
      acc_write <= (command == CMD_WRITE);
  end

  // ---------------------------------------------------------------------------
  // Node state
  // ---------------------------------------------------------------------------

  logic [2:0] response_index;
  logic       response_last;

  assign response_last = (response_index == 3'(RESPONSE_BYTES - 1));
  assign acc_start     = (state == NODE_EXECUTE) && acc_idle;

  // After reset the node serves nothing until the core side is ready and an
  // acknowledge left over from before the reset has fallen. The synchronizer
  // keeps core_ready low for the first two cycles, so the tail of a frame cut
  // by the reset always starts while the node waits and is dropped whole.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= NODE_WAIT;
    end else begin
      case (state)
        NODE_WAIT:    if (core_ready && acc_idle) state <= NODE_READY;
        NODE_READY:   if (start_take)             state <= NODE_TAKE;
        NODE_TAKE:    if (frame_end)              state <= frame_valid ? NODE_EXECUTE : NODE_RESPOND;
        NODE_EXECUTE: if (acc_idle)               state <= NODE_ACCESS;
        NODE_ACCESS:  if (acc_done)               state <= NODE_RESPOND;
        NODE_RESPOND: if (response_last)          state <= NODE_READY;
        default:                                  state <= NODE_WAIT;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Response frame
  // ---------------------------------------------------------------------------

  logic [8*RESPONSE_BYTES-1:0] response;

  always_ff @(posedge clk) begin
    if ((state == NODE_TAKE) && frame_end && !frame_valid)
      response <= {RESPONSE_MARK, STATUS_BAD_FRAME, 32'd0};
    else if ((state == NODE_ACCESS) && acc_done)
      response <= {RESPONSE_MARK, acc_status, acc_rdata};
    else if (state == NODE_RESPOND)
      response <= {response[8*RESPONSE_BYTES-9:0], 8'd0};
  end

  always_ff @(posedge clk) begin
    if (state != NODE_RESPOND)
      response_index <= 3'd0;
    else
      response_index <= response_index + 3'd1;
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else if (forward_byte) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= (start_forward && !is_response) ? {1'b0, in_data[6:0] - 7'd1} : in_data;
    end else if (state == NODE_RESPOND) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= response[8*RESPONSE_BYTES-1 -: 8];
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end
  end

endmodule
