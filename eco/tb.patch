--- a/tb/pdcp_tb.sv
+++ b/tb/pdcp_tb.sv
@@ -58,6 +58,9 @@
   // No backlog that the block may hold keeps in_ready low this long once
   // every output is ready.
   localparam int          STALL_LIMIT         = 4096;
+  // Longest stretch of in_ready low with an offer and every ready high once a
+  // held stream has risen, whatever the number of expiries waiting.
+  localparam int          INGRESS_STALL_BOUND = 1457;
 
   // ---------------------------------------------------------------------------
   // Design
@@ -199,6 +202,7 @@
   longint      window_delivered;
   longint      ready_low_cycles;
   longint      stall_start;
+  longint      stall_longest;
   bit          stall_seen;
 
   int          ready_percent [4];
@@ -377,6 +381,8 @@
       bench.fail("in_ready", $sformatf("low since cycle %0d with a descriptor offered and every ready high; %s",
                                        stall_start, model.first_waiting()));
     end
+    if (cycle - stall_start > stall_longest)
+      stall_longest = cycle - stall_start;
     if (!offer_live && bench.offer_q.size() != 0) begin
       offer_live = 1;
       in_valid  <= 1'b1;
@@ -1440,6 +1446,8 @@
     settle("gaps after partial runs");
 
     check_counters("after the pipeline tests");
