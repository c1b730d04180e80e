--- a/rtl/state_pipe.sv
+++ b/rtl/state_pipe.sv
@@ -479,6 +479,15 @@
 
   localparam int SOURCES = 6;
 
+  // An expiry must leave the last free entry of the run queue to the PDUs and
+  // the configuration, so that a new PDU never waits behind every due expiry.
+  // It may take that entry after each run of a PDU or a flush, until an
+  // expiry reaches S1, so that PDUs that start runs cannot keep expiries out
+  // for good.
+  logic [SOURCES-1:0] run_floor_met;
+  logic               expiry_in_s1;
+  logic               expiry_owed;
+
   op_t                source_op    [SOURCES];
   resv_t              source_need  [SOURCES];
   logic [SOURCES-1:0] source_valid;
@@ -580,6 +589,22 @@
     source_need[5].replay      = 1'b1;
   end
 
+  assign expiry_in_s1 = s1_valid && (s1_op.kind == OP_EXPIRY);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      expiry_owed <= 1'b0;
+    else if (expiry_in_s1)
+      expiry_owed <= 1'b0;
+    else if (run_valid && (s3_run_kind != RUN_EXPIRY))
+      expiry_owed <= 1'b1;
+  end
+
+  always_comb begin
+    run_floor_met    = {SOURCES{run_credit != '0}};
+    run_floor_met[2] = (run_credit > 4'd1) || ((run_credit == 4'd1) && expiry_owed);
+  end
+
   // A source is ready when every destination its S3 may write has a slot and
   // its timer macro is not taken by a forced scan cycle.
   always_comb begin
@@ -591,7 +616,7 @@
                      && (!source_need[s].rel    || rel_ok)
                      && (!source_need[s].replay || replay_slot_ok)
                      && (!source_need[s].walk   || walker_found)
-                     && (!source_need[s].run    || (run_credit != '0))
+                     && (!source_need[s].run    || run_floor_met[s])
                      && (!source_need[s].timer  || timer_slot_ok[source_op[s].bearer[0]])
                      && (!(source_valid[s] && (source_op[s].kind == OP_PDU)) || node_ok);
     end
