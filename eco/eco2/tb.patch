--- a/tb/nfa_cluster_tb.sv
+++ b/tb/nfa_cluster_tb.sv
@@ -10,6 +10,7 @@
   localparam logic [15:0] ADDR_CLASS_ROW = 16'h0004;
   localparam logic [15:0] ADDR_CLASS_DATA = 16'h0010;
   localparam logic [15:0] ADDR_TILE_CFG = 16'h8000;
+  localparam logic [31:0] KEEP_ERROR = 32'h0001_0000;
 
   localparam logic [3:0] STATUS_OK = 4'd0;
   localparam logic [3:0] STATUS_REJECTED = 4'd1;
@@ -136,7 +137,7 @@
   endtask
 
   // case files
-  logic [67:0] ring_lines [MAX_RING_LINES];
+  logic [71:0] ring_lines [MAX_RING_LINES];
   logic [87:0] beat_lines [MAX_BEATS];
   logic [35:0] result_lines [MAX_RESULTS];
 
@@ -198,6 +199,7 @@
   bit flow_open [NUM_FLOWS];
   int flow_last_beat [NUM_FLOWS];
   int open_count = 0;
+  int keep_errors_taken = 0;
   logic [7:0] tile_enable = 8'h00;
   bit rules_changed = 1'b0;
 
@@ -245,6 +247,14 @@
   int ring_low_edges = 0;
   int ring_high_edges = 0;
 
+  // lane 0 and every lane up to the highest kept one are processed, whatever the lanes between
+  function automatic int keep_bytes(logic [7:0] keep);
+    int bytes = 1;
+    for (int lane = 1; lane < 8; lane++)
+      if (keep[lane]) bytes = lane + 1;
+    return bytes;
+  endfunction
+
   function automatic int count_ones(logic [7:0] value);
     int count = 0;
     for (int i = 0; i < 8; i++) count += value[i];
@@ -279,9 +289,8 @@
     int last_packet;
     flow = line[83:76];
     keep = line[71:64];
-    bytes = count_ones(keep);
-    if (keep == 8'h00 || keep != 8'((16'h1 << bytes) - 1))
-      fail($sformatf("beat %0d: tkeep %02x is not contiguous from lane 0", index, keep));
+    bytes = keep_bytes(keep);
+    if (keep != 8'((16'h1 << bytes) - 1)) keep_errors_taken++;
     if (index <= flow_last_beat[flow])
       fail($sformatf("beat %0d of flow %0d sent after beat %0d", index, flow, flow_last_beat[flow]));
     flow_last_beat[flow] = index;
@@ -438,6 +447,7 @@
     logic [31:0] header;
     logic [31:0] data;
     logic [3:0] expect_status;
+    logic [3:0] expect_read;
     bit may_abort;
   } request_t;
 
@@ -468,12 +478,14 @@
     return {1'b0, 4'(hops), write, 10'd0, address};
   endfunction
 
-  function automatic int push_request(logic [31:0] header, logic [31:0] data, logic [3:0] expect_status);
+  function automatic int push_request(logic [31:0] header, logic [31:0] data, logic [3:0] expect_status,
+                                      logic [3:0] expect_read = 4'h0);
     request_t request;
     request.id = next_request_id++;
     request.header = header;
     request.data = data;
     request.expect_status = expect_status;
+    request.expect_read = expect_read;
     request.may_abort = 1'b0;
     ring_queue.push_back(request);
     return request.id;
@@ -543,6 +555,11 @@
                       request.expect_status));
     if (request.header[26] && data != 0)
       fail($sformatf("write %08x answered with data %08x", request.header, data));
+    if (!request.header[26] && request.header[15:0] == ADDR_STATUS && status == STATUS_OK) begin
+      if (data[31:17] !== 0) fail($sformatf("STATUS read %08x, bits 31:17 are not 0", data));
+      if (request.expect_read[1] && data[16] !== request.expect_read[0])
+        fail($sformatf("STATUS read %08x, KEEP_ERROR expected %0d", data, request.expect_read[0]));
+    end
     if (status == STATUS_ABORTED) aborted_count++;
     settle_request(request, status, data);
 
@@ -779,7 +796,8 @@
           skipped += 9;
         end else begin
           for (int k = 0; k < 9; k++)
-            void'(push_request(ring_lines[i + k][63:32], ring_lines[i + k][31:0], ring_lines[i + k][67:64]));
+            void'(push_request(ring_lines[i + k][63:32], ring_lines[i + k][31:0], ring_lines[i + k][67:64],
+                               ring_lines[i + k][71:68]));
           written_rows[ring_lines[i][15:0]] = row;
         end
         i += 9;
@@ -789,7 +807,7 @@
           written_words.exists(ring_lines[i][47:32]) && written_words[ring_lines[i][47:32]] == ring_lines[i][31:0]) begin
         skipped++;
       end else begin
