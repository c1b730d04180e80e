--- a/rtl/pdcp_rx_reorder.sv
+++ b/rtl/pdcp_rx_reorder.sv
@@ -174,6 +174,7 @@
   logic                        run_valid;
   run_job_t                    run;
   logic                        run_dequeue;
+  logic                        last_run_expiry;
   logic                        done_valid;
   run_done_t                   done;
   logic                        done_ready;
@@ -251,6 +252,7 @@
     .run_valid                (run_valid),
     .run                      (run),
     .run_dequeue              (run_dequeue),
+    .last_run_expiry          (last_run_expiry),
     .done_valid               (done_valid),
     .done                     (done),
     .done_ready               (done_ready),
@@ -454,6 +456,7 @@
     .run_valid       (run_valid),
     .run             (run),
     .run_dequeue     (run_dequeue),
+    .last_run_expiry (last_run_expiry),
     .done_valid      (done_valid),
     .done            (done),
     .done_ready      (done_ready),
--- a/rtl/release_engine.sv
+++ b/rtl/release_engine.sv
@@ -13,6 +13,7 @@
   input  logic        run_valid,
   input  run_job_t    run,
   output logic        run_dequeue,
+  output logic        last_run_expiry,
 
   // release-done
   output logic        done_valid,
@@ -116,6 +117,11 @@
   end
 
   assign queue_out = queue[queue_read];
+
+  // The entry before the write pointer holds the run that entered last. It is
+  // written before the run queue can come down to one free entry, so an
+  // entry that was never written is not read where it matters.
+  assign last_run_expiry = (queue[queue_write - 3'd1].kind == RUN_EXPIRY);
   assign queue_pop = (queue_count != 4'd0) & (context_idle != '0);
 
   always_comb begin
--- a/rtl/state_pipe.sv
+++ b/rtl/state_pipe.sv
@@ -82,6 +82,7 @@
   output logic                              run_valid,
   output run_job_t                          run,
   input  logic                              run_dequeue,
+  input  logic                              last_run_expiry,
   input  logic                              done_valid,
   input  run_done_t                         done,
   output logic                              done_ready,
@@ -479,6 +480,13 @@
 
   localparam int SOURCES = 6;
 
+  // An expiry must leave the last free entry of the run queue to the PDUs and
+  // the configuration, so that a new PDU never waits behind every due expiry.
+  // It may take that entry once after each run of a PDU or a flush, so that
+  // PDUs that start runs cannot keep expiries out for good.
+  logic [SOURCES-1:0] run_floor_met;
+  logic               expiry_in_flight;
+
   op_t                source_op    [SOURCES];
   resv_t              source_need  [SOURCES];
   logic [SOURCES-1:0] source_valid;
@@ -580,6 +588,16 @@
     source_need[5].replay      = 1'b1;
   end
 
+  assign expiry_in_flight = (s1_valid && (s1_op.kind == OP_EXPIRY))
+                         || (s2_valid && (s2_op.kind == OP_EXPIRY))
+                         || (run_valid && (s3_run_kind == RUN_EXPIRY));
+
+  always_comb begin
+    run_floor_met    = {SOURCES{run_credit != '0}};
+    run_floor_met[2] = (run_credit > 4'd1)
+                    || ((run_credit == 4'd1) && !last_run_expiry && !expiry_in_flight);
+  end
+
   // A source is ready when every destination its S3 may write has a slot and
   // its timer macro is not taken by a forced scan cycle.
   always_comb begin
@@ -591,7 +609,7 @@
                      && (!source_need[s].rel    || rel_ok)
                      && (!source_need[s].replay || replay_slot_ok)
                      && (!source_need[s].walk   || walker_found)
-                     && (!source_need[s].run    || (run_credit != '0))
+                     && (!source_need[s].run    || run_floor_met[s])
                      && (!source_need[s].timer  || timer_slot_ok[source_op[s].bearer[0]])
                      && (!(source_valid[s] && (source_op[s].kind == OP_PDU)) || node_ok);
     end
