--- a/rtl/state_pipe.sv
+++ b/rtl/state_pipe.sv
@@ -479,6 +479,10 @@
 
   localparam int SOURCES = 6;
 
+  // An expiry must leave the last free entry of the run queue to the PDUs and
+  // the configuration, so that a new PDU never waits behind every due expiry.
+  logic [SOURCES-1:0] run_floor_met;
+
   op_t                source_op    [SOURCES];
   resv_t              source_need  [SOURCES];
   logic [SOURCES-1:0] source_valid;
@@ -580,6 +584,11 @@
     source_need[5].replay      = 1'b1;
   end
 
+  always_comb begin
+    run_floor_met    = {SOURCES{run_credit != '0}};
+    run_floor_met[2] = run_credit > 4'd1;
+  end
+
   // A source is ready when every destination its S3 may write has a slot and
   // its timer macro is not taken by a forced scan cycle.
   always_comb begin
@@ -591,7 +600,7 @@
                      && (!source_need[s].rel    || rel_ok)
                      && (!source_need[s].replay || replay_slot_ok)
                      && (!source_need[s].walk   || walker_found)
-                     && (!source_need[s].run    || (run_credit != '0))
+                     && (!source_need[s].run    || run_floor_met[s])
                      && (!source_need[s].timer  || timer_slot_ok[source_op[s].bearer[0]])
                      && (!(source_valid[s] && (source_op[s].kind == OP_PDU)) || node_ok);
     end