-        void'(push_request(ring_lines[i][63:32], ring_lines[i][31:0], ring_lines[i][67:64]));
+        void'(push_request(ring_lines[i][63:32], ring_lines[i][31:0], ring_lines[i][67:64], ring_lines[i][71:68]));
         if (ring_lines[i][67:64] == STATUS_OK) note_written(ring_lines[i][63:32], ring_lines[i][31:0]);
       end
       i++;
@@ -1314,12 +1332,16 @@
     names.push_back("window");
     names.push_back("hops");
     foreach (match_cases[i]) names.push_back(match_cases[i]);
+    names.push_back("keep_masks");
+    names.push_back("keep_traffic");
     reuse_configuration = 1'b1;
     foreach (names[i]) begin
       start_both(RESET_START);
       core_cycles(20);
       run_case(names[i]);
     end
+    $display("%0d beats with a bad keep mask taken", keep_errors_taken);
+    if (keep_errors_taken == 0) fail("no beat with a bad keep mask was taken");
   endtask
 
   // the workload's phase 0 is loaded once, since configuration survives every reset
@@ -1350,6 +1372,290 @@
     wait_ring_idle();
   endtask
 
+  // KEEP_ERROR, STATUS bit 16
+  longint ring_cycle = 0;
+  longint aligned_residue = -1;
+  int aligned_lag = -1;
+
+  always @(posedge ring_clk) ring_cycle++;
+
+  // clearing lane 0, or all of 8'h01, leaves the lanes that are processed as they were
+  function automatic logic [7:0] spoiled_keep(logic [7:0] keep);
+    return keep == 8'h01 ? 8'h00 : keep & 8'hfe;
+  endfunction
+
+  // a one-beat packet of byte b, which completes no rule of the workload's rule set
+  function automatic logic [87:0] quiet_beat(logic [7:0] flow, logic [7:0] keep);
+    return {4'h0, flow, 3'b000, 1'b1, keep, {8{8'h62}}};
+  endfunction
+
+  task automatic send_quiet_beats(int count, int bad_index, logic [7:0] bad_keep);
+    for (int i = 0; i < count; i++) beat_lines[i] = quiet_beat(8'(200 + i % 8), i == bad_index ? bad_keep : 8'hff);
+    beat_lines[count] = '1;
+    expect_results(0);
+    stream_start(count);
+  endtask
+
+  task automatic finish_quiet_beats();
+    wait_stream_done();
+    wait_results_done();
+    prune_packets();
+  endtask
+
+  task automatic keep_error_expect(bit value, string where);
+    logic [3:0] status;
+    logic [31:0] data;
+    ring_access(ADDR_STATUS, 1'b0, 0, STATUS_OK, status, data);
+    if (status != STATUS_OK) fail($sformatf("STATUS read %s answered status %0d", where, status));
+    else if (data[16] !== value) fail($sformatf("KEEP_ERROR read %0d %s, expected %0d", data[16], where, value));
+  endtask
+
+  task automatic keep_error_clear();
+    ring_write(ADDR_STATUS, KEEP_ERROR);
+  endtask
+
+  task automatic send_bad_beat();
+    send_quiet_beats(1, 0, 8'h00);
+    finish_quiet_beats();
+  endtask
+
+  // Both clocks return to one phase every period / gcd(period, ring period) ring cycles, so a
+  // request sent at that point of the pattern reaches EXECUTE the same number of core cycles
+  // after the ring takes its data word. The trials below line beats and resets up with it.
+  function automatic int align_cycles();
+    int period_ps;
+    int a;
+    int b;
+    int rest;
+    period_ps = int'(core_period * 1000.0);
+    a = period_ps;
+    b = int'(RING_PERIOD * 1000.0);
+    while (b != 0) begin
+      rest = a % b;
+      a = b;
+      b = rest;
+    end
+    return period_ps / a;
+  endfunction
+
+  // returns the core cycle at the ring edge that takes the request's data word
+  task automatic aligned_request(logic [31:0] header, logic [31:0] data, output int id, output longint start);
+    int align;
+    align = align_cycles();
+    @(negedge ring_clk);
+    while (ring_cycle % align != 0) @(negedge ring_clk);
+    @(posedge ring_clk);
+    id = queue_request(header, data, STATUS_ANY);
+    wait (ring_frame_on && ring_frame.id == id);
+    wait (!ring_frame_on);
+    if (aligned_residue < 0) aligned_residue = (ring_cycle + 1) % align;
+    else if ((ring_cycle + 1) % align != aligned_residue) fail("an aligned request was taken in another ring cycle");
+    @(posedge ring_clk);
+    start = core_cycle;
+  endtask
+
+  task automatic wait_core_cycle(longint cycle);
+    @(negedge core_clk);
+    while (core_cycle < cycle) @(negedge core_clk);
+  endtask
+
+  // one bad beat, offered so that it is taken a fixed number of cycles after start plus delay
+  task automatic aligned_bad_beat(longint start, int delay);
+    wait_core_cycle(start + delay);
+    @(posedge core_clk);
+    stream_first_cycle = -1;
+    send_quiet_beats(1, 0, 8'h00);
+    wait_stream_done();
+    if (aligned_lag < 0) aligned_lag = int'(stream_first_cycle - start) - delay;
+    else if (int'(stream_first_cycle - start) - delay != aligned_lag)
+      fail($sformatf("the bad beat at delay %0d was not taken at once", delay));
+  endtask
+
+  task automatic keep_read_trial(int delay, output bit seen);
+    int id;
+    longint start;
+    aligned_request(request_header(ADDR_STATUS, 1'b0), 0, id, start);
+    aligned_bad_beat(start, delay);
+    finish_quiet_beats();
+    wait_ring_idle();
+    if (answer_status[id] != STATUS_OK) fail($sformatf("aligned read answered status %0d", answer_status[id]));
+    seen = answer_data[id][16];
+    keep_error_clear();
+  endtask
+
+  task automatic keep_clear_trial(int delay, output bit kept);
+    int id;
+    longint start;
+    logic [31:0] value;
+    send_bad_beat();
+    aligned_request(request_header(ADDR_STATUS, 1'b1), KEEP_ERROR, id, start);
+    aligned_bad_beat(start, delay);
+    finish_quiet_beats();
+    wait_ring_idle();
+    if (answer_status[id] != STATUS_OK) fail($sformatf("aligned clear answered status %0d", answer_status[id]));
+    ring_read(ADDR_STATUS, value);
+    kept = value[16];
+    if (kept) keep_error_clear();
+  endtask
+
+  // A read sent at the aligned point shows a beat taken before its EXECUTE cycle, so the first
+  // delay at which it misses the beat is the EXECUTE cycle of a clear sent the same way. A bad
+  // beat taken in that cycle must leave the flag set, and one taken a cycle earlier must not.
+  task automatic keep_error_meeting();
+    int low;
+    int high;
+    int middle;
+    bit seen;
+    bit kept;
+    low = 0;
+    high = 32;
+    keep_read_trial(low, seen);
+    if (!seen) fail($sformatf("a read missed a bad beat taken at delay %0d", low));
+    keep_read_trial(high, seen);
+    if (seen) fail($sformatf("a read showed a bad beat taken at delay %0d", high));
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      keep_read_trial(middle, seen);
+      if (seen) low = middle;
+      else high = middle;
+    end
+    keep_clear_trial(high, kept);
+    if (!kept) fail($sformatf("a clear won over a bad beat taken in its EXECUTE cycle (delay %0d)", high));
+    keep_clear_trial(low, kept);
+    if (kept) fail($sformatf("a bad beat taken the cycle before a clear survived it (delay %0d)", low));
+    $display("KEEP_ERROR: set and clear met at delay %0d", high);
+  endtask
+
+  // a write sent at the aligned point, and a ring reset delay core cycles after start
+  task automatic aligned_reset_trial(logic [15:0] address, logic [31:0] data, int delay);
+    int id;
+    longint start;
+    aligned_request(request_header(address, 1'b1), data, id, start);
+    wait_core_cycle(start + delay);
+    pulse_ring_reset(RESET_MIN);
+  endtask
+
+  task automatic keep_ctrl_trial(int delay, output bit applied);
+    logic [31:0] value;
+    aligned_reset_trial(ADDR_CTRL, 32'hfe, delay);
+    ring_read(ADDR_CTRL, value);
+    applied = value == 32'hfe;
+    if (value != 32'hff) ring_write(ADDR_CTRL, 32'hff);
+  endtask
+
+  // A ring reset that reaches the controller in the EXECUTE cycle of a write abandons it. The
+  // first delay at which a CTRL write survives the reset is found first, and a clear sent the
+  // same way must be abandoned one cycle earlier and applied at that delay.
+  task automatic keep_error_abandoned();
+    int low;
+    int high;
+    int middle;
+    bit applied;
+    logic [31:0] value;
+    ring_write(ADDR_CTRL, 32'hff);
+    low = 0;
+    high = 32;
+    keep_ctrl_trial(low, applied);
+    if (applied) fail($sformatf("a CTRL write survived a ring reset at delay %0d", low));
+    keep_ctrl_trial(high, applied);
+    if (!applied) fail($sformatf("a CTRL write was lost to a ring reset at delay %0d", high));
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      keep_ctrl_trial(middle, applied);
+      if (applied) high = middle;
+      else low = middle;
+    end
+    for (int delay = low; delay <= high; delay++) begin
+      send_bad_beat();
+      aligned_reset_trial(ADDR_STATUS, KEEP_ERROR, delay);
+      ring_read(ADDR_STATUS, value);
+      if (value[16] != (delay == low))
+        fail($sformatf("KEEP_ERROR read %0d after a clear cut by a ring reset at delay %0d", value[16], delay));
+      if (value[16]) keep_error_clear();
+    end
+    $display("KEEP_ERROR: a ring reset at delay %0d abandons a write", low);
+  endtask
+
+  // A bad beat that waits on s_axis_tready sets nothing until it is taken. With every tile
+  // disabled the dispatcher holds two first beats, in its input register and its skid entry,
+  // and the third waits. The parser counts the tiles as enabled, since the enabling write follows.
+  task automatic keep_error_stalled();
+    disable_tiles();
+    tile_enable = 8'hff;
+    beat_lines[0] = quiet_beat(8'd230, 8'hff);
+    beat_lines[1] = quiet_beat(8'd231, 8'hff);
+    beat_lines[2] = quiet_beat(8'd232, 8'h00);
+    beat_lines[3] = '1;
+    expect_results(0);
+    stream_start(3);
+    core_cycles(50);
+    if (stream_index != 2) fail($sformatf("%0d beats taken with every tile disabled, not 2", stream_index));
+    keep_error_expect(1'b0, "while a bad beat waits on s_axis_tready");
+    ring_write(ADDR_CTRL, 32'hff);
+    finish_quiet_beats();
+    keep_error_expect(1'b1, "after the waiting bad beat was taken");
+    keep_error_clear();
+  endtask
+
+  // kept through a ring reset alone in mid-traffic, and set by a bad beat in the first core cycle after one
+  task automatic keep_error_ring_reset();
+    ring_write(ADDR_CTRL, 32'hff);
+    keep_error_expect(1'b0, "before the first bad beat");
+    stream_pace = 4;
+    send_quiet_beats(128, 8, 8'h0b);
+    wait (stream_index >= 32);
+    @(negedge ring_clk);
+    pulse_ring_reset(RESET_MIN);
+    keep_error_expect(1'b1, "in the first ring cycle after a ring reset");
+    if (stream_index >= 128) fail("the stream ended before the ring reset");
+    finish_quiet_beats();
+    stream_pace = 0;
+    keep_error_clear();
+    keep_error_expect(1'b0, "after a clear");
+
+    @(negedge ring_clk);
+    pulse_ring_reset(RESET_MIN);
+    send_quiet_beats(1, 0, 8'h02);
+    finish_quiet_beats();
+    keep_error_expect(1'b1, "after a bad beat in the first core cycle after a ring reset");
+    keep_error_clear();
+
+    keep_error_meeting();
+    keep_error_abandoned();
+    keep_error_stalled();
+  endtask
+
+  // cleared by a core reset alone in mid-traffic, and set by a bad beat in the first cycle after one
+  task automatic keep_error_core_reset();
+    int bad;
+    logic [7:0] keep_then;
+    bad = workload_beats / 4;
+    keep_then = beat_lines[bad][71:64];
+    beat_lines[bad][71:64] = spoiled_keep(keep_then);
+    @(negedge core_clk);
+    pulse_core_reset(RESET_MIN);
+    restart_workload();
+    wait (stream_index >= workload_beats / 3);
+    keep_error_expect(1'b1, "in mid-traffic after a bad beat");
+    if (stream_index >= workload_beats) fail("the workload ended before the core reset");
+    @(negedge core_clk);
+    pulse_core_reset(RESET_MIN);
+    stream_on = 1'b0;
+    keep_error_expect(1'b0, "in the first ring cycle after a core reset");
+    beat_lines[bad][71:64] = keep_then;
+
+    keep_then = beat_lines[0][71:64];
+    beat_lines[0][71:64] = spoiled_keep(keep_then);
+    @(negedge core_clk);
+    pulse_core_reset(RESET_MIN);
+    restart_workload();
+    finish_workload();
+    beat_lines[0][71:64] = keep_then;
+    keep_error_expect(1'b1, "after a bad beat in the first cycle after a core reset");
+    keep_error_clear();
+    keep_error_expect(1'b0, "after a clear");
+  endtask
+
   task automatic test_resets_core();
     int flow;
     int flow_reset_id;
@@ -1419,6 +1725,7 @@
       if (answer_status[id] == STATUS_LOST) fail($sformatf("read lost to a core reset at core cycle %0d", delay));
     end
     $display("%0d requests answered ABORTED", aborted_count);
+    keep_error_core_reset();
   endtask
 
   task automatic test_resets_ring();
@@ -1463,6 +1770,7 @@
     end
     if (stream_index >= workload_beats) fail("the stream ended before the last ring reset");
     finish_workload();
+    keep_error_ring_reset();
     ring_reset_sweep();
   endtask
 
