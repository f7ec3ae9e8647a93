--- a/rtl/nds_part.sv
+++ b/rtl/nds_part.sv
@@ -161,7 +161,8 @@
 
   // ARBITRATION
   // A read or replay is granted only with a response slot and a miss slot reserved for it. A new read also
-  // needs a pending entry, while a replay keeps its own.
+  // needs a pending entry, while a replay keeps its own. The arbiter's replay bound counts against any woken
+  // entry, so a replay held back by a full response queue keeps the new reads already counted against it.
   assign write_request  = unpack_valid;
   assign read_request   = request_valid & response_credit_ok & miss_credit_ok & pend_reserve_ok;
   assign replay_request = offer_valid & response_credit_ok & miss_credit_ok;
@@ -172,6 +173,7 @@
     .write_request  (write_request),
     .read_request   (read_request),
     .replay_request (replay_request),
+    .replay_ready   (offer_valid),
     .grant_write    (grant_write),
     .grant_read     (grant_read),
     .grant_replay   (grant_replay),
