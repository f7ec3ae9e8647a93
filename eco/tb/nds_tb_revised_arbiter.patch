Revised bank-arbiter rule: bench runs arb_revised and arb_bound, and held_line's replay expected within the stream.
--- a/tb/nds_tb.sv
+++ b/tb/nds_tb.sv
@@ -1505,8 +1505,9 @@
 
   // Held line with the pending table full. Fifteen readers park on bursts held back, in other sets, and X parks last,
   // in Z's set and in the way that Z does not hold. Four bursts are released, and a stream of hits on Z starts. X's fill
-  // arrives during the stream, so X is woken but its replay waits behind the new reads, and every hit on Z makes X's way
-  // the LRU one. Y, in the same set, then misses and must take Z's way, because X's way is held.
+  // arrives during the stream, so X is woken and, under the revised rule, replays after eight new reads, well before
+  // the stream ends. Y, in the same set, comes after the stream and no longer meets X's way held; run arb_revised
+  // holds the replay's place in the stream.
   task automatic held_line();
     logic [25:0] z;
     logic [25:0] x;
@@ -1547,8 +1548,8 @@
     for (int port = 0; port < PORTS; port++) begin
       if (!first_rsp_edge[port].exists(int'(x)) || first_rsp_edge[port][int'(x)] < start + 110)
         fail($sformatf("held line: port %0d answered X before its fill could arrive", port));
