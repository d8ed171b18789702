--- a/tb/nfa_cluster_tb.sv
+++ b/tb/nfa_cluster_tb.sv
@@ -230,6 +230,9 @@
   int res_held_run_max = 0;
   bit res_ready_held = 1'b0;
   int results_seen = 0;
+  bit results_collected = 1'b0;
+  logic [31:0] collected_results [$];
+  longint collected_cycles [$];
 
   // latency
   bit latency_on = 1'b0;
@@ -332,6 +335,13 @@
     offset = result[14:0];
     results_seen++;
 
+    // the caller judges collected results
+    if (results_collected) begin
+      collected_results.push_back(result);
+      collected_cycles.push_back(cycle);
+      return;
+    end
+
     if (expected_count.exists(result) && expected_count[result] > 0) begin
       expected_count[result]--;
       expected_left--;
@@ -1992,6 +2002,321 @@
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
+  // Flow reset against a beat of its flow taken in the cycle in which the reset completes. A beat
+  // taken before that cycle holds the reset, whose answer then follows the packet, and a beat
+  // taken in it counts as after the reset, so its packet starts the flow afresh. Neither cycle
+  // shows at the ports. The reset is sent at the aligned point, and the last delay of the beat
+  // at which the flow's next packet still starts at 0 is the cycle before the completion.
+  localparam int RACE_LATEST = 32;
+
+  int race_queued [$];
+  int race_next [$];
+  logic [3:0] race_status;
+  longint race_answer_delay;
+  bit race_answer_late;
+
+  function automatic string offsets_text(int offsets [$]);
+    string text;
+    bit run;
+    if (offsets.size() == 0) return "none";
+    run = 1'b1;
+    foreach (offsets[i])
+      if (offsets[i] != offsets[0] + i) run = 1'b0;
+    if (offsets.size() == 1) return $sformatf("%0d", offsets[0]);
+    if (run) return $sformatf("%0d to %0d", offsets[0], offsets[offsets.size() - 1]);
+    text = $sformatf("%0d", offsets[0]);
+    for (int i = 1; i < offsets.size(); i++) text = {text, $sformatf(" %0d", offsets[i])};
+    return text;
+  endfunction
+
+  function automatic bit offsets_from(int offsets [$], int first, int count);
+    if (offsets.size() != count) return 1'b0;
+    foreach (offsets[i])
+      if (offsets[i] != first + i) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic bit race_restarted();
+    return race_next.size() > 0 && race_next[0] == 0;
+  endfunction
+
+  task automatic collect_results(int count);
+    int still;
+    still = 0;
+    while (collected_results.size() < count && still < STALL_CYCLES) begin
+      @(posedge core_clk);
+      still++;
+    end
+  endtask
+
+  task automatic reset_race_trial(int delay);
+    int id;
+    int still;
+    longint start;
+    longint answer_cycle;
+
+    // flow 104 saved at offset 23 and bound to no tile
+    ring_write(ADDR_FLOW_RESET, {24'd0, RESET_FLOW});
+    expected_count.delete();
+    expected_left = 0;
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
+    // reset at the aligned point, and a packet of the flow taken delay cycles later
+    collected_results.delete();
+    collected_cycles.delete();
+    results_collected = 1'b1;
+    aligned_request(request_header(ADDR_FLOW_RESET, 1'b1), {24'd0, RESET_FLOW}, id, start);
+    wait_core_cycle(start + delay);
+    @(posedge core_clk);
+    stream_first_cycle = -1;
+    beat_lines[0] = digit_beat(RESET_FLOW, RESET_QUEUED_BYTES, 1'b1);
+    send_beats(1);
+    if (aligned_lag < 0) aligned_lag = int'(stream_first_cycle - start) - delay;
+    else if (int'(stream_first_cycle - start) - delay != aligned_lag)
+      fail($sformatf("the packet of flow %0d at delay %0d was not taken at once", RESET_FLOW, delay));
+
+    still = 0;
+    while (!request_done(id) && still < STALL_CYCLES) begin
+      @(posedge core_clk);
+      still++;
+    end
+    if (!request_done(id)) begin
+      fail($sformatf("reset of flow %0d not answered with its packet at delay %0d", RESET_FLOW, delay));
+      finish_run();
+    end
+    answer_cycle = core_cycle;
+    race_answer_delay = answer_cycle - start;
+    race_status = answer_status[id];
+    collect_results(RESET_QUEUED_BYTES);
+    race_answer_late = collected_results.size() >= RESET_QUEUED_BYTES
+      && answer_cycle > collected_cycles[RESET_QUEUED_BYTES - 1];
+
+    // the flow's next packet, sent after the answer
+    beat_lines[0] = digit_beat(RESET_FLOW, RESET_AFTER_BYTES, 1'b1);
+    send_beats(1);
+    collect_results(RESET_QUEUED_BYTES + RESET_AFTER_BYTES);
+    core_cycles(20);
+    results_collected = 1'b0;
+
+    race_queued.delete();
+    race_next.delete();
+    foreach (collected_results[i]) begin
+      if (collected_results[i][31:15] != {RESET_FLOW, 9'd0})
+        fail($sformatf("unexpected result %08x with the packet of flow %0d at delay %0d", collected_results[i],
+                        RESET_FLOW, delay));
+      else if (i < RESET_QUEUED_BYTES) race_queued.push_back(int'(collected_results[i][14:0]));
+      else race_next.push_back(int'(collected_results[i][14:0]));
+    end
+    prune_packets();
+  endtask
+
+  task automatic reset_race();
+    int low;
+    int high;
+    int middle;
+    longint held_delay;
+    string name;
+    start_both(RESET_START);
+    core_cycles(20);
+    late_disable_rules();
+    ring_write(ADDR_CTRL, 32'h03);
+
+    // search for the completion cycle
+    low = 0;
+    high = RACE_LATEST;
+    reset_race_trial(low);
+    if (!race_restarted())
+      fail($sformatf("flow %0d's next packet gave offsets %s after a packet at delay %0d, expected 0 to %0d",
+                      RESET_FLOW, offsets_text(race_next), low, RESET_AFTER_BYTES - 1));
+    reset_race_trial(high);
+    if (race_restarted())
+      fail($sformatf("flow %0d's next packet started at offset 0 after a packet at delay %0d", RESET_FLOW, high));
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      reset_race_trial(middle);
+      if (race_restarted()) low = middle;
+      else high = middle;
+    end
+
+    // the beat a cycle before the completion holds the reset
+    name = $sformatf("cycle before the reset completes (delay %0d)", low);
+    reset_race_trial(low);
+    if (race_status != STATUS_OK) fail($sformatf("%s: reset answered status %0d", name, race_status));
+    if (!offsets_from(race_queued, RESET_SAVED_BYTES, RESET_QUEUED_BYTES) || !offsets_from(race_next, 0, RESET_AFTER_BYTES))
+      fail($sformatf("%s: flow %0d gave offsets %s, then %s after the answer, expected %0d to %0d, then 0 to %0d", name,
+                      RESET_FLOW, offsets_text(race_queued), offsets_text(race_next), RESET_SAVED_BYTES,
+                      RESET_SAVED_BYTES + RESET_QUEUED_BYTES - 1, RESET_AFTER_BYTES - 1));
+    if (!race_answer_late) fail($sformatf("%s: reset answered before the last result of the packet", name));
+    held_delay = race_answer_delay;
+
+    // the beat in the completion cycle starts the flow afresh
+    name = $sformatf("cycle in which the reset completes (delay %0d)", high);
+    reset_race_trial(high);
+    if (race_status != STATUS_OK) fail($sformatf("%s: reset answered status %0d", name, race_status));
+    if (!offsets_from(race_queued, 0, RESET_QUEUED_BYTES)
+        || !offsets_from(race_next, RESET_QUEUED_BYTES, RESET_AFTER_BYTES))
+      fail($sformatf("%s: flow %0d gave offsets %s, then %s after the answer, expected 0 to %0d, then %0d to %0d", name,
+                      RESET_FLOW, offsets_text(race_queued), offsets_text(race_next), RESET_QUEUED_BYTES - 1,
+                      RESET_QUEUED_BYTES, RESET_QUEUED_BYTES + RESET_AFTER_BYTES - 1));
+    if (race_answer_delay >= held_delay)
+      fail($sformatf("%s: reset answered %0d cycles after its data word, not before %0d as when held", name,
+                      race_answer_delay, held_delay));
+    $display("flow reset, packet in its completion cycle at delay %0d: answered %0d cycles after the data word, %0d when held",
+             high, race_answer_delay, held_delay);
+  endtask
+
+  task automatic test_reset_skid();
+    reset_skid_case(1'b1);
+    reset_skid_case(1'b0);
+    reset_race();
+  endtask
+
   // start
   initial begin
     ring_queue.delete();
@@ -2046,8 +2371,10 @@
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
