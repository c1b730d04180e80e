// =============================================================================
// pdcp_tb.sv : self-checking top-level testbench of the reorder engine
// =============================================================================

`timescale 1ns/1ps

module pdcp_tb;

  import pdcp_pkg::*;
  import pdcp_ref_model::*;
  import pdcp_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [15:0] REG_ID              = 16'h0000;
  localparam logic [15:0] REG_STATUS          = 16'h0004;
  localparam logic [15:0] REG_TICK_PRESCALE   = 16'h0008;
  localparam logic [15:0] REG_TICK            = 16'h000C;
  localparam logic [15:0] REG_DURATION        = 16'h0010;
  localparam logic [15:0] REG_BEARER_SEL      = 16'h0040;
  localparam logic [15:0] REG_BEARER_CFG      = 16'h0044;
  localparam logic [15:0] REG_BEARER_RX_DELIV = 16'h0048;
  localparam logic [15:0] REG_BEARER_STATUS   = 16'h004C;
  localparam logic [15:0] REG_BEARER_FLUSH    = 16'h0050;
  localparam logic [15:0] REG_CNT_ACCEPTED    = 16'h0080;
  localparam logic [15:0] REG_CNT_DELIVERED   = 16'h0084;
  localparam logic [15:0] REG_CNT_RELEASED    = 16'h0088;
  localparam logic [15:0] REG_CNT_DISCARDED   = 16'h008C;
  localparam logic [15:0] REG_CNT_DUPLICATES  = 16'h0090;
  localparam logic [15:0] REG_CNT_OVERFLOW    = 16'h0094;
  localparam logic [15:0] REG_CNT_EXPIRIES    = 16'h0098;
  localparam logic [15:0] REG_MAX_SEARCH      = 16'h009C;
  localparam logic [15:0] REG_MAX_REMARK      = 16'h00A0;

  localparam logic [31:0] ID_VALUE            = 32'h5044_0100;
  localparam logic [7:0]  RING_READ           = 8'h01;
  localparam logic [7:0]  RING_WRITE          = 8'h02;
  localparam logic [7:0]  STATUS_OK           = 8'h00;
  localparam logic [7:0]  STATUS_BAD_ADDRESS  = 8'h01;
  localparam logic [7:0]  STATUS_ABORTED      = 8'h02;
  localparam logic [7:0]  STATUS_BAD_FRAME    = 8'h03;

  localparam int          CORE_RESET_MIN      = 24;
  localparam int          RING_RESET_MIN      = 4;
  localparam int          INIT_LIMIT          = 600;
  // Two synchronizer edges of rst_n on top of the init bound.
  localparam int          INIT_MARGIN         = 4;
  localparam int          RING_REPLY_LIMIT    = 400;
  localparam real         RING_PERIOD_NS      = 5.0;
  localparam real         SCAN_PERIOD_NS      = 10.0;
  localparam int          MIN_LATENCY         = 7;
  localparam int          FORWARD_DELAY       = 2;
  localparam int          GLOBAL_ACCESS_MIN   = 9;
  localparam int          GLOBAL_ACCESS_MAX   = 10;
  localparam int          RING_FIRST_TAKEN    = 5;
  // No backlog that the block may hold keeps in_ready low this long once
  // every output is ready.
  localparam int          STALL_LIMIT         = 4096;
  // Longest stretch of in_ready low with an offer and every ready high once a
  // held stream has risen, whatever the number of expiries waiting.
  localparam int          INGRESS_STALL_BOUND = 1457;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic        clk;
  logic        clk_pin;
  logic        rst_n;
  logic        scan_clk;
  logic        scan_en;
  logic        test_mode;
  logic        in_valid;
  logic [95:0] in_data;
  logic        in_ready;
  logic        upd_valid;
  logic [40:0] upd_data;
  logic        upd_ready;
  logic        dlv_valid;
  logic [95:0] dlv_data;
  logic        dlv_ready;
  logic        rel_valid;
  logic [31:0] rel_data;
  logic        rel_ready;
  logic        ring_clk;
  logic        ring_clk_pin;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  pdcp_rx_reorder dut (
    .clk            (clk_pin),
    .rst_n          (rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .upd_valid      (upd_valid),
    .upd_data       (upd_data),
    .upd_ready      (upd_ready),
    .dlv_valid      (dlv_valid),
    .dlv_data       (dlv_data),
    .dlv_ready      (dlv_ready),
    .rel_valid      (rel_valid),
    .rel_data       (rel_data),
    .rel_ready      (rel_ready),
    .ring_clk       (ring_clk_pin),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  string        test_name;
  int           seed;
  real          period_ns;
  longint       cycle;
  longint       ring_cycle;
  reorder_model model;
  bench_context bench;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // In the run test_mode the bench keeps its own clk and ring_clk as the
  // time base of its drivers, and both follow scan_clk at 10 ns. The clk and
  // ring_clk pins are then held low, so only scan_clk can clock the block.
  bit scan_run = $test$plusargs("test=test_mode");

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9;
    if (scan_run)
      period_ns = SCAN_PERIOD_NS;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at a seed-dependent phase so that runs meet the
  // crossing at different alignments.
  initial begin
    int phase_seed;
    ring_clk = 1'b0;
    if (scan_run)
      forever begin
        @(clk);
        ring_clk = clk;
      end
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    #(0.137 * (phase_seed % 7) + 0.05);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  assign clk_pin      = scan_run ? 1'b0 : clk;
  assign ring_clk_pin = scan_run ? 1'b0 : ring_clk;
  assign scan_clk     = scan_run ? clk : 1'b0;

  function automatic int plusarg_int(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value))
      return value;
    return fallback;
  endfunction

  // ---------------------------------------------------------------------------
  // Failures and the end of a run
  // ---------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Ingress driver, output readies and counts
  // ---------------------------------------------------------------------------

  bit          offer_live;
  longint      accepted_at [bit [31:0]];

  longint      n_accepted;
  longint      n_delivered;
  longint      n_released;
  longint      n_updates;
  longint      last_transfer;
  longint      last_delivery;
  longint      window_start;
  longint      window_end;
  longint      window_accepted;
  longint      window_delivered;
  longint      ready_low_cycles;
  longint      stall_start;
  longint      stall_longest;
  bit          stall_seen;

  int          ready_percent [4];
  bit          ready_hold [4];

  bit [31:0]   dlv_last [NUM_BEARERS];
  longint      first_delivery_of [NUM_BEARERS];
  longint      last_delivery_of [NUM_BEARERS];
  bit          dlv_any [NUM_BEARERS];
  bit [31:0]   upd_last [NUM_BEARERS];
  bit          upd_any [NUM_BEARERS];

  // reset tracking
  bit          core_checks;
  bit          ring_checks;
  bit          in_init;
  longint      init_start;
  longint      init_end;
  bit          reset_between;
  int          ring_reset_edges;
  bit          timer_checks;

  // hold rule
  bit          dlv_held;
  bit          upd_held;
  bit          rel_held;
  logic [95:0] dlv_seen;
  logic [40:0] upd_seen;
  logic [31:0] rel_seen;

  // outputs that a directed test names for one bearer
  bit          trail_on [NUM_BEARERS];
  bit          trail_releases [NUM_BEARERS];
  string       trail_rule [NUM_BEARERS];
  bit [31:0]   trail_dlv [NUM_BEARERS][$];
  bit [31:0]   trail_upd [NUM_BEARERS][$];
  bit [31:0]   trail_count [bit [31:0]];

  function automatic void clear_holds();
    dlv_held = 0;
    upd_held = 0;
    rel_held = 0;
  endfunction

  function automatic void forget_outputs();
    for (int b = 0; b < NUM_BEARERS; b++) begin
      dlv_any[b] = 0;
      upd_any[b] = 0;
      trail_on[b] = 0;
      trail_dlv[b].delete();
      trail_upd[b].delete();
    end
    trail_count.delete();
    n_accepted  = 0;
    n_delivered = 0;
    n_released  = 0;
    n_updates   = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Output trails
  // ---------------------------------------------------------------------------

  // A directed test lists the first deliveries and updates that one bearer
  // must give, and no release is allowed while the trail is open, unless the
  // test lets the bearer's releases pass to the scoreboard alone. The first
  // output off the trail is reported with the rule of the test, ahead of the
  // scoreboard's own line, and closes the trail.
  function automatic void trail_start(int bearer, string rule);
    trail_on[bearer]       = 1;
    trail_releases[bearer] = 0;
    trail_rule[bearer]     = rule;
    trail_dlv[bearer].delete();
    trail_upd[bearer].delete();
  endfunction

  function automatic string trail_left(int bearer);
    string text = "";
    for (int i = 0; i < trail_dlv[bearer].size(); i++)
      text = {text, (text == "") ? "" : ", ", $sformatf("delivery of COUNT %0d", trail_dlv[bearer][i])};
    for (int i = 0; i < trail_upd[bearer].size(); i++)
      text = {text, (text == "") ? "" : ", ", $sformatf("update to RX_DELIV %0d", trail_upd[bearer][i])};
    return text;
  endfunction

  function automatic bit trail_open(int bearer);
    return trail_on[bearer] && (trail_dlv[bearer].size() != 0 || trail_upd[bearer].size() != 0);
  endfunction

  function automatic void trail_off(string port, int bearer, string text);
    bench.fail(port, $sformatf("bearer %0d %s; %s", bearer, text, trail_rule[bearer]));
    trail_on[bearer] = 0;
  endfunction

  function automatic void trail_delivery(int bearer, bit [31:0] count);
    if (!trail_on[bearer] || trail_dlv[bearer].size() == 0)
      return;
    if (count != trail_dlv[bearer][0])
      trail_off("dlv_data", bearer, $sformatf("delivered COUNT %0d where COUNT %0d was due", count, trail_dlv[bearer][0]));
    else
      void'(trail_dlv[bearer].pop_front());
  endfunction

  function automatic void trail_update(int bearer, bit [31:0] value);
    if (!trail_on[bearer] || trail_upd[bearer].size() == 0)
      return;
    if (value != trail_upd[bearer][0])
      trail_off("upd_data", bearer, $sformatf("published RX_DELIV %0d where %0d was due", value, trail_upd[bearer][0]));
    else
      void'(trail_upd[bearer].pop_front());
  endfunction

  function automatic void trail_release(bit [31:0] handle);
    int bearer;
    if (!model.owner.exists(handle))
      return;
    bearer = model.owner[handle];
    if (trail_on[bearer] && !trail_releases[bearer])
      trail_off("rel_data", bearer, $sformatf("released handle %h of COUNT %0d", handle,
                                               trail_count.exists(handle) ? trail_count[handle] : 0));
  endfunction

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  function automatic void saw_delivery(descriptor_t desc);
    int b = int'(desc.bearer);
    if (dlv_any[b] && desc.count <= dlv_last[b])
      bench.fail("dlv_data", $sformatf("bearer %0d COUNT %0d after COUNT %0d, not ascending",
                                 b, desc.count, dlv_last[b]));
    dlv_any[b]  = 1;
    dlv_last[b] = desc.count;
    trail_delivery(b, desc.count);
    if (accepted_at.exists(desc.handle)) begin
      if (cycle - accepted_at[desc.handle] < MIN_LATENCY)
        bench.fail("dlv_valid", $sformatf("handle %h delivered %0d cycles after it was accepted, %0d at the earliest",
                                          desc.handle, cycle - accepted_at[desc.handle], MIN_LATENCY));
      accepted_at.delete(desc.handle);
    end
    if (!model.delivered(desc))
      bench.fail("dlv_data", model.why);
    n_delivered++;
    last_delivery = cycle;
    if (first_delivery_of[b] == 0)
      first_delivery_of[b] = cycle;
    last_delivery_of[b] = cycle;
    if (cycle >= window_start && cycle < window_end)
      window_delivered++;
  endfunction

  function automatic void saw_update(logic [40:0] data);
    int        b     = int'(data[8:0]);
    bit [31:0] value = data[40:9];
    if (upd_any[b] && value <= upd_last[b])
      bench.fail("upd_data", $sformatf("bearer %0d RX_DELIV %0d after %0d, not increasing", b, value, upd_last[b]));
    upd_any[b]  = 1;
    upd_last[b] = value;
    trail_update(b, value);
    if (!model.updated(b, value))
      bench.fail("upd_data", model.why);
    n_updates++;
  endfunction

  function automatic void saw_release(logic [31:0] handle);
    accepted_at.delete(handle);
    trail_release(handle);
    if (!model.released(handle))
      bench.fail("rel_data", model.why);
    n_released++;
  endfunction

  function automatic void check_core_outputs();
    if (rst_n !== 1'b1) begin
      if (in_ready !== 1'b0 || dlv_valid !== 1'b0 || upd_valid !== 1'b0 || rel_valid !== 1'b0)
        bench.fail("reset", $sformatf("in_ready %b dlv_valid %b upd_valid %b rel_valid %b while rst_n is low",
                                in_ready, dlv_valid, upd_valid, rel_valid));
      clear_holds();
      return;
    end

    if ($isunknown({in_ready, dlv_valid, upd_valid, rel_valid}))
      bench.fail("outputs", $sformatf("X or Z on a control output: in_ready %b dlv_valid %b upd_valid %b rel_valid %b",
                                in_ready, dlv_valid, upd_valid, rel_valid));
    if (dlv_valid === 1'b1 && $isunknown(dlv_data))
      bench.fail("dlv_data", "X or Z with dlv_valid high");
    if (upd_valid === 1'b1 && $isunknown(upd_data))
      bench.fail("upd_data", "X or Z with upd_valid high");
    if (rel_valid === 1'b1 && $isunknown(rel_data))
      bench.fail("rel_data", "X or Z with rel_valid high");

    if (in_init) begin
      if (dlv_valid !== 1'b0 || upd_valid !== 1'b0 || rel_valid !== 1'b0)
        bench.fail("init", "an output valid is high before init has ended");
      if (in_ready === 1'b1) begin
        in_init  = 0;
        init_end = cycle;
      end else if (cycle - init_start > INIT_LIMIT + INIT_MARGIN)
        bench.fail("in_ready", $sformatf("still low %0d cycles after rst_n rose", cycle - init_start));
    end

    if (!reset_between) begin
      if (dlv_held && !(dlv_valid === 1'b1 && dlv_data === dlv_seen))
        bench.fail("dlv_valid", $sformatf("valid fell or data changed before ready: was %h now %b %h",
                                    dlv_seen, dlv_valid, dlv_data));
      if (upd_held && !(upd_valid === 1'b1 && upd_data === upd_seen))
        bench.fail("upd_valid", $sformatf("valid fell or data changed before ready: was %h now %b %h",
                                    upd_seen, upd_valid, upd_data));
      if (rel_held && !(rel_valid === 1'b1 && rel_data === rel_seen))
        bench.fail("rel_valid", $sformatf("valid fell or data changed before ready: was %h now %b %h",
                                    rel_seen, rel_valid, rel_data));
    end
    reset_between = 0;

    if (dlv_valid === 1'b1 && dlv_ready) begin
      saw_delivery(descriptor_t'(dlv_data));
      last_transfer = cycle;
    end
    if (upd_valid === 1'b1 && upd_ready) begin
      saw_update(upd_data);
      last_transfer = cycle;
    end
    if (rel_valid === 1'b1 && rel_ready) begin
      saw_release(rel_data);
      last_transfer = cycle;
    end

    dlv_held = (dlv_valid === 1'b1) && !dlv_ready;
    upd_held = (upd_valid === 1'b1) && !upd_ready;
    rel_held = (rel_valid === 1'b1) && !rel_ready;
    dlv_seen = dlv_data;
    upd_seen = upd_data;
    rel_seen = rel_data;
  endfunction

  function automatic void drive_ingress();
    if (offer_live && in_ready === 1'b1 && rst_n === 1'b1) begin
      if (!model.accept(bench.offer_q[0]))
        bench.fail("in_data", model.why);
      accepted_at[bench.offer_q[0].handle] = cycle;
      if (trail_on[int'(bench.offer_q[0].bearer)])
        trail_count[bench.offer_q[0].handle] = bench.offer_q[0].count;
      void'(bench.offer_q.pop_front());
      offer_live = 0;
      n_accepted++;
      last_transfer = cycle;
      if (cycle >= window_start && cycle < window_end)
        window_accepted++;
    end
    if (offer_live && in_ready !== 1'b1 && rst_n === 1'b1 && !in_init)
      ready_low_cycles++;
    if (!(offer_live && in_ready !== 1'b1 && rst_n === 1'b1 && !in_init && dlv_ready && upd_ready && rel_ready))
      stall_start = cycle;
    else if (cycle - stall_start > STALL_LIMIT && !stall_seen) begin
      stall_seen = 1;
      bench.fail("in_ready", $sformatf("low since cycle %0d with a descriptor offered and every ready high; %s",
                                       stall_start, model.first_waiting()));
    end
    if (cycle - stall_start > stall_longest)
      stall_longest = cycle - stall_start;
    if (!offer_live && bench.offer_q.size() != 0) begin
      offer_live = 1;
      in_valid  <= 1'b1;
      in_data   <= bench.offer_q[0];
    end else if (!offer_live) begin
      in_valid  <= 1'b0;
      in_data   <= '0;
    end
  endfunction

  function automatic void drive_readies();
    logic [2:0] ready;
    for (int i = 0; i < 3; i++)
      ready[i] = !ready_hold[i] && (ready_percent[i] >= 100 || bench.random_below(100) < ready_percent[i]);
    dlv_ready <= ready[0];
    upd_ready <= ready[1];
    rel_ready <= ready[2];
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    bench.cycle = cycle;
    model.set_time(cycle);
    if (core_checks)
      check_core_outputs();
    drive_ingress();
    drive_readies();
    if (timer_checks && cycle % 256 == 0)
      if (!model.check_due())
        bench.fail("dlv_valid", model.why);
  end

  // ---------------------------------------------------------------------------
  // Stream protocol assertions
  // ---------------------------------------------------------------------------

  property held_until_ready(logic valid, logic ready, logic [95:0] data);
    @(posedge clk) disable iff (rst_n !== 1'b1 || !core_checks)
      (valid === 1'b1 && ready !== 1'b1) |=> (valid === 1'b1 && $stable(data));
  endproperty

  assert_dlv_hold: assert property (held_until_ready(dlv_valid, dlv_ready, dlv_data));
  assert_upd_hold: assert property (held_until_ready(upd_valid, upd_ready, {55'b0, upd_data}));
  assert_rel_hold: assert property (held_until_ready(rel_valid, rel_ready, {64'b0, rel_data}));

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic [15:0] shadow_prescale;
  logic [14:0] shadow_duration [8];
  logic [8:0]  shadow_select;

  function automatic void registers_at_reset();
    int defaults [8] = '{0, 1, 2, 4, 8, 16, 32, 64};
    shadow_prescale = 16'd4096;
    shadow_select   = 9'd0;
    for (int k = 0; k < 8; k++)
      shadow_duration[k] = 15'(defaults[k]);
  endfunction

  function automatic void core_reset_taken();
    model.core_reset(cycle);
    accepted_at.delete();
    registers_at_reset();
    forget_outputs();
    clear_holds();
    reset_between = 1;
    in_init       = 0;
  endfunction

  // Asserts rst_n between two clock edges, holds it for the given number of
  // edges and releases it between edges, like a reset from another domain.
  task automatic core_reset_begin();
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_reset_taken();
    #0.1;
    if (core_checks && (in_ready !== 1'b0 || dlv_valid !== 1'b0 || upd_valid !== 1'b0 || rel_valid !== 1'b0))
      bench.fail("reset", "in_ready or an output valid still high 0.1 ns after rst_n fell");
    core_checks = 1;
  endtask

  task automatic core_reset_end();
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    model.env.reset(cycle);
    in_init    = 1;
    init_start = cycle;
  endtask

  task automatic core_reset(int length);
    core_reset_begin();
    repeat (length) @(posedge clk);
    core_reset_end();
  endtask

  task automatic wait_init();
    while (in_init)
      @(posedge clk);
  endtask

  task automatic ring_reset_begin();
    @(posedge ring_clk);
    #1.3;
    ring_rst_n = 1'b0;
    ring_checks = 1;
  endtask

  task automatic ring_reset_end();
    @(posedge ring_clk);
    #1.3;
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_reset(int length);
    ring_reset_begin();
    repeat (length - 1) @(posedge ring_clk);
    ring_reset_end();
  endtask

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  ring_frame_t frames [$];
  ring_frame_t building;
  longint      ring_sent_cycle;
  longint      ring_sent_ring;
  longint      ring_reply_cycle;

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (ring_rst_n !== 1'b1) begin
      ring_reset_edges++;
      if (ring_checks && ring_reset_edges > 1 && ring_out_valid !== 1'b0)
        bench.fail("ring_out_valid", "not low after the first ring_clk edge of a ring reset");
      building.length = 0;
    end else begin
      ring_reset_edges = 0;
      if (ring_checks && $isunknown(ring_out_valid))
        bench.fail("ring_out_valid", "X or Z after ring reset");
      if (ring_checks && ring_out_valid === 1'b0 && ring_out_data !== 8'h00)
        bench.fail("ring_out_data", $sformatf("%h while ring_out_valid is low", ring_out_data));
      if (ring_out_valid === 1'b1) begin
        if ($isunknown(ring_out_data))
          bench.fail("ring_out_data", "X or Z with ring_out_valid high");
        if (building.length == 0) begin
          building.first = 64'(ring_cycle);
          building.bytes = '0;
          ring_reply_cycle = cycle;
        end
        if (building.length < 16)
          building.bytes[8 * building.length +: 8] = ring_out_data;
        if (building.length != 8'hFF)
          building.length = building.length + 1;
      end else if (building.length != 0) begin
        frames.push_back(building);
        building.length = 0;
      end
    end
  end

  // One ring engine sends every frame, collects the replies and checks them,
  // so that the many register accesses of a test stay small where they are
  // called.
  localparam int JOB_RAW    = 0;
  localparam int JOB_ACCESS = 1;
  localparam int JOB_LISTEN = 2;

  int           job_kind;
  logic [127:0] job_bytes;
  int           job_count;
  logic [7:0]   job_command;
  logic [15:0]  job_address;
  logic [31:0]  job_data;
  int           job_limit;
  bit           job_check;
  string        job_what;
  int           jobs_asked;
  int           jobs_done;
  bit           job_got;
  longint       ring_last_edge;
  logic [7:0]   job_status;
  logic [31:0]  job_read;
  ring_frame_t  job_frame;

  task automatic ring_engine_send(logic [127:0] bytes, int count);
    for (int i = 0; i < count; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[8 * i +: 8];
      if (i == 0)
        ring_sent_ring = ring_cycle + 1;
      ring_last_edge = ring_cycle + 1;
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    if (count != 0)
      ring_sent_cycle = cycle;
  endtask

  task automatic ring_engine_listen(int limit);
    job_got   = 0;
    job_frame = '0;
    for (int i = 0; i < limit && !job_got; i++) begin
      if (frames.size() != 0) begin
        job_frame = frames.pop_front();
        job_got   = 1;
      end else
        @(posedge ring_clk);
    end
  endtask

  function automatic void ring_engine_decode();
    job_status = 8'hFF;
    job_read   = '0;
    if (!job_got)
      return;
    if (job_frame.length != 6 || job_frame.bytes[7:0] != 8'h80) begin
      bench.fail("ring_out_data", $sformatf("%s: frame of %0d bytes %h is not a response", job_what,
                                            job_frame.length, job_frame.bytes[63:0]));
      return;
    end
    job_status = job_frame.bytes[15:8];
    job_read   = {job_frame.bytes[23:16], job_frame.bytes[31:24], job_frame.bytes[39:32], job_frame.bytes[47:40]};
  endfunction

  function automatic bit per_bearer(logic [15:0] address);
    return address >= REG_BEARER_CFG && address <= REG_BEARER_FLUSH;
  endfunction

  function automatic void ring_engine_check();
    longint took = longint'(job_frame.first) - ring_last_edge;
    if (!job_got)
      bench.fail("ring_out_valid", $sformatf("no response to %s", job_what));
    else if (job_status != STATUS_OK)
      bench.fail("ring_out_data", $sformatf("%s gave status %h", job_what, job_status));
    else if (!per_bearer(job_address) && !scan_run && (took < GLOBAL_ACCESS_MIN || took > GLOBAL_ACCESS_MAX))
      bench.fail("ring_out_valid", $sformatf("%s answered %0d ring_clk cycles after its last byte, %0d or %0d expected",
                                             job_what, took, GLOBAL_ACCESS_MIN, GLOBAL_ACCESS_MAX));
    if (job_got && job_status == STATUS_OK && job_command == RING_WRITE) begin
      if (job_address == REG_TICK_PRESCALE)
        shadow_prescale = (job_data[15:0] < 16'd4096) ? 16'd4096 : job_data[15:0];
      if (job_address >= REG_DURATION && job_address < REG_DURATION + 16'd32)
        shadow_duration[(job_address - REG_DURATION) >> 2] = job_data[14:0];
      if (job_address == REG_BEARER_SEL)
        shadow_select = job_data[8:0];
    end
  endfunction

  // Bytes change on the falling edge, half a cycle away from the sampling edge.
  initial begin : ring_engine
    forever begin
      @(negedge ring_clk);
      if (jobs_asked != jobs_done) begin
        case (job_kind)
          JOB_RAW:
            ring_engine_send(job_bytes, job_count);
          JOB_ACCESS:
            ring_engine_send(request_bytes(7'd0, job_command, job_address, job_data),
                             (job_command == RING_WRITE) ? 8 : 4);
          default:
            ;
        endcase
        ring_engine_listen(job_limit);
        if (job_kind != JOB_RAW)
          ring_engine_decode();
        if (job_check)
          ring_engine_check();
        jobs_done++;
      end
    end
  end

  task automatic ring_do(int kind, logic [7:0] command, logic [15:0] address, logic [31:0] data, int limit,
                         bit check, string what);
    job_kind    = kind;
    job_command = command;
    job_address = address;
    job_data    = data;
    job_limit   = limit;
    job_check   = check;
    job_what    = what;
    jobs_asked++;
    wait (jobs_done == jobs_asked);
  endtask

  task automatic ring_send(logic [127:0] bytes, int count);
    job_bytes = bytes;
    job_count = count;
    ring_do(JOB_RAW, 8'h00, 16'h0, 32'h0, 0, 0, "frame");
  endtask

  task automatic ring_wait(int limit, output bit got, output ring_frame_t frame);
    job_count = 0;
    ring_do(JOB_RAW, 8'h00, 16'h0, 32'h0, limit, 0, "frame");
    got   = job_got;
    frame = job_frame;
  endtask

  task automatic ring_reply(string what, int limit, output bit got, output logic [7:0] status,
                            output logic [31:0] data);
    ring_do(JOB_LISTEN, 8'h00, 16'h0, 32'h0, limit, 0, what);
    got    = job_got;
    status = job_status;
    data   = job_read;
  endtask

  task automatic ring_request(logic [7:0] command, logic [15:0] address, logic [31:0] data);
    ring_do(JOB_ACCESS, command, address, data, 0, 0, "request");
  endtask

  task automatic ring_access(logic [7:0] command, logic [15:0] address, logic [31:0] data,
                             output bit got, output logic [7:0] status, output logic [31:0] read_data,
                             input int limit = RING_REPLY_LIMIT);
    ring_do(JOB_ACCESS, command, address, data, limit, 0, $sformatf("access %h at %h", command, address));
    got       = job_got;
    status    = job_status;
    read_data = job_read;
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] data, input int limit = RING_REPLY_LIMIT);
    ring_do(JOB_ACCESS, RING_READ, address, 32'h0, limit, 1, $sformatf("read of %h", address));
    data = job_read;
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] data, input int limit = RING_REPLY_LIMIT);
    ring_do(JOB_ACCESS, RING_WRITE, address, data, limit, 1, $sformatf("write of %h", address));
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== value)
      bench.fail("ring_out_data", $sformatf("%s at %h: expected %h, got %h", what, address, value, data));
  endtask

  task automatic write_duration(int k, logic [14:0] value);
    model.env.duration_lo[k] = (value < shadow_duration[k]) ? int'(value) : int'(shadow_duration[k]);
    model.env.duration_hi[k] = (value > shadow_duration[k]) ? int'(value) : int'(shadow_duration[k]);
    write_reg(REG_DURATION + 16'(4 * k), {17'b0, value});
    model.env.duration_lo[k] = int'(value);
    model.env.duration_hi[k] = int'(value);
  endtask

  // The tick is seen somewhere between the request and the response.
  task automatic calibrate_tick();
    logic [31:0] data;
    longint      first = cycle;
    longint      lo = model.env.tick_lo(cycle) - 1;
    read_reg(REG_TICK, data);
    if (longint'(data[15:0]) < lo % 65536 || longint'(data[15:0]) > model.env.tick_hi(cycle) % 65536)
      bench.fail("ring_out_data", $sformatf("TICK %0d outside %0d..%0d", data[15:0], lo, model.env.tick_hi(cycle)));
    model.env.calibrate(longint'(data[15:0]), first, cycle, longint'(shadow_prescale));
  endtask

  // Retries a frame that the ring node dropped while it waited for the core.
  task automatic read_after_wait(logic [15:0] address, output logic [31:0] data);
    bit         got = 0;
    logic [7:0] status;
    for (int attempt = 0; attempt < 8 && !got; attempt++) begin
      ring_access(RING_READ, address, 32'h0, got, status, data, 60);
      if (got && status != STATUS_OK)
        bench.fail("ring_out_data", $sformatf("read of %h after reset gave status %h", address, status));
    end
    if (!got)
      bench.fail("ring_out_valid", $sformatf("no response to eight reads of %h after reset", address));
  endtask

  // ---------------------------------------------------------------------------
  // Per-bearer registers
  // ---------------------------------------------------------------------------

  task automatic bearer_quiet(int bearer, int limit = 30000);
    longint start = cycle;
    while (!(model.bearer_idle(bearer) && cycle - model.last_op[bearer] > 300 && !bench.offered_to(bearer))) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        bench.fail("dlv_valid", $sformatf("bearer %0d never went quiet: %s", bearer, model.views[bearer][0].describe()));
        return;
      end
    end
  endtask

  task automatic select_bearer(int bearer);
    if (shadow_select != 9'(bearer))
      write_reg(REG_BEARER_SEL, bearer);
  endtask

  task automatic bearer_config(int bearer, bit enable, int limit, int select);
    bit          got;
    logic [7:0]  status;
    logic [31:0] data;
    logic [31:0] word = {22'b0, 3'(select), 6'(limit - 1), enable};
    bearer_settle(bearer);
    ring_request(RING_WRITE, REG_BEARER_CFG, word);
    if (!model.set_config(bearer, word))
      bench.fail("bench", model.why);
    ring_reply("BEARER_CFG write", 4000, got, status, data);
    if (!got || status != STATUS_OK)
      bench.fail("ring_out_data", $sformatf("BEARER_CFG write of bearer %0d: response %0d status %h", bearer, got, status));
  endtask

  task automatic bearer_set_rx_deliv(int bearer, logic [31:0] value);
    bit          got;
    logic [7:0]  status;
    logic [31:0] data;
    int          taken;
    bearer_settle(bearer);
    ring_request(RING_WRITE, REG_BEARER_RX_DELIV, value);
    taken = model.set_rx_deliv(bearer, value);
    if (taken == 1) begin
      upd_any[bearer] = 0;
      dlv_any[bearer] = 0;
    end
    ring_reply("BEARER_RX_DELIV write", 4000, got, status, data);
    if (!got || status != ((taken == 1) ? STATUS_OK : STATUS_BAD_ADDRESS))
      bench.fail("ring_out_data", $sformatf("BEARER_RX_DELIV write of bearer %0d (taken %0d): response %0d status %h",
                                      bearer, taken, got, status));
  endtask

  task automatic bearer_flush(int bearer);
    bit          got;
    logic [7:0]  status;
    logic [31:0] data;
    bearer_settle(bearer);
    ring_request(RING_WRITE, REG_BEARER_FLUSH, 32'h1);
    if (!model.flush(bearer))
      bench.fail("bench", model.why);
    ring_reply("BEARER_FLUSH write", 4000, got, status, data);
    if (!got || status != STATUS_OK)
      bench.fail("ring_out_data", $sformatf("BEARER_FLUSH of bearer %0d: response %0d status %h", bearer, got, status));
  endtask

  // A stored PDU has no output, so a bearer can look quiet to the bench while
  // its inserts still walk or wait behind one another. Its status is polled
  // until the block shows it idle with the stored count of the model.
  task automatic bearer_settle(int bearer);
    logic [31:0] data;
    bearer_quiet(bearer);
    select_bearer(bearer);
    for (int attempt = 0; attempt < 100; attempt++) begin
      read_reg(REG_BEARER_STATUS, data, 4000);
      if (data[8] == 1'b0 && model.status_matches(bearer, {24'b0, data[7:0]}))
        return;
      clocks(200);
    end
  endtask

  // Reads the bearer's three registers and holds them to the model.
  task automatic bearer_check(int bearer);
    logic [31:0] data;
    bearer_settle(bearer);
    read_reg(REG_BEARER_CFG, data, 4000);
    if (!model.observe(bearer, "config", data))
      bench.fail("ring_out_data", model.why);
    read_reg(REG_BEARER_RX_DELIV, data, 4000);
    if (!model.observe(bearer, "rx_deliv", data))
      bench.fail("ring_out_data", model.why);
    read_reg(REG_BEARER_STATUS, data, 4000);
    if (data[31:10] != 0 || data[8] != 1'b0)
      bench.fail("ring_out_data", $sformatf("BEARER_STATUS of quiet bearer %0d is %h (busy or unused bits set)", bearer, data));
    if (data[7] != data[9])
      bench.fail("ring_out_data", $sformatf("BEARER_STATUS of bearer %0d is %h: armed differs from timer running",
                                            bearer, data));
    if (!model.observe(bearer, "status", {24'b0, data[7:0]}))
      bench.fail("ring_out_data", model.why);
  endtask

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  task automatic expect_counter(logic [15:0] address, string name, longint low, longint high);
    logic [31:0] data;
    read_reg(address, data);
    if (longint'(data) < (low % 64'h1_0000_0000) || longint'(data) > (high % 64'h1_0000_0000))
      bench.fail("ring_out_data", $sformatf("counter %s is %0d, expected %0d..%0d", name, data, low, high));
  endtask

  // The block must be quiet: every counted event is then known exactly.
  task automatic check_counters(string when);
    longint low;
    longint high;
    bench.note($sformatf("counters %s: accepted %0d delivered %0d released %0d updates %0d, dropped by resets %0d",
                   when, n_accepted, n_delivered, n_released, n_updates, model.dropped_by_reset));
    expect_counter(REG_CNT_ACCEPTED, "CNT_ACCEPTED", n_accepted, n_accepted);
    expect_counter(REG_CNT_DELIVERED, "CNT_DELIVERED", n_delivered, n_delivered);
    expect_counter(REG_CNT_RELEASED, "CNT_RELEASED", n_released, n_released);
    model.counter_range("discarded", low, high);
    expect_counter(REG_CNT_DISCARDED, "CNT_DISCARDED", low, high);
    model.counter_range("duplicates", low, high);
    expect_counter(REG_CNT_DUPLICATES, "CNT_DUPLICATES", low, high);
    model.counter_range("overflow", low, high);
    expect_counter(REG_CNT_OVERFLOW, "CNT_OVERFLOW", low, high);
    model.counter_range("expiries", low, high);
    expect_counter(REG_CNT_EXPIRIES, "CNT_EXPIRIES", low, high);
    model.counter_range("delivered", low, high);
    if (n_delivered < low || n_delivered > high)
      bench.fail("dlv_valid", $sformatf("%0d deliveries, model expects %0d..%0d", n_delivered, low, high));
  endtask

  task automatic read_walk_figures(output logic [31:0] search, output logic [31:0] remark, input string prefix = "");
    read_reg(REG_MAX_SEARCH, search);
    read_reg(REG_MAX_REMARK, remark);
    $display("FIGURE %smax_search_reads %0d", prefix, search);
    $display("FIGURE %smax_remark_reads %0d", prefix, remark);
    if (search > 16)
      bench.fail("ring_out_data", $sformatf("MAX_SEARCH_READS %0d above 16", search));
    if (remark > 63)
      bench.fail("ring_out_data", $sformatf("MAX_REMARK_READS %0d above 63", remark));
  endtask

  // ---------------------------------------------------------------------------
  // Traffic generator
  // ---------------------------------------------------------------------------

  bit gen_on;
  int gen_rate;

  always @(posedge clk)
    if (gen_on && bench.offer_q.size() < 2 && (gen_rate >= 100 || bench.random_below(100) < gen_rate))
      bench.gen_push();

  task automatic finish_schedules();
    while (bench.open_schedules() != 0) begin
      while (bench.offer_q.size() >= 2)
        @(posedge clk);
      bench.push_open();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------

  task automatic wait_offers(int limit = 200000);
    longint start = cycle;
    while (bench.offer_q.size() != 0 || offer_live) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        bench.fail("in_ready", $sformatf("%0d descriptors still not accepted after %0d cycles", bench.offer_q.size(), limit));
        return;
      end
    end
  endtask

  // Waits until every output that the model expects has been seen.
  task automatic settle(string what, int limit = 60000);
    longint start = cycle;
    wait_offers(limit);
    while (!(model.all_idle() && cycle - last_transfer > 64)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        bench.fail("dlv_valid", $sformatf("%s: outputs missing after %0d cycles, %s", what, limit, model.first_waiting()));
        return;
      end
    end
  endtask

  task automatic all_ready();
    for (int i = 0; i < 3; i++) begin
      ready_percent[i] = 100;
      ready_hold[i]    = 0;
    end
  endtask

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_clocks(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Both resets act before any check of the design's own runs.
  task automatic power_on();
    logic [31:0] data;
    bit          skip_reset = $test$plusargs("no_reset");
    if (skip_reset) begin
      clocks(30);
      core_checks = 1;
      ring_checks = 1;
      bench.note("resets never asserted: every control output must still be known");
    end else begin
      // Drop both resets 5 ps after time 0, before either clock's first edge.
      // A reset that is low from time 0 gives Verilator no falling edge, and
      // the asynchronous clears of the reset synchronizers would then keep
      // their random start values until the first clk edge.
      #0.005;
      rst_n      = 1'b0;
      ring_rst_n = 1'b0;
      core_reset_taken();
      ring_checks = 1;
      #0.1;
      core_checks = 1;
      check_core_outputs();
      @(posedge clk);
      #0.1;
      clocks(CORE_RESET_MIN + 8);
      ring_reset_end();
      core_reset_end();
      wait_init();
      bench.note($sformatf("init took %0d cycles", init_end - init_start));
    end
    ring_clocks(16);
    read_after_wait(REG_STATUS, data);
    if (data !== 32'h3)
      bench.fail("ring_out_data", $sformatf("STATUS after init is %h, expected 3", data));
  endtask

  task automatic end_run();
    settle("end of run");
    if (frames.size() != 0)
      bench.fail("ring_out_valid", $sformatf("%0d ring frames nobody asked for", frames.size()));
    bench.note($sformatf("end: %0d accepted, %0d delivered, %0d released, %0d updates, most open views %0d",
                   n_accepted, n_delivered, n_released, n_updates, model.most_views));
    if (bench.errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, bench.errors);
      $error("%s failed", test_name);
    end else
      $display("BENCH PASS");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Workload
  // ---------------------------------------------------------------------------

  // Offers the workload for the given number of cycles and drains it. The
  // window figures count from warm to the end of the traffic.
  task automatic workload_traffic(bit shuffle, int traffic, int warm, output int accepted_rate,
                                  output int delivered_rate, output longint start);
    bench.gen_restart();
    bench.gen_use(0, NUM_BEARERS - 1, 1);
    bench.gen_shape(16, 5, 7, shuffle);
    bench.gen_early   = 0;
    bench.gen_inserts = 0;
    bench.gen_total   = 0;
    gen_rate          = 100;
    ready_low_cycles  = 0;

    start            = cycle;
    window_start     = start + warm;
    window_end       = start + traffic;
    window_accepted  = 0;
    window_delivered = 0;
    gen_on           = 1;
    clocks(traffic);
    gen_on = 0;
    finish_schedules();
    settle("workload");

    accepted_rate  = int'(window_accepted * 1000 / (window_end - window_start));
    delivered_rate = int'(window_delivered * 1000 / (window_end - window_start));
    bench.note($sformatf("workload: %0d of %0d PDUs early (%0d per mille), %0d inserts, in_ready low %0d cycles",
                   bench.gen_early, bench.gen_total, bench.gen_early * 1000 / bench.gen_total, bench.gen_inserts,
                   ready_low_cycles));
  endtask

  task automatic test_workload();
    int          accepted_rate;
    int          delivered_rate;
    longint      start;
    logic [31:0] search;
    logic [31:0] remark;

    power_on();
    workload_traffic(0, plusarg_int("cycles", 20000), plusarg_int("warm", 2000), accepted_rate, delivered_rate, start);
    $display("FIGURE accepted_per_kcycle %0d", accepted_rate);
    $display("FIGURE delivered_per_kcycle %0d", delivered_rate);
    $display("FIGURE cycles %0d", cycle - start);
    read_walk_figures(search, remark);
    check_counters("after the workload");
  endtask

  // The workload with each early group sent in random order, so that most
  // groups of two or more store sorted inserts.
  task automatic workload_shuffled();
    int          accepted_rate;
    int          delivered_rate;
    longint      start;
    logic [31:0] search;
    logic [31:0] remark;

    power_on();
    workload_traffic(1, plusarg_int("cycles", 20000), plusarg_int("warm", 2000), accepted_rate, delivered_rate, start);
    $display("FIGURE shuffled_accepted_per_kcycle %0d", accepted_rate);
    $display("FIGURE shuffled_delivered_per_kcycle %0d", delivered_rate);
    bench.note($sformatf("shuffled workload: %0d cycles from the first offer to the drained end", cycle - start));
    read_walk_figures(search, remark, "shuffled_");
    if (search == 0)
      bench.fail("ring_out_data", "MAX_SEARCH_READS 0 after the shuffled workload, no insert searched");
    if (accepted_rate < 800)
      bench.fail("in_ready", $sformatf("shuffled workload accepted %0d per 1,000 cycles, below 800", accepted_rate));
    if (delivered_rate < 800)
      bench.fail("dlv_valid", $sformatf("shuffled workload delivered %0d per 1,000 cycles, below 800", delivered_rate));
    check_counters("after the shuffled workload");
  endtask

  // ---------------------------------------------------------------------------
  // List order: DR-1, DR-8, SP-1, SR-2 and SR-3
  // ---------------------------------------------------------------------------

  localparam int GAP_BEARERS      = 260;
  localparam int GAP_BLOCKS       = 3;
  localparam int GAP_ROUNDS       = 20 * GAP_BLOCKS + 19;
  localparam int GAP_WINDOW_FIRST = 20;
  localparam int GAP_WINDOW_LAST  = 60;

  task automatic test_order();
    int          fill_order [4][64];
    longint      middle;
    logic [31:0] search;
    logic [31:0] remark;
    longint      start;
    longint      taken;
    longint      delivered;
    longint      gap_delivered;
    int          rate;
    int          delivered_rate;
    int          busy;
    int          pushed;
    int          window_first;
    int          window_last;
    int          window_early;

    power_on();
    for (int b = 0; b < NUM_BEARERS; b++)
      bench.take_base(b);

    bench.note("inserts before the head and in the middle");
    for (int b = 0; b < 8; b++) begin
      bench.push_rel(b, 3);
      bench.push_rel(b, 2);
      bench.push_rel(b, 1);
      bench.push_rel(b, 0);
    end
    for (int b = 8; b < 16; b++) begin
      int offsets [7] = '{6, 4, 2, 5, 3, 1, 0};
      foreach (offsets[i])
        bench.push_rel(b, offsets[i]);
    end
    settle("inserts before the head");

    bench.note("duplicates below and at the limit");
    for (int b = 16; b < 20; b++) begin
      bench.push_rel(b, 64);
      for (int i = 2; i < 64; i++)
        bench.push_rel(b, i);
      bench.push_rel(b, 10);
      bench.push_rel(b, 65);
      bench.push_rel(b, 20);
      bench.push_rel(b, 1);
    end
    settle("fill to the limit");
    for (int b = 16; b < 20; b++)
      bearer_check(b);
    for (int b = 16; b < 20; b++) begin
      bench.push_rel(b, 0);
      bench.push_rel(b, 1);
    end
    settle("duplicates at the limit");

    bench.note("last-segment changes");
    for (int b = 20; b < 28; b++) begin
      int offsets [16] = '{2, 4, 6, 8, 10, 12, 14, 16, 18, 17, 1, 3, 5, 19, 20, 21};
      bench.take_base(b);
      foreach (offsets[i])
        bench.push_rel(b, offsets[i]);
      for (int i = 22; i < 22 + 2 * (b - 19); i++)
        bench.push_rel(b, i);
      bench.push_permutation(b, 23 + 2 * (b - 19), 34 + 2 * (b - 19));
    end
    settle("last-segment inserts");
    for (int b = 20; b < 28; b++) begin
      bench.push_rel(b, 0);
      for (int i = 7; i < 16; i += 2)
        bench.push_rel(b, i);
      bench.push_rel(b, 22 + 2 * (b - 19));
    end
    settle("last-segment runs");

    bench.note("fill to 64 by sorted inserts, with appends and runs on other bearers");
    // The four fills go round robin, so that their walks overlap, and every
    // round carries one append race (SR-3) among them.
    for (int i = 0; i < 64; i++)
      fill_order[0][i] = (i == 0) ? 64 : i;
    for (int i = 0; i < 64; i++)
      fill_order[1][i] = 64 - i;
    bench.shuffle_offsets(fill_order[2], 1);
    bench.shuffle_offsets(fill_order[3], 1);
    for (int i = 0; i < 64; i++)
      if (fill_order[3][i] == 64) begin
        fill_order[3][i] = fill_order[3][0];
        fill_order[3][0] = 64;
      end
    for (int b = 64; b < 128; b++)
      bench.push_rel(b, 1);
    for (int round = 0; round < 64; round++) begin
      for (int k = 0; k < 4; k++)
        bench.push_rel(28 + k, fill_order[k][round]);
      if (round < 32) begin
        bench.push_rel(64 + round, 2);
        bench.push_rel(64 + round, 0);
      end else if (round < 48) begin
        int b = 96 + 2 * ((round - 32) / 2);
        if (round % 2 == 0) begin
          bench.push_rel(b, 2);
          bench.push_rel(b + 1, 2);
        end else begin
          bench.push_rel(b, 0);
          bench.push_rel(b + 1, 0);
        end
      end else if (round % 4 == 3) begin
        int b = 112 + 4 * ((round - 48) / 4);
        bench.push_rel(b, 2);
        bench.push_rel(b + 1, 2);
        bench.push_rel(b, 0);
        bench.push_rel(b + 2, 2);
        bench.push_rel(b + 1, 0);
        bench.push_rel(b + 3, 2);
        bench.push_rel(b + 2, 0);
        bench.push_rel(b + 3, 0);
      end
    end
    settle("sorted fills and the append race");
    for (int b = 28; b < 32; b++)
      bearer_check(b);
    read_walk_figures(search, remark);
    if (search < 7)
      bench.fail("ring_out_data", $sformatf("MAX_SEARCH_READS %0d after inserts at 63 stored, at least 7 skip hops are needed",
                                      search));
    for (int b = 28; b < 32; b++)
      bench.push_rel(b, 0);
    settle("runs of 64");

    bench.note("bunched gap filling: COUNTs n+16..n+19 early, then n..n+15");
    for (int b = 256; b < NUM_BEARERS; b++)
      bench.take_base(b);
    for (int round = 0; round < 20; round++)
      for (int b = 256; b < NUM_BEARERS; b++)
        bench.push_rel(b, (round < 4) ? 16 + round : round - 4);
    // The in-order part also carries the 1,024 stored PDUs out, 5,120
    // deliveries for 4,096 accepted, so its figures have no threshold.
    start = cycle;
    taken = n_accepted;
    while (n_accepted < taken + 4 * 256)
      clocks(1);
    middle    = cycle;
    delivered = n_delivered;
    wait_offers();
    rate          = int'(longint'(16 * 256) * 1000 / (cycle - middle));
    gap_delivered = n_delivered - delivered;
    bench.note($sformatf("bunched gap filling: %0d cycles for the early part, %0d for the gaps",
                         middle - start, cycle - middle));
    $display("FIGURE gap_burst_accepted_per_kcycle %0d", rate);
    $display("FIGURE gap_burst_delivered_per_kcycle %0d", int'(gap_delivered * 1000 / (cycle - middle)));
    settle("bunched gap filling");
    busy = int'((n_delivered - delivered) * 100 / (last_delivery - middle));
    $display("FIGURE gap_burst_delivery_busy_percent %0d", busy);

    // SR-2 on a steady pattern. Every bearer repeats blocks of 20 COUNTs,
    // n+16..n+19 early and then n..n+15, and starts its first block as many
    // rounds late as its number modulo 20, so that each round of the window
    // holds 52 early PDUs in 260. Only the last filler of a block may start
    // a run.
    bench.note("sustained gap filling: 260 bearers, blocks of 20 staggered by one round");
    for (int b = 0; b < GAP_BEARERS; b++)
      bench.take_base(b);
    pushed       = 0;
    window_early = 0;
    for (int round = 0; round < GAP_ROUNDS; round++) begin
      if (round == GAP_WINDOW_FIRST)
        window_first = pushed;
      if (round == GAP_WINDOW_LAST)
        window_last = pushed;
      for (int b = 0; b < GAP_BEARERS; b++) begin
        int step = round - b % 20;
        int slot = step % 20;
        if (step < 0 || step >= 20 * GAP_BLOCKS)
          continue;
        bench.push_rel(b, 20 * (step / 20) + ((slot < 4) ? 16 + slot : slot - 4));
        pushed++;
        if (slot < 4 && round >= GAP_WINDOW_FIRST && round < GAP_WINDOW_LAST)
          window_early++;
      end
    end

    taken = n_accepted;
    while (n_accepted < taken + window_first)
      clocks(1);
    start     = cycle;
    delivered = n_delivered;
    while (n_accepted < taken + window_last)
      clocks(1);
    gap_delivered  = n_delivered - delivered;
    rate           = int'(longint'(window_last - window_first) * 1000 / (cycle - start));
    delivered_rate = int'(gap_delivered * 1000 / (cycle - start));
    bench.note($sformatf("sustained gap filling: %0d PDUs in %0d cycles, %0d of them early, %0d delivered",
                         window_last - window_first, cycle - start, window_early, gap_delivered));
    $display("FIGURE gap_fill_accepted_per_kcycle %0d", rate);
    $display("FIGURE gap_fill_delivered_per_kcycle %0d", delivered_rate);
    if (rate < 800)
      bench.fail("in_ready", $sformatf("sustained gap filling accepted %0d per 1,000 cycles, below 800", rate));
    if (delivered_rate < 800)
      bench.fail("dlv_valid", $sformatf("sustained gap filling delivered %0d per 1,000 cycles, below 800",
                                        delivered_rate));
    settle("sustained gap filling");

    check_counters("after the list tests");
    bench.note("the workload with shuffled early groups, after a core reset");
    workload_shuffled();
  endtask

  // ---------------------------------------------------------------------------
  // State pipeline: DR-2, DR-6 and SR-4
  // ---------------------------------------------------------------------------

  task automatic test_pipeline();
    int pairs [8][2] = '{'{0, 1}, '{1, 0}, '{0, 2}, '{2, 1}, '{0, 0}, '{1, 1}, '{1, 2}, '{2, 0}};
    int triples [6][3] = '{'{0, 1, 2}, '{2, 1, 0}, '{1, 0, 2}, '{2, 0, 1}, '{1, 2, 0}, '{0, 2, 1}};
    int bearer = 0;

    power_on();
    bench.gen_restart();
    bench.filler_next = 0;

    bench.note("same-bearer operations one to four cycles apart");
    for (int apart = 1; apart <= 4; apart++) begin
      foreach (pairs[p]) begin
        bench.take_base(bearer);
        bench.push_rel(bearer, pairs[p][0]);
        for (int i = 1; i < apart; i++)
          bench.push_filler();
        bench.push_rel(bearer, pairs[p][1]);
        bearer++;
      end
      foreach (triples[t]) begin
        bench.take_base(bearer);
        for (int k = 0; k < 3; k++) begin
          bench.push_rel(bearer, triples[t][k]);
          if (k < 2)
            for (int i = 1; i < apart; i++)
              bench.push_filler();
        end
        bearer++;
      end
    end
    settle("same-bearer spacing");
    for (int b = 0; b < bearer; b++) begin
      bench.take_base(b);
      if (model.stored_count(b) != 0)
        bench.push_pdu(b, model.rx_deliv_of(b));
    end
    settle("same-bearer spacing cleanup");
    for (int b = 0; b < bearer; b++)
      if (model.stored_count(b) != 0)
        for (int i = 0; i < 4; i++)
          bench.push_pdu(b, model.rx_deliv_of(b) + i);
    settle("same-bearer spacing cleanup");

    bench.note("a full bearer: PDUs n and n+1 right behind the store that reaches the limit");
    for (int s = 0; s < 16; s++) begin
      int b = 200 + s;
      bench.take_base(b);
      for (int i = 2; i < 65; i++)
        bench.push_rel(b, i);
      bench.push_rel(b, 66);
      for (int i = 0; i < s; i++)
        bench.push_filler();
      bench.push_rel(b, 0);
      bench.push_rel(b, 1);
    end
    settle("full bearer");
    for (int s = 0; s < 16; s++) begin
      bench.take_base(200 + s);
      bench.push_rel(200 + s, 0);
    end
    settle("full bearer cleanup");

    bench.note("one busy bearer at full rate");
    bench.gen_restart();
    bench.gen_use(5, 5, 1);
    bench.gen_shape(16, 5, 2, 1);
    gen_rate = 100;
    gen_on   = 1;
    clocks(plusarg_int("busy_cycles", 2500));
    bench.gen_use(0, 127, 1);
    clocks(500);
    gen_on = 0;
    finish_schedules();
    settle("busy bearer");

    bench.note("outputs held not ready for long stretches");
    bench.gen_restart();
    bench.gen_use(0, 127, 1);
    bench.gen_shape(16, 5, 3, 1);
    bench.gen_duplicate_percent = 5;
    gen_on = 1;
    for (int port = 0; port < 3; port++) begin
      ready_low_cycles = 0;
      ready_hold[port] = 1;
      clocks(plusarg_int("hold_cycles", 2500));
      ready_hold[port] = 0;
      bench.note($sformatf("output %0d held: in_ready low %0d cycles", port, ready_low_cycles));
      clocks(600);
    end
    for (int i = 0; i < 3; i++)
      ready_percent[i] = 30 + 20 * i;
    clocks(2500);
    all_ready();
    gen_on = 0;
    bench.gen_duplicate_percent = 0;
    finish_schedules();
    settle("held outputs");

    // Every bearer stores n+3, then takes n+1 (an insert before the head) and
    // n one to four cycles behind it, in blocks of one to four bearers. Only
    // the walk-done of the insert sets head_count_lo to n+1, so n must park
    // until then or its run never starts.
    bench.note("every bearer: a PDU one to four cycles behind its own insert");
    for (int b = 0; b < NUM_BEARERS; b++) begin
      bench.take_base(b);
      bench.push_rel(b, 3);
    end
    settle("busy sweep fill");
    for (int first = 0, size = 1; first < NUM_BEARERS; first += size, size = size % 4 + 1) begin
      int last = (first + size < NUM_BEARERS) ? first + size : NUM_BEARERS;
      for (int b = first; b < last; b++)
        bench.push_rel(b, 1);
      for (int b = first; b < last; b++)
        bench.push_rel(b, 0);
    end
    settle("busy sweep");
    for (int b = 0; b < NUM_BEARERS; b++)
      bench.push_rel(b, 2);
    settle("busy sweep runs");

    // Each run delivers eight PDUs and stops at a gap. dlv_ready at 20% keeps
    // the runs open, so that every context of the release engine ends some.
    bench.note("runs that stop at a gap, then the gap filled");
    for (int b = 0; b < 256; b++) begin
      bench.take_base(b);
      for (int i = 2; i < 10; i++)
        bench.push_rel(b, i);
      bench.push_rel(b, 11);
    end
    settle("partial run fill");
    ready_percent[0] = 20;
    for (int b = 0; b < 256; b++) begin
      bench.push_rel(b, 0);
      bench.push_rel(b, 1);
    end
    settle("partial runs");
    all_ready();
    for (int b = 0; b < 256; b++)
      bench.push_rel(b, 10);
    settle("gaps after partial runs");

    check_counters("after the pipeline tests");

    held_pool_update();
  endtask

  // ---------------------------------------------------------------------------
  // t-Reordering: DR-4, DR-5 and SR-1
  // ---------------------------------------------------------------------------

  function automatic bit watched_done(int first, int step);
    for (int b = first; b < NUM_BEARERS; b += step)
      if (model.running_of(b) || !model.bearer_idle(b))
        return 0;
    return 1;
  endfunction

  task automatic wait_watched(int first, int step, int limit);
    longint start = cycle;
    while (bench.offered_in(first, step))
      clocks(1);
    while (!watched_done(first, step)) begin
      clocks(64);
      if (cycle - start > limit) begin
        bench.fail("dlv_valid", $sformatf("watched bearers still waiting for expiry after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic test_expiry();
    longint start;

    power_on();
    calibrate_tick();
    write_duration(7, 15'd3);

    bench.note("expiry of every odd bearer while even bearers run at full rate");
    bench.gen_restart();
    bench.gen_use(0, NUM_BEARERS - 1, 2);
    bench.gen_shape(4, 3, 3, 1);
    gen_rate = 100;
    for (int b = 1; b < NUM_BEARERS; b += 2)
      model.watched[b] = 1;
    timer_checks = 1;
    gen_on = 1;
    for (int b = 1; b < NUM_BEARERS; b += 2) begin
      bench.take_base(b);
      bench.push_rel(b, 1 + int'(bench.random_below(3)));
    end
    wait_watched(1, 2, 40000);
    bench.note("second round of odd-bearer gaps at spread start times");
    for (int i = 0; i < 256; i++) begin
      int b = 1 + 2 * i;
      clocks(int'(bench.random_below(32)));
      bench.take_base(b);
      bench.push_rel(b, 1 + int'(bench.random_below(3)));
    end
    wait_watched(1, 2, 40000);
    gen_on = 0;
    finish_schedules();
    settle("odd-bearer expiries");

    bench.note("duration 0: every timer expires on the next visit of the scan");
    write_duration(7, 15'd0);
    bench.gen_restart();
    bench.gen_use(0, NUM_BEARERS - 1, 2);
    bench.gen_shape(8, 3, 3, 0);
    gen_on = 1;
    // Three gaps a bearer, so that each expiry but the last must restart
    // the timer and the next one must still come in time.
    for (int i = 0; i < 64; i++) begin
      int b = 1 + 8 * i;
      clocks(int'(bench.random_below(64)));
      bench.take_base(b);
      bench.push_rel(b, 2);
      bench.push_rel(b, 5);
      bench.push_rel(b, 8);
    end
    wait_watched(1, 8, 20000);
    gen_on = 0;
    finish_schedules();
    settle("duration 0");
    timer_checks = 0;
    for (int b = 0; b < NUM_BEARERS; b++)
      model.watched[b] = 0;

    bench.note("one-tick timers on every bearer at full rate: expiries meet release-done");
    write_duration(7, 15'd1);
    bench.gen_restart();
    bench.gen_use(0, NUM_BEARERS - 1, 1);
    bench.gen_shape(16, 5, 2, 1);
    gen_on = 1;
    clocks(plusarg_int("race_cycles", 12000));
    gen_on = 0;
    finish_schedules();
    settle("expiry races");

    // With the traffic stopped no bearer is busy, so every timer left must
    // now expire within its bound before the counters are read.
    for (int b = 0; b < NUM_BEARERS; b++)
      model.watched[b] = 1;
    timer_checks = 1;
    wait_watched(0, 1, 4 * 4096 + 4096);
    settle("expiry races");

    bench.note("timer starts one word address bit apart while the first write is queued");
    timer_pairs();
    timer_checks = 0;
    write_duration(7, 15'd64);
    check_counters("after the expiry tests");
    held_expiries();
    bench.note("expiries against gap fillers that start runs, after a core reset");
    expiry_turn();
    expiry_order_ingress();
    expiry_order_replay();
    window_edge_expiry();
  endtask

  // Each pair starts a timer on one bearer and then reads the timer word of a
  // bearer of the same macro whose word address differs in one bit, with
  // in-order fillers of that macro between them. The fillers read the macro in
  // every cycle, so the first write is still queued when the second reads.
  // The first bearer of a pair uses duration select 6 at one tick and the
  // second select 7 at four ticks, so a word taken from the wrong entry gives
  // an expiry three ticks early.
  task automatic timer_pairs();
    bit        used [NUM_BEARERS];
    bit [31:0] next_count [NUM_BEARERS];
    int        pairs [$];
    int        filler [2];
    longint    start = cycle;

    for (int b = 0; b < NUM_BEARERS; b++) begin
      used[b]       = (b >= 448);
      next_count[b] = model.rx_next_of(b);
    end
    filler = '{0, 0};

    for (int m = 0; m < 2; m++)
      for (int k = 0; k < 8; k++)
        for (int o = 0; o < 2; o++) begin
          int queued = -1;
          for (int a = 0; a < 224 && queued < 0; a++)
            if (a[k] == (o == 0) && !used[2 * a + m] && !used[2 * (a ^ (1 << k)) + m])
              queued = a;
          if (queued < 0) begin
            bench.fail("bench", "no free bearer pair for the timer word test");
            return;
          end
          used[2 * queued + m]              = 1;
          used[2 * (queued ^ (1 << k)) + m] = 1;
          pairs.push_back(2 * queued + m);
          pairs.push_back(2 * (queued ^ (1 << k)) + m);
        end

    for (int i = 0; i < pairs.size(); i += 2)
      bearer_config(pairs[i], 1, 64, 6);
    write_duration(6, 15'd1);
    write_duration(7, 15'd4);
    calibrate_tick();

    for (int i = 0; i < pairs.size(); i += 2) begin
      int m     = pairs[i] % 2;
      int apart = 1 + (i / 2) % 6;
      bench.push_pdu(pairs[i], next_count[pairs[i]] + 1);
      for (int j = 0; j < apart + 3; j++) begin
        int f = 448 + m + 2 * (filler[m] % 32);
        if (j == apart)
          bench.push_pdu(pairs[i + 1], next_count[pairs[i + 1]] + 1);
        else begin
          bench.push_pdu(f, next_count[f]);
          next_count[f]++;
          filler[m]++;
        end
      end
    end

    wait_offers();
    for (int i = 0; i < pairs.size(); i++)
      while (model.running_of(pairs[i]) || !model.bearer_idle(pairs[i])) begin
        clocks(64);
        if (cycle - start > 60000) begin
          bench.fail("dlv_valid", $sformatf("bearer %0d of the timer word pairs still waits for its expiry",
                                            pairs[i]));
          return;
        end
      end
    settle("timer word pairs");
  endtask

  // ---------------------------------------------------------------------------
  // Expiries behind a held delivery stream
  // ---------------------------------------------------------------------------

  localparam int HELD_FILLERS      = 32;
  localparam int HELD_FILL         = 32;
  localparam int HELD_POOL_FILLERS = 64;
  localparam int HELD_POOL_FILL    = 63;
  localparam int HELD_FIRST        = 201;
  localparam int HELD_WATCHED      = 16;
  localparam int HELD_PER_PDU      = 3;
  localparam int HELD_CONTEXTS     = 4;
  localparam int HELD_RUN_ENTRIES  = 8;
  // Expiries take the last free entry of the run queue only in turn with
  // PDUs, so a hold can keep one run fewer than the contexts and the queue.
  localparam int HELD_RUNS         = HELD_CONTEXTS + HELD_RUN_ENTRIES - 1;
  localparam int HELD_DLV          = 0;
  localparam int HELD_UPD          = 1;

  // The cycles, in bearer order, must rise in some rotation of that order,
  // where each may come after up to three of the bearers that follow it.
  function automatic bit rotation_ascending(longint at [$]);
    int n = at.size();
    for (int r = 0; r < n; r++) begin
      bit ok = 1;
      for (int i = 0; i < n; i++)
        for (int j = i + HELD_CONTEXTS; j < n; j++)
          if (at[(r + i) % n] > at[(r + j) % n])
            ok = 0;
      if (ok)
        return 1;
    end
    return 0;
  endfunction

  // Fillers on even bearers (timer macro 0) and watched bearers on odd ones
  // (macro 1, consecutive words) start their timers together. The delivery
  // or the update stream is held through the deadline, so the fillers' runs
  // fill the release engine and the rest of the expiries wait in the scan.
  task automatic expiry_held(int fillers, int fill, int stream, bit figure);
    int          traffic = plusarg_int("held_traffic", 6000);
    string       ready_name = (stream == HELD_UPD) ? "upd_ready" : "dlv_ready";
    int          held [$];
    int          taken_in_hold;
    int          stored;
    longint      bound;
    longint      hold_until;
    longint      release_at;
    longint      asked;
    longint      all_taken;
    longint      answered;
    longint      drained;
    longint      ready_low_before;
    longint      stall;
    longint      first_at [$];
    string       order;
    logic [31:0] data;
    logic [31:0] expiries_before;
    bit [31:0]   next_count [NUM_BEARERS];
    int          traffic_bearer;
    bit          polling;

    power_on();
    calibrate_tick();
    write_duration(7, 15'd2);
    read_reg(REG_CNT_EXPIRIES, expiries_before);

    for (int i = 0; i < fillers; i++)
      held.push_back(2 * i);
    for (int i = 0; i < HELD_WATCHED; i++)
      held.push_back(HELD_FIRST + 2 * i);
    foreach (held[i])
      bench.take_base(held[i]);
    bench.note($sformatf("%0d fillers of %0d PDUs and %0d watched bearers of 3, timers of two ticks, %s held",
                         fillers, fill, HELD_WATCHED, ready_name));
    for (int k = 1; k <= fill || k <= 3; k++)
      foreach (held[i])
        if (k <= ((held[i] % 2 == 0) ? fill : 3))
          bench.push_rel(held[i], k);
    wait_offers();
    clocks(64);

    hold_until = 0;
    foreach (held[i])
      if (model.env.reached_by(model.views[held[i]][0].deadline_hi) > hold_until)
        hold_until = model.env.reached_by(model.views[held[i]][0].deadline_hi);
    hold_until += 1024;
    bench.note($sformatf("%s held until cycle %0d, past every deadline", ready_name, hold_until));
    ready_hold[stream] = 1;
    while (cycle < hold_until)
      clocks(16);
    read_reg(REG_CNT_EXPIRIES, data);
    taken_in_hold = int'(data - expiries_before);
    bench.note($sformatf("%0d of %0d expiries taken while the stream was held", taken_in_hold, held.size()));
    if (taken_in_hold < HELD_RUNS || taken_in_hold >= held.size())
      bench.fail("ring_out_data", $sformatf("%0d of %0d expiries taken while %s was held, %0d to %0d expected",
                                            taken_in_hold, held.size(), ready_name, HELD_RUNS, held.size() - 1));

    // Every waiting expiry must be taken within one sweep of the scan and
    // the release engine's time for the PDUs stored ahead of it.
    stored = model.pool_used;
    bound  = SWEEP_CYCLES + HELD_PER_PDU * stored;
    for (int b = 0; b < NUM_BEARERS; b++)
      next_count[b] = model.rx_next_of(b);
    foreach (held[i])
      first_delivery_of[held[i]] = 0;
    traffic_bearer     = 301;
    ready_low_before   = ready_low_cycles;
    release_at         = cycle;
    stall_longest      = 0;
    ready_hold[stream] = 0;
    all_taken          = 0;
    polling            = 1;
    fork
      while (polling || cycle - release_at < traffic) begin
        if (bench.offer_q.size() < 2) begin
          bench.push_pdu(traffic_bearer, next_count[traffic_bearer]);
          next_count[traffic_bearer]++;
          traffic_bearer = (traffic_bearer >= 509) ? 301 : traffic_bearer + 2;
        end
        clocks(1);
      end
      while (polling) begin
        asked = cycle;
        read_reg(REG_CNT_EXPIRIES, data);
        answered = cycle - release_at;
        if (data - expiries_before == held.size()) begin
          all_taken = cycle - release_at;
          polling   = 0;
        end else if (asked - release_at >= bound) begin
          bench.fail("ring_out_data", $sformatf("%0d of %0d expiries taken %0d cycles after %s rose with %0d PDUs stored, %0d allowed",
                                                data - expiries_before, held.size(), asked - release_at, ready_name,
                                                stored, bound));
          polling = 0;
        end
      end
    join
    bench.note($sformatf("every expiry taken by %0d cycles after %s rose, %0d PDUs stored then, bound %0d",
                         all_taken, ready_name, stored, bound));
    bench.note($sformatf("in_ready low %0d cycles with a descriptor offered after the rise",
                         ready_low_cycles - ready_low_before));

    // A failed poll gives the answer of its last read, past the bound, so
    // the margin is negative.
    if (figure) begin
      $display("FIGURE expiry_last_after_rise_cycles %0d", answered);
      $display("FIGURE expiry_bound_margin_cycles %0d", bound - answered);
    end

    settle("held expiries");
    drained = 0;
    foreach (held[i])
      if (last_delivery_of[held[i]] - release_at > drained)
        drained = last_delivery_of[held[i]] - release_at;
    bench.note($sformatf("the held bearers' PDUs delivered by %0d cycles after the rise", drained));

    // New PDUs wait at S0 for at most three run ends, so no backlog of
    // expiries may keep in_ready low for long.
    stall = stall_longest;
    bench.note($sformatf("in_ready low at most %0d cycles in a row with an offer after %s rose, bound %0d",
                         stall, ready_name, INGRESS_STALL_BOUND));
    if (figure)
      $display("FIGURE ingress_stall_max_cycles %0d", stall);
    if (stall > INGRESS_STALL_BOUND)
      bench.fail("in_ready", $sformatf("low %0d cycles in a row with a descriptor offered and every ready high after %s rose with %0d PDUs stored, %0d allowed",
                                       stall, ready_name, stored, INGRESS_STALL_BOUND));

    // The scan passes no expired word, so the watched words, which sit one
    // after another in macro 1, leave in the order of the scan. Behind a held
    // update stream a watched bearer whose run was taken in the hold has
    // delivered before the rise and is left out.
    order = "";
    for (int i = 0; i < HELD_WATCHED; i++)
      if (first_delivery_of[HELD_FIRST + 2 * i] != 0) begin
        first_at.push_back(first_delivery_of[HELD_FIRST + 2 * i] - release_at);
        order = {order, $sformatf(" %0d", first_delivery_of[HELD_FIRST + 2 * i] - release_at)};
      end else
        order = {order, " before"};
    bench.note({"first deliveries of the watched bearers, cycles after the rise:", order});
    if (!rotation_ascending(first_at))
      bench.fail("dlv_data", $sformatf("watched bearers %0d to %0d left out of the scan's order, first deliveries at%s",
                                       HELD_FIRST, HELD_FIRST + 2 * HELD_WATCHED - 2, order));
    check_counters("after the held expiries");
  endtask

  task automatic held_expiries();
    bench.note("expiries behind a held delivery stream, after a core reset");
    expiry_held(HELD_FILLERS, HELD_FILL, HELD_DLV, 0);
    bench.note("the whole pool behind a held delivery stream, after a core reset");
    expiry_held(HELD_POOL_FILLERS, HELD_POOL_FILL, HELD_DLV, 1);
  endtask

  task automatic held_pool_update();
    bench.note("the whole pool behind a held update stream, after a core reset");
    expiry_held(HELD_POOL_FILLERS, HELD_POOL_FILL, HELD_UPD, 1);
  endtask

  task automatic test_expiry_held();
    int fillers = plusarg_int("held_fillers", HELD_FILLERS);
    int fill    = plusarg_int("held_fill", HELD_FILL);
    int stream  = $test$plusargs("held_upd") ? HELD_UPD : HELD_DLV;
    expiry_held(fillers, fill, stream, 1);
  endtask

  // ---------------------------------------------------------------------------
  // Expiries against gap fillers that start runs
  // ---------------------------------------------------------------------------

  localparam int TURN_FILLERS       = 60;
  localparam int TURN_FILL          = 64;
  localparam int TURN_EXPIRY_FIRST  = 384;
  localparam int TURN_EXPIRIES      = 64;
  localparam int TURN_PER_MACRO     = TURN_EXPIRIES / 2;
  localparam int TURN_RUN_PDUS      = 1;
  localparam int TURN_RUN_END       = 32;
  // Polling goes on past a failed bound, so the figure gives the real last
  // expiry of a rule that lets fillers keep expiries out.
  localparam int TURN_POLL_LIMIT    = 60000;

  // Run ends within which R run ends come where no run delivers more than
  // m PDUs, 3 (m R + 3 (m - 1)) + 32 R.
  function automatic longint run_ends_cycles(int runs, int pdus);
    return HELD_PER_PDU * (longint'(pdus) * runs + (HELD_CONTEXTS - 1) * (pdus - 1)) + TURN_RUN_END * runs;
  endfunction

  // Filler bearers hold the odd offsets above RX_DELIV under long timers, and
  // expiry bearers on both macros hold offset 1 under two-tick timers. The
  // delivery stream is held through the deadlines. From the rise on, the
  // even offsets arrive back to back in turn over the filler bearers, so each
  // one is delivered at once and starts a run of one stored PDU while the
  // rest of the expiries wait for entries of the run queue.
  task automatic expiry_turn();
    int          fillers  = plusarg_int("turn_fillers", TURN_FILLERS);
    int          fill     = plusarg_int("turn_fill", TURN_FILL);
    int          expiring [$];
    int          taken_in_hold;
    int          stored;
    int          sent;
    longint      bound;
    longint      hold_until;
    longint      release_at;
    longint      asked;
    longint      answered;
    longint      all_taken;
    longint      fillers_done;
    longint      stall;
    logic [31:0] data;
    logic [31:0] expiries_before;
    bit          polling;
    bit          late;

    power_on();
    calibrate_tick();
    read_reg(REG_CNT_EXPIRIES, expiries_before);

    // Stored PDUs and timers
    for (int b = 0; b < fillers; b++) begin
      bench.take_base(b);
      for (int k = 0; k < fill; k++)
        bench.push_rel(b, 2 * k + 1);
    end
    wait_offers();
    ready_hold[HELD_DLV] = 1;
    write_duration(7, 15'd2);
    for (int i = 0; i < TURN_EXPIRIES; i++) begin
      expiring.push_back(TURN_EXPIRY_FIRST + i);
      bench.take_base(TURN_EXPIRY_FIRST + i);
      bench.push_rel(TURN_EXPIRY_FIRST + i, 1);
    end
    wait_offers();

    // The filler bearers restart their timers at their first run, so the
    // long duration must be back before the rise.
    write_duration(7, 15'd64);
    bench.note($sformatf("%0d filler bearers of %0d PDUs and %0d expiry bearers of one, dlv_ready held",
                         fillers, fill, TURN_EXPIRIES));

    // Hold through the deadlines
    hold_until = 0;
    foreach (expiring[i])
      if (model.env.reached_by(model.views[expiring[i]][0].deadline_hi) > hold_until)
        hold_until = model.env.reached_by(model.views[expiring[i]][0].deadline_hi);
    hold_until += 1024;
    while (cycle < hold_until)
      clocks(16);
    read_reg(REG_CNT_EXPIRIES, data);
    taken_in_hold = int'(data - expiries_before);
    bench.note($sformatf("%0d of %0d expiries taken while dlv_ready was held", taken_in_hold, TURN_EXPIRIES));
    if (taken_in_hold >= TURN_EXPIRIES)
      bench.fail("ring_out_data", $sformatf("every one of %0d expiries taken while dlv_ready was held, none left to wait",
                                            TURN_EXPIRIES));

    // Every run delivers one PDU, so the last expiry of a macro is taken by
    // four run ends for each expiry of the macro and three more, after one
    // sweep of the scan.
    stored = model.pool_used;
    bound  = SWEEP_CYCLES + run_ends_cycles(4 * TURN_PER_MACRO + 3, TURN_RUN_PDUS);
    release_at           = cycle;
    stall_longest        = 0;
    ready_hold[HELD_DLV] = 0;
    all_taken            = 0;
    fillers_done         = 0;
    sent                 = 0;
    polling              = 1;
    late                 = 0;
    fork
      begin
        for (int k = 0; k < fill; k++)
          for (int b = 0; b < fillers; b++) begin
            while (bench.offer_q.size() >= 2)
              clocks(1);
            bench.push_rel(b, 2 * k);
            sent++;
          end
        wait_offers();
        fillers_done = cycle - release_at;
      end
      while (polling) begin
        asked = cycle;
        read_reg(REG_CNT_EXPIRIES, data);
        answered = cycle - release_at;
        if (data - expiries_before == TURN_EXPIRIES) begin
          all_taken = answered;
          polling   = 0;
        end else if (asked - release_at >= bound && !late) begin
          bench.fail("ring_out_data", $sformatf("%0d of %0d expiries taken %0d cycles after dlv_ready rose with gap fillers starting runs, %0d allowed",
                                                data - expiries_before, TURN_EXPIRIES, asked - release_at, bound));
          late = 1;
        end else if (asked - release_at >= TURN_POLL_LIMIT)
          polling = 0;
      end
    join
    stall = stall_longest;
    bench.note($sformatf("every expiry taken by %0d cycles after dlv_ready rose, %0d PDUs stored then, bound %0d",
                         all_taken, stored, bound));
    bench.note($sformatf("%0d gap fillers accepted by %0d cycles after the rise", sent, fillers_done));
    bench.note($sformatf("in_ready low at most %0d cycles in a row with an offer after the rise, bound %0d",
                         stall, INGRESS_STALL_BOUND));
    $display("FIGURE turn_expiry_last_cycles %0d", answered);
    $display("FIGURE turn_ingress_stall_max_cycles %0d", stall);
    if (stall > INGRESS_STALL_BOUND)
      bench.fail("in_ready", $sformatf("low %0d cycles in a row with a gap filler offered and every ready high, %0d allowed",
                                       stall, INGRESS_STALL_BOUND));

    settle("expiries against gap fillers");
    check_counters("after the expiries against gap fillers");
  endtask

  // ---------------------------------------------------------------------------
  // Expiry order behind a held delivery stream
  // ---------------------------------------------------------------------------

  localparam int     ORDER_DURATION       = 4;
  localparam longint ORDER_HOLD_PAST      = 11000;
  // After the rise the PDU ahead of the expiry takes effect first. The scan
  // then raises the expiry within two sweeps, and its run follows.
  localparam longint ORDER_SETTLE         = 2 * SWEEP_CYCLES + EXPIRY_SLACK + 2048;
  localparam int     INGRESS_BEARER       = 30;
  localparam int     INGRESS_DIRECT_FIRST = 40;
  localparam int     INGRESS_DIRECTS      = 10;
  localparam longint INGRESS_LEAD         = 11100;
  localparam int     REPLAY_BEARER        = 10;
  localparam int     REPLAY_DIRECT_FIRST  = 100;
  localparam int     REPLAY_DIRECTS       = 24;
  localparam longint REPLAY_LEAD          = 6900;

  // first cycle at which the tick may reach the bearer's deadline
  function automatic longint window_opens(int bearer);
    longint earliest = model.views[bearer][0].deadline_lo;
    for (int i = 1; i < model.views[bearer].size(); i++)
      if (model.views[bearer][i].deadline_lo < earliest)
        earliest = model.views[bearer][i].deadline_lo;
    return model.env.possible_from(earliest);
  endfunction

  // first cycle at which the tick has surely reached the bearer's deadline
  function automatic longint deadline_passed(int bearer);
    longint latest = 0;
    for (int i = 0; i < model.views[bearer].size(); i++)
      if (model.env.reached_by(model.views[bearer][i].deadline_hi) > latest)
        latest = model.env.reached_by(model.views[bearer][i].deadline_hi);
    return latest;
  endfunction

  task automatic wait_accepted(bit [31:0] handle, int limit, output longint at);
    longint start = cycle;
    while (!accepted_at.exists(handle) && cycle - start < limit)
      clocks(1);
    at = accepted_at.exists(handle) ? accepted_at[handle] : -1;
  endtask

  task automatic wait_trail(int bearer, longint from, longint limit, string after);
    while (trail_open(bearer) && cycle - from < limit)
      clocks(16);
    if (trail_open(bearer))
      trail_off("dlv_valid", bearer, $sformatf("still owes %s %0d cycles after %s", trail_left(bearer), limit, after));
    trail_on[bearer] = 0;
  endtask

  task automatic expect_expiries(logic [31:0] want, string rule);
    logic [31:0] data;
    read_reg(REG_CNT_EXPIRIES, data);
    if (data != want)
      bench.fail("ring_out_data", $sformatf("CNT_EXPIRIES is %0d, exactly %0d expected; %s", data, want, rule));
  endtask

  // Bearer 30 stores COUNT 2 under a timer of four ticks. With dlv_ready
  // held, ten in-order PDUs of other bearers fill the delivery queue, and
  // COUNT 1 of bearer 30 is accepted behind them long before the deadline.
  // It waits at ingress while the deadline passes, and must still be stored
  // before the expiry delivers 1 and 2.
  task automatic expiry_order_ingress();
    bit [31:0] handle;
    longint    opens;
    longint    accepted;
    longint    hold_until;
    longint    rise;

    power_on();
    calibrate_tick();
    write_duration(7, 15'(ORDER_DURATION));
    bench.note("expiry with a PDU of its bearer accepted long before the deadline and waiting at ingress");

    trail_start(INGRESS_BEARER, "Reordering rules: the PDUs of a bearer take effect in the order of acceptance");
    trail_dlv[INGRESS_BEARER] = '{1, 2};
    trail_upd[INGRESS_BEARER] = '{3};
    bench.push_pdu(INGRESS_BEARER, 2);
    wait_offers();
    opens = window_opens(INGRESS_BEARER);

    // Held stream
    while (cycle < opens - INGRESS_LEAD - INGRESS_DIRECTS - 4)
      clocks(1);
    ready_hold[HELD_DLV] = 1;
    clocks(2);
    for (int i = 0; i < INGRESS_DIRECTS; i++)
      bench.push_pdu(INGRESS_DIRECT_FIRST + i, 0);
    bench.push_pdu(INGRESS_BEARER, 1);
    handle = bench.offer_q[$].handle;
    wait_accepted(handle, 200, accepted);
    if (accepted < 0 || opens - accepted < INGRESS_LEAD - 200) begin
      bench.fail("in_ready", $sformatf("COUNT 1 of bearer %0d not accepted by cycle %0d, the case needs it %0d cycles before cycle %0d",
                                       INGRESS_BEARER, cycle, INGRESS_LEAD, opens));
      ready_hold[HELD_DLV] = 0;
      return;
    end
    trail_rule[INGRESS_BEARER] = $sformatf("COUNT 1 was accepted %0d cycles before the tick could reach the deadline, so it takes effect before the expiry (Reordering rules, order of acceptance)",
                                           opens - accepted);
    bench.note($sformatf("COUNT 1 accepted at cycle %0d, %0d cycles before the tick may reach the deadline",
                         accepted, opens - accepted));

    // Hold through the deadline
    hold_until = deadline_passed(INGRESS_BEARER) + ORDER_HOLD_PAST;
    while (cycle < hold_until)
      clocks(16);
    ready_hold[HELD_DLV] = 0;
    rise = cycle;
    bench.note($sformatf("dlv_ready rose at cycle %0d", rise));

    wait_trail(INGRESS_BEARER, rise, ORDER_SETTLE, "dlv_ready rose");
    settle("expiry behind a PDU at ingress");
    bearer_check(INGRESS_BEARER);
    expect_expiries(1, "only bearer 30 had a timer, and its expiry is taken once (t-Reordering, section 2)");
    check_counters("after the expiry behind a PDU at ingress");
  endtask

  // Bearer 10 stores 2, 3 and 10 to 70 under a timer of four ticks. With
  // dlv_ready held, COUNT 5 is inserted into the full first segment and
  // COUNT 0 follows in the next cycle, so that it waits behind the long walk
  // and then behind the full delivery queue while the deadline passes. It
  // must be delivered before the expiry delivers 2 and 3.
  task automatic expiry_order_replay(int parks = 0);
    bit [31:0] handle;
    longint    opens;
    longint    accepted;
    longint    hold_until;
    longint    rise;

    power_on();
    calibrate_tick();
    write_duration(7, 15'(ORDER_DURATION));
    for (int i = 0; i < parks; i++)
      park_one(PARK_FIRST + i);
    if (parks != 0)
      bench.note($sformatf("%0d PDUs parked and replayed after the resets", parks));
    bench.note("expiry with a PDU of its bearer accepted long before the deadline and waiting behind a walk");

    trail_start(REPLAY_BEARER, "Reordering rules: the PDUs of a bearer take effect in the order of acceptance");
    trail_dlv[REPLAY_BEARER] = '{0, 2, 3};
    trail_upd[REPLAY_BEARER] = '{1, 4};
    bench.push_pdu(REPLAY_BEARER, 2);
    bench.push_pdu(REPLAY_BEARER, 3);
    for (int count = 10; count <= 70; count++)
      bench.push_pdu(REPLAY_BEARER, count);
    wait_offers();
    bearer_settle(REPLAY_BEARER);
    opens = window_opens(REPLAY_BEARER);

    // Held stream
    while (cycle < opens - REPLAY_LEAD - 4)
      clocks(1);
    ready_hold[HELD_DLV] = 1;
    clocks(2);
    bench.push_pdu(REPLAY_BEARER, 5);
    bench.push_pdu(REPLAY_BEARER, 0);
    handle = bench.offer_q[$].handle;
    for (int i = 0; i < REPLAY_DIRECTS; i++)
      bench.push_pdu(REPLAY_DIRECT_FIRST + i, 0);
    wait_accepted(handle, 200, accepted);
    if (accepted < 0 || opens - accepted < REPLAY_LEAD - 200) begin
      bench.fail("in_ready", $sformatf("COUNT 0 of bearer %0d not accepted by cycle %0d, the case needs it %0d cycles before cycle %0d",
                                       REPLAY_BEARER, cycle, REPLAY_LEAD, opens));
      ready_hold[HELD_DLV] = 0;
      return;
    end
    trail_rule[REPLAY_BEARER] = $sformatf("COUNT 0 was accepted %0d cycles before the tick could reach the deadline, so it takes effect before the expiry (Reordering rules, order of acceptance)",
                                          opens - accepted);
    bench.note($sformatf("COUNT 0 accepted at cycle %0d, %0d cycles before the tick may reach the deadline",
                         accepted, opens - accepted));

    // Hold through the deadline
    hold_until = deadline_passed(REPLAY_BEARER) + ORDER_HOLD_PAST;
    while (cycle < hold_until)
      clocks(16);
    ready_hold[HELD_DLV] = 0;
    rise = cycle;
    bench.note($sformatf("dlv_ready rose at cycle %0d", rise));

    wait_trail(REPLAY_BEARER, rise, ORDER_SETTLE, "dlv_ready rose");
    wait_offers();
    expect_expiries(1, "only bearer 10 had a timer, and its expiry is taken once before the restarted timer can run out (t-Reordering, section 2)");

    // The restarted timer runs to RX_REORD 71, so the gap is filled here.
    bench.push_pdu(REPLAY_BEARER, 4);
    for (int count = 6; count <= 9; count++)
      bench.push_pdu(REPLAY_BEARER, count);
    settle("expiry behind a PDU that waits behind a walk");
    bearer_check(REPLAY_BEARER);
    check_counters("after the expiry behind a PDU that waits behind a walk");
  endtask

  // ---------------------------------------------------------------------------
  // Expiry behind a PDU that waits in each replay queue entry
  // ---------------------------------------------------------------------------

  localparam int PARK_FIRST     = 200;
  localparam int REPLAY_ENTRIES = 32;

  // One PDU parks and leaves again. Bearer b stores COUNT 1, and COUNT 0 and
  // COUNT 2 follow in consecutive cycles. COUNT 0 is delivered and starts the
  // delivery run of the stored COUNT 1, which holds the bearer busy, so
  // COUNT 2 parks behind it and is replayed once the run has ended. The timer
  // that COUNT 1 starts stops when RX_DELIV passes it.
  task automatic park_one(int bearer);
    bench.push_pdu(bearer, 1);
    wait_offers();
    bearer_settle(bearer);
    bench.push_pdu(bearer, 0);
    bench.push_pdu(bearer, 2);
    wait_offers();
    bearer_quiet(bearer);
  endtask

  // The replay queue fills its entries in turn from the core reset on, and
  // every park takes the next. The case of expiry_order_replay (testbench
  // chapter, section 4.15) is repeated after the power-on resets with 0 to 31
  // PDUs parked and replayed ahead of it, so that the
  // waiting COUNT 0 of bearer 10 lies in each of the 32 entries in turn.
  task automatic expiry_order_replay_entries();
    for (int parks = 0; parks < REPLAY_ENTRIES && bench.errors == 0; parks++) begin
      bench.note($sformatf("expiry behind a PDU that waits for a walk, %0d parks ahead", parks));
      expiry_order_replay(parks);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Expiry that moves RX_DELIV by exactly the window
  // ---------------------------------------------------------------------------

  localparam int        EDGE_BEARER         = 70;
  localparam int        EDGE_CONTROL        = 72;
  localparam int        EDGE_STATUS_READS   = 12;
  localparam bit [31:0] EDGE_STORED_RUNNING = 32'h0000_0281;

  // Bearer 70 stores COUNT 2^17 - 1, the top of its window, so that
  // RX_NEXT = RX_REORD = 2^17. Its expiry must leave RX_DELIV = RX_REORD =
  // RX_NEXT with the timer stopped. Bearer 72 stores 2^17 - 2 as a control.
  task automatic window_edge_expiry();
    logic [31:0] data;
    longint      start;
    longint      due;
    bit          wrong;

    power_on();
    calibrate_tick();
    write_duration(7, 15'd1);
    bench.note("expiry of the top COUNT of the window, RX_DELIV moves by 2^17");

    trail_start(EDGE_BEARER, "rule 8: the expiry delivers every stored PDU below RX_REORD = 131072");
    trail_dlv[EDGE_BEARER] = '{WINDOW - 1};
    trail_upd[EDGE_BEARER] = '{WINDOW};
    trail_start(EDGE_CONTROL, "rule 8: the expiry delivers every stored PDU below RX_REORD = 131071");
    trail_dlv[EDGE_CONTROL] = '{WINDOW - 2};
    trail_upd[EDGE_CONTROL] = '{WINDOW - 1};
    for (int b = 0; b < NUM_BEARERS; b++)
      model.watched[b] = (b == EDGE_BEARER || b == EDGE_CONTROL);
    timer_checks = 1;
    bench.push_pdu(EDGE_BEARER, WINDOW - 1);
    bench.push_pdu(EDGE_CONTROL, WINDOW - 2);
    wait_offers();
    start = cycle;
    due   = model.views[EDGE_BEARER][0].expiry_due(cycle) - cycle;
    wait_trail(EDGE_BEARER, start, due, "the store");
    wait_trail(EDGE_CONTROL, start, due, "the store");

    // Stopped timer
    select_bearer(EDGE_BEARER);
    wrong = 0;
    for (int i = 0; i < EDGE_STATUS_READS; i++) begin
      read_reg(REG_BEARER_STATUS, data, 4000);
      if (data != 0 && !wrong) begin
        bench.fail("ring_out_data", $sformatf("BEARER_STATUS of bearer %0d is %h, 0 expected: its expiry set RX_DELIV = RX_REORD = RX_NEXT = 131072, so rule 7 stops the timer and does not start it again",
                                              EDGE_BEARER, data));
        wrong = 1;
      end
      clocks(1000);
    end
    select_bearer(EDGE_CONTROL);
    read_reg(REG_BEARER_STATUS, data, 4000);
    if (data != 0)
      bench.fail("ring_out_data", $sformatf("BEARER_STATUS of bearer %0d is %h, 0 expected: its expiry set RX_DELIV = RX_REORD = RX_NEXT = 131071, so rule 7 stops the timer",
                                            EDGE_CONTROL, data));
    expect_expiries(2, "one expiry each for bearers 70 and 72, since a stopped timer raises none (t-Reordering, section 2)");

    // A store above the new RX_DELIV
    write_duration(7, 15'(ORDER_DURATION));
    bench.push_pdu(EDGE_BEARER, WINDOW + 3);
    bench.push_pdu(EDGE_CONTROL, WINDOW + 3);
    wait_offers();
    bearer_settle(EDGE_BEARER);
    read_reg(REG_BEARER_STATUS, data, 4000);
    if (data != EDGE_STORED_RUNNING)
      bench.fail("ring_out_data", $sformatf("BEARER_STATUS of bearer %0d is %h after COUNT 131075, %h expected: it lies above RX_DELIV = RX_NEXT = 131072 and is stored as an append that starts the timer (rules 6 and 7)",
                                            EDGE_BEARER, data, EDGE_STORED_RUNNING));

    wait_watched(EDGE_BEARER, NUM_BEARERS, 4 * SWEEP_CYCLES * (ORDER_DURATION + 2));
    wait_watched(EDGE_CONTROL, NUM_BEARERS, 4 * SWEEP_CYCLES * (ORDER_DURATION + 2));
    settle("expiries at the top of the window");
    timer_checks = 0;
    model.watched[EDGE_BEARER]  = 0;
    model.watched[EDGE_CONTROL] = 0;
    bearer_check(EDGE_BEARER);
    bearer_check(EDGE_CONTROL);
    check_counters("after the expiries at the top of the window");
  endtask

  // ---------------------------------------------------------------------------
  // Expiry against later PDUs of its bearer
  // ---------------------------------------------------------------------------

  localparam int        LATER_BEARER         = 77;
  localparam int        LATER_DURATION       = 2;
  localparam int        LATER_DURATION_AFTER = 64;
  localparam int        LATER_START_PHASE    = 64;
  localparam int        LATER_SPACING        = 2;
  // The timer starts within 1,024 cycles of the acceptance of COUNT 1, so
  // COUNT 1 is taken early in a tick and its start tick is the tick of its
  // acceptance.
  localparam int        LATER_PHASE_LAST     = MIN_PRESCALE - 1024;
  localparam int        LATER_TICK_SLACK     = 2;
  localparam longint    LATER_EXPIRY_BOUND   = 8192;
  localparam longint    LATER_STREAM_PAST    = 20600;
  localparam bit [31:0] LATER_STORED_RUNNING = 32'h0000_02C0;

  longint tick_origin;

  // Own count of the prescaler. TICK is 0 from the end of the core reset,
  // two edges after rst_n rises, and advances once every TICK_PRESCALE cycles.
  function automatic longint own_tick(longint at);
    return (at - tick_origin) / longint'(shadow_prescale);
  endfunction

  function automatic longint own_tick_start(longint tick);
    return tick_origin + tick * longint'(shadow_prescale);
  endfunction

  // The value read is sampled somewhere between the request and the response.
  task automatic expect_own_tick();
    logic [31:0] data;
    longint      asked = cycle;
    longint      low;
    longint      high;
    read_reg(REG_TICK, data);
    low  = own_tick(asked - LATER_TICK_SLACK);
    high = own_tick(cycle + LATER_TICK_SLACK);
    if (longint'(data[15:0]) < low || longint'(data[15:0]) > high)
      bench.fail("ring_out_data", $sformatf("TICK %0d read between cycles %0d and %0d, the prescaler count from the end of the core reset gives %0d..%0d",
                                            data[15:0], asked, cycle, low, high));
  endtask

  function automatic longint accepted_from(longint accepted [$], longint first, longint last);
    longint count = 0;
    foreach (accepted[i])
      if (accepted[i] >= first && accepted[i] < last)
        count++;
    return count;
  endfunction

  // Bearer 77 stores COUNT 1 to 64 under a timer of two ticks, with COUNT 0
  // lost, so its list is at the limit and the timer runs with RX_REORD 2. It
  // then sends one PDU every second cycle, each released as overflow, and in
  // half of the cycles between, in-order PDUs of other bearers arrive. This
  // goes on until 20,600 cycles after the tick at which the deadline is
  // reached. The PDUs of bearer 77 accepted from that tick on are ordered
  // freely with the expiry, so they must not hold it back, and it must be
  // taken within 8,192 cycles after that tick. +later_spacing and
  // +later_stream_past change the spacing of its PDUs and the end of the
  // stream.
  task automatic expiry_later_pdus();
    longint      stream_past = longint'(plusarg_int("later_stream_past", LATER_STREAM_PAST));
    int          spacing     = plusarg_int("later_spacing", LATER_SPACING);
    bit [31:0]   first;
    bit [31:0]   next_count;
    bit [31:0]   handles [$];
    longint      accepted [$];
    longint      accepted_first;
    longint      phase;
    longint      deadline_at;
    longint      bound;
    longint      stream_end;
    longint      poll_end;
    longint      zero_sent;
    longint      count_seen;
    longint      trail_done;
    longint      expiry_at;
    longint      late_pdus;
    logic [31:0] data;
    bit          streaming;
    bit          late;

    power_on();
    tick_origin = init_start + 2;
    calibrate_tick();
    expect_reg(REG_TICK_PRESCALE, 32'(MIN_PRESCALE), "TICK_PRESCALE after reset");
    write_duration(7, 15'(LATER_DURATION));
    expect_own_tick();
    bench.note("expiry of a bearer at its limit that keeps sending PDUs released as overflow");

    trail_start(LATER_BEARER, "rule 8: the expiry delivers COUNT 1 below RX_REORD = 2, then 2 to 64 without a gap, and publishes RX_DELIV 65");
    trail_releases[LATER_BEARER] = 1;
    for (int count = 1; count <= REORDER_LIMIT; count++)
      trail_dlv[LATER_BEARER].push_back(count);
    trail_upd[LATER_BEARER] = '{REORDER_LIMIT + 1};

    // List at the limit
    while ((cycle - tick_origin) % longint'(shadow_prescale) != LATER_START_PHASE)
      clocks(1);
    // Read TICK again just before the store. From the reset window alone the
    // model would hold the expiry possible from COUNT 1 on and fork a view at
    // every store.
    calibrate_tick();
    for (int count = 1; count <= REORDER_LIMIT; count++)
      bench.push_pdu(LATER_BEARER, count);
    first = bench.offer_q[0].handle;
    wait_accepted(first, 200, accepted_first);
    phase = (accepted_first - tick_origin) % longint'(shadow_prescale);
    if (accepted_first < 0 || phase < LATER_TICK_SLACK || phase > LATER_PHASE_LAST) begin
      bench.fail("in_ready", $sformatf("COUNT 1 of bearer %0d accepted at cycle %0d, %0d cycles into its tick, the case needs %0d..%0d",
                                       LATER_BEARER, accepted_first, phase, LATER_TICK_SLACK, LATER_PHASE_LAST));
      return;
    end
    deadline_at = own_tick_start(own_tick(accepted_first) + LATER_DURATION);
    bound       = deadline_at + LATER_EXPIRY_BOUND;
    stream_end  = deadline_at + stream_past;
    poll_end    = stream_end + 2 * SWEEP_CYCLES + EXPIRY_SLACK;
    wait_offers();
    bearer_check(LATER_BEARER);
    read_reg(REG_BEARER_STATUS, data, 4000);
    if (data != LATER_STORED_RUNNING)
      bench.fail("ring_out_data", $sformatf("BEARER_STATUS of bearer %0d is %h after COUNT 1 to 64, %h expected: 64 stored with the timer running and armed (rules 6 and 7)",
                                            LATER_BEARER, data, LATER_STORED_RUNNING));

    // The stores after the expiry start timers of 64 ticks, which outlast the
    // stream, and a flush ends the last one. Timers of two ticks would expire
    // amid the stream, where the model forks a view at every PDU while an
    // expiry may be due and its views would overrun.
    write_duration(7, 15'(LATER_DURATION_AFTER));
    expect_own_tick();
    bench.note($sformatf("COUNT 1 accepted at cycle %0d in tick %0d, deadline tick %0d from cycle %0d, expiry due by cycle %0d",
                         accepted_first, own_tick(accepted_first), own_tick(deadline_at), deadline_at, bound));
    if (cycle >= deadline_at - 1024) begin
      bench.fail("bench", $sformatf("the stream of bearer %0d would start at cycle %0d, too close to the deadline tick at cycle %0d",
                                    LATER_BEARER, cycle, deadline_at));
      return;
    end

    // Stream, acceptance cycles, counter and outputs
    bench.gen_restart();
    next_count = REORDER_LIMIT + 1;
    streaming  = 1;
    late       = 0;
    zero_sent  = 0;
    count_seen = 0;
    trail_done = 0;
    fork
      begin
        int slot = 0;
        while (cycle < stream_end) begin
          if (bench.offer_q.size() < 2) begin
            if (slot == 0) begin
              bench.push_pdu(LATER_BEARER, next_count);
              handles.push_back(bench.offer_q[$].handle);
              next_count++;
            end else if (bench.random_below(2) == 0)
              bench.push_filler();
            slot = (slot + 1) % spacing;
          end
          clocks(1);
        end
        wait_offers();
        streaming = 0;
      end
      while (streaming || handles.size() != 0) begin
        while (handles.size() != 0 && model.owner.exists(handles[0])) begin
          accepted.push_back(accepted_at.exists(handles[0]) ? accepted_at[handles[0]] : cycle);
          void'(handles.pop_front());
        end
        clocks(1);
      end
      while (count_seen == 0 && cycle < poll_end) begin
        read_reg(REG_CNT_EXPIRIES, data);
        if (data != 0) begin
          count_seen = cycle;
          if (count_seen < deadline_at)
            bench.fail("ring_out_data", $sformatf("CNT_EXPIRIES is %0d by cycle %0d, before the tick at which the deadline of bearer %0d is reached at cycle %0d (t-Reordering, section 2)",
                                                  data, count_seen, LATER_BEARER, deadline_at));
        end else begin
          zero_sent = ring_sent_cycle;
          if (zero_sent > bound && !late) begin
            late = 1;
            bench.fail("ring_out_data", $sformatf("CNT_EXPIRIES still 0 when read at cycle %0d, %0d cycles after the tick at which the deadline of bearer %0d is reached, %0d allowed; %0d of its PDUs accepted since that tick are ordered freely with the expiry and must not hold it back (Reordering rules; Interface, Behaviour)",
                                                  zero_sent, zero_sent - deadline_at, LATER_BEARER, LATER_EXPIRY_BOUND,
                                                  accepted_from(accepted, deadline_at, zero_sent)));
          end
        end
      end
      begin
        while (trail_open(LATER_BEARER) && cycle <= bound + EXPIRY_SLACK)
          clocks(1);
        if (trail_open(LATER_BEARER))
          bench.fail("dlv_valid", $sformatf("bearer %0d still owes its expiry run %0d cycles after the tick at which the deadline is reached, %0d allowed for the expiry and %0d for its run",
                                            LATER_BEARER, cycle - deadline_at, LATER_EXPIRY_BOUND, EXPIRY_SLACK));
        while (trail_open(LATER_BEARER) && cycle < poll_end)
          clocks(1);
        trail_done = cycle;
      end
    join

    // Expiry against the deadline tick
    expiry_at = first_delivery_of[LATER_BEARER];
    late_pdus = accepted_from(accepted, deadline_at, expiry_at);
    bench.note($sformatf("bearer %0d sent COUNT 65 to %0d, %0d accepted from the deadline tick until its delivery of COUNT 1 at cycle %0d",
                         LATER_BEARER, next_count - 1, late_pdus, expiry_at));
    bench.note($sformatf("CNT_EXPIRIES 0 in the last read sent by cycle %0d, above 0 by cycle %0d; expiry run done by cycle %0d",
                         zero_sent, count_seen, trail_done));
    $display("FIGURE later_expiry_cycles %0d", expiry_at - deadline_at);
    $display("FIGURE later_pdus_before_expiry %0d", late_pdus);
    if (count_seen == 0)
      bench.fail("ring_out_data", $sformatf("CNT_EXPIRIES still 0 at cycle %0d, the expiry of bearer %0d was never taken",
                                            cycle, LATER_BEARER));
    if (expiry_at == 0)
      bench.fail("dlv_valid", $sformatf("bearer %0d delivered nothing by cycle %0d", LATER_BEARER, cycle));
    else if (expiry_at < deadline_at)
      bench.fail("dlv_valid", $sformatf("bearer %0d delivered COUNT 1 at cycle %0d, before the tick at which its deadline is reached at cycle %0d (t-Reordering, section 2)",
                                        LATER_BEARER, expiry_at, deadline_at));
    if (trail_open(LATER_BEARER))
      trail_off("dlv_valid", LATER_BEARER, $sformatf("still owes %s at cycle %0d", trail_left(LATER_BEARER), cycle));
    trail_on[LATER_BEARER] = 0;

    // Drain
    settle("expiry against later PDUs");
    bearer_flush(LATER_BEARER);
    settle("flush after the expiry against later PDUs");
    bearer_check(LATER_BEARER);
    check_counters("after the expiry against later PDUs");
  endtask

  // ---------------------------------------------------------------------------
  // Discards, the limit and the node pool
  // ---------------------------------------------------------------------------

  // Fills the pool to exactly its 4,096 nodes over many bearers, offers more
  // early PDUs, then drains it and stores again.
  task automatic pool_exhaust(string what);
    int need;
    int fill [NUM_BEARERS];

    bench.note(what);
    settle("before the pool fill");
    clocks(500);
    need = POOL_NODES - model.pool_used;
    for (int b = 0; b < NUM_BEARERS; b++)
      fill[b] = 0;
    for (int b = 128; b < 224 && need > 0; b++) begin
      fill[b] = (need < 52) ? need : 52;
      need -= fill[b];
      bench.take_base(b);
    end
    for (int i = 0; i < 52; i++)
      for (int b = 128; b < 224; b++)
        if (i < fill[b])
          bench.push_rel(b, 2 + i);
    settle("pool fill");
    if (model.pool_used != POOL_NODES)
      bench.fail("bench", $sformatf("pool fill stored %0d nodes", model.pool_used));
    for (int b = 240; b < 256; b++) begin
      bench.take_base(b);
      bench.push_rel(b, 3);
      bench.push_rel(b, 0);
    end
    settle("pool empty");
    for (int b = 128; b < 224; b++) begin
      bench.push_rel(b, 0);
      bench.push_rel(b, 1);
    end
    settle("pool drain");
    clocks(500);
    for (int b = 240; b < 256; b++) begin
      bench.take_base(b);
      for (int i = 2; i < 12; i++)
        bench.push_rel(b, i);
      bench.push_rel(b, 1);
      bench.push_rel(b, 0);
    end
    settle("pool reuse");
  endtask

  task automatic test_discard();
    int     accepted;
    int     delivered;
    longint start;

    power_on();
    pool_exhaust("node pool exhaustion on a fresh pool");
    for (int b = 0; b < NUM_BEARERS; b++)
      bench.take_base(b);

    bench.note("below RX_DELIV");
    for (int b = 0; b < 64; b++) begin
      for (int i = 0; i < 10; i++)
        bench.push_rel(b, i);
      bench.push_rel(b, 3);
      bench.push_rel(b, 9);
      bench.push_rel(b, 0);
    end
    settle("below RX_DELIV");

    bench.note("large RX_DELIV and the window edge");
    bearer_set_rx_deliv(64, 32'h7FFF_0000);
    bearer_set_rx_deliv(65, 32'h8000_0005);
    bearer_set_rx_deliv(66, 32'hC000_0000);
    for (int b = 64; b < 67; b++) begin
      bench.take_base(b);
      bench.push_rel(b, -1);
      bench.push_rel(b, 0);
      bench.push_rel(b, WINDOW);
      bench.push_rel(b, WINDOW + 5);
      bench.push_rel(b, -WINDOW);
      bench.push_pdu(b, bench.base_of[b] ^ 32'h8000_0000);
      bench.push_rel(b, WINDOW - 1);
      bench.push_rel(b, 1);
    end
    for (int b = 0; b < 4; b++) begin
      bench.take_base(b);
      bench.push_rel(b, WINDOW);
      bench.push_rel(b, WINDOW - 1);
    end
    settle("window");
    for (int b = 64; b < 67; b++)
      bearer_check(b);

    bench.note("limit reached");
    for (int b = 68; b < 72; b++) begin
      bench.take_base(b);
      for (int i = 1; i <= 64; i++)
        bench.push_rel(b, i);
      bench.push_rel(b, 65);
      bench.push_rel(b, 66);
      bench.push_rel(b, 100);
      bench.push_rel(b, 10);
    end
    bench.take_base(72);
    for (int i = 64; i > 0; i--)
      bench.push_rel(72, i);
    bench.push_rel(72, 65);
    settle("limit");
    for (int b = 68; b < 73; b++)
      bench.push_rel(b, 0);
    settle("limit runs");

    bench.note("duplicates of stored PDUs");
    for (int b = 224; b < 240; b++) begin
      bench.take_base(b);
      bench.push_rel(b, 5);
      bench.push_rel(b, 3);
      bench.push_rel(b, 5);
      bench.push_rel(b, 3);
      bench.push_rel(b, 4);
      bench.push_rel(b, 4);
      bench.push_rel(b, 0);
      bench.push_rel(b, 1);
      bench.push_rel(b, 2);
      bench.push_rel(b, 4);
    end
    settle("duplicates");

    bench.note("disabled bearer");
    bearer_config(241, 0, 64, 7);
    bench.take_base(241);
    bench.push_rel(241, 0);
    bench.push_rel(241, 2);
    settle("disabled");
    bearer_check(241);
    bearer_config(241, 1, 64, 7);
    bench.push_rel(241, 0);
    settle("enabled again");

    bench.note("flushes while rel_ready is mostly low and the pipeline releases discards");
    for (int b = 300; b < 308; b++) begin
      bench.take_base(b);
      for (int i = 1; i < 64; i++)
        bench.push_rel(b, i);
    end
    settle("flush fill");
    bench.gen_restart();
    bench.gen_use(0, 63, 1);
    bench.gen_duplicate_percent = 100;
    gen_rate         = 100;
    ready_percent[2] = 25;
    gen_on           = 1;
    for (int b = 300; b < 308; b++)
      bearer_flush(b);
    clocks(2000);
    gen_on = 0;
    bench.gen_duplicate_percent = 0;
    all_ready();
    settle("flushes");

    pool_exhaust("node pool exhaustion again, so that a node lost on the way shows");

    // Every node has now been stored and freed, so the workload takes each
    // one from a free list and not from the never-used count.
    bench.note("sustained workload on the recycled pool");
    workload_traffic(0, plusarg_int("cycles", 20000), plusarg_int("warm", 2000), accepted, delivered, start);
    $display("FIGURE recycled_accepted_per_kcycle %0d", accepted);
    $display("FIGURE recycled_delivered_per_kcycle %0d", delivered);
    if (accepted < 800)
      bench.fail("in_ready", $sformatf("workload on a recycled pool accepted %0d per 1,000 cycles, below 800", accepted));
    if (delivered < 800)
      bench.fail("dlv_valid", $sformatf("workload on a recycled pool delivered %0d per 1,000 cycles, below 800",
                                        delivered));
    check_counters("after the discard tests");
  endtask

  // ---------------------------------------------------------------------------
  // Registers and the ring, in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic expect_status(logic [127:0] bytes, int count, logic [7:0] status, string what);
    bit          got;
    logic [7:0]  seen;
    logic [31:0] data;
    ring_send(bytes, count);
    ring_reply(what, RING_REPLY_LIMIT, got, seen, data);
    if (!got || seen != status)
      bench.fail("ring_out_data", $sformatf("%s: response %0d status %h, expected %h", what, got, seen, status));
  endtask

  task automatic expect_forward(logic [127:0] bytes, int count, logic [127:0] out, string what,
                                inout int delay);
    bit          got;
    ring_frame_t frame;
    longint      sent;
    ring_send(bytes, count);
    sent = ring_sent_ring;
    ring_wait(RING_REPLY_LIMIT, got, frame);
    if (!got) begin
      bench.fail("ring_out_valid", {what, ": frame not forwarded"});
      return;
    end
    if (frame.length != count || frame.bytes != out)
      bench.fail("ring_out_data", $sformatf("%s: forwarded %0d bytes %h, expected %0d bytes %h", what, frame.length,
                                      frame.bytes, count, out));
    delay = int'(longint'(frame.first) - sent);
    if (delay != FORWARD_DELAY)
      bench.fail("ring_out_data", $sformatf("%s: forwarded %0d ring_clk cycles after it arrived, %0d expected", what,
                                            delay, FORWARD_DELAY));
    ring_wait(30, got, frame);
    if (got)
      bench.fail("ring_out_valid", $sformatf("%s: a second frame %h followed the forwarded one", what, frame.bytes));
  endtask

  task automatic test_config();
    logic [31:0]  data;
    logic [31:0]  first;
    logic [31:0]  second;
    logic [127:0] bytes;
    int           delay = -1;
    int           defaults [8] = '{0, 1, 2, 4, 8, 16, 32, 64};
    longint       low;
    longint       high;

    power_on();

    bench.note("register values after reset");
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_TICK_PRESCALE, 32'd4096, "TICK_PRESCALE after reset");
    for (int k = 0; k < 8; k++)
      expect_reg(REG_DURATION + 16'(4 * k), defaults[k], $sformatf("DURATION_%0d after reset", k));
    expect_reg(REG_BEARER_SEL, 32'd0, "BEARER_SEL after reset");
    expect_reg(REG_CNT_ACCEPTED, 32'd0, "CNT_ACCEPTED after reset");
    expect_reg(REG_MAX_SEARCH, 32'd0, "MAX_SEARCH_READS after reset");
    bearer_check(0);
    bearer_check(511);

    bench.note("bad addresses, commands and lengths");
    expect_status(request_bytes(0, RING_READ, 16'h0100, 0), 4, STATUS_BAD_ADDRESS, "read of 0x0100");
    expect_status(request_bytes(0, RING_READ, 16'h00A4, 0), 4, STATUS_BAD_ADDRESS, "read of 0x00A4");
    expect_status(request_bytes(0, RING_READ, 16'hFFFC, 0), 4, STATUS_BAD_ADDRESS, "read of 0xFFFC");
    expect_status(request_bytes(0, RING_READ, 16'h0006, 0), 4, STATUS_BAD_ADDRESS, "read of 0x0006");
    expect_status(request_bytes(0, RING_WRITE, 16'h0054, 32'h1), 8, STATUS_BAD_ADDRESS, "write of 0x0054");
    expect_status(request_bytes(0, RING_WRITE, REG_ID, 32'h1), 8, STATUS_BAD_ADDRESS, "write of ID");
    expect_status(request_bytes(0, RING_WRITE, REG_STATUS, 32'h0), 8, STATUS_BAD_ADDRESS, "write of STATUS");
    expect_status(request_bytes(0, RING_WRITE, REG_TICK, 32'h5), 8, STATUS_BAD_ADDRESS, "write of TICK");
    expect_status(request_bytes(0, RING_WRITE, REG_BEARER_STATUS, 32'h0), 8, STATUS_BAD_ADDRESS,
                  "write of BEARER_STATUS");
    expect_status(request_bytes(0, RING_WRITE, REG_CNT_ACCEPTED, 32'h7), 8, STATUS_BAD_ADDRESS,
                  "write of CNT_ACCEPTED");
    expect_status(request_bytes(0, RING_WRITE, REG_MAX_SEARCH, 32'h7), 8, STATUS_BAD_ADDRESS,
                  "write of MAX_SEARCH_READS");
    expect_status(request_bytes(0, RING_READ, REG_BEARER_FLUSH, 0), 4, STATUS_BAD_ADDRESS, "read of BEARER_FLUSH");
    expect_reg(REG_CNT_ACCEPTED, 32'd0, "CNT_ACCEPTED after a refused write");
    expect_reg(REG_MAX_SEARCH, 32'd0, "MAX_SEARCH_READS after a refused write");
    expect_status(request_bytes(0, 8'h00, 16'h0000, 0), 4, STATUS_BAD_FRAME, "command 0x00");
    expect_status(request_bytes(0, 8'h03, 16'h0000, 0), 4, STATUS_BAD_FRAME, "command 0x03");
    expect_status(request_bytes(0, 8'h81, 16'h0000, 0), 4, STATUS_BAD_FRAME, "command 0x81");
    expect_status(request_bytes(0, RING_READ, 16'h0000, 0), 3, STATUS_BAD_FRAME, "read of three bytes");
    expect_status(request_bytes(0, RING_READ, 16'h0000, 0), 8, STATUS_BAD_FRAME, "read of eight bytes");
    expect_status(request_bytes(0, RING_WRITE, REG_DURATION + 16'd8, 32'h55), 4, STATUS_BAD_FRAME,
                  "write without data");
    expect_status(request_bytes(0, RING_WRITE, REG_DURATION + 16'd8, 32'h55), 7, STATUS_BAD_FRAME,
                  "write of seven bytes");
    expect_status(request_bytes(0, RING_WRITE, REG_DURATION + 16'd8, 32'h55), 9, STATUS_BAD_FRAME,
                  "write of nine bytes");
    expect_reg(REG_DURATION + 16'd8, 32'd2, "DURATION_2 after refused writes");

    bench.note("frames for other nodes");
    expect_forward(request_bytes(1, RING_READ, REG_ID, 0), 4, request_bytes(0, RING_READ, REG_ID, 0),
                   "read with one hop", delay);
    bytes = request_bytes(3, RING_WRITE, REG_DURATION + 16'd8, 32'h1234);
    expect_forward(bytes, 8, request_bytes(2, RING_WRITE, REG_DURATION + 16'd8, 32'h1234),
                   "write with three hops", delay);
    expect_forward(request_bytes(127, RING_READ, REG_TICK, 0), 4, request_bytes(126, RING_READ, REG_TICK, 0),
                   "read with 127 hops", delay);
    bytes = 128'h0000_0000_0000_0000_0000_7856_3412_0080;
    expect_forward(bytes, 6, bytes, "response from upstream", delay);
    bytes = 128'h0000_0000_0000_0000_0000_0000_0000_0281;
    expect_forward(bytes, 2, bytes, "short response from upstream", delay);
    expect_reg(REG_DURATION + 16'd8, 32'd2, "DURATION_2 after a forwarded write");
    bench.note($sformatf("ring forwarding delay %0d ring_clk cycles", delay));

    bench.note("global registers in mid-traffic");
    bench.gen_restart();
    bench.gen_use(0, 255, 1);
    bench.gen_shape(16, 5, 7, 1);
    gen_rate = 100;
    gen_on   = 1;
    clocks(1000);
    for (int k = 0; k < 7; k++) begin
      write_duration(k, 15'h7FFF);
      expect_reg(REG_DURATION + 16'(4 * k), 32'h7FFF, $sformatf("DURATION_%0d", k));
      write_reg(REG_DURATION + 16'(4 * k), 32'hFFFF_0000 | (32'h1111 * (k + 1)));
      expect_reg(REG_DURATION + 16'(4 * k), (32'h1111 * (k + 1)) & 32'h7FFF, $sformatf("DURATION_%0d masked", k));
      write_duration(k, 15'(defaults[k]));
    end
    write_reg(REG_BEARER_SEL, 32'hFFFF_FFFF);
    expect_reg(REG_BEARER_SEL, 32'h1FF, "BEARER_SEL masked");
    write_reg(REG_BEARER_SEL, 32'h0000_0123);
    expect_reg(REG_BEARER_SEL, 32'h123, "BEARER_SEL");
    write_reg(REG_TICK_PRESCALE, 32'd100);
    expect_reg(REG_TICK_PRESCALE, 32'd4096, "TICK_PRESCALE below 4096");
    write_reg(REG_TICK_PRESCALE, 32'hABCD_5000);
    expect_reg(REG_TICK_PRESCALE, 32'h5000, "TICK_PRESCALE");

    bench.note("tick rate follows TICK_PRESCALE");
    write_reg(REG_TICK_PRESCALE, 32'd65535);
    calibrate_tick();
    read_reg(REG_TICK, first);
    clocks(10000);
    read_reg(REG_TICK, second);
    if (16'(second - first) > 16'd1)
      bench.fail("ring_out_data", $sformatf("TICK went from %0d to %0d in 10,000 cycles at TICK_PRESCALE 65535",
                                      first[15:0], second[15:0]));
    write_reg(REG_TICK_PRESCALE, 32'd4096);
    calibrate_tick();
    read_reg(REG_TICK, first);
    clocks(10000);
    read_reg(REG_TICK, second);
    if (16'(second - first) < 16'd2 || 16'(second - first) > 16'd3)
      bench.fail("ring_out_data", $sformatf("TICK went from %0d to %0d in 10,000 cycles at TICK_PRESCALE 4096",
                                      first[15:0], second[15:0]));
    calibrate_tick();

    bench.note("counters in mid-traffic");
    low = n_accepted;
    read_reg(REG_CNT_ACCEPTED, data);
    if (longint'(data) < low || longint'(data) > n_accepted)
      bench.fail("ring_out_data", $sformatf("CNT_ACCEPTED %0d in mid-traffic outside %0d..%0d", data, low, n_accepted));
    low = n_delivered;
    read_reg(REG_CNT_DELIVERED, data);
    if (longint'(data) < low || longint'(data) > n_delivered)
      bench.fail("ring_out_data", $sformatf("CNT_DELIVERED %0d in mid-traffic outside %0d..%0d", data, low, n_delivered));

    bench.note("bearer configuration in mid-traffic");
    bearer_config(256, 0, 64, 7);
    bearer_check(256);
    bench.take_base(256);
    bench.push_rel(256, 0);
    bench.push_rel(256, 1);
    bearer_config(256, 1, 64, 7);
    bench.push_rel(256, 0);
    bearer_check(256);

    bearer_config(257, 1, 4, 7);
    bench.take_base(257);
    for (int i = 1; i <= 5; i++)
      bench.push_rel(257, i);
    bearer_check(257);
    bench.push_rel(257, 0);
    bench.push_rel(257, 5);
    bearer_check(257);

    write_duration(3, 15'd1);
    bearer_config(258, 1, 64, 3);
    calibrate_tick();
    model.watched[258] = 1;
    timer_checks = 1;
    bench.take_base(258);
    bench.push_rel(258, 1);
    wait_watched(258, NUM_BEARERS, 20000);
    bearer_check(258);

    bearer_set_rx_deliv(263, 32'h0000_0100);
    bearer_set_rx_deliv(263, 32'h0000_0080);
    bench.take_base(263);
    bench.push_rel(263, 0);
    bench.push_rel(263, 2);
    bench.push_rel(263, 1);

    bearer_set_rx_deliv(259, 32'h4000_0000);
    bearer_check(259);
    bench.take_base(259);
    bench.push_rel(259, 0);
    bench.push_rel(259, -1);
    bench.push_rel(259, 2);
    bearer_check(259);
    bearer_set_rx_deliv(259, 32'h4000_0100);

    bench.take_base(260);
    bench.push_rel(260, 2);
    bench.push_rel(260, 3);
    bearer_set_rx_deliv(260, 32'h0000_1000);
    bearer_check(260);
    bench.push_rel(260, 0);
    bench.push_rel(260, 1);

    bench.take_base(261);
    for (int i = 2; i < 12; i++)
      bench.push_rel(261, i);
    bearer_check(261);
    bearer_flush(261);
    bearer_check(261);
    bench.take_base(261);
    bench.push_rel(261, 1);
    bench.push_rel(261, 0);
    bench.push_rel(261, 2);
    bearer_flush(262);
    bearer_check(262);

    gen_on = 0;
    finish_schedules();
    settle("configuration");
    for (int b = 256; b < 264; b++)
      bearer_check(b);
    timer_checks = 0;
    check_counters("after the configuration tests");
  endtask

  // ---------------------------------------------------------------------------
  // Per-bearer writes held by a busy bearer, core resets during walks
  // ---------------------------------------------------------------------------

  localparam int HELD_WRITE_FIRST  = 320;
  localparam int WALK_FIRST        = 128;
  localparam int WALK_BEARERS      = 32;
  localparam int RESETS_IN_TRAFFIC = 8;

  // The write reaches the state pipeline only after the run, hundreds of
  // cycles after the crossing loaded it, so its data must be the data that
  // was sent. The eight duration selects give bits 7 to 9 both ways.
  task automatic held_config_write(int bearer, int select);
    bit          got;
    logic [7:0]  status;
    logic [31:0] data;
    ring_frame_t frame;
    logic [31:0] word = {22'b0, 3'(select), 6'(32 + 4 * select - 1), 1'b1};

    // The pipeline is drained first, so that the PDU starts its run before
    // the held stream fills the delivery queue and stops it at S0.
    select_bearer(bearer);
    gen_on = 0;
    settle("before the held run");
    bench.push_rel(bearer, 0);
    ready_hold[0] = 1;
    wait_offers();
    clocks(20);
    gen_on = 1;
    clocks(300);
    ring_request(RING_WRITE, REG_BEARER_CFG, word);
    if (!model.set_config(bearer, word))
      bench.fail("bench", model.why);
    ring_wait(80, got, frame);
    if (got) begin
      ring_access(RING_READ, REG_BEARER_STATUS, 0, got, status, data, 200);
      bench.fail("ring_out_valid", $sformatf("BEARER_CFG write of bearer %0d answered with %h behind a held run, BEARER_STATUS %h",
                                             bearer, frame.bytes[47:0], data));
    end
    ready_hold[0] = 0;
    ring_reply("BEARER_CFG write after the run", 2000, got, status, data);
    if (!got || status != STATUS_OK)
      bench.fail("ring_out_data", $sformatf("held BEARER_CFG write of bearer %0d: response %0d status %h, expected 00",
                                            bearer, got, status));
    bearer_check(bearer);
  endtask

  // A core reset in a burst of inserts, while every walker reads the banks.
  task automatic reset_during_walks(int delay);
    for (int b = WALK_FIRST; b < WALK_FIRST + WALK_BEARERS; b++)
      bench.take_base(b);
    for (int i = 2; i < 42; i++)
      for (int b = WALK_FIRST; b < WALK_FIRST + WALK_BEARERS; b++)
        bench.push_rel(b, i);
    settle("lists for the walks");
    clocks(200);
    for (int b = WALK_FIRST; b < WALK_FIRST + WALK_BEARERS; b++)
      bench.push_rel(b, 1);
    wait_offers();
    clocks(delay);
    core_reset(CORE_RESET_MIN);
    restart_traffic(0, NUM_BEARERS - 1);
    wait_init();
    ring_clocks(16);
    check_counters($sformatf("after a core reset %0d cycles into the walks", delay));

    for (int b = WALK_FIRST; b < WALK_FIRST + WALK_BEARERS; b++) begin
      bench.take_base(b);
      for (int i = 3; i > 0; i--)
        bench.push_rel(b, i);
      bench.push_rel(b, 0);
    end
    gen_on = 1;
    clocks(1000);
    gen_on = 0;
    finish_schedules();
    settle("walks after the reset");
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone
  // ---------------------------------------------------------------------------

  task automatic restart_traffic(int first, int last);
    if (offer_live)
      bench.offer_q = bench.offer_q[0:0];
    else
      bench.offer_q.delete();
    bench.gen_restart();
    bench.gen_use(first, last, 1);
    bench.gen_shape(16, 5, 7, 1);
    gen_rate = 100;
  endtask

  task automatic test_core_reset();
    int          delay;
    bit          got;
    logic [7:0]  status;
    logic [31:0] data;
    longint      first_ready;

    power_on();
    write_reg(REG_TICK_PRESCALE, 32'd5000);
    write_duration(2, 15'd9);

    bench.note("core reset of minimum length in mid-traffic, descriptor held through it");
    restart_traffic(0, NUM_BEARERS - 1);
    for (int i = 0; i < 3; i++)
      ready_percent[i] = 70;
    gen_on = 1;
    clocks(3000);
    gen_on = 0;
    core_reset_begin();
    restart_traffic(0, NUM_BEARERS - 1);
    if (bench.offer_q.size() == 0)
      bench.push_pdu(3, 0);
    repeat (CORE_RESET_MIN) @(posedge clk);
    core_reset_end();
    wait_init();
    first_ready = init_end;
    clocks(1);
    if (n_accepted != 1)
      bench.fail("in_ready", $sformatf("the held descriptor was not taken in the first cycle in_ready was high (%0d taken)",
                                 n_accepted));
    all_ready();
    ring_clocks(16);
    expect_reg(REG_TICK_PRESCALE, 32'd4096, "TICK_PRESCALE after core reset");
    expect_reg(REG_DURATION + 16'd8, 32'd2, "DURATION_2 after core reset");
    settle("after a core reset");
    check_counters("after the first core reset");

    bench.note("ring accesses during a core reset and its init");
    gen_on = 1;
    clocks(500);
    select_bearer(77);
    ring_request(RING_READ, REG_BEARER_CFG, 0);
    clocks(int'(bench.random_below(40)));
    gen_on = 0;
    core_reset(CORE_RESET_MIN);
    restart_traffic(0, NUM_BEARERS - 1);
    ring_reply("read cut by a core reset", RING_REPLY_LIMIT, got, status, data);
    if (!got || (status != STATUS_ABORTED && !(status == STATUS_OK && data == 32'h0000_03FF)))
      bench.fail("ring_out_data", $sformatf("read cut by a core reset: response %0d status %h data %h", got, status, data));
    ring_access(RING_READ, REG_ID, 0, got, status, data);
    if (!got || status != STATUS_ABORTED)
      bench.fail("ring_out_data", $sformatf("read during init: response %0d status %h, expected 02", got, status));
    wait_init();
    ring_clocks(16);
    expect_reg(REG_ID, ID_VALUE, "ID after init");
    core_reset_begin();
    ring_access(RING_READ, REG_ID, 0, got, status, data);
    if (!got || status != STATUS_ABORTED)
      bench.fail("ring_out_data", $sformatf("read during core reset: response %0d status %h, expected 02", got, status));
    expect_forward(request_bytes(2, RING_READ, REG_ID, 0), 4, request_bytes(1, RING_READ, REG_ID, 0),
                   "read with two hops during a core reset", delay);
    core_reset_end();
    wait_init();
    ring_clocks(16);
    expect_reg(REG_STATUS, 32'h3, "STATUS after init");

    bench.note("core reset with outputs held and PDUs stored");
    restart_traffic(0, NUM_BEARERS - 1);
    gen_on = 1;
    clocks(1500);
    ready_hold[0] = 1;
    clocks(600);
    core_reset(100);
    gen_on = 0;
    restart_traffic(0, NUM_BEARERS - 1);
    all_ready();
    wait_init();
    bench.note($sformatf("%0d handles dropped by resets so far", model.dropped_by_reset));
    gen_on = 1;
    clocks(2000);
    gen_on = 0;
    finish_schedules();
    settle("after a reset with outputs held");

    bench.note("first-cycle access after a quiet minimum reset");
    core_reset_begin();
    bench.push_pdu(7, 0);
    bench.push_pdu(7, 2);
    bench.push_pdu(7, 1);
    repeat (CORE_RESET_MIN) @(posedge clk);
    core_reset_end();
    wait_init();
    ring_clocks(16);
    settle("first-cycle access");
    remark_after_reset();
    check_counters("after the core resets");

    bench.note("core resets while the walkers read the banks");
    reset_during_walks(2);
    reset_during_walks(9);
    reset_during_walks(30);
    check_counters("after the resets during walks");

    bench.note("core resets during the init of the reset before");
    resets_in_init();
    bench.note("core resets in full-rate traffic, a transfer in the first cycle after each");
    for (int i = 0; i < RESETS_IN_TRAFFIC; i++)
      reset_in_traffic(400 + int'(bench.random_below(200)));
    ring_access(RING_READ, REG_STATUS, 0, got, status, data);
    if (!got || !(status == STATUS_ABORTED || (status == STATUS_OK && data == 32'h3)))
      bench.fail("ring_out_data", $sformatf("read right after init: response %0d status %h data %h", got, status, data));
    expect_reg(REG_STATUS, 32'h3, "STATUS after the resets in traffic");
    gen_on = 1;
    clocks(1000);
    gen_on = 0;
    finish_schedules();
    settle("after the resets in traffic");
    check_counters("after the resets in traffic");
  endtask

  // A core reset whose release is followed by init, with a descriptor offered
  // through both. It must be taken in the first cycle with in_ready high.
  task automatic held_offer_reset(int length);
    core_reset_begin();
    restart_traffic(0, NUM_BEARERS - 1);
    if (bench.offer_q.size() == 0)
      bench.push_pdu(int'(bench.random_below(NUM_BEARERS)), 0);
    repeat (length) @(posedge clk);
    core_reset_end();
  endtask

  task automatic first_cycle_taken(string what);
    wait_init();
    clocks(1);
    if (n_accepted != 1)
      bench.fail("in_ready", $sformatf("%s: the held descriptor was not taken in the first cycle in_ready was high (%0d taken)",
                                       what, n_accepted));
  endtask

  // Each reset starts while the crossing still counts out its wait after the
  // reset before, 2 to 42 cycles after the pin was released. The wait must
  // start again from the new release.
  task automatic resets_in_init();
    bit          got;
    logic [7:0]  status;
    logic [31:0] data;

    restart_traffic(0, NUM_BEARERS - 1);
    gen_on = 1;
    clocks(1500);
    gen_on = 0;
    held_offer_reset(CORE_RESET_MIN);
    for (int gap = 2; gap <= 42; gap += 4) begin
      clocks(gap);
      held_offer_reset(CORE_RESET_MIN);
    end
    first_cycle_taken("core resets during init");
    ring_access(RING_READ, REG_ID, 0, got, status, data);
    if (!got || !(status == STATUS_ABORTED || (status == STATUS_OK && data == ID_VALUE)))
      bench.fail("ring_out_data", $sformatf("read right after init: response %0d status %h data %h", got, status, data));
    ring_clocks(16);
    expect_reg(REG_ID, ID_VALUE, "ID after the resets during init");
    settle("after the resets during init");
    check_counters("after the resets during init");
  endtask

  // Full-rate traffic keeps the walkers and the release engine on the banks,
  // so a reset meets responses on their way back to the masters.
  task automatic reset_in_traffic(int delay);
    restart_traffic(0, NUM_BEARERS - 1);
    gen_on = 1;
    clocks(delay);
    gen_on = 0;
    held_offer_reset(CORE_RESET_MIN);
    first_cycle_taken($sformatf("core reset %0d cycles into traffic", delay));
  endtask

  // One re-mark after a core reset, so that MAX_REMARK_READS gives its count
  // alone. Bearer 40 holds S0 = 2..9, S1 = 11..18, S2 = 19..26 and S3 = 27, and
  // the insert of 10 into the full S0 re-marks from its successor 11 up to the
  // last skip node 27, which is also the tail. The re-mark reads the nodes
  // 12 to 26 at least and 11 to 27 at most, so the count is 15 to 17.
  // Fifteen inserts into the last segment, which re-mark nothing, go ahead of
  // it in a burst. On this design the re-mark then lands in the fourth
  // context of the third walker, which no other run reaches with a re-mark.
  task automatic remark_after_reset();
    logic [31:0] data;
    int          ahead = plusarg_int("remark_ahead", 15);

    bench.note("one re-mark after a core reset");
    read_reg(REG_MAX_REMARK, data);
    if (data !== 32'h0)
      bench.fail("ring_out_data", $sformatf("MAX_REMARK_READS %0d with no re-mark since the core reset", data));
    for (int b = 48; b < 48 + ahead; b++) begin
      bench.take_base(b);
      for (int i = 2; i < 58; i++)
        bench.push_rel(b, i);
      bench.push_rel(b, 60);
      bench.push_rel(b, 62);
      bench.push_rel(b, 63);
    end
    bench.take_base(40);
    for (int i = 2; i < 28; i++)
      if (i != 10)
        bench.push_rel(40, i);
    settle("re-mark lists");
    clocks(200);

    for (int b = 48; b < 48 + ahead; b++)
      bench.push_rel(b, 61);
    bench.push_rel(40, 10);
    settle("re-mark burst");
    // The inserts owe no output, so the walks can still run after settle.
    clocks(2000);
    read_reg(REG_MAX_REMARK, data);
    bench.note($sformatf("MAX_REMARK_READS %0d after one re-mark", data));
    if (data < 15 || data > 17)
      bench.fail("ring_out_data", $sformatf("MAX_REMARK_READS %0d after one re-mark of 15 to 17 node reads", data));

    for (int b = 48; b < 48 + ahead; b++) begin
      bench.push_rel(b, 0);
      bench.push_rel(b, 1);
      bench.push_rel(b, 58);
      bench.push_rel(b, 59);
    end
    bench.push_rel(40, 0);
    bench.push_rel(40, 1);
    settle("re-mark cleanup");
  endtask

  // ---------------------------------------------------------------------------
  // Walks in every walker context
  // ---------------------------------------------------------------------------

  localparam int CONTEXT_BEARERS = 32;
  localparam int SEGMENT_FIRST   = 64;
  localparam int REMARK_FIRST    = 128;

  // Offers one PDU on each bearer of a group, back to back, and lets the walks
  // end. Every PDU needs a walk that outlasts most of the burst, so the later
  // contexts of each walker are used, and not only the first.
  task automatic context_burst(int first, int offset, string what);
    for (int b = first; b < first + CONTEXT_BEARERS; b++)
      bench.push_rel(b, offset);
    settle(what);
    clocks(2000);
  endtask

  task automatic test_contexts();
    logic [31:0] search;
    logic [31:0] remark;

    power_on();

    // three full segments, then a new head before them
    bench.note("insert before the head of a list with a full last segment, in every context");
    for (int b = SEGMENT_FIRST; b < SEGMENT_FIRST + CONTEXT_BEARERS; b++)
      bench.take_base(b);
    for (int i = 2; i < 27; i++)
      if (i != 25)
        for (int b = SEGMENT_FIRST; b < SEGMENT_FIRST + CONTEXT_BEARERS; b++)
          bench.push_rel(b, i);
    settle("full segments");
    clocks(500);
    context_burst(SEGMENT_FIRST, 1, "inserts before the head");

    // The append of 27 must give the old last skip node 18 its skip pointer,
    // and 28 to 34 fill the new segment. The search of 25 then reads 12
    // nodes, and at most 16 on any list. A walk that also counted the new
    // head into the last segment lets the eighth append, not the first, hand
    // the head its skip pointer, so the appends go on to 34.
    context_burst(SEGMENT_FIRST, 27, "appends after the new head");
    for (int i = 28; i < 35; i++)
      for (int b = SEGMENT_FIRST; b < SEGMENT_FIRST + CONTEXT_BEARERS; b++)
        bench.push_rel(b, i);
    settle("appends to the new last segment");
    clocks(500);
    context_burst(SEGMENT_FIRST, 25, "inserts into the last full segment");
    read_reg(REG_MAX_SEARCH, search);
    bench.note($sformatf("MAX_SEARCH_READS %0d after the inserts before the head", search));
    if (search > 16)
      bench.fail("ring_out_data", $sformatf("MAX_SEARCH_READS %0d above 16 after inserts before the head", search));

    // re-mark lists S0 = 2..9, S1 = 11..18, S2 = 19..26, S3 = 27
    bench.note("duplicates, then one re-mark, in every context");
    for (int b = REMARK_FIRST; b < REMARK_FIRST + CONTEXT_BEARERS; b++)
      bench.take_base(b);
    for (int i = 2; i < 28; i++)
      if (i != 10)
        for (int b = REMARK_FIRST; b < REMARK_FIRST + CONTEXT_BEARERS; b++)
          bench.push_rel(b, i);
    settle("re-mark lists");
    clocks(500);

    // A context that took a duplicate must report the next insert as stored.
    context_burst(REMARK_FIRST, 26, "duplicates");
    context_burst(REMARK_FIRST, 10, "re-marks");
    read_reg(REG_MAX_REMARK, remark);
    bench.note($sformatf("MAX_REMARK_READS %0d after the re-marks", remark));
    if (remark < 15 || remark > 17)
      bench.fail("ring_out_data", $sformatf("MAX_REMARK_READS %0d after re-marks of 15 to 17 node reads", remark));
    read_walk_figures(search, remark);

    // drain
    for (int b = SEGMENT_FIRST; b < SEGMENT_FIRST + CONTEXT_BEARERS; b++)
      bench.push_rel(b, 0);
    for (int b = REMARK_FIRST; b < REMARK_FIRST + CONTEXT_BEARERS; b++) begin
      bench.push_rel(b, 0);
      bench.push_rel(b, 1);
    end
    settle("drain");
    check_counters("after the context walks");
  endtask

  // ---------------------------------------------------------------------------
  // Ring reset alone, held accesses: DR-7, SP-2 and SP-6
  // ---------------------------------------------------------------------------

  task automatic test_ring_reset();
    bit          got;
    logic [7:0]  status;
    logic [31:0] data;
    ring_frame_t frame;
    longint      accepted_before;
    int          first_edges [3] = '{1, RING_FIRST_TAKEN - 1, RING_FIRST_TAKEN};

    power_on();
    write_reg(REG_TICK_PRESCALE, 32'd5000);
    write_duration(4, 15'h0123);

    bench.note("ring resets of minimum length in mid-traffic, frames from the first edge after each");
    restart_traffic(0, 255);
    gen_on = 1;
    clocks(1000);
    accepted_before = n_accepted;
    foreach (first_edges[i]) begin
      ring_reset(RING_RESET_MIN);
      ring_clocks(first_edges[i] - 1);
      ring_access(RING_READ, REG_TICK_PRESCALE, 0, got, status, data, 60);
      if (first_edges[i] < RING_FIRST_TAKEN && got)
        bench.fail("ring_out_valid", $sformatf("frame starting on edge %0d after ring_rst_n rose was answered",
                                               first_edges[i]));
      if (first_edges[i] >= RING_FIRST_TAKEN && (!got || status != STATUS_OK || data != 32'd5000))
        bench.fail("ring_out_data", $sformatf("frame starting on edge %0d after ring_rst_n rose: response %0d status %h data %0d",
                                              first_edges[i], got, status, data));
    end
    expect_reg(REG_TICK_PRESCALE, 32'd5000, "TICK_PRESCALE after ring resets");
    read_reg(REG_CNT_ACCEPTED, data);
    if (longint'(data) < accepted_before)
      bench.fail("ring_out_data", $sformatf("CNT_ACCEPTED %0d fell below %0d across a ring reset", data, accepted_before));

    bench.note("ring reset while a request is sent, and while a response is sent");
    fork
      ring_request(RING_WRITE, REG_DURATION + 16'd16, 32'h0777);
      begin
        ring_clocks(4);
        ring_reset(RING_RESET_MIN);
      end
    join
    read_after_wait(REG_DURATION + 16'd16, data);
    if (data != 32'h0123)
      bench.fail("ring_out_data", $sformatf("DURATION_4 is %h after a cut write frame, expected 0123", data));
    fork
      ring_request(RING_READ, REG_ID, 0);
      begin
        while (ring_out_valid !== 1'b1)
          @(posedge ring_clk);
        ring_clocks(2);
        ring_reset(RING_RESET_MIN);
      end
    join
    ring_clocks(4);
    frames.delete();
    read_after_wait(REG_ID, data);
    if (data != ID_VALUE)
      bench.fail("ring_out_data", $sformatf("ID %h after a ring reset during a response", data));

    bench.note("a read of a busy bearer, and a write that waits for it (SP-6, SP-2)");
    gen_on = 0;
    wait_offers();
    bench.take_base(301);
    for (int i = 1; i <= 60; i++)
      bench.push_rel(301, i);
    settle("bearer with 60 stored");
    bearer_check(301);
    select_bearer(301);
    bench.push_rel(301, 0);
    ready_hold[0] = 1;
    clocks(300);
    ring_access(RING_READ, REG_BEARER_STATUS, 0, got, status, data, 200);
    if (!got || status != STATUS_OK || data[8] !== 1'b1 || data[6:0] != 7'd60)
      bench.fail("ring_out_data", $sformatf("BEARER_STATUS of a bearer busy with a held run of 60: response %0d status %h data %h, expected busy and 60 stored",
                                            got, status, data));
    ring_request(RING_WRITE, REG_BEARER_CFG, 32'h0000_03FF);
    ring_wait(80, got, frame);
    if (got)
      bench.fail("ring_out_valid", "BEARER_CFG write answered while its bearer was busy behind dlv_ready");
    ready_hold[0] = 0;
    ring_reply("BEARER_CFG write after the run", 2000, got, status, data);
    if (!got || status != STATUS_OK)
      bench.fail("ring_out_data", $sformatf("BEARER_CFG write held behind a busy bearer: response %0d status %h, expected 00",
                                            got, status));
    settle("held write");

    bench.note("ring reset during an access held by the core (DR-7)");
    wait_offers();
    bench.take_base(300);
    for (int i = 1; i <= 60; i++)
      bench.push_rel(300, i);
    settle("bearer with 60 stored");
    bearer_check(300);
    select_bearer(300);
    gen_on = 1;
    clocks(200);
    // The run of 60 deliveries cannot finish while dlv_ready is low, so the
    // bearer stays busy and the write below waits inside the core.
    bench.push_rel(300, 0);
    ready_hold[0] = 1;
    clocks(300);
    ring_request(RING_WRITE, REG_BEARER_CFG, 32'h0000_03FF);
    ring_wait(80, got, frame);
    if (got)
      bench.fail("ring_out_valid", "BEARER_CFG write answered while its bearer was busy behind dlv_ready");
    ring_reset(RING_RESET_MIN);
    ring_clocks(8);
    ring_request(RING_WRITE, REG_DURATION + 16'd16, 32'h0456);
    ring_wait(100, got, frame);
    if (got)
      bench.fail("ring_out_valid", $sformatf("frame %h answered while the core still held the old access", frame.bytes));
    ready_hold[0] = 0;
    clocks(600);
    ring_wait(40, got, frame);
    if (got)
      bench.fail("ring_out_valid", $sformatf("response %h of the access from before the ring reset came out", frame.bytes));
    read_after_wait(REG_DURATION + 16'd16, data);
    if (data != 32'h0123)
      bench.fail("ring_out_data", $sformatf("DURATION_4 is %h, the frame sent during the wait took effect", data));
    write_reg(REG_DURATION + 16'd16, 32'h0789);
    expect_reg(REG_DURATION + 16'd16, 32'h0789, "DURATION_4 after the held access");
    expect_reg(REG_BEARER_SEL, 32'd300, "BEARER_SEL after the held access");

    bench.note("BEARER_CFG writes held by a busy bearer, every duration select");
    gen_on = 0;
    finish_schedules();
    settle("before the held writes");
    for (int b = HELD_WRITE_FIRST; b < HELD_WRITE_FIRST + 8; b++) begin
      bench.take_base(b);
      for (int i = 1; i <= 40; i++)
        bench.push_rel(b, i);
    end
    settle("bearers with 40 stored");
    for (int b = HELD_WRITE_FIRST; b < HELD_WRITE_FIRST + 8; b++)
      bearer_check(b);
    gen_on = 1;
    clocks(500);
    for (int select = 0; select < 8; select++)
      held_config_write(HELD_WRITE_FIRST + select, select);

    gen_on = 0;
    finish_schedules();
    settle("ring resets");
    check_counters("after the ring resets");
    ring_reset_edge();
  endtask

  // ---------------------------------------------------------------------------
  // Ring reset between edges while a response is sent
  // ---------------------------------------------------------------------------

  // ring_rst_n falls half a ring_clk cycle before an edge, while byte 0 of a
  // response is on ring_out. Every output is driven by a flop and only the
  // core valids pass the core reset's AND, so ring_out_valid and
  // ring_out_data hold until the edge and fall together there.
  task automatic ring_reset_edge();
    logic [31:0] data;
    string       rule = "every output is driven by a flop and ring_out_valid falls at the first ring_clk edge of a ring reset (Interface, sections Ports and Resets)";

    bench.note("ring reset half a ring_clk cycle before an edge, with byte 0 of a response on ring_out");
    ring_checks = 1;
    fork
      ring_request(RING_READ, REG_ID, 0);
      begin
        int waited = 0;
        do begin
          @(posedge ring_clk);
          #0.1;
          waited++;
        end while (!(ring_out_valid === 1'b1 && ring_out_data === 8'h80) && waited < RING_REPLY_LIMIT);
        if (waited >= RING_REPLY_LIMIT)
          bench.fail("ring_out_valid", "no response to the read of ID that the ring reset was to cut");
        @(negedge ring_clk);
        ring_rst_n = 1'b0;

        #0.1;
        if (ring_out_valid !== 1'b1 || ring_out_data !== 8'h80)
          bench.fail("ring_out_valid", $sformatf("%b with ring_out_data %h 0.1 ns after ring_rst_n fell between edges, 1 and 80 expected until the edge: %s",
                                                 ring_out_valid, ring_out_data, rule));
        #(RING_PERIOD_NS / 2.0 - 0.2);
        if (ring_out_valid !== 1'b1 || ring_out_data !== 8'h80)
          bench.fail("ring_out_valid", $sformatf("%b with ring_out_data %h 0.1 ns before the first ring_clk edge of the reset, 1 and 80 expected: %s",
                                                 ring_out_valid, ring_out_data, rule));
        @(posedge ring_clk);
        #0.1;
        if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)
          bench.fail("ring_out_valid", $sformatf("%b with ring_out_data %h 0.1 ns after the first ring_clk edge of the reset, 0 and 00 expected: %s",
                                                 ring_out_valid, ring_out_data, rule));

        ring_clocks(RING_RESET_MIN - 1);
        ring_reset_end();
      end
    join
    ring_clocks(4);
    frames.delete();
    read_after_wait(REG_ID, data);
    if (data != ID_VALUE)
      bench.fail("ring_out_data", $sformatf("ID %h after a ring reset between edges", data));
  endtask

  task automatic test_ring_reset_edge();
    power_on();
    ring_reset_edge();
  endtask

  // ---------------------------------------------------------------------------
  // Both resets, and resets at each offset of a crossing
  // ---------------------------------------------------------------------------

  task automatic test_reset_offsets();
    bit          got;
    logic [7:0]  status;
    logic [31:0] data;
    ring_frame_t frame;
    int          core_span;
    int          ring_span;
    int          step = plusarg_int("offset_step", 1);

    power_on();

    bench.note("both resets at minimum length together in mid-traffic");
    restart_traffic(0, NUM_BEARERS - 1);
    gen_on = 1;
    clocks(1500);
    select_bearer(5);
    ring_request(RING_READ, REG_BEARER_CFG, 0);
    fork
      core_reset(CORE_RESET_MIN);
      ring_reset(RING_RESET_MIN);
    join
    gen_on = 0;
    restart_traffic(0, NUM_BEARERS - 1);
    frames.delete();
    clocks(100);
    ring_request(RING_READ, REG_ID, 0);
    ring_wait(60, got, frame);
    if (got)
      bench.fail("ring_out_valid", "frame answered during init after both resets");
    wait_init();
    ring_clocks(16);
    expect_reg(REG_ID, ID_VALUE, "ID after both resets");
    gen_on = 1;
    clocks(1500);
    gen_on = 0;
    finish_schedules();
    settle("after both resets");
    check_counters("after both resets");

    bench.note("span of a crossing");
    select_bearer(9);
    ring_access(RING_READ, REG_BEARER_CFG, 0, got, status, data);
    core_span = int'(ring_reply_cycle - ring_sent_cycle);
    ring_span = (core_span * 9 + 49) / 50;
    bench.note($sformatf("BEARER_CFG read: %0d clk cycles from the last request byte to the response", core_span));

    bench.note("core reset at each clk cycle of a crossing");
    for (int offset = 0; offset <= core_span + 4; offset += step) begin
      select_bearer(offset % NUM_BEARERS);
      ring_request(RING_READ, (offset % 2 == 0) ? REG_BEARER_CFG : REG_DURATION + 16'd28, 0);
      clocks(offset);
      core_reset(CORE_RESET_MIN);
      ring_reply($sformatf("read cut by a core reset %0d cycles in", offset), RING_REPLY_LIMIT, got, status, data);
      if (!got || !(status == STATUS_ABORTED || (status == STATUS_OK && data == ((offset % 2 == 0) ? 32'h3FF : 32'd64))))
        bench.fail("ring_out_data", $sformatf("read cut by a core reset %0d cycles in: response %0d status %h data %h",
                                        offset, got, status, data));
      wait_init();
      ring_clocks(16);
      expect_reg(REG_ID, ID_VALUE, $sformatf("ID after a core reset %0d cycles into a read", offset));
    end

    bench.note("ring reset at each ring_clk cycle of a crossing");
    for (int offset = 0; offset <= ring_span + 3; offset++) begin
      logic [31:0] value = 32'h0100 + offset;
      logic [31:0] old;
      read_reg(REG_DURATION + 16'd20, old);
      ring_request(RING_WRITE, REG_DURATION + 16'd20, value);
      ring_clocks(offset);
      ring_reset(RING_RESET_MIN);
      frames.delete();
      read_after_wait(REG_DURATION + 16'd20, data);
      if (data != old && data != value)
        bench.fail("ring_out_data", $sformatf("DURATION_5 %h after a ring reset %0d cycles into a write of %h (was %h)",
                                        data, offset, value, old));
      write_reg(REG_DURATION + 16'd20, 32'h0200 + offset);
      expect_reg(REG_DURATION + 16'd20, 32'h0200 + offset, "DURATION_5 after a ring reset");
    end

    bench.note("both resets at minimum length, access in the first cycle");
    fork
      core_reset(CORE_RESET_MIN);
      ring_reset(RING_RESET_MIN);
      begin
        #(period_ns + 0.1);
        bench.push_pdu(11, 0);
      end
    join
    wait_init();
    ring_clocks(16);
    expect_reg(REG_STATUS, 32'h3, "STATUS after both resets");
    settle("first access after both resets");
    check_counters("after the offset loops");
  endtask

  // ---------------------------------------------------------------------------
  // Random start, and the short four-state check
  // ---------------------------------------------------------------------------

  task automatic test_random_start();
    power_on();
    restart_traffic(0, NUM_BEARERS - 1);
    gen_on = 1;
    clocks(plusarg_int("cycles", 3000));
    gen_on = 0;
    finish_schedules();
    settle("random start");
    check_counters("after a random start");
  endtask

  // ---------------------------------------------------------------------------
  // Test mode: scan_clk in both domains, reset synchronizers bypassed
  // ---------------------------------------------------------------------------

  task automatic scan_mode_traffic(string what);
    bench.note(what);
    for (int i = 0; i < 24; i++) begin
      bench.take_base(21 * i);
      bench.push_rel(21 * i, 3);
      bench.push_rel(21 * i, 1);
      bench.push_rel(21 * i, 2);
    end
    for (int i = 0; i < 24; i++)
      bench.push_rel(21 * i, 0);
    settle(what);
  endtask

  task automatic test_test_mode();
    logic [31:0] data;

    power_on();
    expect_reg(REG_ID, ID_VALUE, "ID in test mode");
    write_duration(5, 15'h2A5);
    expect_reg(REG_DURATION + 16'd20, 32'h2A5, "DURATION_5 in test mode");
    scan_mode_traffic("descriptors and list operations in test mode");
    bearer_check(21);

    bench.note("core reset in test mode");
    core_reset(CORE_RESET_MIN);
    wait_init();
    ring_clocks(16);
    read_after_wait(REG_STATUS, data);
    if (data !== 32'h3)
      bench.fail("ring_out_data", $sformatf("STATUS after a core reset in test mode is %h, expected 3", data));
    expect_reg(REG_DURATION + 16'd20, 32'h10, "DURATION_5 after a core reset in test mode");
    scan_mode_traffic("descriptors after the core reset");

    bench.note("ring reset in test mode");
    ring_reset(RING_RESET_MIN);
    ring_clocks(16);
    read_after_wait(REG_ID, data);
    if (data !== ID_VALUE)
      bench.fail("ring_out_data", $sformatf("ID after a ring reset in test mode is %h", data));
    check_counters("in test mode");
  endtask

  task automatic test_xcheck();
    logic [31:0] data;
    power_on();
    for (int b = 0; b < 32; b++) begin
      bench.take_base(b);
      bench.push_rel(b, 1);
      bench.push_rel(b, 0);
      bench.push_rel(b, 0);
    end
    settle("four-state check");
    read_reg(REG_CNT_ACCEPTED, data);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    int watchdog_us;
    int error_limit;

    rst_n         = 1'b1;
    ring_rst_n    = 1'b1;
    scan_en       = 1'b0;
    test_mode     = scan_run;
    scan_in       = '0;
    in_valid      = 1'b0;
    in_data       = '0;
    dlv_ready     = 1'b0;
    upd_ready     = 1'b0;
    rel_ready     = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // one plusarg a statement: two calls in one expression share their locals
    seed        = plusarg_int("seed", 1);
    watchdog_us = plusarg_int("watchdog_us", 400);
    error_limit = plusarg_int("max_errors", 5);
    model       = new();
    bench       = new(test_name, seed, error_limit, model);

    cycle         = 0;
    ring_cycle    = 0;
    offer_live    = 0;
    core_checks   = 0;
    ring_checks   = 0;
    in_init       = 0;
    init_start    = 0;
    init_end      = 0;
    reset_between = 0;
    ring_reset_edges = 0;
    timer_checks  = 0;
    last_transfer = 0;
    last_delivery = 0;
    window_start  = 0;
    window_end    = 0;
    window_accepted  = 0;
    window_delivered = 0;
    ready_low_cycles = 0;
    stall_start   = 0;
    stall_longest = 0;
    stall_seen    = 0;
    gen_on        = 0;
    gen_rate      = 100;
    building      = '0;
    frames.delete();
    ring_sent_cycle  = 0;
    ring_sent_ring   = 0;
    ring_reply_cycle = 0;
    ring_last_edge   = 0;
    jobs_asked       = 0;
    jobs_done        = 0;
    job_kind         = JOB_RAW;
    job_count        = 0;
    job_limit        = 0;
    job_check        = 0;
    job_bytes        = '0;
    job_command      = '0;
    job_address      = '0;
    job_data         = '0;
    clear_holds();
    forget_outputs();
    registers_at_reset();
    all_ready();
    bench.note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));

    fork
      begin
        #(watchdog_us * 1000.0);
        bench.fail("watchdog", $sformatf("run still going after %0d us", watchdog_us));
        $display("BENCH FAIL %s: watchdog", test_name);
        $error("watchdog");
        $finish;
      end
    join_none

    case (test_name)
      "workload":             test_workload();
      "order":                test_order();
      "pipeline":             test_pipeline();
      "expiry":               test_expiry();
      "discard":              test_discard();
      "config":               test_config();
      "core_reset":           test_core_reset();
      "ring_reset":           test_ring_reset();
      "reset_offsets":        test_reset_offsets();
      "random_start":         test_random_start();
      "test_mode":            test_test_mode();
      "contexts":             test_contexts();
      "workload_shuffled":    workload_shuffled();
      "expiry_held":          test_expiry_held();
      "expiry_turn":          expiry_turn();
      "expiry_order_ingress": expiry_order_ingress();
      "expiry_order_replay":  expiry_order_replay();
      "expiry_order_replay_entries": expiry_order_replay_entries();
      "window_edge_expiry":   window_edge_expiry();
      "expiry_later_pdus":    expiry_later_pdus();
      "ring_reset_edge":      test_ring_reset_edge();
      "xcheck":               test_xcheck();
      default:                bench.fail("bench", {"unknown test ", test_name});
    endcase
    end_run();
  end

endmodule
