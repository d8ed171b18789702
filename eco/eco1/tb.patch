--- a/tb/nfa_cluster_tb.sv
+++ b/tb/nfa_cluster_tb.sv
@@ -956,7 +956,8 @@
   // sweep: one active state walks through all 256 states and every walk state accepts, so the
   // match ID is the walk's position, a stray activation sets the multiple flag and a lost one drops
   // results; in pass 0 each block has a counted dwell and a two-hop epsilon side path, in pass 1 the
-  // walk has neither and the counters are disabled with fields that would divert it
+  // walk has neither and the counters are disabled with fields that would divert it. At a dwell
+  // state the side path's accepting end is active too, and it is the match ID from ECO 1 on.
   localparam int WINDOW = nfa_pkg::WINDOW;
   localparam int SWEEP_FLOWS = 16;
 
@@ -1038,7 +1039,10 @@
     int hop;
     while (position < 256) begin
       sweep_block(pass, position / 16, dwell_state, exit_state, dwell, hop);
-      results.push_back({8'(flow), 8'(position), position == dwell_state && hop > 0, 15'(offset)});
+      if (position == dwell_state && hop > 0)
+        results.push_back({8'(flow), 8'(dwell_state + hop), 1'b1, 15'(offset)});
+      else
+        results.push_back({8'(flow), 8'(position), 1'b0, 15'(offset)});
       offset++;
       if (position != dwell_state) begin
         position++;
@@ -1292,6 +1296,9 @@
     prune_packets();
   endtask
 
+  string match_cases [7] = '{"match_none", "match_one", "match_group", "match_groups", "match_ends",
+                             "match_counter", "match_restore"};
+
   task automatic test_directed();
     string names [$];
     int count;
@@ -1306,6 +1313,7 @@
     names.push_back("counters");
     names.push_back("window");
     names.push_back("hops");
+    foreach (match_cases[i]) names.push_back(match_cases[i]);
     reuse_configuration = 1'b1;
     foreach (names[i]) begin
       start_both(RESET_START);
@@ -1557,6 +1565,9 @@
       "backpressure": begin
         res_ready_pattern = 1'b1;
         test_case_run("backpressure");
+        start_both(RESET_START);
+        core_cycles(20);
+        run_case("match_fifo_full");
         $display("FIGURE result_port_held_run_max %0d", res_held_run_max);
         if (res_held_run_max < 100) fail("results never waited long on m_res_ready");
       end
