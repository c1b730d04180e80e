// =============================================================================
// replay_queue.sv : parked PDUs of busy bearers
// =============================================================================

module replay_queue
  import pdcp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tick_step,

  // slot for every new PDU between S0 and S3
  output logic        slot_ok,
  input  logic        slot_reserve,

  // S3 outcome of a PDU
  input  logic        s3_valid,
  input  logic        s3_replay,
  input  logic        s3_park,
  input  logic        s3_waiting,
  input  descriptor_t s3_desc,
  input  age_t        s3_age,

  // busy bit changes
  input  logic        set_valid,
  input  bearer_t     set_bearer,
  input  logic        clear_valid,
  input  bearer_t     clear_bearer,
  input  logic        end_clear_valid,
  input  bearer_t     end_clear_bearer,

  // search by S1 for an older parked PDU of the same bearer, or for an
  // earlier one of an expiry
  input  bearer_t     search_bearer,
  input  logic        search_expiry,
  input  age_t        search_overdue,
  output logic        search_hit,

  // oldest PDU whose bearer is free, for S0
  output logic        cand_valid,
  output descriptor_t cand_desc,
  output count_t      cand_count_plus1,
  output age_t        cand_age,
  input  logic        cand_take
);

  localparam int ENTRIES = 32;

  // ---------------------------------------------------------------------------
  // Order pointers and slots
  // ---------------------------------------------------------------------------

  logic [5:0] head;
  logic [5:0] tail;
  logic [5:0] slots;
  logic       push;
  logic       returned;
  logic       head_step;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_waiting;
  logic [ENTRIES-1:0] entry_claimed;
  descriptor_t        entry_desc [ENTRIES];
  age_t               entry_age [ENTRIES];

  assign push      = s3_valid && !s3_replay && s3_park;
  assign returned  = s3_valid && !s3_replay && !s3_park;
  assign head_step = (head != tail) && !entry_valid[head[4:0]];
  assign slot_ok   = (slots != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      slots <= 6'(ENTRIES);
    end else begin
      head  <= head + 6'(head_step);
      tail  <= tail + 6'(push);
      slots <= slots - 6'(slot_reserve) + 6'(returned) + 6'(head_step);
    end
  end

  // ---------------------------------------------------------------------------
  // PDU in flight and candidate register
  // ---------------------------------------------------------------------------

  logic        flight_valid;
  logic [4:0]  flight_index;
  logic        cand_held;
  logic [4:0]  cand_index;
  logic        cand_drop;
  logic        cand_load;
  logic        resolve;
  logic [4:0]  pick_index;
  logic        pick_found;

  assign resolve    = s3_valid && s3_replay;
  assign cand_drop  = cand_held && !cand_take && (entry_waiting[cand_index] || (resolve && s3_park));
  assign cand_load  = (!cand_held || cand_take) && pick_found;
  assign cand_valid = cand_held && !flight_valid && !entry_waiting[cand_index];

  // Only one replayed PDU is in flight at a time, and the candidate is chosen
  // again, a cycle after it is dropped, whenever the PDU in flight parks. The
  // PDU in flight is then the oldest entry of its bearer, so it parks again
  // only for the busy bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      cand_held    <= 1'b0;
    end else begin
      if (cand_take)
        flight_valid <= 1'b1;
      else if (resolve)
        flight_valid <= 1'b0;
      if (cand_load)
        cand_held <= 1'b1;
      else if (cand_take || cand_drop)
        cand_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_take)
      flight_index <= cand_index;
  end

  // ---------------------------------------------------------------------------
  // Oldest eligible entry from the head
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] from_head;
  logic [ENTRIES-1:0] eligible_high;

  assign eligible      = entry_valid & ~entry_waiting & ~entry_claimed;
  assign from_head     = ~((ENTRIES'(1) << head[4:0]) - ENTRIES'(1));
  assign eligible_high = eligible & from_head;

  always_comb begin
    pick_found = |eligible;
    pick_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (eligible[i])
        pick_index = 5'(i);
    end
    if (|eligible_high) begin
      for (int i = ENTRIES - 1; i >= 0; i--) begin
        if (eligible_high[i])
          pick_index = 5'(i);
      end
    end
  end

  logic cand_clk;

  clock_gate u_cand_gate (
    .clk         (clk),
    .enable      (cand_load),
    .test_enable (scan_en),
    .gated_clk   (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    cand_index       <= pick_index;
    cand_desc        <= entry_desc[pick_index];
    cand_count_plus1 <= entry_desc[pick_index].count + 32'd1;
  end

  // The candidate's age counts on beside its entry's
  logic cand_age_clk;

  clock_gate u_cand_age_gate (
    .clk         (clk),
    .enable      (cand_load || tick_step),
    .test_enable (scan_en),
    .gated_clk   (cand_age_clk)
  );

  always_ff @(posedge cand_age_clk) begin
    if (cand_load)
      cand_age <= age_after(entry_age[pick_index], tick_step);
    else
      cand_age <= age_after(cand_age, tick_step);
  end

  // ---------------------------------------------------------------------------
  // Search for new PDUs and expiries, the PDU in flight left out
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] search_match;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_search
    assign search_match[i] = entry_valid[i] && (entry_desc[i].bearer == search_bearer)
                          && !(flight_valid && (flight_index == 5'(i)))
                          && (!search_expiry || accepted_before(entry_age[i], search_overdue));
  end

  assign search_hit = |search_match;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // The entry flags change only on these events, so one gate serves all
  // of them. It opens in reset too, for the flags' synchronous reset.
  logic flag_event;
  logic flag_clk;

  assign flag_event = push || resolve || set_valid || clear_valid || end_clear_valid
                   || cand_load || cand_drop;

  // Every entry's age steps with the tick, so one gate serves them too
  logic age_clk;

  clock_gate u_age_gate (
    .clk         (clk),
    .enable      (push || tick_step),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (flag_event || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        push_here;
    logic        resolve_here;
    logic        set_here;
    logic        clear_here;
    logic        entry_clk;
    descriptor_t stored;

    assign push_here    = push && (tail[4:0] == 5'(i));
    assign resolve_here = resolve && (flight_index == 5'(i));
    assign set_here     = set_valid && (set_bearer == stored.bearer);
    assign clear_here   = (clear_valid && (clear_bearer == stored.bearer))
                       || (end_clear_valid && (end_clear_bearer == stored.bearer));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= s3_desc;
    end

    assign entry_desc[i] = stored;

    always_ff @(posedge age_clk) begin
      if (push_here)
        entry_age[i] <= age_after(s3_age, tick_step);
      else
        entry_age[i] <= age_after(entry_age[i], tick_step);
    end

    always_ff @(posedge flag_clk) begin
      if (!rst_n) begin
        entry_valid[i]   <= 1'b0;
        entry_waiting[i] <= 1'b0;
        entry_claimed[i] <= 1'b0;
      end else begin
        if (push_here)
          entry_valid[i] <= 1'b1;
        else if (resolve_here && !s3_park)
          entry_valid[i] <= 1'b0;

        if (push_here || (resolve_here && s3_park))
          entry_waiting[i] <= s3_waiting;
        else if (set_here)
          entry_waiting[i] <= 1'b1;
        else if (clear_here)
          entry_waiting[i] <= 1'b0;

        if (cand_load && (pick_index == 5'(i)))
          entry_claimed[i] <= 1'b1;
        else if (resolve_here || (cand_drop && (cand_index == 5'(i))) || push_here)
          entry_claimed[i] <= 1'b0;
      end
    end
  end

endmodule
