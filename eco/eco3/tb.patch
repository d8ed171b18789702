--- a/tb/nfa_cluster_tb.sv
+++ b/tb/nfa_cluster_tb.sv
@@ -228,6 +228,7 @@
   int res_busy_run_max = 0;
   int res_held_run = 0;
   int res_held_run_max = 0;
+  bit res_ready_held = 1'b0;
   int results_seen = 0;
 
   // latency
@@ -392,7 +393,7 @@
     end else if (res_ready_random) begin
       m_res_ready = $urandom_range(2) != 0;
     end else begin
-      m_res_ready = 1'b1;
+      m_res_ready = !res_ready_held;
     end
 
     #SETTLE;
@@ -1828,6 +1829,169 @@
     $display("FIGURE result_port_busy_run_max %0d", res_busy_run_max);
   endtask
 
+  // Late disable. A first beat accepted while tile 1 was enabled waits in the input register or
+  // its skid entry, and tile 1 is then disabled. The beat must still be able to bind to tile 1,
+  // and tile 1 must not read drained until it has.
+  localparam logic [7:0] OPEN_FLOW = 8'd60;
+  localparam logic [7:0] LIVE_FLOW = 8'd61;
+  localparam logic [7:0] NEXT_FLOW = 8'd62;
+  localparam logic [7:0] LATE_FLOW = 8'd63;
+  localparam int LATE_HOLD_CYCLES = 200;
+  localparam logic [31:0] LATE_STATUS_END = 32'h0000_01fe;
+
+  logic [31:0] late_result;
+  bit status_watch = 1'b0;
+  bit status_watch_busy = 1'b0;
+
+  // bytes '0' to '7' admit only state 0, which starts and accepts, so every byte gives one result
+  task automatic late_disable_rules();
+    void'(queue_request(request_header(ADDR_TILE_CFG + 16'h4000, 1'b1), (32'h1 << (2 * WINDOW + 1)) | (32'h1 << (2 * WINDOW + 3)),
+                        STATUS_OK));
+    for (int value = 8'h30; value < 8'h38; value++) begin
+      void'(queue_request(request_header(ADDR_CLASS_ROW, 1'b1), {16'd0, 8'(value), 8'h08}, STATUS_OK));
+      for (int k = 0; k < 8; k++)
+        void'(queue_request(request_header(ADDR_CLASS_DATA + 16'(k), 1'b1), k == 0 ? 32'h1 : 32'h0, STATUS_OK));
+    end
+    wait_ring_idle();
+  endtask
+
+  function automatic logic [87:0] digit_beat(logic [7:0] flow, int bytes, bit last);
+    logic [63:0] data;
+    for (int lane = 0; lane < 8; lane++) data[8 * lane +: 8] = 8'h30 + 8'(lane);
+    return {4'h0, flow, 3'b000, last, 8'((16'h1 << bytes) - 1), data};
+  endfunction
+
+  function automatic void expect_flow_bytes(logic [7:0] flow, int count);
+    logic [31:0] result;
+    for (int offset = 0; offset < count; offset++) begin
+      result = {flow, 8'd0, 1'b0, 15'(offset)};
+      if (expected_count.exists(result)) expected_count[result]++;
+      else expected_count[result] = 1;
+      expected_left++;
+    end
+  endfunction
+
+  task automatic send_beats(int count);
+    beat_lines[count] = '1;
+    stream_start(count);
+    wait_stream_done();
+  endtask
+
+  // A read answered after the late beat's last result left can have seen tile 1 drained, so only
+  // a read that returns before that result is judged.
+  task automatic watch_tile1_drain(string name);
+    logic [31:0] value;
+    bit reported;
+    reported = 1'b0;
+    while (status_watch) begin
+      ring_read(ADDR_STATUS, value);
+      if (value[1] && expected_count[late_result] > 0 && !reported) begin
+        fail($sformatf("%s: tile 1 read drained while flow %0d waits, STATUS %08x", name, late_result[31:24], value));
+        reported = 1'b1;
+      end
+    end
+    status_watch_busy = 1'b0;
+  endtask
+
+  // results are held from here, so that the tiles stop with bytes queued
+  task automatic late_start(logic [31:0] enable);
+    start_both(RESET_START);
+    core_cycles(20);
+    late_disable_rules();
+    ring_write(ADDR_CTRL, enable);
+    res_ready_held = 1'b1;
+    expected_count.delete();
+    expected_left = 0;
+  endtask
+
+  // tile 1 is disabled while the late beat waits, and results flow again some time later
+  task automatic late_finish(string name, bit skid_full, int beats_after);
+    logic [31:0] value;
+    int polls;
+    ring_write(ADDR_CTRL, 32'h01);
+    status_watch = 1'b1;
+    status_watch_busy = 1'b1;
+    fork
+      watch_tile1_drain(name);
+    join_none
+    if (beats_after > 0) stream_start(beats_after);
+    core_cycles(LATE_HOLD_CYCLES);
+    if (skid_full && s_axis_tready !== 1'b0)
+      fail($sformatf("%s: s_axis_tready is 1 after the disable, so the skid entry is empty", name));
+    res_ready_held = 1'b0;
+    wait_stream_done();
+    wait_results_done();
+    status_watch = 1'b0;
+    wait (!status_watch_busy);
+    prune_packets();
+
+    // tile 1 drains after the late beat, and tile 0 keeps its last flow
+    polls = 0;
+    do begin
+      ring_read(ADDR_STATUS, value);
+      polls++;
+    end while (!value[1] && polls < 20);
+    if (value != LATE_STATUS_END)
+      fail($sformatf("%s: STATUS read %08x after every result, expected %08x", name, value, LATE_STATUS_END));
+    $display("late disable, %s: tile 1 drained after %0d reads", name, polls);
+  endtask
+
+  // Flow 63 finds no tile, since tile 0 holds the open packet of flow 60 and tile 1 holds flow 61
+  // with flow 62 queued. The TLAST beat of flow 60 waits behind it in the skid entry.
+  task automatic late_disable_blocked(bit two_beats);
+    late_start(32'h03);
+    expect_flow_bytes(OPEN_FLOW, 12);
+    expect_flow_bytes(LIVE_FLOW, 24);
+    expect_flow_bytes(NEXT_FLOW, 8);
+    expect_flow_bytes(LATE_FLOW, two_beats ? 10 : 1);
+    late_result = {LATE_FLOW, 8'd0, 1'b0, 15'(two_beats ? 9 : 0)};
+
+    beat_lines[0] = digit_beat(OPEN_FLOW, 8, 1'b0);
+    for (int i = 1; i < 4; i++) beat_lines[i] = digit_beat(LIVE_FLOW, 8, i == 3);
+    beat_lines[4] = digit_beat(NEXT_FLOW, 8, 1'b1);
+    send_beats(5);
+    core_cycles(30);
+
+    beat_lines[0] = digit_beat(LATE_FLOW, two_beats ? 8 : 1, !two_beats);
+    beat_lines[1] = digit_beat(OPEN_FLOW, 4, 1'b1);
+    send_beats(2);
+    beat_lines[0] = digit_beat(LATE_FLOW, 2, 1'b1);
+    beat_lines[1] = '1;
+    late_finish(two_beats ? "two-beat packet" : "one-beat packet", 1'b1, two_beats ? 1 : 0);
+  endtask
+
+  // Tile 0 alone holds flow 61 with flow 62 queued, so a new packet of flow 61 waits for its save.
+  // Tile 1 is enabled for the late beat alone. In the input register the late beat is that packet,
+  // and in the skid entry it is flow 63, behind that packet taken before tile 1 was enabled.
+  task automatic late_disable_rebind(bit in_skid);
+    late_start(32'h01);
+    expect_flow_bytes(LIVE_FLOW, 25);
+    expect_flow_bytes(NEXT_FLOW, 8);
+    for (int i = 0; i < 3; i++) beat_lines[i] = digit_beat(LIVE_FLOW, 8, i == 2);
+    beat_lines[3] = digit_beat(NEXT_FLOW, 8, 1'b1);
+    send_beats(4);
+    core_cycles(30);
+
+    beat_lines[0] = digit_beat(LIVE_FLOW, 1, 1'b1);
+    late_result = {LIVE_FLOW, 8'd0, 1'b0, 15'd24};
+    if (in_skid) begin
+      send_beats(1);
+      expect_flow_bytes(LATE_FLOW, 1);
+      late_result = {LATE_FLOW, 8'd0, 1'b0, 15'd0};
+      beat_lines[0] = digit_beat(LATE_FLOW, 1, 1'b1);
+    end
+    ring_write(ADDR_CTRL, 32'h03);
+    send_beats(1);
+    late_finish(in_skid ? "skid entry" : "input register", in_skid, 0);
+  endtask
+
+  task automatic test_late_disable();
+    late_disable_blocked(1'b0);
+    late_disable_blocked(1'b1);
+    late_disable_rebind(1'b0);
+    late_disable_rebind(1'b1);
+  endtask
+
   // start
   initial begin
     ring_queue.delete();
@@ -1879,7 +2043,11 @@
         $display("FIGURE result_port_held_run_max %0d", res_held_run_max);
         if (res_held_run_max < 100) fail("results never waited long on m_res_ready");
       end
-      "directed": test_directed();
+      "directed": begin
+        test_directed();
+        test_late_disable();
+      end
+      "late_disable": test_late_disable();
       "power": test_power();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
