// =============================================================================
// ingress_buffer.sv : ingress skid buffer and COUNT+1 precompute
// =============================================================================

module ingress_buffer
  import pdcp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        tick_step,

  input  logic        in_valid,
  input  logic [95:0] in_data,
  output logic        in_ready,

  output logic        out_valid,
  output descriptor_t out_desc,
  output count_t      out_count_plus1,
  output age_t        out_age,
  input  logic        out_take,

  // search by S1 of the state pipeline for an earlier PDU of an expiry
  input  bearer_t     search_bearer,
  input  age_t        search_overdue,
  output logic        search_hit,

  output logic        evt_accepted
);

  // ---------------------------------------------------------------------------
  // Occupancy and ready
  // ---------------------------------------------------------------------------

  logic        in_ready_q;
  logic        input_valid;
  descriptor_t input_desc;
  logic        head_valid;
  descriptor_t head_desc;
  count_t      head_plus1;
  logic        spare_valid;
  descriptor_t spare_desc;
  count_t      spare_plus1;

  logic        push;
  logic        pop;
  logic [1:0]  held;
  logic [1:0]  held_after_pop;
  logic        input_move;
  logic [2:0]  total;
  logic [2:0]  total_next;
  count_t      input_plus1;

  assign push           = in_valid && in_ready_q;
  assign pop            = out_take && head_valid;
  assign held           = {1'b0, head_valid} + {1'b0, spare_valid};
  assign held_after_pop = held - {1'b0, pop};
  assign input_move     = input_valid && (held_after_pop != 2'd2);
  assign total          = {1'b0, held} + {2'b0, input_valid};
  assign total_next     = total + {2'b0, push} - {2'b0, pop};
  assign input_plus1    = input_desc.count + 32'd1;

  // The ready flop promises one slot for the next cycle, so it falls as soon
  // as three descriptors would be held.
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_ready_q <= 1'b0;
    else
      in_ready_q <= enable && (total_next <= 3'd2);
  end

  assign in_ready = in_ready_q;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic input_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_desc <= descriptor_t'(in_data);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else if (push)
      input_valid <= 1'b1;
    else if (input_move)
      input_valid <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Two-entry output FIFO
  // ---------------------------------------------------------------------------

  logic head_load;
  logic head_from_spare;
  logic spare_load;
  logic head_valid_next;
  logic spare_valid_next;
  logic head_clk;
  logic spare_clk;

  assign head_from_spare  = spare_valid && (pop || !head_valid);
  assign head_load        = head_from_spare || (input_move && (held_after_pop == 2'd0));
  assign spare_load       = input_move && (held_after_pop == 2'd1);
  assign head_valid_next  = (held_after_pop != 2'd0) || input_move;
  assign spare_valid_next = (held_after_pop == 2'd2) || spare_load;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_spare) begin
      head_desc  <= spare_desc;
      head_plus1 <= spare_plus1;
    end else begin
      head_desc  <= input_desc;
      head_plus1 <= input_plus1;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_desc  <= input_desc;
    spare_plus1 <= input_plus1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  assign out_valid       = head_valid;
  assign out_desc        = head_desc;
  assign out_count_plus1 = head_plus1;

  // ---------------------------------------------------------------------------
  // Ticks since acceptance
  // ---------------------------------------------------------------------------

  age_t input_age;
  age_t head_age;
  age_t spare_age;
  logic age_clk;

  clock_gate u_age_gate (
    .clk         (clk),
    .enable      (push || head_load || spare_load || tick_step),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk) begin
    if (push)
      input_age <= age_after('0, tick_step);
    else
      input_age <= age_after(input_age, tick_step);

    if (head_from_spare)
      head_age <= age_after(spare_age, tick_step);
    else if (head_load)
      head_age <= age_after(input_age, tick_step);
    else
      head_age <= age_after(head_age, tick_step);

    if (spare_load)
      spare_age <= age_after(input_age, tick_step);
    else
      spare_age <= age_after(spare_age, tick_step);
  end

  assign out_age = head_age;

  // ---------------------------------------------------------------------------
  // Search
  // ---------------------------------------------------------------------------

  // Every accepted descriptor that S0 has not taken is in one of the three
  // registers, so an expiry in S1 finds here each PDU of its bearer that was
  // accepted before the tick at which its deadline is reached.
  assign search_hit = (input_valid && (input_desc.bearer == search_bearer)
                       && accepted_before(input_age, search_overdue))
                   || (head_valid  && (head_desc.bearer  == search_bearer)
                       && accepted_before(head_age, search_overdue))
                   || (spare_valid && (spare_desc.bearer == search_bearer)
                       && accepted_before(spare_age, search_overdue));

  // ---------------------------------------------------------------------------
  // Accepted count event
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      evt_accepted <= 1'b0;
    else
      evt_accepted <= push;
  end

endmodule