+
+    held_pool_update();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1547,8 +1555,9 @@
     timer_checks = 0;
     write_duration(7, 15'd64);
     check_counters("after the expiry tests");
-    bench.note("expiries behind a held delivery stream, after a core reset");
-    expiry_held();
+    held_expiries();
+    bench.note("expiries against gap fillers that start runs, after a core reset");
+    expiry_turn();
   endtask
 
   // Each pair starts a timer on one bearer and then reads the timer word of a
@@ -1627,13 +1636,20 @@
   // Expiries behind a held delivery stream
   // ---------------------------------------------------------------------------
 
-  localparam int HELD_FILLERS  = 32;
-  localparam int HELD_FILL     = 32;
-  localparam int HELD_FIRST    = 201;
-  localparam int HELD_WATCHED  = 16;
-  localparam int HELD_RUNS     = 12;
-  localparam int HELD_PER_PDU  = 3;
-  localparam int HELD_CONTEXTS = 4;
+  localparam int HELD_FILLERS      = 32;
+  localparam int HELD_FILL         = 32;
+  localparam int HELD_POOL_FILLERS = 64;
+  localparam int HELD_POOL_FILL    = 63;
+  localparam int HELD_FIRST        = 201;
+  localparam int HELD_WATCHED      = 16;
+  localparam int HELD_PER_PDU      = 3;
+  localparam int HELD_CONTEXTS     = 4;
+  localparam int HELD_RUN_ENTRIES  = 8;
+  // Expiries take the last free entry of the run queue only in turn with
+  // PDUs, so a hold can keep one run fewer than the contexts and the queue.
+  localparam int HELD_RUNS         = HELD_CONTEXTS + HELD_RUN_ENTRIES - 1;
+  localparam int HELD_DLV          = 0;
+  localparam int HELD_UPD          = 1;
 
   // The cycles, in bearer order, must rise in some rotation of that order,
   // where each may come after up to three of the bearers that follow it.
@@ -1653,12 +1669,11 @@
 
   // Fillers on even bearers (timer macro 0) and watched bearers on odd ones
   // (macro 1, consecutive words) start their timers together. The delivery
-  // stream is held through the deadline, so the fillers' runs fill the
-  // release engine and the rest of the expiries wait in the scan.
-  task automatic expiry_held();
-    int          fillers = plusarg_int("held_fillers", HELD_FILLERS);
-    int          fill    = plusarg_int("held_fill", HELD_FILL);
+  // or the update stream is held through the deadline, so the fillers' runs
+  // fill the release engine and the rest of the expiries wait in the scan.
+  task automatic expiry_held(int fillers, int fill, int stream, bit figure);
     int          traffic = plusarg_int("held_traffic", 6000);
+    string       ready_name = (stream == HELD_UPD) ? "upd_ready" : "dlv_ready";
     int          held [$];
     int          taken_in_hold;
     int          stored;
@@ -1667,8 +1682,10 @@
     longint      release_at;
     longint      asked;
     longint      all_taken;
+    longint      answered;
     longint      drained;
     longint      ready_low_before;
+    longint      stall;
     longint      first_at [$];
     string       order;
     logic [31:0] data;
@@ -1688,8 +1705,8 @@
       held.push_back(HELD_FIRST + 2 * i);
     foreach (held[i])
       bench.take_base(held[i]);
-    bench.note($sformatf("%0d fillers of %0d PDUs and %0d watched bearers of 3, timers of two ticks",
-                         fillers, fill, HELD_WATCHED));
+    bench.note($sformatf("%0d fillers of %0d PDUs and %0d watched bearers of 3, timers of two ticks, %s held",
+                         fillers, fill, HELD_WATCHED, ready_name));
     for (int k = 1; k <= fill || k <= 3; k++)
       foreach (held[i])
         if (k <= ((held[i] % 2 == 0) ? fill : 3))
@@ -1702,16 +1719,16 @@
       if (model.env.reached_by(model.views[held[i]][0].deadline_hi) > hold_until)
         hold_until = model.env.reached_by(model.views[held[i]][0].deadline_hi);
     hold_until += 1024;
-    bench.note($sformatf("dlv_ready held until cycle %0d, past every deadline", hold_until));
-    ready_hold[0] = 1;
+    bench.note($sformatf("%s held until cycle %0d, past every deadline", ready_name, hold_until));
+    ready_hold[stream] = 1;
     while (cycle < hold_until)
       clocks(16);
     read_reg(REG_CNT_EXPIRIES, data);
     taken_in_hold = int'(data - expiries_before);
     bench.note($sformatf("%0d of %0d expiries taken while the stream was held", taken_in_hold, held.size()));
     if (taken_in_hold < HELD_RUNS || taken_in_hold >= held.size())
-      bench.fail("ring_out_data", $sformatf("%0d of %0d expiries taken while dlv_ready was held, %0d to %0d expected",
-                                            taken_in_hold, held.size(), HELD_RUNS, held.size() - 1));
+      bench.fail("ring_out_data", $sformatf("%0d of %0d expiries taken while %s was held, %0d to %0d expected",
+                                            taken_in_hold, held.size(), ready_name, HELD_RUNS, held.size() - 1));
 
     // Every waiting expiry must be taken within one sweep of the scan and
     // the release engine's time for the PDUs stored ahead of it.
@@ -1721,12 +1738,13 @@
       next_count[b] = model.rx_next_of(b);
     foreach (held[i])
       first_delivery_of[held[i]] = 0;
-    traffic_bearer   = 301;
-    ready_low_before = ready_low_cycles;
-    release_at       = cycle;
-    ready_hold[0]    = 0;
-    all_taken        = 0;
-    polling          = 1;
+    traffic_bearer     = 301;
+    ready_low_before   = ready_low_cycles;
+    release_at         = cycle;
+    stall_longest      = 0;
+    ready_hold[stream] = 0;
+    all_taken          = 0;
+    polling            = 1;
     fork
       while (polling || cycle - release_at < traffic) begin
         if (bench.offer_q.size() < 2) begin
@@ -1739,20 +1757,30 @@
       while (polling) begin
         asked = cycle;
         read_reg(REG_CNT_EXPIRIES, data);
+        answered = cycle - release_at;
         if (data - expiries_before == held.size()) begin
           all_taken = cycle - release_at;
           polling   = 0;
         end else if (asked - release_at >= bound) begin
-          bench.fail("ring_out_data", $sformatf("%0d of %0d expiries taken %0d cycles after dlv_ready rose with %0d PDUs stored, %0d allowed",
-                                                data - expiries_before, held.size(), asked - release_at, stored, bound));
+          bench.fail("ring_out_data", $sformatf("%0d of %0d expiries taken %0d cycles after %s rose with %0d PDUs stored, %0d allowed",
+                                                data - expiries_before, held.size(), asked - release_at, ready_name,
+                                                stored, bound));
           polling = 0;
         end
       end
     join
-    bench.note($sformatf("every expiry taken by %0d cycles after dlv_ready rose, %0d PDUs stored then, bound %0d",
-                         all_taken, stored, bound));
+    bench.note($sformatf("every expiry taken by %0d cycles after %s rose, %0d PDUs stored then, bound %0d",
+                         all_taken, ready_name, stored, bound));
     bench.note($sformatf("in_ready low %0d cycles with a descriptor offered after the rise",
                          ready_low_cycles - ready_low_before));
+
+    // A failed poll gives the answer of its last read, past the bound, so
+    // the margin is negative.
+    if (figure) begin
+      $display("FIGURE expiry_last_after_rise_cycles %0d", answered);
+      $display("FIGURE expiry_bound_margin_cycles %0d", bound - answered);
+    end
+
     settle("held expiries");
     drained = 0;
     foreach (held[i])
@@ -1760,13 +1788,28 @@
         drained = last_delivery_of[held[i]] - release_at;
     bench.note($sformatf("the held bearers' PDUs delivered by %0d cycles after the rise", drained));
 
+    // New PDUs wait at S0 for at most three run ends, so no backlog of
+    // expiries may keep in_ready low for long.
+    stall = stall_longest;
+    bench.note($sformatf("in_ready low at most %0d cycles in a row with an offer after %s rose, bound %0d",
+                         stall, ready_name, INGRESS_STALL_BOUND));
+    if (figure)
+      $display("FIGURE ingress_stall_max_cycles %0d", stall);
+    if (stall > INGRESS_STALL_BOUND)
+      bench.fail("in_ready", $sformatf("low %0d cycles in a row with a descriptor offered and every ready high after %s rose with %0d PDUs stored, %0d allowed",
+                                       stall, ready_name, stored, INGRESS_STALL_BOUND));
+
     // The scan passes no expired word, so the watched words, which sit one
-    // after another in macro 1, leave in the order of the scan.
+    // after another in macro 1, leave in the order of the scan. Behind a held
+    // update stream a watched bearer whose run was taken in the hold has
+    // delivered before the rise and is left out.
     order = "";
-    for (int i = 0; i < HELD_WATCHED; i++) begin
-      first_at.push_back(first_delivery_of[HELD_FIRST + 2 * i] - release_at);
-      order = {order, $sformatf(" %0d", first_at[i])};
-    end
+    for (int i = 0; i < HELD_WATCHED; i++)
+      if (first_delivery_of[HELD_FIRST + 2 * i] != 0) begin
+        first_at.push_back(first_delivery_of[HELD_FIRST + 2 * i] - release_at);
+        order = {order, $sformatf(" %0d", first_delivery_of[HELD_FIRST + 2 * i] - release_at)};
+      end else
+        order = {order, " before"};
     bench.note({"first deliveries of the watched bearers, cycles after the rise:", order});
     if (!rotation_ascending(first_at))
       bench.fail("dlv_data", $sformatf("watched bearers %0d to %0d left out of the scan's order, first deliveries at%s",
@@ -1774,6 +1817,169 @@
     check_counters("after the held expiries");
   endtask
 
+  task automatic held_expiries();
+    bench.note("expiries behind a held delivery stream, after a core reset");
+    expiry_held(HELD_FILLERS, HELD_FILL, HELD_DLV, 0);
+    bench.note("the whole pool behind a held delivery stream, after a core reset");
+    expiry_held(HELD_POOL_FILLERS, HELD_POOL_FILL, HELD_DLV, 1);
+  endtask
+
+  task automatic held_pool_update();
+    bench.note("the whole pool behind a held update stream, after a core reset");
+    expiry_held(HELD_POOL_FILLERS, HELD_POOL_FILL, HELD_UPD, 1);
+  endtask
+
+  task automatic test_expiry_held();
+    int fillers = plusarg_int("held_fillers", HELD_FILLERS);
+    int fill    = plusarg_int("held_fill", HELD_FILL);
+    int stream  = $test$plusargs("held_upd") ? HELD_UPD : HELD_DLV;
+    expiry_held(fillers, fill, stream, 1);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Expiries against gap fillers that start runs
+  // ---------------------------------------------------------------------------
+
+  localparam int TURN_FILLERS       = 60;
+  localparam int TURN_FILL          = 64;
+  localparam int TURN_EXPIRY_FIRST  = 384;
+  localparam int TURN_EXPIRIES      = 64;
+  localparam int TURN_PER_MACRO     = TURN_EXPIRIES / 2;
+  localparam int TURN_RUN_PDUS      = 1;
+  localparam int TURN_RUN_END       = 32;
+  // Polling goes on past a failed bound, so the figure gives the real last
+  // expiry of a rule that lets fillers keep expiries out.
+  localparam int TURN_POLL_LIMIT    = 60000;
+
+  // Run ends within which R run ends come where no run delivers more than
+  // m PDUs, 3 (m R + 3 (m - 1)) + 32 R.
+  function automatic longint run_ends_cycles(int runs, int pdus);
+    return HELD_PER_PDU * (longint'(pdus) * runs + (HELD_CONTEXTS - 1) * (pdus - 1)) + TURN_RUN_END * runs;
+  endfunction
+
+  // Filler bearers hold the odd offsets above RX_DELIV under long timers, and
+  // expiry bearers on both macros hold offset 1 under two-tick timers. The
+  // delivery stream is held through the deadlines. From the rise on, the
+  // even offsets arrive back to back in turn over the filler bearers, so each
+  // one is delivered at once and starts a run of one stored PDU while the
+  // rest of the expiries wait for entries of the run queue.
+  task automatic expiry_turn();
+    int          fillers  = plusarg_int("turn_fillers", TURN_FILLERS);
+    int          fill     = plusarg_int("turn_fill", TURN_FILL);
+    int          expiring [$];
+    int          taken_in_hold;
+    int          stored;
+    int          sent;
+    longint      bound;
+    longint      hold_until;
+    longint      release_at;
+    longint      asked;
+    longint      answered;
+    longint      all_taken;
+    longint      fillers_done;
+    longint      stall;
+    logic [31:0] data;
+    logic [31:0] expiries_before;
+    bit          polling;
+    bit          late;
+
+    power_on();
+    calibrate_tick();
+    read_reg(REG_CNT_EXPIRIES, expiries_before);
+
+    // Stored PDUs and timers
+    for (int b = 0; b < fillers; b++) begin
+      bench.take_base(b);
+      for (int k = 0; k < fill; k++)
+        bench.push_rel(b, 2 * k + 1);
+    end
+    wait_offers();
+    ready_hold[HELD_DLV] = 1;
+    write_duration(7, 15'd2);
+    for (int i = 0; i < TURN_EXPIRIES; i++) begin
+      expiring.push_back(TURN_EXPIRY_FIRST + i);
+      bench.take_base(TURN_EXPIRY_FIRST + i);
+      bench.push_rel(TURN_EXPIRY_FIRST + i, 1);
+    end
+    wait_offers();
+
+    // The filler bearers restart their timers at their first run, so the
+    // long duration must be back before the rise.
+    write_duration(7, 15'd64);
+    bench.note($sformatf("%0d filler bearers of %0d PDUs and %0d expiry bearers of one, dlv_ready held",
+                         fillers, fill, TURN_EXPIRIES));
+
+    // Hold through the deadlines
+    hold_until = 0;
+    foreach (expiring[i])
+      if (model.env.reached_by(model.views[expiring[i]][0].deadline_hi) > hold_until)
+        hold_until = model.env.reached_by(model.views[expiring[i]][0].deadline_hi);
+    hold_until += 1024;
+    while (cycle < hold_until)
+      clocks(16);
+    read_reg(REG_CNT_EXPIRIES, data);
+    taken_in_hold = int'(data - expiries_before);
+    bench.note($sformatf("%0d of %0d expiries taken while dlv_ready was held", taken_in_hold, TURN_EXPIRIES));
+    if (taken_in_hold >= TURN_EXPIRIES)
+      bench.fail("ring_out_data", $sformatf("every one of %0d expiries taken while dlv_ready was held, none left to wait",
+                                            TURN_EXPIRIES));
+
+    // Every run delivers one PDU, so the last expiry of a macro is taken by
+    // four run ends for each expiry of the macro and three more, after one
+    // sweep of the scan.
+    stored = model.pool_used;
+    bound  = SWEEP_CYCLES + run_ends_cycles(4 * TURN_PER_MACRO + 3, TURN_RUN_PDUS);
+    release_at           = cycle;
+    stall_longest        = 0;
+    ready_hold[HELD_DLV] = 0;
+    all_taken            = 0;
+    fillers_done         = 0;
+    sent                 = 0;
+    polling              = 1;
+    late                 = 0;
+    fork
+      begin
+        for (int k = 0; k < fill; k++)
+          for (int b = 0; b < fillers; b++) begin
+            while (bench.offer_q.size() >= 2)
+              clocks(1);
+            bench.push_rel(b, 2 * k);
+            sent++;
+          end
+        wait_offers();
+        fillers_done = cycle - release_at;
+      end
+      while (polling) begin
+        asked = cycle;
+        read_reg(REG_CNT_EXPIRIES, data);
+        answered = cycle - release_at;
+        if (data - expiries_before == TURN_EXPIRIES) begin
+          all_taken = answered;
+          polling   = 0;
+        end else if (asked - release_at >= bound && !late) begin
+          bench.fail("ring_out_data", $sformatf("%0d of %0d expiries taken %0d cycles after dlv_ready rose with gap fillers starting runs, %0d allowed",
+                                                data - expiries_before, TURN_EXPIRIES, asked - release_at, bound));
+          late = 1;
+        end else if (asked - release_at >= TURN_POLL_LIMIT)
+          polling = 0;
+      end
+    join
+    stall = stall_longest;
+    bench.note($sformatf("every expiry taken by %0d cycles after dlv_ready rose, %0d PDUs stored then, bound %0d",
+                         all_taken, stored, bound));
+    bench.note($sformatf("%0d gap fillers accepted by %0d cycles after the rise", sent, fillers_done));
+    bench.note($sformatf("in_ready low at most %0d cycles in a row with an offer after the rise, bound %0d",
+                         stall, INGRESS_STALL_BOUND));
+    $display("FIGURE turn_expiry_last_cycles %0d", answered);
+    $display("FIGURE turn_ingress_stall_max_cycles %0d", stall);
+    if (stall > INGRESS_STALL_BOUND)
+      bench.fail("in_ready", $sformatf("low %0d cycles in a row with a gap filler offered and every ready high, %0d allowed",
+                                       stall, INGRESS_STALL_BOUND));
+
+    settle("expiries against gap fillers");
+    check_counters("after the expiries against gap fillers");
+  endtask
+
   // ---------------------------------------------------------------------------
   // Discards, the limit and the node pool
   // ---------------------------------------------------------------------------
@@ -2189,9 +2395,10 @@
   // Per-bearer writes held by a busy bearer, core resets during walks
   // ---------------------------------------------------------------------------
 
-  localparam int HELD_WRITE_FIRST = 320;
-  localparam int WALK_FIRST       = 128;
-  localparam int WALK_BEARERS     = 32;
+  localparam int HELD_WRITE_FIRST  = 320;
+  localparam int WALK_FIRST        = 128;
+  localparam int WALK_BEARERS      = 32;
+  localparam int RESETS_IN_TRAFFIC = 8;
 
   // The write reaches the state pipeline only after the run, hundreds of
   // cycles after the crossing loaded it, so its data must be the data that
@@ -2380,6 +2587,79 @@
     reset_during_walks(9);
     reset_during_walks(30);
     check_counters("after the resets during walks");
+
+    bench.note("core resets during the init of the reset before");
+    resets_in_init();
+    bench.note("core resets in full-rate traffic, a transfer in the first cycle after each");
+    for (int i = 0; i < RESETS_IN_TRAFFIC; i++)
+      reset_in_traffic(400 + int'(bench.random_below(200)));
+    ring_access(RING_READ, REG_STATUS, 0, got, status, data);
+    if (!got || !(status == STATUS_ABORTED || (status == STATUS_OK && data == 32'h3)))
+      bench.fail("ring_out_data", $sformatf("read right after init: response %0d status %h data %h", got, status, data));
+    expect_reg(REG_STATUS, 32'h3, "STATUS after the resets in traffic");
+    gen_on = 1;
+    clocks(1000);
+    gen_on = 0;
+    finish_schedules();
+    settle("after the resets in traffic");
+    check_counters("after the resets in traffic");
+  endtask
+
+  // A core reset whose release is followed by init, with a descriptor offered
+  // through both. It must be taken in the first cycle with in_ready high.
+  task automatic held_offer_reset(int length);
+    core_reset_begin();
+    restart_traffic(0, NUM_BEARERS - 1);
+    if (bench.offer_q.size() == 0)
+      bench.push_pdu(int'(bench.random_below(NUM_BEARERS)), 0);
+    repeat (length) @(posedge clk);
+    core_reset_end();
+  endtask
+
+  task automatic first_cycle_taken(string what);
+    wait_init();
+    clocks(1);
+    if (n_accepted != 1)
+      bench.fail("in_ready", $sformatf("%s: the held descriptor was not taken in the first cycle in_ready was high (%0d taken)",
+                                       what, n_accepted));
+  endtask
+
+  // Each reset starts while the crossing still counts out its wait after the
+  // reset before, 2 to 42 cycles after the pin was released. The wait must
+  // start again from the new release.
+  task automatic resets_in_init();
+    bit          got;
+    logic [7:0]  status;
+    logic [31:0] data;
+
+    restart_traffic(0, NUM_BEARERS - 1);
+    gen_on = 1;
+    clocks(1500);
+    gen_on = 0;
+    held_offer_reset(CORE_RESET_MIN);
+    for (int gap = 2; gap <= 42; gap += 4) begin
+      clocks(gap);
+      held_offer_reset(CORE_RESET_MIN);
+    end
+    first_cycle_taken("core resets during init");
+    ring_access(RING_READ, REG_ID, 0, got, status, data);
+    if (!got || !(status == STATUS_ABORTED || (status == STATUS_OK && data == ID_VALUE)))
+      bench.fail("ring_out_data", $sformatf("read right after init: response %0d status %h data %h", got, status, data));
+    ring_clocks(16);
+    expect_reg(REG_ID, ID_VALUE, "ID after the resets during init");
+    settle("after the resets during init");
+    check_counters("after the resets during init");
+  endtask
+
+  // Full-rate traffic keeps the walkers and the release engine on the banks,
+  // so a reset meets responses on their way back to the masters.
+  task automatic reset_in_traffic(int delay);
+    restart_traffic(0, NUM_BEARERS - 1);
+    gen_on = 1;
+    clocks(delay);
+    gen_on = 0;
+    held_offer_reset(CORE_RESET_MIN);
+    first_cycle_taken($sformatf("core reset %0d cycles into traffic", delay));
   endtask
 
   // One re-mark after a core reset, so that MAX_REMARK_READS gives its count
@@ -2890,6 +3170,7 @@
     window_delivered = 0;
     ready_low_cycles = 0;
     stall_start   = 0;
+    stall_longest = 0;
     stall_seen    = 0;
     gen_on        = 0;
     gen_rate      = 100;
@@ -2939,7 +3220,8 @@
       "test_mode":         test_test_mode();
       "contexts":          test_contexts();
       "workload_shuffled": workload_shuffled();
-      "expiry_held":       expiry_held();
+      "expiry_held":       test_expiry_held();
+      "expiry_turn":       expiry_turn();
       "xcheck":            test_xcheck();
       default:             bench.fail("bench", {"unknown test ", test_name});
     endcase
