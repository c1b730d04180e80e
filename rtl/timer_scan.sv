// =============================================================================
// timer_scan.sv : t-Reordering tick, deadline scan and timer words
// =============================================================================

module timer_scan
  import pdcp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] tick_prescale,
  output tick_t       tick,
  output tick_t       tick_next,
  output logic        tick_step,
  output logic        init_done,

  // S0 read, word returned in S1
  input  logic        read_valid,
  input  bearer_t     read_bearer,
  output timer_word_t read_word,

  // cycles that S0 must leave to the scan, one bit a macro
  output logic [1:0]  scan_force,

  // write queue slots, reserved at S0 and returned at S3
  output logic [1:0]  slot_ok,
  input  logic        slot_reserve,
  input  logic        slot_reserve_macro,
  input  logic        slot_return,
  input  logic        slot_return_macro,

  // S3 write
  input  logic        write_valid,
  input  bearer_t     write_bearer,
  input  timer_word_t write_word,

  // expiry operation for S0
  output logic        exp_valid,
  output bearer_t     exp_bearer,
  output tick_t       exp_deadline,
  input  logic        exp_ready
);

  localparam int          QUEUE_DEPTH = 8;
  localparam logic [3:0]  FORCE_AFTER = 4'd15;
  localparam timer_word_t RESET_WORD  = '{
    spare:        5'd0,
    duration_sel: 3'd7,
    limit_m1:     6'd63,
    enable:       1'b1,
    armed:        1'b0,
    deadline:     16'd0
  };

  // ---------------------------------------------------------------------------
  // Tick prescaler and counter
  // ---------------------------------------------------------------------------

  logic [15:0] prescale_count;
  logic [15:0] prescale_limit;

  // The limit is registered, so a new prescale value acts one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n)
      prescale_limit <= 16'(MIN_PRESCALE - 1);
    else if (tick_prescale < 16'(MIN_PRESCALE))
      prescale_limit <= 16'(MIN_PRESCALE - 1);
    else
      prescale_limit <= tick_prescale - 16'd1;
  end

  assign tick_step = (prescale_count >= prescale_limit);
  assign tick_next = tick + 16'(tick_step);

  always_ff @(posedge clk) begin
    if (!rst_n || tick_step)
      prescale_count <= '0;
    else
      prescale_count <= prescale_count + 16'd1;
  end

  // The gates of the tick, the init count and the scan pointers also open in
  // reset, for the synchronous reset of their registers.
  logic tick_clk;

  clock_gate u_tick_gate (
    .clk         (clk),
    .enable      (tick_step || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tick_clk)
  );

  always_ff @(posedge tick_clk) begin
    if (!rst_n)
      tick <= '0;
    else
      tick <= tick_next;
  end

  // ---------------------------------------------------------------------------
  // Init clearing of every timer word
  // ---------------------------------------------------------------------------

  logic [8:0] init_count;
  logic       init_busy;

  assign init_busy = !init_count[8];
  assign init_done = init_count[8];

  logic init_clk;

  clock_gate u_init_gate (
    .clk         (clk),
    .enable      (init_busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (!rst_n)
      init_count <= '0;
    else
      init_count <= init_count + 9'd1;
  end

  // ---------------------------------------------------------------------------
  // Expiry output, alternating between the macros
  // ---------------------------------------------------------------------------

  logic [1:0]  expiry_valid;
  logic [7:0]  expiry_addr [2];
  tick_t       expiry_deadline [2];
  logic        prefer_odd;
  logic        pick_odd;
  logic [1:0]  expiry_taken;

  assign pick_odd     = expiry_valid[1] && (!expiry_valid[0] || prefer_odd);
  assign exp_valid    = |expiry_valid;
  assign exp_bearer   = pick_odd ? {expiry_addr[1], 1'b1} : {expiry_addr[0], 1'b0};
  assign exp_deadline = pick_odd ? expiry_deadline[1] : expiry_deadline[0];
  assign expiry_taken = {exp_ready && exp_valid && pick_odd, exp_ready && exp_valid && !pick_odd};

  always_ff @(posedge clk) begin
    if (!rst_n)
      prefer_odd <= 1'b0;
    else if (exp_ready && exp_valid)
      prefer_odd <= !pick_odd;
  end

  // ---------------------------------------------------------------------------
  // One macro, its write queue and its scan
  // ---------------------------------------------------------------------------

  timer_word_t macro_word [2];
  logic        s0_macro;

  always_ff @(posedge clk) begin
    if (read_valid)
      s0_macro <= read_bearer[0];
  end

  assign read_word = s0_macro ? macro_word[1] : macro_word[0];

  for (genvar m = 0; m < 2; m++) begin : g_macro

    // Port arbitration
    logic        s0_here;
    logic        scan_go;
    logic        drain;
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    timer_word_t wdata;
    timer_word_t rdata;
    logic [3:0]  queue_count;
    logic [7:0]  scan_ptr;
    logic [3:0]  since_scan;
    logic [7:0]  queue_addr [QUEUE_DEPTH];
    timer_word_t queue_word [QUEUE_DEPTH];

    assign s0_here = read_valid && (read_bearer[0] == 1'(m));
    assign scan_go = !init_busy && !s0_here && !expiry_valid[m] && (scan_force[m] || (queue_count == '0));
    assign drain   = !init_busy && !s0_here && !scan_go && (queue_count != '0);
    // Shift mode holds the macro idle, so scan data never writes a word
    assign ce      = (init_busy || s0_here || scan_go || drain) && !scan_en;
    assign we      = init_busy || drain;
    assign wdata   = init_busy ? RESET_WORD : queue_word[0];

    always_comb begin
      if (init_busy)
        addr = init_count[7:0];
      else if (s0_here)
        addr = read_bearer[8:1];
      else if (scan_go)
        addr = scan_ptr;
      else
        addr = queue_addr[0];
    end

    sram_256x32 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata)
    );

    // Last read, for the queue search and the scan check
    logic       read_was_scan;
    logic [7:0] read_addr;

    always_ff @(posedge clk) begin
      if (!rst_n)
        read_was_scan <= 1'b0;
      else
        read_was_scan <= scan_go;
    end

    always_ff @(posedge clk) begin
      if (s0_here || scan_go)
        read_addr <= addr;
    end

    // Queue search, newest entry wins
    logic        queue_hit;
    timer_word_t queue_hit_word;

    always_comb begin
      queue_hit      = 1'b0;
      queue_hit_word = queue_word[0];
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if ((4'(i) < queue_count) && (queue_addr[i] == read_addr)) begin
          queue_hit      = 1'b1;
          queue_hit_word = queue_word[i];
        end
      end
    end

    assign macro_word[m] = queue_hit ? queue_hit_word : rdata;

    // Write queue, shifting toward entry 0
    logic       push;
    logic [3:0] push_index;
    logic       queue_clk;

    assign push       = write_valid && (write_bearer[0] == 1'(m));
    assign push_index = queue_count - 4'(drain);

    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (push || drain),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (push && (push_index == 4'(i))) begin
          queue_addr[i] <= write_bearer[8:1];
          queue_word[i] <= write_word;
        end else if (drain && (i < QUEUE_DEPTH - 1)) begin
          queue_addr[i] <= queue_addr[(i + 1) % QUEUE_DEPTH];
          queue_word[i] <= queue_word[(i + 1) % QUEUE_DEPTH];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        queue_count <= '0;
      else
        queue_count <= queue_count + 4'(push) - 4'(drain);
    end

    // Slots: free entries less those promised to operations in S1 to S3
    logic [3:0] space;
    logic       reserve_here;
    logic       return_here;

    assign reserve_here = slot_reserve && (slot_reserve_macro == 1'(m));
    assign return_here  = slot_return && (slot_return_macro == 1'(m));
    assign slot_ok[m]   = (space != '0);

    always_ff @(posedge clk) begin
      if (!rst_n)
        space <= 4'(QUEUE_DEPTH);
      else
        space <= space - 4'(reserve_here) + 4'(return_here) + 4'(drain);
    end

    // Scan pointer, forced cycle after fifteen cycles without a scan read
    tick_t overdue;
    logic  expire;
    logic  expiry_load;
    logic  rewind;

    assign scan_force[m] = (since_scan == FORCE_AFTER) && !expiry_valid[m] && !init_busy;
    assign overdue       = tick - macro_word[m].deadline;
    assign expire        = read_was_scan && macro_word[m].armed && !overdue[TICK_BITS-1];
    assign expiry_load   = expire && (!expiry_valid[m] || expiry_taken[m]);
    assign rewind        = expire && !expiry_load;

    logic scan_clk;

    clock_gate u_scan_gate (
      .clk         (clk),
      .enable      (rewind || scan_go || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (scan_clk)
    );

    always_ff @(posedge scan_clk) begin
      if (!rst_n)
        scan_ptr <= '0;
      else if (rewind)
        scan_ptr <= read_addr;
      else
        scan_ptr <= scan_ptr + 8'd1;
    end

    // Counts on nearly every cycle, so it keeps the free-running clock
    always_ff @(posedge clk) begin
      if (!rst_n)
        since_scan <= '0;
      else if (scan_go)
        since_scan <= '0;
      else if ((since_scan != FORCE_AFTER) && !init_busy)
        since_scan <= since_scan + 4'd1;
    end

    // Expiry register
    logic       held_valid;
    logic [7:0] held_addr;
    tick_t      held_deadline;

    always_ff @(posedge clk) begin
      if (!rst_n)
        held_valid <= 1'b0;
      else if (expiry_load)
        held_valid <= 1'b1;
      else if (expiry_taken[m])
        held_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (expiry_load) begin
        held_addr     <= read_addr;
        held_deadline <= macro_word[m].deadline;
      end
    end

    assign expiry_valid[m]    = held_valid;
    assign expiry_addr[m]     = held_addr;
    assign expiry_deadline[m] = held_deadline;

  end

endmodule
