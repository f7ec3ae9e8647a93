--- a/rtl/nds_bank_arb.sv
+++ b/rtl/nds_bank_arb.sv
@@ -1,4 +1,4 @@
-// Bank arbiter granting one access per cycle, unpacker write first, then new read, then replay.
+// Bank arbiter granting one access per cycle, unpacker write first, then new read, then replay after eight new reads.
 module nds_bank_arb (
   input  logic clk,
   input  logic rst_n,
@@ -7,6 +7,7 @@
   input  logic write_request,
   input  logic read_request,
   input  logic replay_request,
+  input  logic replay_ready,          // a woken entry waits, whether or not its slots are free
 
   // GRANTS AT STAGE A
   output logic grant_write,
@@ -23,9 +24,32 @@
   logic read_granted_q;
   logic replay_granted_q;
 
+  // REPLAY BOUND
+  // New reads granted while a replay is ready. The count never passes eight, because at eight the replay
+  // takes every grant that a new read could have had.
+  logic [3:0] passed_count_q;
+  logic       replay_due;
+
+  assign replay_due = passed_count_q == 4'd8;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      passed_count_q <= 4'd0;
+    else if (grant_replay | !replay_ready)
+      passed_count_q <= 4'd0;
+    else if (grant_read)
+      passed_count_q <= passed_count_q + 4'd1;
+  end
+
+  // The read request that the rule lets through. It is kept as a net of its own, so that the rule can be laid
+  // into the base revision's routed layout by driving that net anew. At eight a replay is always ready, and a
+  // read request implies the slots that a replay request needs, so a due count alone holds the read back.
+  (* keep *) logic read_allowed;
+
+  assign read_allowed = read_request & !replay_due;
   assign grant_write  = write_request;
-  assign grant_read   = read_request & !write_request;
-  assign grant_replay = replay_request & !write_request & !read_request;
+  assign grant_read   = read_allowed & !write_request;
+  assign grant_replay = replay_request & !write_request & !read_allowed;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -43,4 +67,10 @@
   assign b_read   = read_granted_q;
   assign b_replay = replay_granted_q;
 
+  // ASSERTIONS
+  a_count_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) passed_count_q <= 4'd8);
+  a_due_ready   : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !replay_due || replay_ready);
+  a_due_request : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+                                   !(replay_due && read_request) || replay_request);
+
 endmodule
