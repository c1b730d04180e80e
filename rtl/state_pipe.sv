// =============================================================================
// state_pipe.sv : bearer state read-modify-write pipeline, S0 to S4
// =============================================================================

module state_pipe
  import pdcp_pkg::*;
#(
  parameter int NUM_WALKERS = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // init
  input  logic                              alloc_init_done,
  input  logic                              timer_init_done,
  output logic                              init_done,

  // ingress buffer
  input  logic                              in_valid,
  input  descriptor_t                       in_desc,
  input  count_t                            in_count_plus1,
  input  age_t                              in_age,
  output logic                              in_take,
  output bearer_t                           in_search_bearer,
  output age_t                              in_search_overdue,
  input  logic                              in_search_hit,

  // timer scan
  output logic                              timer_read_valid,
  output bearer_t                           timer_read_bearer,
  input  timer_word_t                       timer_read_word,
  input  logic [1:0]                        timer_scan_force,
  input  logic [1:0]                        timer_slot_ok,
  output logic                              timer_slot_reserve,
  output logic                              timer_slot_reserve_macro,
  output logic                              timer_slot_return,
  output logic                              timer_slot_return_macro,
  output logic                              timer_write_valid,
  output bearer_t                           timer_write_bearer,
  output timer_word_t                       timer_write_word,
  input  logic                              exp_valid,
  input  bearer_t                           exp_bearer,
  input  tick_t                             exp_deadline,
  output logic                              exp_ready,
  input  tick_t                             tick_next,
  input  logic                              tick_step,
  input  logic [8*15-1:0]                   duration_table,

  // delivery queue
  input  logic                              dlv_ok,
  output logic                              dlv_reserve,
  output logic                              dlv_return,
  output logic                              dlv_write,
  output descriptor_t                       dlv_data,

  // update queue
  input  logic                              upd_ok,
  output logic                              upd_reserve,
  output logic                              upd_return,
  output logic                              upd_write,
  output logic [40:0]                       upd_data,

  // release queue
  input  logic                              rel_ok,
  output logic                              rel_reserve,
  output logic                              rel_return,
  output logic                              rel_write,
  output logic [31:0]                       rel_data,

  // node allocator
  input  logic                              alloc_valid,
  input  node_ptr_t                         alloc_ptr,
  input  logic [4:0]                        alloc_level,
  input  logic                              pool_empty,
  output logic                              alloc_take,

  // walkers
  output logic [NUM_WALKERS-1:0]            job_valid,
  output walk_job_t                         job,
  input  logic [NUM_WALKERS-1:0]            job_ready,
  input  logic [NUM_WALKERS-1:0]            end_valid,
  input  walk_end_t [NUM_WALKERS-1:0]       end_msg,
  output logic [NUM_WALKERS-1:0]            end_ready,

  // release engine
  output logic                              run_valid,
  output run_job_t                          run,
  input  logic                              run_dequeue,
  input  logic                              done_valid,
  input  run_done_t                         done,
  output logic                              done_ready,

  // register block
  input  logic                              cfg_valid,
  input  cfg_op_t                           cfg,
  output logic                              cfg_ready,
  output logic                              cfg_rsp_valid,
  output cfg_rsp_t                          cfg_rsp,

  // counters
  output logic                              evt_discarded,
  output logic                              evt_duplicate,
  output logic                              evt_overflow,
  output logic                              evt_expiry
);

  localparam int WALKER_BITS   = (NUM_WALKERS > 1) ? $clog2(NUM_WALKERS) : 1;
  localparam int WALK_CONTEXTS = 4;
  localparam int RUN_QUEUE     = 8;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    OP_PDU       = 3'd0,
    OP_RUN_DONE  = 3'd1,
    OP_WALK_DONE = 3'd2,
    OP_EXPIRY    = 3'd3,
    OP_CONFIG    = 3'd4
  } op_kind_e;

  // count: PDU COUNT, final RX_DELIV of a run, configuration data or deadline
  // adv:   RX_DELIV that the operation writes when it advances RX_DELIV
  // age:   ticks since a PDU's acceptance, or ticks an expiry is overdue
  typedef struct packed {
    op_kind_e    kind;
    logic        replay;
    logic [1:0]  sub;
    logic        duplicate;
    bearer_t     bearer;
    count_t      count;
    count_t      adv;
    logic [31:0] handle;
    logic [15:0] length;
    logic [6:0]  flags;
    node_ptr_t   head;
    node_ptr_t   last_skip;
    logic [7:0]  head_count_lo;
    logic [2:0]  seg;
    logic [6:0]  stored;
    age_t        age;
  } op_t;

  // Fields that S3 still needs
  typedef struct packed {
    op_kind_e    kind;
    bearer_t     bearer;
    count_t      count;
    logic [31:0] handle;
    logic [15:0] length;
    logic [6:0]  flags;
  } out_op_t;

  typedef struct packed {
    logic                   dlv;
    logic                   upd;
    logic                   rel;
    logic                   replay;
    logic                   walk;
    logic                   run;
    logic                   node;
    logic                   timer;
    logic [WALKER_BITS-1:0] walker;
  } resv_t;

  typedef struct packed {
    state_word0_t w0;
    state_word1_t w1;
    timer_word_t  tw;
  } view_t;

  // COUNT less a candidate RX_DELIV, formed in S1. low keeps 18 bits, because
  // the advance of RX_DELIV that a release-done reads from it reaches 2^17
  // where an expiry run delivers up to RX_REORD = RX_DELIV + 2^17.
  typedef struct packed {
    logic        borrow;
    logic        outside;
    logic        zero;
    logic [17:0] low;
    logic [17:0] low_plus1;
  } distance_t;

  function automatic distance_t distance(count_t count, count_t base);
    logic [32:0] diff;
    distance_t   result;
    diff             = {1'b0, count} - {1'b0, base};
    result.borrow    = diff[32];
    result.outside   = !diff[32] && (diff[31:17] != '0);
    result.zero      = (diff == '0);
    result.low       = diff[17:0];
    result.low_plus1 = {1'b0, diff[16:0]} + 18'd1;
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------------------

  logic        s1_valid;
  op_t         s1_op;
  resv_t       s1_resv;

  logic        s2_valid;
  op_t         s2_op;
  resv_t       s2_resv;
  view_t       s2_view;
  distance_t   s2_dist_old;
  distance_t   s2_dist_adv;
  logic        s2_forward;
  logic        s2_queued;
  logic        s2_ahead_earlier;
  logic        s2_ingress_held;
  count_t      s2_rx_reord;

  logic        s3_valid;
  out_op_t     s3_op;
  resv_t       s3_resv;
  view_t       s3_view_raw;
  view_t       s3_view;
  logic        s3_head_node;
  logic        s3_tail_node;
  logic        s3_skip_node;
  logic        s3_advanced;
  logic        s3_park;
  age_t        s3_age;
  logic        s3_state_write;
  logic        s3_timer_write;
  logic        s3_deliver;
  logic        s3_update;
  logic        s3_release;
  logic        s3_walk;
  walk_kind_e  s3_walk_kind;
  logic        s3_run;
  run_kind_e   s3_run_kind;
  count_t      s3_run_expected;
  count_t      s3_run_threshold;
  logic        s3_busy_set;
  logic        s3_busy_clear;
  logic [2:0]  s3_seg_old;
  cfg_status_e s3_cfg_status;
  logic        s3_discard;
  logic        s3_overflow;
  logic        s3_duplicate;
  logic        s3_expiry;
  logic        s3_busy;
  bearer_t     s3_event_bearer;
  bearer_t     s3_match_bearer;
  logic        s3_busy_now;

  logic        s4_valid;
  bearer_t     s4_bearer;
  view_t       s4_view;

  // ---------------------------------------------------------------------------
  // Init clearing of the bearer state
  // ---------------------------------------------------------------------------

  logic [7:0] init_row;
  logic       clearing;

  assign clearing = !init_row[7];

  logic init_clk;

  clock_gate u_init_gate (
    .clk         (clk),
    .enable      (clearing || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (!rst_n)
      init_row <= '0;
    else
      init_row <= init_row + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      init_done <= 1'b0;
    else
      init_done <= !clearing && timer_init_done && alloc_init_done;
  end

  // ---------------------------------------------------------------------------
  // Bearer state register files, pair bearer[8:7], word 0 and word 1
  // ---------------------------------------------------------------------------

  logic [63:0] rf_rdata [8];
  logic [7:0]  rf_ren;
  logic [7:0]  rf_wen;
  logic [6:0]  rf_raddr;
  logic [6:0]  rf_waddr;
  logic [63:0] rf_wdata_word0;
  logic [63:0] rf_wdata_word1;

  for (genvar i = 0; i < 8; i++) begin : g_regfile
    regfile_128x64 u_regfile (
      .clk     (clk),
      .scan_en (scan_en),
      .ren     (rf_ren[i]),
      .raddr   (rf_raddr),
      .rdata   (rf_rdata[i]),
      .wen     (rf_wen[i]),
      .waddr   (rf_waddr),
      .wdata   ((i % 2 == 0) ? rf_wdata_word0 : rf_wdata_word1),
      .wmask   ({64{1'b1}})
    );
  end

  // ---------------------------------------------------------------------------
  // Busy bits
  // ---------------------------------------------------------------------------

  logic [NUM_BEARERS-1:0] busy_bits;
  logic                   busy_set;
  logic                   busy_clear;
  logic                   end_clear;
  bearer_t                end_clear_bearer;

  assign busy_set   = s3_valid && s3_busy_set;
  assign busy_clear = s3_valid && s3_busy_clear;

  for (genvar g = 0; g < NUM_BEARERS / 32; g++) begin : g_busy
    logic        group_event;
    logic        group_clk;
    logic [31:0] group_bits;

    assign group_event = !rst_n
                      || ((busy_set || busy_clear) && (s3_event_bearer[8:5] == 4'(g)))
                      || (end_clear && (end_clear_bearer[8:5] == 4'(g)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_event),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int i = 0; i < 32; i++) begin
        if (!rst_n)
          group_bits[i] <= 1'b0;
        else if (busy_set && (s3_event_bearer == bearer_t'(32*g+i)))
          group_bits[i] <= 1'b1;
        else if ((busy_clear && (s3_event_bearer == bearer_t'(32*g+i)))
              || (end_clear && (end_clear_bearer == bearer_t'(32*g+i))))
          group_bits[i] <= 1'b0;
      end
    end

    assign busy_bits[32*g +: 32] = group_bits;
  end

  // ---------------------------------------------------------------------------
  // Walk end messages, one accepted a cycle
  // ---------------------------------------------------------------------------

  logic                   end_held;
  walk_end_t              end_reg;
  logic                   end_accept;
  logic                   end_found;
  logic [WALKER_BITS-1:0] end_pick;
  logic [WALKER_BITS-1:0] end_next;
  logic                   end_load;
  logic                   grant_walk_done;
  logic                   end_clk;

  assign end_accept       = !end_held || !end_reg.walk_done;
  assign end_load         = end_accept && end_found;
  assign end_clear        = end_held && !end_reg.walk_done;
  assign end_clear_bearer = end_reg.bearer;

  // Round robin from the walker after the last one taken
  always_comb begin
    end_found = 1'b0;
    end_pick  = '0;
    for (int k = NUM_WALKERS - 1; k >= 0; k--) begin
      if (end_valid[k] && (WALKER_BITS'(k) >= end_next)) begin
        end_found = 1'b1;
        end_pick  = WALKER_BITS'(k);
      end
    end
    if (!end_found) begin
      for (int k = NUM_WALKERS - 1; k >= 0; k--) begin
        if (end_valid[k]) begin
          end_found = 1'b1;
          end_pick  = WALKER_BITS'(k);
        end
      end
    end
  end

  always_comb begin
    end_ready = '0;
    if (end_load)
      end_ready[end_pick] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_held <= 1'b0;
      end_next <= '0;
    end else begin
      if (end_load) begin
        end_held <= 1'b1;
        end_next <= (end_pick == WALKER_BITS'(NUM_WALKERS - 1)) ? '0 : end_pick + 1'b1;
      end else if (end_accept || grant_walk_done) begin
        end_held <= 1'b0;
      end
    end
  end

  clock_gate u_end_gate (
    .clk         (clk),
    .enable      (end_load),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge end_clk) begin
    end_reg <= end_msg[end_pick];
  end

  // ---------------------------------------------------------------------------
  // Reservation counters for walker contexts, runs and node pointers
  // ---------------------------------------------------------------------------

  logic [2:0]             walker_credit [NUM_WALKERS];
  logic                   walker_found;
  logic [WALKER_BITS-1:0] walker_pick;
  logic [3:0]             run_credit;
  logic [1:0]             nodes_held;
  logic                   s0_issue;
  resv_t                  s0_resv;

  // An idle walker first, so that walks spread over the walkers
  always_comb begin
    walker_found = 1'b0;
    walker_pick  = '0;
    for (int k = NUM_WALKERS - 1; k >= 0; k--) begin
      if (walker_credit[k] != '0) begin
        walker_found = 1'b1;
        walker_pick  = WALKER_BITS'(k);
      end
    end
    for (int k = NUM_WALKERS - 1; k >= 0; k--) begin
      if (walker_credit[k] == 3'(WALK_CONTEXTS))
        walker_pick = WALKER_BITS'(k);
    end
  end

  for (genvar k = 0; k < NUM_WALKERS; k++) begin : g_walker_credit
    logic taken;
    logic given_back;

    assign taken      = s0_issue && s0_resv.walk && (s0_resv.walker == WALKER_BITS'(k));
    assign given_back = s3_valid && s3_resv.walk && !s3_walk && (s3_resv.walker == WALKER_BITS'(k));

    always_ff @(posedge clk) begin
      if (!rst_n)
        walker_credit[k] <= 3'(WALK_CONTEXTS);
      else
        walker_credit[k] <= walker_credit[k] - 3'(taken) + 3'(given_back) + 3'(end_ready[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_credit <= 4'(RUN_QUEUE);
      nodes_held <= '0;
    end else begin
      run_credit <= run_credit - 4'(s0_issue && s0_resv.run)
                  + 4'(s3_valid && s3_resv.run && !s3_run) + 4'(run_dequeue);
      nodes_held <= nodes_held + 2'(s0_issue && s0_resv.node) - 2'(s3_valid && s3_resv.node);
    end
  end

  // ---------------------------------------------------------------------------
  // S0: arbitration between the six sources
  // ---------------------------------------------------------------------------

  logic        replay_cand_valid;
  descriptor_t replay_cand_desc;
  count_t      replay_cand_plus1;
  age_t        replay_cand_age;
  logic        replay_slot_ok;
  logic        replay_search_hit;

  localparam int SOURCES = 6;

  // An expiry must leave the last free entry of the run queue to the PDUs and
  // the configuration, so that a new PDU never waits behind every due expiry.
  // It may take that entry after each run of a PDU or a flush, until an
  // expiry reaches S1, so that PDUs that start runs cannot keep expiries out
  // for good.
  logic [SOURCES-1:0] run_floor_met;
  logic               expiry_in_s1;
  logic               expiry_owed;

  op_t                source_op    [SOURCES];
  resv_t              source_need  [SOURCES];
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0] source_ready;
  logic [SOURCES-1:0] grant;
  op_t                s0_op;
  logic               node_ok;
  resv_t              pdu_need;

  assign node_ok = pool_empty || (alloc_level > {3'b0, nodes_held});

  always_comb begin
    pdu_need        = '0;
    pdu_need.dlv    = 1'b1;
    pdu_need.upd    = 1'b1;
    pdu_need.rel    = 1'b1;
    pdu_need.walk   = 1'b1;
    pdu_need.run    = 1'b1;
    pdu_need.node   = !pool_empty;
    pdu_need.timer  = 1'b1;
    pdu_need.walker = walker_pick;
  end

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      source_op[s]   = '0;
      source_need[s] = '0;
    end

    // release-done
    source_valid[0]            = done_valid;
    source_op[0].kind          = OP_RUN_DONE;
    source_op[0].sub           = done.kind;
    source_op[0].bearer        = done.bearer;
    source_op[0].count         = done.rx_deliv;
    source_op[0].adv           = done.rx_deliv;
    source_op[0].head          = done.head;
    source_op[0].head_count_lo = done.head_count_lo;
    source_op[0].stored        = done.stored;
    source_op[0].last_skip     = done.last_skip;
    source_op[0].seg           = done.last_seg_len_m1;
    source_need[0].upd         = 1'b1;
    source_need[0].timer       = 1'b1;

    // walk-done
    source_valid[1]            = end_held && end_reg.walk_done;
    source_op[1].kind          = OP_WALK_DONE;
    source_op[1].duplicate     = end_reg.duplicate;
    source_op[1].bearer        = end_reg.bearer;
    source_op[1].handle        = end_reg.handle;
    source_op[1].head          = end_reg.head;
    source_op[1].head_count_lo = end_reg.head_count_lo;
    source_op[1].last_skip     = end_reg.last_skip;
    source_op[1].seg           = end_reg.last_seg_len_m1;
    source_op[1].stored        = end_reg.stored;
    source_need[1].rel         = 1'b1;

    // expiry
    source_valid[2]            = exp_valid;
    source_op[2].kind          = OP_EXPIRY;
    source_op[2].bearer        = exp_bearer;
    source_op[2].count         = {16'b0, exp_deadline};
    source_op[2].age           = overdue_cap(tick_next - exp_deadline);
    source_need[2].run         = 1'b1;
    source_need[2].timer       = 1'b1;

    // configuration
    source_valid[3]            = cfg_valid;
    source_op[3].kind          = OP_CONFIG;
    source_op[3].sub           = cfg.kind;
    source_op[3].bearer        = cfg.bearer;
    source_op[3].count         = cfg.data;
    source_op[3].adv           = cfg.data;
    source_need[3].upd         = (cfg.kind == CFG_INIT);
    source_need[3].run         = (cfg.kind == CFG_FLUSH);
    source_need[3].timer       = (cfg.kind != CFG_READ);

    // replayed PDU
    source_valid[4]            = replay_cand_valid;
    source_op[4].kind          = OP_PDU;
    source_op[4].replay        = 1'b1;
    source_op[4].bearer        = replay_cand_desc.bearer;
    source_op[4].count         = replay_cand_desc.count;
    source_op[4].adv           = replay_cand_plus1;
    source_op[4].handle        = replay_cand_desc.handle;
    source_op[4].length        = replay_cand_desc.length;
    source_op[4].flags         = replay_cand_desc.flags;
    source_op[4].age           = age_after(replay_cand_age, tick_step);
    source_need[4]             = pdu_need;

    // new PDU
    source_valid[5]            = in_valid;
    source_op[5].kind          = OP_PDU;
    source_op[5].bearer        = in_desc.bearer;
    source_op[5].count         = in_desc.count;
    source_op[5].adv           = in_count_plus1;
    source_op[5].handle        = in_desc.handle;
    source_op[5].length        = in_desc.length;
    source_op[5].flags         = in_desc.flags;
    source_op[5].age           = age_after(in_age, tick_step);
    source_need[5]             = pdu_need;
    source_need[5].replay      = 1'b1;
  end

  assign expiry_in_s1 = s1_valid && (s1_op.kind == OP_EXPIRY);

  always_ff @(posedge clk) begin
    if (!rst_n)
      expiry_owed <= 1'b0;
    else if (expiry_in_s1)
      expiry_owed <= 1'b0;
    else if (run_valid && (s3_run_kind != RUN_EXPIRY))
      expiry_owed <= 1'b1;
  end

  always_comb begin
    run_floor_met    = {SOURCES{run_credit != '0}};
    run_floor_met[2] = (run_credit > 4'd1) || ((run_credit == 4'd1) && expiry_owed);
  end

  // A source is ready when every destination its S3 may write has a slot and
  // its timer macro is not taken by a forced scan cycle.
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      source_ready[s] = source_valid[s] && init_done
                     && !timer_scan_force[source_op[s].bearer[0]]
                     && (!source_need[s].dlv    || dlv_ok)
                     && (!source_need[s].upd    || upd_ok)
                     && (!source_need[s].rel    || rel_ok)
                     && (!source_need[s].replay || replay_slot_ok)
                     && (!source_need[s].walk   || walker_found)
                     && (!source_need[s].run    || run_floor_met[s])
                     && (!source_need[s].timer  || timer_slot_ok[source_op[s].bearer[0]])
                     && (!(source_valid[s] && (source_op[s].kind == OP_PDU)) || node_ok);
    end
  end

  always_comb begin
    grant = '0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (source_ready[s])
        grant = SOURCES'(1) << s;
    end
  end

  always_comb begin
    s0_op   = '0;
    s0_resv = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (grant[s]) begin
        s0_op   = source_op[s];
        s0_resv = source_need[s];
      end
    end
  end

  assign s0_issue        = |grant;
  assign done_ready      = grant[0];
  assign grant_walk_done = grant[1];
  assign exp_ready       = grant[2];
  assign cfg_ready       = grant[3];
  assign in_take         = grant[5];

  // Reservations
  assign dlv_reserve              = s0_issue && s0_resv.dlv;
  assign upd_reserve              = s0_issue && s0_resv.upd;
  assign rel_reserve              = s0_issue && s0_resv.rel;
  assign timer_slot_reserve       = s0_issue && s0_resv.timer;
  assign timer_slot_reserve_macro = s0_op.bearer[0];

  // Reads of bearer state and timer word
  assign rf_raddr          = s0_op.bearer[6:0];
  assign timer_read_valid  = s0_issue;
  assign timer_read_bearer = s0_op.bearer;

  always_comb begin
    for (int i = 0; i < 8; i++)
      rf_ren[i] = s0_issue && !scan_en && (s0_op.bearer[8:7] == 2'(i / 2));
  end

  // ---------------------------------------------------------------------------
  // S1: capture of the read words with forwarding from S3 and S4
  // ---------------------------------------------------------------------------

  logic    s1_clk;
  view_t   s1_read;
  view_t   s1_capture;
  logic    s1_match2;
  logic    s1_match3;
  logic    s1_match4;
  logic [1:0] s1_pair;

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_issue),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= s0_issue;
  end

  always_ff @(posedge s1_clk) begin
    s1_op   <= s0_op;
    s1_resv <= s0_resv;
  end

  assign s1_pair      = s1_op.bearer[8:7];
  assign s1_read.w0   = state_word0_t'(rf_rdata[2*s1_pair]);
  assign s1_read.w1   = state_word1_t'(rf_rdata[2*s1_pair+1]);
  assign s1_read.tw   = timer_read_word;

  // The ingress buffer is searched for the bearer of an expiry in S1
  assign in_search_bearer  = s1_op.bearer;
  assign in_search_overdue = s1_op.age;

  assign s1_match2 = s2_valid && (s2_op.bearer == s1_op.bearer);
  assign s1_match3 = s3_valid && (s3_match_bearer == s1_op.bearer);
  assign s1_match4 = s4_valid && (s4_bearer == s1_op.bearer);

  always_comb begin
    if (s1_match3)
      s1_capture = s3_view;
    else if (s1_match4)
      s1_capture = s4_view;
    else
      s1_capture = s1_read;
  end

  // ---------------------------------------------------------------------------
  // S2 registers
  // ---------------------------------------------------------------------------

  logic s2_clk;

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge s2_clk) begin
    s2_op       <= s1_op;
    s2_op.age   <= age_after(s1_op.age, tick_step);
    s2_resv     <= s1_resv;
    s2_view     <= s1_capture;
    s2_dist_old <= distance(s1_op.count, s1_capture.w0.rx_deliv);
    s2_dist_adv <= distance(s1_op.count, s2_op.adv);
    s2_forward  <= s1_match2;
    s2_rx_reord <= s1_capture.w0.rx_deliv + {14'b0, s1_capture.w1.reord_off};
    s2_queued   <= !s1_op.replay && (replay_search_hit
                                     || (s1_match3 && s3_park
                                         && (!expiry_in_s1 || accepted_before(s3_age, s1_op.age))));
    s2_ahead_earlier <= !expiry_in_s1 || accepted_before(s2_op.age, s1_op.age);
    s2_ingress_held  <= in_search_hit;
  end

  // ---------------------------------------------------------------------------
  // Deadline for every duration select
  // ---------------------------------------------------------------------------

  // The eight deadlines are formed a cycle ahead from the next tick, so S2
  // only selects one.
  tick_t deadline_by_select [8];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++)
      deadline_by_select[k] <= tick_next + {1'b0, duration_table[15*k +: 15]};
  end

  // ---------------------------------------------------------------------------
  // S2: classification and new state
  // ---------------------------------------------------------------------------

  view_t       cur;
  logic        busy;
  distance_t   gap;
  view_t       nx;
  logic        queued;
  logic        list_empty;
  logic        at_limit;
  tick_t       deadline_new;
  count_t      rx_reord;

  // This is the state loop. The operation right ahead takes effect through
  // the S3 state, and S1 has already formed COUNT less either RX_DELIV that
  // it may leave.
  assign cur          = s2_forward ? s3_view : s2_view;

  // The busy bits are read here rather than forwarded, so that a bit cleared
  // by a walker end message is seen at once by a run of same-bearer operations.
  assign busy         = s2_forward ? ((busy_bits[s2_op.bearer] || s3_busy_set) && !s3_busy_clear)
                                   : busy_bits[s2_op.bearer];
  assign gap         = (s2_forward && s3_advanced) ? s2_dist_adv : s2_dist_old;
  assign queued       = s2_queued || (s2_forward && s3_park && !s2_op.replay && s2_ahead_earlier);
  assign list_empty   = (cur.w0.stored == '0);
  assign at_limit     = (cur.w0.stored > {1'b0, cur.tw.limit_m1});

  assign deadline_new = deadline_by_select[cur.tw.duration_sel];
  assign rx_reord     = s2_forward ? s3_view_raw.w0.rx_deliv + {14'b0, s3_view_raw.w1.reord_off}
                                   : s2_rx_reord;

  logic        park;
  logic        advanced;
  logic        state_write;
  logic        timer_write;
  logic        deliver;
  logic        update;
  logic        release_handle;
  logic        walk;
  walk_kind_e  walk_kind;
  logic        run_go;
  run_kind_e   run_kind;
  count_t      run_expected;
  count_t      run_threshold;
  logic        busy_set_new;
  logic        busy_clear_new;
  logic        head_node;
  logic        tail_node;
  logic        skip_node;
  cfg_status_e cfg_status;
  logic        discard;
  logic        overflow;
  logic        duplicate;
  logic        expiry_taken;

  // t-Reordering after RX_DELIV moves by step and RX_NEXT becomes next_new
  logic        reorder_rules;
  offset_t     step;
  offset_t     next_new;
  logic        next_ahead;
  logic        timer_stop;
  logic        timer_start;

  always_comb begin
    nx             = cur;
    park           = 1'b0;
    advanced       = 1'b0;
    state_write    = 1'b0;
    timer_write    = 1'b0;
    deliver        = 1'b0;
    update         = 1'b0;
    release_handle = 1'b0;
    walk           = 1'b0;
    walk_kind      = WALK_APPEND;
    run_go         = 1'b0;
    run_kind       = RUN_INORDER;
    run_expected   = cur.w0.rx_deliv;
    run_threshold  = cur.w0.rx_deliv;
    busy_set_new   = 1'b0;
    busy_clear_new = 1'b0;
    head_node      = 1'b0;
    tail_node      = 1'b0;
    skip_node      = 1'b0;
    cfg_status     = CFG_OK;
    discard        = 1'b0;
    overflow       = 1'b0;
    duplicate      = 1'b0;
    expiry_taken   = 1'b0;
    reorder_rules  = 1'b0;
    step           = '0;
    next_new       = cur.w0.next_off;
    next_ahead     = 1'b0;
    timer_stop     = 1'b0;
    timer_start    = 1'b0;

    case (s2_op.kind)

      OP_PDU: begin
        if (busy || queued) begin
          park = 1'b1;
        end else if (!cur.tw.enable || gap.borrow || gap.outside) begin
          discard        = 1'b1;
          release_handle = 1'b1;
        end else if (gap.zero) begin
          deliver         = 1'b1;
          advanced        = 1'b1;
          state_write     = 1'b1;
          nx.w0.rx_deliv  = s2_op.adv;
          next_new        = (cur.w0.next_off == '0) ? '0 : cur.w0.next_off - 18'd1;
          next_ahead      = (cur.w0.next_off > 18'd1);
          step            = 18'd1;
          if (!list_empty && (cur.w1.head_count_lo == s2_op.adv[7:0])) begin
            run_go       = 1'b1;
            run_kind     = RUN_INORDER;
            run_expected = s2_op.adv;
            busy_set_new = 1'b1;
          end else begin
            update        = 1'b1;
            reorder_rules = 1'b1;
          end
        end else if (at_limit || !s2_resv.node) begin
          overflow       = 1'b1;
          release_handle = 1'b1;
        end else begin
          walk            = 1'b1;
          busy_set_new    = 1'b1;
          state_write     = 1'b1;
          reorder_rules   = 1'b1;
          nx.w0.stored    = cur.w0.stored + 7'd1;
          if (gap.low >= cur.w0.next_off) begin
            walk_kind  = WALK_APPEND;
            next_new   = gap.low_plus1;
            next_ahead = 1'b1;
            tail_node  = 1'b1;
            if (list_empty) begin
              head_node              = 1'b1;
              skip_node              = 1'b1;
              nx.w0.last_seg_len_m1  = '0;
              nx.w1.head_count_lo    = s2_op.count[7:0];
            end else if (cur.w0.last_seg_len_m1 == 3'd7) begin
              skip_node              = 1'b1;
              nx.w0.last_seg_len_m1  = '0;
            end else begin
              nx.w0.last_seg_len_m1  = cur.w0.last_seg_len_m1 + 3'd1;
            end
          end else begin
            walk_kind  = WALK_INSERT;
            next_ahead = (cur.w0.next_off != '0);
          end
        end
      end

      OP_RUN_DONE: begin
        advanced              = 1'b1;
        state_write           = 1'b1;
        reorder_rules         = 1'b1;
        busy_clear_new        = 1'b1;
        update                = (run_kind_e'(s2_op.sub) != RUN_FLUSH);
        nx.w0.rx_deliv        = s2_op.count;
        step                  = gap.low;
        next_new              = cur.w0.next_off - gap.low;
        next_ahead            = (cur.w0.next_off != gap.low);
        nx.w1.head            = s2_op.head;
        nx.w1.head_count_lo   = s2_op.head_count_lo;
        nx.w1.last_skip       = s2_op.last_skip;
        nx.w0.last_seg_len_m1 = s2_op.seg;
        nx.w0.stored          = s2_op.stored;
      end

      OP_WALK_DONE: begin
        state_write           = 1'b1;
        busy_clear_new        = 1'b1;
        duplicate             = s2_op.duplicate;
        release_handle        = s2_op.duplicate;
        nx.w1.head            = s2_op.head;
        nx.w1.head_count_lo   = s2_op.head_count_lo;
        nx.w1.last_skip       = s2_op.last_skip;
        nx.w0.last_seg_len_m1 = s2_op.seg;
        nx.w0.stored          = s2_op.stored;
      end

      OP_EXPIRY: begin
        // A stale expiry clears the armed bit only if its deadline still
        // matches. An expiry leaves the word to a later sweep where its
        // bearer is busy, or where a PDU of its bearer accepted before the
        // tick at which the deadline is reached has not taken effect ahead
        // of it: one in the replay queue or parking ahead (queued), or one
        // that the ingress buffer held while the expiry was in S1. Later PDUs
        // of the bearer do not hold it.
        if (!busy && !queued && !s2_ingress_held && cur.tw.armed
            && (cur.tw.deadline == s2_op.count[15:0])) begin
          timer_write    = 1'b1;
          nx.tw.armed    = 1'b0;
          if (cur.w0.timer_running) begin
            expiry_taken        = 1'b1;
            state_write         = 1'b1;
            nx.w0.timer_running = 1'b0;
            if (!list_empty) begin
              run_go        = 1'b1;
              run_kind      = RUN_EXPIRY;
              run_expected  = rx_reord;
              run_threshold = rx_reord;
              busy_set_new  = 1'b1;
            end
          end
        end
      end

      OP_CONFIG: begin
        if (cfg_kind_e'(s2_op.sub) == CFG_READ) begin
          cfg_status = CFG_OK;
        end else if (busy) begin
          cfg_status = CFG_BUSY;
        end else begin
          case (cfg_kind_e'(s2_op.sub))
            CFG_WRITE: begin
              timer_write        = 1'b1;
              nx.tw.enable       = s2_op.count[0];
              nx.tw.limit_m1     = s2_op.count[6:1];
              nx.tw.duration_sel = s2_op.count[9:7];
            end
            CFG_INIT: begin
              if (!list_empty) begin
                cfg_status = CFG_ERROR;
              end else begin
                advanced            = 1'b1;
                state_write         = 1'b1;
                timer_write         = 1'b1;
                update              = 1'b1;
                nx.w0.rx_deliv      = s2_op.count;
                nx.w0.next_off      = '0;
                nx.w1.reord_off     = '0;
                nx.w0.timer_running = 1'b0;
                nx.tw.armed         = 1'b0;
              end
            end
            default: begin
              state_write         = 1'b1;
              timer_write         = 1'b1;
              nx.w0.next_off      = '0;
              nx.w0.timer_running = 1'b0;
              nx.tw.armed         = 1'b0;
              if (!list_empty) begin
                run_go       = 1'b1;
                run_kind     = RUN_FLUSH;
                busy_set_new = 1'b1;
              end
            end
          endcase
        end
      end

      default: begin
      end

    endcase

    // RX_NEXT and RX_REORD follow RX_DELIV as offsets
    if ((s2_op.kind == OP_PDU) || (s2_op.kind == OP_RUN_DONE)) begin
      if (state_write)
        nx.w0.next_off = next_new;
      if (cur.w1.reord_off <= step)
        nx.w1.reord_off = '0;
      else
        nx.w1.reord_off = cur.w1.reord_off - step;
    end

    if (reorder_rules) begin
      timer_stop  = cur.w0.timer_running && (cur.w1.reord_off <= step);
      timer_start = (!cur.w0.timer_running || timer_stop) && next_ahead;
      if (timer_start) begin
        timer_write         = 1'b1;
        nx.w0.timer_running = 1'b1;
        nx.w1.reord_off     = next_new;
        nx.tw.armed         = 1'b1;
        nx.tw.deadline      = deadline_new;
      end else if (timer_stop) begin
        timer_write         = 1'b1;
        nx.w0.timer_running = 1'b0;
        nx.tw.armed         = 1'b0;
      end
    end

  end

  // ---------------------------------------------------------------------------
  // S3 registers
  // ---------------------------------------------------------------------------

  logic s3_clk;

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge s3_clk) begin
    s3_op.kind        <= s2_op.kind;
    s3_op.bearer      <= s2_op.bearer;
    s3_op.count       <= s2_op.count;
    s3_op.handle      <= s2_op.handle;
    s3_op.length      <= s2_op.length;
    s3_op.flags       <= s2_op.flags;
    s3_resv           <= s2_resv;
    s3_view_raw       <= nx;
    s3_head_node      <= head_node;
    s3_tail_node      <= tail_node;
    s3_skip_node      <= skip_node;
    s3_advanced       <= advanced;
    s3_park           <= park;
    s3_age            <= age_after(s2_op.age, tick_step);
    s3_state_write    <= state_write;
    s3_timer_write    <= timer_write;
    s3_deliver        <= deliver;
    s3_update         <= update;
    s3_release        <= release_handle;
    s3_walk           <= walk;
    s3_walk_kind      <= walk_kind;
    s3_run            <= run_go;
    s3_run_kind       <= run_kind;
    s3_run_expected   <= run_expected;
    s3_run_threshold  <= run_threshold;
    s3_busy_set       <= busy_set_new;
    s3_busy_clear     <= busy_clear_new;
    s3_seg_old        <= cur.w0.last_seg_len_m1;
    s3_cfg_status     <= cfg_status;
    s3_discard        <= discard;
    s3_overflow       <= overflow;
    s3_duplicate      <= duplicate;
    s3_expiry         <= expiry_taken;
    s3_busy           <= (busy || busy_set_new) && !busy_clear_new;
    s3_busy_now       <= busy && !(end_clear && (end_clear_bearer == s2_op.bearer));
  end

  // Two more copies of the S3 bearer, one for the busy bits and replay queue
  // and one for the S1 compare. They take the bearer's large fanout off the
  // capture select in S1.
  always_ff @(posedge s3_clk) begin
    s3_event_bearer <= s2_op.bearer;
    s3_match_bearer <= s2_op.bearer;
  end

  // The new node pointer is taken from the allocator in S3
  always_comb begin
    s3_view = s3_view_raw;
    if (s3_head_node)
      s3_view.w1.head = alloc_ptr;
    if (s3_tail_node)
      s3_view.w1.tail = alloc_ptr;
    if (s3_skip_node)
      s3_view.w1.last_skip = alloc_ptr;
  end

  // ---------------------------------------------------------------------------
  // S3: write-back and outcome
  // ---------------------------------------------------------------------------

  logic [6:0] stored_old;

  assign stored_old = s3_view_raw.w0.stored - 7'd1;

  // State write
  assign rf_waddr       = clearing ? init_row[6:0] : s3_op.bearer[6:0];
  assign rf_wdata_word0 = clearing ? '0 : {3'b0, s3_view.w0[60:0]};
  assign rf_wdata_word1 = clearing ? '0 : {2'b0, s3_view.w1[61:0]};

  always_comb begin
    for (int i = 0; i < 8; i++)
      rf_wen[i] = !scan_en && (clearing || (s3_valid && s3_state_write && (s3_op.bearer[8:7] == 2'(i / 2))));
  end

  // Timer word
  assign timer_write_valid       = s3_valid && s3_timer_write;
  assign timer_write_bearer      = s3_op.bearer;
  assign timer_write_word        = {5'b0, s3_view.tw[26:0]};
  assign timer_slot_return       = s3_valid && s3_resv.timer && !s3_timer_write;
  assign timer_slot_return_macro = s3_op.bearer[0];

  // Output queues
  assign dlv_write  = s3_valid && s3_deliver;
  assign dlv_return = s3_valid && s3_resv.dlv && !s3_deliver;
  assign upd_write  = s3_valid && s3_update;
  assign upd_return = s3_valid && s3_resv.upd && !s3_update;
  assign upd_data   = {s3_view.w0.rx_deliv, s3_op.bearer};
  assign rel_write  = s3_valid && s3_release;
  assign rel_return = s3_valid && s3_resv.rel && !s3_release;
  assign rel_data   = s3_op.handle;

  always_comb begin
    dlv_data        = '0;
    dlv_data.flags  = s3_op.flags;
    dlv_data.length = s3_op.length;
    dlv_data.handle = s3_op.handle;
    dlv_data.count  = s3_op.count;
    dlv_data.bearer = s3_op.bearer;
  end

  // Walk job
  assign alloc_take = s3_valid && s3_walk;

  always_comb begin
    job_valid = '0;
    if (s3_valid && s3_walk)
      job_valid[s3_resv.walker] = 1'b1;
  end

  always_comb begin
    job                 = '0;
    job.kind            = s3_walk_kind;
    job.bearer          = s3_op.bearer;
    job.node            = alloc_ptr;
    job.count           = s3_op.count;
    job.desc.flags      = s3_op.flags;
    job.desc.length     = s3_op.length;
    job.desc.handle     = s3_op.handle;
    job.desc.bearer     = s3_op.bearer;
    job.list_empty      = (stored_old == '0);
    job.head            = s3_view_raw.w1.head;
    job.tail            = s3_view_raw.w1.tail;
    job.last_skip       = s3_view_raw.w1.last_skip;
    job.last_seg_len_m1 = s3_seg_old;
    job.stored          = stored_old;
  end

  // Release run
  assign run_valid = s3_valid && s3_run;

  always_comb begin
    run                 = '0;
    run.kind            = s3_run_kind;
    run.bearer          = s3_op.bearer;
    run.head            = s3_view.w1.head;
    run.stored          = s3_view.w0.stored;
    run.expected        = s3_run_expected;
    run.threshold       = s3_run_threshold;
    run.last_skip       = s3_view.w1.last_skip;
    run.last_seg_len_m1 = s3_view.w0.last_seg_len_m1;
  end

  // Configuration response
  assign cfg_rsp_valid = s3_valid && (s3_op.kind == OP_CONFIG);

  always_comb begin
    cfg_rsp             = '0;
    cfg_rsp.status      = s3_cfg_status;
    cfg_rsp.config_word = {22'b0, s3_view.tw.duration_sel, s3_view.tw.limit_m1, s3_view.tw.enable};
    cfg_rsp.rx_deliv    = s3_view.w0.rx_deliv;
    cfg_rsp.status_word = {22'b0, s3_view.tw.armed, s3_busy, s3_view.w0.timer_running, s3_view.w0.stored};
  end

  // Counter events
  assign evt_discarded = s3_valid && s3_discard;
  assign evt_overflow  = s3_valid && s3_overflow;
  assign evt_duplicate = s3_valid && s3_duplicate;
  assign evt_expiry    = s3_valid && s3_expiry;

  // ---------------------------------------------------------------------------
  // Replay queue
  // ---------------------------------------------------------------------------

  logic s3_waiting;

  // Busy bit of the S3 bearer after this cycle's changes, from the S2 read
  assign s3_waiting = s3_busy_now && !(end_clear && (end_clear_bearer == s3_event_bearer));

  replay_queue u_replay (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tick_step        (tick_step),
    .slot_ok          (replay_slot_ok),
    .slot_reserve     (grant[5]),
    .s3_valid         (s3_valid && (s3_op.kind == OP_PDU)),
    .s3_replay        (!s3_resv.replay),
    .s3_park          (s3_park),
    .s3_waiting       (s3_waiting),
    .s3_desc          (dlv_data),
    .s3_age           (s3_age),
    .set_valid        (busy_set),
    .set_bearer       (s3_event_bearer),
    .clear_valid      (busy_clear),
    .clear_bearer     (s3_event_bearer),
    .end_clear_valid  (end_clear),
    .end_clear_bearer (end_clear_bearer),
    .search_bearer    (s1_op.bearer),
    .search_expiry    (expiry_in_s1),
    .search_overdue   (s1_op.age),
    .search_hit       (replay_search_hit),
    .cand_valid       (replay_cand_valid),
    .cand_desc        (replay_cand_desc),
    .cand_count_plus1 (replay_cand_plus1),
    .cand_age         (replay_cand_age),
    .cand_take        (grant[4])
  );

  // ---------------------------------------------------------------------------
  // S4: the written state, one cycle more
  // ---------------------------------------------------------------------------

  logic s4_clk;

  clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge s4_clk) begin
    s4_bearer <= s3_op.bearer;
    s4_view   <= s3_view;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < NUM_WALKERS; k++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) job_valid[k] |-> job_ready[k]);
  end

  assert property (@(posedge clk) disable iff (!rst_n) alloc_take |-> alloc_valid);
  assert property (@(posedge clk) disable iff (!rst_n) timer_read_valid |-> !timer_scan_force[timer_read_bearer[0]]);

endmodule
