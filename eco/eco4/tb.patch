--- a/tb/nfa_cluster_tb.sv
+++ b/tb/nfa_cluster_tb.sv
@@ -1992,6 +1992,149 @@
     late_disable_rebind(1'b1);
   endtask
 
+  // Flow reset against a queued packet. Flow 104's context is saved at offset 23, and its next
+  // packet waits in the skid entry behind a first beat that finds no tile, or alone in the input
+  // register. A reset of flow 104 sent then must wait for that packet, whose results continue at
+  // offset 23, and the flow's next packet starts at offset 0.
+  localparam logic [7:0] RESET_OPEN_FLOW = 8'd100;
+  localparam logic [7:0] RESET_LIVE_FLOW = 8'd101;
+  localparam logic [7:0] RESET_NEXT_FLOW = 8'd102;
+  localparam logic [7:0] RESET_BLOCKED_FLOW = 8'd103;
+  localparam logic [7:0] RESET_FLOW = 8'd104;
+  localparam int RESET_SAVED_BYTES = 23;
+  localparam int RESET_QUEUED_BYTES = 6;
+  localparam int RESET_AFTER_BYTES = 3;
+  localparam int RESET_HOLD_RING_CYCLES = 300;
+
+  bit reset_answered = 1'b0;
+  longint reset_answer_cycle = 0;
+  longint queued_done_cycle = 0;
+
+  function automatic void expect_offsets(logic [7:0] flow, int first, int count);
+    logic [31:0] result;
+    for (int offset = first; offset < first + count; offset++) begin
+      result = {flow, 8'd0, 1'b0, 15'(offset)};
+      if (expected_count.exists(result)) expected_count[result]++;
+      else expected_count[result] = 1;
+      expected_left++;
+    end
+  endfunction
+
+  function automatic int queued_left();
+    logic [31:0] result;
+    int count = 0;
+    for (int offset = RESET_SAVED_BYTES; offset < RESET_SAVED_BYTES + RESET_QUEUED_BYTES; offset++) begin
+      result = {RESET_FLOW, 8'd0, 1'b0, 15'(offset)};
+      if (expected_count.exists(result)) count += expected_count[result];
+    end
+    return count;
+  endfunction
+
+  // the answer is taken in the core cycle in which it arrives, so that it is ordered against results
+  task automatic send_flow_reset(string name);
+    int id;
+    id = queue_request(request_header(ADDR_FLOW_RESET, 1'b1), {24'd0, RESET_FLOW}, STATUS_OK);
+    while (!request_done(id)) @(posedge core_clk);
+    reset_answer_cycle = core_cycle;
+    reset_answered = 1'b1;
+    if (queued_left() > 0)
+      fail($sformatf("%s: reset of flow %0d answered with %0d results of its queued packet still to come", name,
+                      RESET_FLOW, queued_left()));
+  endtask
+
+  task automatic watch_queued_results();
+    while (queued_left() > 0) @(posedge core_clk);
+    queued_done_cycle = core_cycle;
+  endtask
+
+  task automatic reset_skid_case(bit in_skid);
+    string name;
+    int polls;
+    name = in_skid ? "skid entry" : "input register";
+    start_both(RESET_START);
+    core_cycles(20);
+    late_disable_rules();
+    ring_write(ADDR_CTRL, 32'h03);
+    expected_count.delete();
+    expected_left = 0;
+
+    // first packet of flow 104, saved by the disable
+    expect_offsets(RESET_FLOW, 0, RESET_SAVED_BYTES);
+    beat_lines[0] = digit_beat(RESET_FLOW, 8, 1'b0);
+    beat_lines[1] = digit_beat(RESET_FLOW, 8, 1'b0);
+    beat_lines[2] = digit_beat(RESET_FLOW, 7, 1'b1);
+    send_beats(3);
+    wait_results_done();
+    prune_packets();
+    disable_tiles();
+    ring_write(ADDR_CTRL, 32'h03);
+
+    // tile 0 holds the open packet of flow 100, tile 1 holds flow 101 with flow 102 queued
+    res_ready_held = 1'b1;
+    expect_offsets(RESET_OPEN_FLOW, 0, 12);
+    expect_offsets(RESET_LIVE_FLOW, 0, 24);
+    expect_offsets(RESET_NEXT_FLOW, 0, 8);
+    beat_lines[0] = digit_beat(RESET_OPEN_FLOW, 8, 1'b0);
+    for (int i = 1; i < 4; i++) beat_lines[i] = digit_beat(RESET_LIVE_FLOW, 8, i == 3);
+    beat_lines[4] = digit_beat(RESET_NEXT_FLOW, 8, 1'b1);
+    send_beats(5);
+    core_cycles(30);
+
+    // flow 104's packet waits, and its reset is sent
+    expect_offsets(RESET_FLOW, RESET_SAVED_BYTES, RESET_QUEUED_BYTES);
+    if (in_skid) begin
+      expect_offsets(RESET_BLOCKED_FLOW, 0, 1);
+      beat_lines[0] = digit_beat(RESET_BLOCKED_FLOW, 1, 1'b1);
+      beat_lines[1] = digit_beat(RESET_FLOW, RESET_QUEUED_BYTES, 1'b1);
+      send_beats(2);
+    end else begin
+      beat_lines[0] = digit_beat(RESET_FLOW, RESET_QUEUED_BYTES, 1'b1);
+      send_beats(1);
+    end
+    core_cycles(4);
+    reset_answered = 1'b0;
+    fork
+      send_flow_reset(name);
+      watch_queued_results();
+    join_none
+    ring_cycles(RESET_HOLD_RING_CYCLES);
+
+    // No beat was offered after flow 104's, so s_axis_tready at 0 shows that the packet has stayed
+    // in the skid entry since it was taken, and at 1 that the skid entry is empty.
+    if (s_axis_tready !== logic'(!in_skid))
+      fail($sformatf("%s: s_axis_tready is %0b while flow %0d waits", name, s_axis_tready, RESET_FLOW));
+
+    // results flow again, and flow 100's packet closes
+    res_ready_held = 1'b0;
+    beat_lines[0] = digit_beat(RESET_OPEN_FLOW, 4, 1'b1);
+    send_beats(1);
+    wait_results_done();
+    polls = 0;
+    while (!reset_answered && polls < RING_STALL_CYCLES) begin
+      @(posedge ring_clk);
+      polls++;
+    end
+    if (!reset_answered) begin
+      fail($sformatf("%s: reset of flow %0d not answered", name, RESET_FLOW));
+      finish_run();
+    end
+    prune_packets();
+    $display("flow reset, %s: answered %0d cycles after the queued packet's last result", name,
+             reset_answer_cycle - queued_done_cycle);
+
+    // the flow starts afresh after the reset
+    expect_offsets(RESET_FLOW, 0, RESET_AFTER_BYTES);
+    beat_lines[0] = digit_beat(RESET_FLOW, RESET_AFTER_BYTES, 1'b1);
+    send_beats(1);
+    wait_results_done();
+    prune_packets();
+  endtask
+
+  task automatic test_reset_skid();
+    reset_skid_case(1'b1);
+    reset_skid_case(1'b0);
+  endtask
+
   // start
   initial begin
     ring_queue.delete();
@@ -2046,8 +2189,10 @@
       "directed": begin
         test_directed();
         test_late_disable();
+        test_reset_skid();
       end
       "late_disable": test_late_disable();
+      "reset_skid": test_reset_skid();
       "power": test_power();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