-      else if (!last_rsp_edge[port].exists(int'(z)) || first_rsp_edge[port][int'(x)] < last_rsp_edge[port][int'(z)])
-        fail($sformatf("held line: port %0d returned X before the stream of hits on Z ended", port));
+      else if (!last_rsp_edge[port].exists(int'(z)) || first_rsp_edge[port][int'(x)] > last_rsp_edge[port][int'(z)])
+        fail($sformatf("held line: port %0d returned X only after the stream of hits on Z ended", port));
     end
     csr_expect(CNT_MISSES, misses_before + 32'(17 * PORTS), "held line: only the first lookups of the parked nodes, X and Y miss");
     csr_expect(CNT_LINE_HITS, line_hits_before, "held line: X is not read again");
@@ -2881,9 +2882,15 @@
   } arb_port_t;
 
   // New reads granted before replay number index of a port, in the order the replays are granted, when a read of
-  // the stream is offered in every cycle. Base rule: the stream goes first.
+  // the stream is offered in every cycle. Base rule: the stream goes first. Revised rule: the count of new reads
+  // granted while a replay is ready rises to eight, the replay then takes the next grant and the count clears, so
+  // replay index comes after at most 8 x (index + 1) reads of the stream. A fill write or a stall holds the count.
+  bit arb_revised_rule = 0;
+
   function automatic int arb_expected(int index, int stream);
-    return stream;
+    if (!arb_revised_rule)
+      return stream;
+    return stream < 8 * (index + 1) ? stream : 8 * (index + 1);
   endfunction
 
   task automatic arb_round(input string name, input arb_port_t plan [PORTS], input logic [25:0] cached [PORTS][$],
@@ -2952,6 +2959,9 @@
       fail($sformatf("%s: the late node's burst was split, so f8 is not known", name));
     $display("ARB %s: beat 0 of L at edge %0d, f8 at edge %0d, M's beat 0 at edge %0d", name, beat0_edge[int'(late)], wake_edge,
              beat0_edge.exists(int'(second)) ? beat0_edge[int'(second)] : -1);
+    // M must wake before L's replay is due, so that M waits behind L's count.
+    if (beat0_edge.exists(int'(second)) && beat0_edge[int'(second)] > beat0_edge[int'(late)] + 6)
+      fail($sformatf("%s: M's block came %0d edges after L's", name, beat0_edge[int'(second)] - beat0_edge[int'(late)]));
     for (int port = 0; port < PORTS; port++)
       arb_check(name, port, plan[port], late, second, wake_edge);
   endtask
@@ -3054,9 +3064,78 @@
     plan[2] = '{stream: 40, late_readers: 2, second_node: 0, stall_after: -1};
     plan[3] = '{stream: 0, late_readers: 1, second_node: 0, stall_after: -1};
     arb_round("error replays", plan, cached, 1);
+
+    // A second replay on either side of its bound.
+    plan[0] = '{stream: 15, late_readers: 2, second_node: 0, stall_after: -1};
+    plan[1] = '{stream: 16, late_readers: 2, second_node: 0, stall_after: -1};
+    plan[2] = '{stream: 17, late_readers: 2, second_node: 0, stall_after: -1};
+    plan[3] = '{stream: 40, late_readers: 2, second_node: 1, stall_after: 10};
+    arb_round("second replay", plan, cached);
     check_counters("arbiter");
   endtask
 
+  // TEST: REVISED RULE
+  // The rounds of arb_base with the revised rule's expectations: with a new read offered every cycle, eight new reads
+  // are granted and the replay is ninth.
+  task automatic test_arb_revised();
+    arb_revised_rule = 1;
+    test_arb_base();
+  endtask
+
+  // TEST: REVISED RULE'S BOUND, PIPELINE MODEL COUNTEREXAMPLE
+  // The pipeline model with the base arbiter and the revised rule's bound check (variant pipeline_base_starves,
+  // REPLAY_LIMIT 1) fails "replay passed over at most the limit" with this trace:
+  //
+  //   Startstate 1 fired.
+  //   Rule "cycle with request", n: 0, r: Tag_1, m: false, ready: false fired.   reader 1 asks for node 0
+  //   Rule "cycle", m: false, ready: false fired.                                 A, read granted
+  //   Rule "cycle", m: false, ready: false fired.                                 B
+  //   Rule "cycle", m: true, ready: false fired.                                  C, miss, reader 1 parks, miss taken
+  //   Rule "cycle with fill", fn: 0, ff: false, m: false, ready: false fired.     block of node 0 arrives
+  //   Rule "cycle", m: false, ready: false fired.                                 A, the write wins
+  //   Rule "cycle with request", n: 0, r: Tag_2, m: false, ready: false fired.   B, written, reader 1 woken; reader 2 asks for node 0
+  //   Rule "cycle with request", n: 0, r: Tag_0, m: false, ready: false fired.   A, new read 1 granted (grants 1); reader 0 asks for node 0
+  //   Rule "cycle", m: false, ready: false fired.                                 A, new read 2 granted (grants 2 > 1)
+  //
+  // Scaled to the RTL's bound of eight, port 0 parks one reader on node X, and from f8, the edge its block wakes it,
+  // nine reads of X itself follow, one per edge, which hit the fresh line. The revised rule grants eight of them, then
+  // the replay, then the ninth (order rrrrrrrrLr). The base rule grants all nine first (rrrrrrrrrL), passing the
+  // replay over nine times, so this run fails on the base RTL. The model's reader held rsp_ready low; here responses
+  // are taken at once, because nine grants need more than the four response slots.
+  task automatic test_arb_bound();
+    logic [25:0] x;
+    longint      wake_edge;
+    int          waited;
+    arb_port_t   plan;
+    arb_revised_rule = 1;
+    r_order = R_IN_ORDER;
+    r_latency = 2;
+    settle();
+    x = fresh_node('0, '0);
+    hold_node_until[int'(x)] = cycle + 60;
+    response_log[0].delete();
+    response_log_on = 1;
+    push_read(0, x, cycle + 4, 0, EXPECT_DATA);
+    waited = 0;
+    while (!beat0_edge.exists(int'(x))) begin
+      edges(1);
+      if (++waited > 2000)
+        report_hang("bound: no beat of node X");
+    end
+    wake_edge = beat0_edge[int'(x)] + 10;
+    if (cycle > wake_edge - 3)
+      fail("bound: beat 0 seen too late to start the reads at f8");
+    for (int index = 0; index < 9; index++)
+      push_read(0, x, index == 0 ? wake_edge - 1 : 0, 0, EXPECT_DATA);
+    drain_offered("bound");
+    response_log_on = 0;
+    if (!beat0_back_to_back[int'(x)])
+      fail("bound: the burst of X was split, so f8 is not known");
+    plan = '{stream: 9, late_readers: 1, second_node: 0, stall_after: -1};
+    arb_check("bound", 0, plan, x, x, wake_edge);
+    check_counters("bound", 1, 0, 1);
+  endtask
+
   // TEST: FULL TABLES
   task automatic test_full();
     logic [25:0] node;
@@ -3264,7 +3343,7 @@
   bit    test_finished;
 
   function automatic bit known_test(string name);
-    return name inside {"workload", "fill_stream", "merge", "same_set", "axi_order", "axi_error", "reset_core", "reset_lite", "invalidate", "full", "csr", "arb_base"};
+    return name inside {"workload", "fill_stream", "merge", "same_set", "axi_order", "axi_error", "reset_core", "reset_lite", "invalidate", "full", "csr", "arb_base", "arb_revised", "arb_bound"};
   endfunction
 
   function automatic void split_tests(input string list, output string names [$]);
@@ -3356,6 +3435,18 @@
     test_finished = 1;
   end
 
+  initial begin
+    wait_for_test("arb_revised");
+    test_arb_revised();
+    test_finished = 1;
+  end
+
+  initial begin
+    wait_for_test("arb_bound");
+    test_arb_bound();
+    test_finished = 1;
+  end
+
   // MAIN
   initial begin
     string names [$];
