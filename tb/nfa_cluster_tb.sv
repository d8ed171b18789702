`timescale 1ns / 1ps

module nfa_cluster_tb;

  // register map and ring fields
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_FLOW_RESET = 16'h0002;
  localparam logic [15:0] ADDR_BIST = 16'h0003;
  localparam logic [15:0] ADDR_CLASS_ROW = 16'h0004;
  localparam logic [15:0] ADDR_CLASS_DATA = 16'h0010;
  localparam logic [15:0] ADDR_TILE_CFG = 16'h8000;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_REJECTED = 4'd1;
  localparam logic [3:0] STATUS_ABORTED = 4'd3;
  localparam logic [3:0] STATUS_ANY = 4'hf;
  localparam logic [3:0] STATUS_LOST = 4'he;

  // sizes
  localparam int NUM_FLOWS = 256;
  localparam int RES_CREDITS = 4;
  localparam int RING_OUTSTANDING = 4;
  localparam int MAX_RING_LINES = 8192;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_RESULTS = 16384;
  localparam int LATENCY_LIMIT = 12;
  localparam real THROUGHPUT_LIMIT = 7.0;

  // timing
  localparam real RING_PERIOD = 10.0;
  localparam real SETTLE = 0.02;
  localparam real RESET_MIN = 40.0;
  localparam real RESET_START = 100.0;
  localparam int QUIET_CYCLES = 100;
  localparam int STALL_CYCLES = 5000;
  localparam int RING_STALL_CYCLES = 2000;
  localparam int LATENCY_GAP = 48;
  localparam int RING_SWEEP_FIRST = 4;
  localparam int RING_SWEEP_LAST = 20;
  localparam int CORE_SWEEP_FIRST = 6;
  localparam int CORE_SWEEP_LAST = 16;
  localparam logic [31:0] SWEEP_WORD = 32'h0000a000;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] s_axis_tdata;
  logic [7:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic [7:0] s_axis_tuser;
  logic m_res_valid;
  logic m_res_ready = 1'b1;
  logic [31:0] m_res_data;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_ready = 1'b1;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  nfa_cluster dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_res_valid(m_res_valid),
    .m_res_ready(m_res_ready),
    .m_res_data(m_res_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  string cases_dir;
  int error_count = 0;
  bit finishing = 1'b0;

  // clocks
  real core_period;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.176;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // the ring clock starts on an odd picosecond so that its edges never meet a core edge
  initial begin
    ring_clk = 1'b0;
    #3.141;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle++;

  // reporting
  task automatic fail(string text);
    error_count++;
    if (error_count <= 30) $display("ERROR at %.1f ns: %s", $realtime, text);
    if (error_count == 30) finish_run();
  endtask

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", error_count, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // case files
  logic [67:0] ring_lines [MAX_RING_LINES];
  logic [87:0] beat_lines [MAX_BEATS];
  logic [35:0] result_lines [MAX_RESULTS];

  function automatic string case_file(string name, int phase, string kind);
    return $sformatf("%s/%s.%0d.%s.hex", cases_dir, name, phase, kind);
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_phase(string name, int phase, output int ring_count, output int beat_count,
                            output int result_count);
    string path;
    ring_count = 0;
    beat_count = 0;
    result_count = 0;
    foreach (ring_lines[i]) ring_lines[i] = '1;
    foreach (beat_lines[i]) beat_lines[i] = '1;
    foreach (result_lines[i]) result_lines[i] = '1;

    path = case_file(name, phase, "ring");
    if (!file_exists(path)) fail($sformatf("missing %s", path));
    else $readmemh(path, ring_lines);
    path = case_file(name, phase, "beats");
    if (!file_exists(path)) fail($sformatf("missing %s", path));
    else $readmemh(path, beat_lines);
    path = case_file(name, phase, "results");
    if (!file_exists(path)) fail($sformatf("missing %s", path));
    else $readmemh(path, result_lines);

    while (ring_count < MAX_RING_LINES && ring_lines[ring_count] != '1) ring_count++;
    while (beat_count < MAX_BEATS && beat_lines[beat_count] != '1) beat_count++;
    while (result_count < MAX_RESULTS && result_lines[result_count] != '1) result_count++;
    if (ring_count == MAX_RING_LINES || beat_count == MAX_BEATS || result_count == MAX_RESULTS)
      fail($sformatf("%s phase %0d has no end line or is too long", name, phase));
  endtask

  function automatic int phase_count(string name);
    int count = 0;
    while (file_exists(case_file(name, count, "ring"))) count++;
    return count;
  endfunction

  // stream state as the bench sees it
  typedef struct {
    int unsigned start;
    int unsigned length;
    int last_seen;
    bit open;
  } packet_t;

  packet_t packets [NUM_FLOWS][$];
  int unsigned flow_offset [NUM_FLOWS];
  bit flow_open [NUM_FLOWS];
  int flow_last_beat [NUM_FLOWS];
  int open_count = 0;
  logic [7:0] tile_enable = 8'h00;
  bit rules_changed = 1'b0;

  int expected_count [bit [31:0]];
  int expected_left = 0;

  // stream driver
  bit stream_on = 1'b0;
  bit stream_gaps = 1'b0;
  int stream_pace = 0;
  int stream_index = 0;
  int stream_total = 0;
  int stream_wait = 0;
  int stream_idle_cycles = 0;
  longint stream_first_cycle = -1;
  longint stream_last_cycle = 0;
  longint stream_bytes = 0;
  longint window_bytes = 0;
  longint window_cycles = 0;

  // results
  bit res_ready_pattern = 1'b0;
  bit res_ready_random = 1'b0;
  int res_ready_hold = 0;
  int res_busy_run = 0;
  int res_busy_run_max = 0;
  int res_held_run = 0;
  int res_held_run_max = 0;
  int results_seen = 0;

  // latency
  bit latency_on = 1'b0;
  longint first_byte_cycle [bit [22:0]];
  longint last_byte_cycle [bit [22:0]];
  int latency_first_max = 0;
  int latency_last_max = 0;
  int latency_first_count = 0;
  int latency_last_count = 0;

  // reset windows
  bit core_judged = 1'b0;
  bit ring_judged = 1'b0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;

  function automatic int count_ones(logic [7:0] value);
    int count = 0;
    for (int i = 0; i < 8; i++) count += value[i];
    return count;
  endfunction

  function automatic void clear_stream_state();
    for (int f = 0; f < NUM_FLOWS; f++) begin
      packets[f].delete();
      flow_offset[f] = 0;
      flow_open[f] = 1'b0;
      flow_last_beat[f] = -1;
    end
    open_count = 0;
    expected_count.delete();
    expected_left = 0;
    first_byte_cycle.delete();
    last_byte_cycle.delete();
  endfunction

  function automatic void prune_packets();
    for (int f = 0; f < NUM_FLOWS; f++) begin
      for (int i = packets[f].size() - 1; i >= 0; i--)
        if (!packets[f][i].open) packets[f].delete(i);
    end
  endfunction

  task automatic beat_taken(logic [87:0] line, int index, longint cycle);
    logic [7:0] flow;
    logic [7:0] keep;
    int bytes;
    int last_packet;
    flow = line[83:76];
    keep = line[71:64];
    bytes = count_ones(keep);
    if (keep == 8'h00 || keep != 8'((16'h1 << bytes) - 1))
      fail($sformatf("beat %0d: tkeep %02x is not contiguous from lane 0", index, keep));
    if (index <= flow_last_beat[flow])
      fail($sformatf("beat %0d of flow %0d sent after beat %0d", index, flow, flow_last_beat[flow]));
    flow_last_beat[flow] = index;

    if (!flow_open[flow]) begin
      if (open_count + 1 > count_ones(tile_enable))
        fail($sformatf("beat %0d opens packet %0d of flow %0d with %0d tiles enabled", index, open_count + 1,
                        flow, count_ones(tile_enable)));
      packets[flow].push_back('{flow_offset[flow], 0, -1, 1'b1});
      flow_open[flow] = 1'b1;
      open_count++;
    end
    last_packet = packets[flow].size() - 1;
    packets[flow][last_packet].length += bytes;

    if (latency_on) begin
      first_byte_cycle[{flow, flow_offset[flow][14:0]}] = cycle;
      if (bytes == 8) last_byte_cycle[{flow, 15'(flow_offset[flow] + 7)}] = cycle;
    end
    flow_offset[flow] += bytes;
    stream_bytes += bytes;
    if (stream_first_cycle < 0) stream_first_cycle = cycle;
    stream_last_cycle = cycle;

    if (line[72]) begin
      packets[flow][last_packet].open = 1'b0;
      flow_open[flow] = 1'b0;
      open_count--;
    end
  endtask

  task automatic result_taken(logic [31:0] result, longint cycle);
    logic [7:0] flow;
    logic [14:0] offset;
    int relative;
    bit placed;
    flow = result[31:24];
    offset = result[14:0];
    results_seen++;

    if (expected_count.exists(result) && expected_count[result] > 0) begin
      expected_count[result]--;
      expected_left--;
    end else begin
      fail($sformatf("unexpected result %08x (flow %0d, match %0d, offset %0d)", result, flow, result[23:16],
                      offset));
    end

    placed = 1'b0;
    foreach (packets[flow][i]) begin
      relative = int'(15'(offset - packets[flow][i].start[14:0]));
      if (!placed && relative < packets[flow][i].length) begin
        placed = 1'b1;
        if (relative <= packets[flow][i].last_seen)
          fail($sformatf("result %08x of flow %0d after offset %0d of its packet", result, flow,
                          packets[flow][i].last_seen));
        packets[flow][i].last_seen = relative;
      end
    end
    if (!placed) fail($sformatf("result %08x lies in no packet of flow %0d", result, flow));

    if (latency_on && first_byte_cycle.exists({flow, offset})) begin
      latency_first_count++;
      if (int'(cycle - first_byte_cycle[{flow, offset}]) > latency_first_max)
        latency_first_max = int'(cycle - first_byte_cycle[{flow, offset}]);
      first_byte_cycle.delete({flow, offset});
    end
    if (latency_on && last_byte_cycle.exists({flow, offset})) begin
      latency_last_count++;
      if (int'(cycle - last_byte_cycle[{flow, offset}]) > latency_last_max)
        latency_last_max = int'(cycle - last_byte_cycle[{flow, offset}]);
      last_byte_cycle.delete({flow, offset});
    end
  endtask

  // core side: drive at the falling edge, sample what the next rising edge will take
  always begin
    @(negedge core_clk);

    if (stream_on && stream_index < stream_total && stream_wait == 0 &&
        !(stream_gaps && $urandom_range(3) == 0)) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beat_lines[stream_index][63:0];
      s_axis_tkeep = beat_lines[stream_index][71:64];
      s_axis_tlast = beat_lines[stream_index][72];
      s_axis_tuser = beat_lines[stream_index][83:76];
    end else begin
      s_axis_tvalid = 1'b0;
    end
    if (stream_wait > 0) stream_wait--;

    if (res_ready_pattern) begin
      if (res_ready_hold == 0) begin
        m_res_ready = ~m_res_ready;
        res_ready_hold = m_res_ready ? $urandom_range(150, 50) : $urandom_range(200, 100);
      end else begin
        res_ready_hold--;
      end
    end else if (res_ready_random) begin
      m_res_ready = $urandom_range(2) != 0;
    end else begin
      m_res_ready = 1'b1;
    end

    #SETTLE;

    // ports stay closed from the fifth edge of a reset to the first edge after its release
    if (core_judged && core_low_edges >= 5 && (!core_rst_n || core_high_edges <= 1)) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready is not 0 while the core is in reset");
      if (m_res_valid !== 1'b0) fail("m_res_valid is not 0 while the core is in reset");
    end

    if (core_judged && s_axis_tvalid && s_axis_tready === 1'b1) begin
      beat_taken(beat_lines[stream_index], stream_index, core_cycle + 1);
      stream_index++;
      stream_idle_cycles = 0;
      if (latency_on) stream_wait = LATENCY_GAP;
      else if (stream_pace > 0) stream_wait = stream_pace - 1;
    end else if (stream_on && stream_index < stream_total) begin
      stream_idle_cycles++;
    end

    if (core_judged && m_res_valid === 1'b1 && m_res_ready) begin
      result_taken(m_res_data, core_cycle + 1);
      res_busy_run++;
      if (res_busy_run > res_busy_run_max) res_busy_run_max = res_busy_run;
    end else begin
      res_busy_run = 0;
    end
    if (core_judged && m_res_valid === 1'b1 && !m_res_ready) begin
      res_held_run++;
      if (res_held_run > res_held_run_max) res_held_run_max = res_held_run;
    end else begin
      res_held_run = 0;
    end
  end

  // outputs are judged from the fifth edge of the first reset on
  always @(negedge core_rst_n) core_low_edges = 0;
  always @(posedge core_rst_n) core_high_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges++;
      if (core_low_edges == 5) core_judged = 1'b1;
    end else begin
      core_high_edges++;
    end
  end

  // ring requests
  typedef struct {
    int id;
    logic [31:0] header;
    logic [31:0] data;
    logic [3:0] expect_status;
    bit may_abort;
  } request_t;

  request_t ring_queue [$];
  request_t ring_waiting [$];
  request_t ring_passing [$];
  request_t ring_frame;
  bit ring_frame_on = 1'b0;
  bit ring_frame_data = 1'b0;
  int ring_limit = RING_OUTSTANDING;
  bit ring_gaps = 1'b0;
  bit ring_out_stalls = 1'b0;
  bit ring_out_held = 1'b0;
  int next_request_id = 0;
  logic [3:0] answer_status [int];
  logic [31:0] answer_data [int];
  int aborted_count = 0;
  bit core_reset_recent = 1'b0;
  bit ring_rx_data = 1'b0;
  logic [31:0] ring_rx_header = 0;

  // configuration as the bench last wrote it, which every reset keeps
  logic [31:0] written_words [int];
  logic [255:0] written_rows [int];
  bit reuse_configuration = 1'b0;

  function automatic logic [31:0] request_header(logic [15:0] address, bit write, int hops = 0);
    return {1'b0, 4'(hops), write, 10'd0, address};
  endfunction

  function automatic int push_request(logic [31:0] header, logic [31:0] data, logic [3:0] expect_status);
    request_t request;
    request.id = next_request_id++;
    request.header = header;
    request.data = data;
    request.expect_status = expect_status;
    request.may_abort = 1'b0;
    ring_queue.push_back(request);
    return request.id;
  endfunction

  // the bench's own configuration writes make its record of the configuration unknown
  function automatic int queue_request(logic [31:0] header, logic [31:0] data, logic [3:0] expect_status);
    if (header[26] && (header[15:0] == ADDR_BIST || header[15:0] >= ADDR_TILE_CFG || header[15:0] == ADDR_CLASS_ROW ||
                       header[15:0] >= ADDR_CLASS_DATA && header[15:0] < ADDR_CLASS_DATA + 8)) begin
      written_words.delete();
      written_rows.delete();
    end
    return push_request(header, data, expect_status);
  endfunction

  function automatic bit request_done(int id);
    return answer_status.exists(id);
  endfunction

  function automatic void settle_request(request_t request, logic [3:0] status, logic [31:0] data);
    answer_status[request.id] = status;
    answer_data[request.id] = data;
  endfunction

  task automatic frame_sent(request_t request);
    if (core_reset_recent) request.may_abort = 1'b1;

    // the parser counts a tile as enabled from the moment it sends the write
    if (request.header == request_header(ADDR_CTRL, 1'b1)) tile_enable = request.data[7:0];

    if (request.header[31] || request.header[30:27] != 0) ring_passing.push_back(request);
    else ring_waiting.push_back(request);
  endtask

  task automatic response_taken(logic [31:0] header, logic [31:0] data);
    request_t request;
    logic [3:0] status;
    logic [31:0] forwarded;

    if (ring_passing.size() > 0) begin
      request = ring_passing[0];
      forwarded = request.header[31] ? request.header : {request.header[31], request.header[30:27] - 4'd1,
                                                         request.header[26:0]};
      if (header == forwarded && data == request.data) begin
        void'(ring_passing.pop_front());
        settle_request(request, STATUS_OK, data);
        return;
      end
    end
    if (!header[31]) begin
      fail($sformatf("ring output %08x %08x is a request that the bench did not pass along", header, data));
      return;
    end
    if (ring_waiting.size() == 0) begin
      fail($sformatf("ring response %08x %08x with no request waiting", header, data));
      return;
    end

    request = ring_waiting.pop_front();
    status = {2'b00, header[17:16]};
    if (header[30:27] != 0 || header[26] != request.header[26] || header[25:18] != 0 ||
        header[15:0] != request.header[15:0])
      fail($sformatf("ring response %08x does not answer request %08x", header, request.header));
    if (request.expect_status != STATUS_ANY && status != request.expect_status &&
        !(request.may_abort && status == STATUS_ABORTED))
      fail($sformatf("request %08x %08x answered status %0d, expected %0d", request.header, request.data, status,
                      request.expect_status));
    if (request.header[26] && data != 0)
      fail($sformatf("write %08x answered with data %08x", request.header, data));
    if (status == STATUS_ABORTED) aborted_count++;
    settle_request(request, status, data);

    if (status == STATUS_OK && request.header[26]) begin
      if (request.header[15:0] == ADDR_CTRL) begin
        if (request.data[7:0] != 0 && rules_changed) begin
          rules_changed = 1'b0;
          for (int f = 0; f < NUM_FLOWS; f++) flow_offset[f] = 0;
        end
      end
      if (request.header[15:0] == ADDR_FLOW_RESET) flow_offset[request.data[7:0]] = 0;
      if (request.header[15:0] == ADDR_CLASS_DATA + 7 || request.header[15:0] >= ADDR_TILE_CFG ||
          request.header[15:0] == ADDR_BIST && request.data[0])
        rules_changed = 1'b1;
    end
  endtask

  task automatic flush_ring_requests();
    while (ring_waiting.size() > 0) settle_request(ring_waiting.pop_front(), STATUS_LOST, 0);
    while (ring_passing.size() > 0) settle_request(ring_passing.pop_front(), STATUS_LOST, 0);
    ring_rx_data = 1'b0;

    // a frame cut after its header is dropped, since the node restarts at a header
    if (ring_frame_on && ring_frame_data) begin
      settle_request(ring_frame, STATUS_LOST, 0);
      ring_frame_on = 1'b0;
    end
  endtask

  // ring side: drive at the falling edge, sample what the next rising edge will take
  always begin
    @(negedge ring_clk);

    if (!ring_frame_on && ring_queue.size() > 0 && ring_waiting.size() < ring_limit &&
        !(ring_gaps && $urandom_range(2) == 0)) begin
      ring_frame = ring_queue.pop_front();
      ring_frame_on = 1'b1;
      ring_frame_data = 1'b0;
    end
    ring_in_valid = ring_frame_on;
    ring_in_data = ring_frame_data ? ring_frame.data : ring_frame.header;
    ring_out_ready = !ring_out_held && !(ring_out_stalls && $urandom_range(2) == 0);

    #SETTLE;

    if (ring_judged && ring_low_edges >= 4 && (!ring_rst_n || ring_high_edges <= 1)) begin
      if (ring_in_ready !== 1'b0) fail("ring_in_ready is not 0 while the ring is in reset");
      if (ring_out_valid !== 1'b0) fail("ring_out_valid is not 0 while the ring is in reset");
    end

    if (ring_judged && ring_in_valid && ring_in_ready === 1'b1) begin
      if (ring_frame_data) begin
        ring_frame_on = 1'b0;
        frame_sent(ring_frame);
      end else begin
        ring_frame_data = 1'b1;
      end
    end

    if (ring_judged && ring_out_valid === 1'b1 && ring_out_ready) begin
      if (ring_rx_data) begin
        ring_rx_data = 1'b0;
        response_taken(ring_rx_header, ring_out_data);
      end else begin
        ring_rx_header = ring_out_data;
        ring_rx_data = 1'b1;
      end
    end
  end

  always @(negedge ring_rst_n) ring_low_edges = 0;
  always @(posedge ring_rst_n) ring_high_edges = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges++;
      if (ring_low_edges == 4) begin
        ring_judged = 1'b1;
        flush_ring_requests();
      end
    end else begin
      ring_high_edges++;
    end
  end

  // waits
  task automatic wait_ring_idle(int limit_cycles = RING_STALL_CYCLES);
    int still = 0;
    int queued_then;
    queued_then = ring_queue.size() + ring_waiting.size() + ring_passing.size();
    while (ring_queue.size() > 0 || ring_waiting.size() > 0 || ring_passing.size() > 0 || ring_frame_on) begin
      @(posedge ring_clk);
      if (ring_queue.size() + ring_waiting.size() + ring_passing.size() != queued_then) begin
        queued_then = ring_queue.size() + ring_waiting.size() + ring_passing.size();
        still = 0;
      end else if (++still > limit_cycles) begin
        fail($sformatf("ring stalled with %0d queued and %0d unanswered requests", ring_queue.size(),
                        ring_waiting.size() + ring_passing.size()));
        finish_run();
      end
    end
  endtask

  task automatic ring_access(logic [15:0] address, bit write, logic [31:0] data, logic [3:0] expect_status,
                             output logic [3:0] status, output logic [31:0] read_data);
    int id;
    int still;
    id = queue_request(request_header(address, write), data, expect_status);
    still = 0;
    while (!request_done(id)) begin
      @(posedge ring_clk);
      if (++still > RING_STALL_CYCLES) begin
        fail($sformatf("no answer to request for address %04x", address));
        finish_run();
      end
    end
    status = answer_status[id];
    read_data = answer_data[id];
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data, logic [3:0] expect_status = STATUS_OK);
    logic [3:0] status;
    logic [31:0] read_data;
    ring_access(address, 1'b1, data, expect_status, status, read_data);
  endtask

  task automatic ring_read(logic [15:0] address, output logic [31:0] read_data);
    logic [3:0] status;
    ring_access(address, 1'b0, 0, STATUS_OK, status, read_data);
  endtask

  task automatic disable_tiles();
    logic [31:0] value;
    int polls;
    ring_write(ADDR_CTRL, 32'h00);
    polls = 0;
    do begin
      ring_read(ADDR_STATUS, value);
      polls++;
    end while (value[7:0] != 8'hff && polls < 100);
    if (value[7:0] != 8'hff) fail($sformatf("tiles not drained after disable, STATUS %08x", value));
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic stream_start(int total);
    for (int f = 0; f < NUM_FLOWS; f++) flow_last_beat[f] = -1;
    stream_index = 0;
    stream_total = total;
    stream_idle_cycles = 0;
    stream_wait = 0;
    stream_on = 1'b1;
  endtask

  task automatic wait_stream_done();
    while (stream_index < stream_total) begin
      @(posedge core_clk);
      if (stream_idle_cycles > STALL_CYCLES) begin
        fail($sformatf("stream stalled at beat %0d of %0d", stream_index, stream_total));
        finish_run();
      end
    end
    stream_on = 1'b0;
  endtask

  task automatic expect_results(int count);
    expected_count.delete();
    expected_left = 0;
    for (int i = 0; i < count; i++) begin
      if (expected_count.exists(result_lines[i][31:0])) expected_count[result_lines[i][31:0]]++;
      else expected_count[result_lines[i][31:0]] = 1;
      expected_left++;
    end
  endtask

  task automatic wait_results_done();
    int left_then;
    int still;
    left_then = expected_left;
    still = 0;
    while (expected_left > 0) begin
      @(posedge core_clk);
      if (expected_left != left_then) begin
        left_then = expected_left;
        still = 0;
      end else if (++still > STALL_CYCLES) begin
        fail($sformatf("%0d expected results did not arrive", expected_left));
        foreach (expected_count[value])
          if (expected_count[value] > 0) $display("  missing %08x x%0d", value, expected_count[value]);
        finish_run();
      end
    end
    core_cycles(QUIET_CYCLES);
  endtask

  function automatic bit is_write(int line, logic [15:0] address);
    return ring_lines[line][67:64] == STATUS_OK && ring_lines[line][63:32] == request_header(address, 1'b1);
  endfunction

  task automatic note_written(logic [31:0] header, logic [31:0] data);
    if (!header[26]) return;
    if (header[15:0] >= ADDR_TILE_CFG && header[14:11] != 4'd8 || header[15:0] == ADDR_BIST ||
        header[15:0] == ADDR_CLASS_ROW || header[15:0] >= ADDR_CLASS_DATA && header[15:0] < ADDR_CLASS_DATA + 8) begin
      written_words.delete();
      written_rows.delete();
    end else if (header[15:0] >= ADDR_TILE_CFG) begin
      written_words[header[15:0]] = data;
    end
  endtask

  // a class row goes as CLASS_ROW and eight CLASS_DATA writes; a row or word that already holds
  // the value is skipped when the case starts after a reset, to save ring time
  task automatic send_ring_lines(int count, bit skip_known = 1'b0);
    int i;
    int skipped;
    logic [255:0] row;
    bit group;
    i = 0;
    skipped = 0;
    while (i < count) begin
      group = i + 8 < count && is_write(i, ADDR_CLASS_ROW) && ring_lines[i][3:0] == 4'd8;
      for (int k = 0; k < 8 && group; k++) begin
        group = is_write(i + 1 + k, ADDR_CLASS_DATA + 16'(k));
        row[32 * k +: 32] = ring_lines[i + 1 + k][31:0];
      end
      if (group) begin
        if (skip_known && written_rows.exists(ring_lines[i][15:0]) && written_rows[ring_lines[i][15:0]] == row) begin
          skipped += 9;
        end else begin
          for (int k = 0; k < 9; k++)
            void'(push_request(ring_lines[i + k][63:32], ring_lines[i + k][31:0], ring_lines[i + k][67:64]));
          written_rows[ring_lines[i][15:0]] = row;
        end
        i += 9;
        continue;
      end
      if (skip_known && ring_lines[i][67:64] == STATUS_OK && ring_lines[i][58] && ring_lines[i][47:32] >= ADDR_TILE_CFG &&
          written_words.exists(ring_lines[i][47:32]) && written_words[ring_lines[i][47:32]] == ring_lines[i][31:0]) begin
        skipped++;
      end else begin
        void'(push_request(ring_lines[i][63:32], ring_lines[i][31:0], ring_lines[i][67:64]));
        if (ring_lines[i][67:64] == STATUS_OK) note_written(ring_lines[i][63:32], ring_lines[i][31:0]);
      end
      i++;
    end
    if (skipped > 0) $display("  %0d configuration writes already held", skipped);
    wait_ring_idle();
  endtask

  task automatic run_phase(string name, int phase);
    int ring_count;
    int beat_count;
    int result_count;
    longint bytes_before;
    load_phase(name, phase, ring_count, beat_count, result_count);
    $display("%s phase %0d: %0d ring requests, %0d beats, %0d results", name, phase, ring_count, beat_count,
             result_count);

    send_ring_lines(ring_count, reuse_configuration && phase == 0);
    expect_results(result_count);

    stream_first_cycle = -1;
    bytes_before = stream_bytes;
    stream_start(beat_count);
    wait_stream_done();
    if (stream_first_cycle >= 0) begin
      window_bytes += stream_bytes - bytes_before;
      window_cycles += stream_last_cycle - stream_first_cycle + 1;
    end
    wait_results_done();
    prune_packets();
  endtask

  task automatic run_case(string name);
    int phases;
    phases = phase_count(name);
    if (phases == 0) begin
      fail($sformatf("case %s has no phases in %s", name, cases_dir));
      finish_run();
    end
    for (int phase = 0; phase < phases; phase++) run_phase(name, phase);
  endtask

  // resets
  task automatic start_both(real length);
    pulse_both_resets(length);
  endtask

  // a request taken after the node can have seen the reset waits for the release and is answered normally
  task automatic core_reset_asserted();
    core_reset_recent = 1'b1;
    foreach (ring_waiting[i]) ring_waiting[i].may_abort = 1'b1;
    if (ring_frame_on) ring_frame.may_abort = 1'b1;
    fork
      begin
        ring_cycles(4);
        core_reset_recent = 1'b0;
      end
    join_none
  endtask

  task automatic core_reset_released();
    clear_stream_state();
    tile_enable = 8'h00;
  endtask

  // resets change a little after a falling edge, away from the bench's own sampling
  task automatic pulse_core_reset(real length);
    #0.1;
    core_reset_asserted();
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
    core_reset_released();
  endtask

  task automatic pulse_ring_reset(real length);
    written_words.delete();
    written_rows.delete();
    #1.0;
    ring_rst_n = 1'b0;
    #(length);
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets(real length);
    #0.1;
    core_reset_asserted();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_reset_released();
  endtask

  // figures
  task automatic print_window(longint start_ns, longint end_ns);
    $display("FIGURE window_start_ns %0d", start_ns);
    $display("FIGURE window_end_ns %0d", end_ns);
  endtask

  task automatic check_result_stalls();
    $display("FIGURE result_port_busy_run_max %0d", res_busy_run_max);
    if (res_busy_run_max >= RES_CREDITS)
      fail($sformatf("result port busy for %0d cycles in a row, so a tile may have stopped on results",
                      res_busy_run_max));
  endtask

  // tests
  task automatic test_case_run(string name);
    longint start_ns;
    start_both(RESET_START);
    core_cycles(20);
    start_ns = longint'($realtime);
    run_case(name);
    print_window(start_ns, longint'($realtime));
  endtask

  task automatic test_throughput();
    real rate;
    start_both(RESET_START);
    core_cycles(20);
    window_bytes = 0;
    window_cycles = 0;
    run_case("throughput");
    check_result_stalls();
    if (window_cycles == 0) begin
      fail("no beat was accepted, so throughput was not measured");
      return;
    end
    rate = real'(window_bytes) / real'(window_cycles);
    $display("FIGURE stream_bytes_per_cycle %.3f", rate);
    if (rate < THROUGHPUT_LIMIT) fail($sformatf("%.3f bytes per cycle is below %.1f", rate, THROUGHPUT_LIMIT));
  endtask

  task automatic test_latency();
    start_both(RESET_START);
    core_cycles(20);
    latency_on = 1'b1;
    run_case("latency");
    if (latency_first_count == 0 || latency_last_count == 0) begin
      fail("no first-byte or last-byte match was measured");
      return;
    end
    $display("FIGURE match_latency_cycles %0d", latency_first_max);
    $display("FIGURE match_latency_last_byte_cycles %0d", latency_last_max);
    $display("latency measured on %0d first bytes and %0d last bytes", latency_first_count, latency_last_count);
    if (latency_first_max > LATENCY_LIMIT)
      fail($sformatf("first-byte latency %0d cycles is over %0d", latency_first_max, LATENCY_LIMIT));
  endtask

  task automatic test_idle();
    longint start_ns;
    start_both(RESET_START);
    core_cycles(20);
    run_case("idle");
    start_ns = longint'($realtime);
    results_seen = 0;
    core_cycles(2000);
    if (results_seen != 0) fail($sformatf("%0d results came out of an idle cluster", results_seen));
    print_window(start_ns, longint'($realtime));
  endtask

  // sweep: one active state walks through all 256 states and every walk state accepts, so the
  // match ID is the walk's position, a stray activation sets the multiple flag and a lost one drops
  // results; in pass 0 each block has a counted dwell and a two-hop epsilon side path, in pass 1 the
  // walk has neither and the counters are disabled with fields that would divert it
  localparam int WINDOW = nfa_pkg::WINDOW;
  localparam int SWEEP_FLOWS = 16;

  function automatic logic [7:0] sweep_flow(int index);
    return 8'(17 * index);
  endfunction

  function automatic logic [7:0] sweep_byte(int flow, int offset);
    logic [7:0] values [4] = '{8'h00, 8'h5a, 8'ha5, 8'hff};
    return values[(flow + offset) % 4];
  endfunction

  // odd blocks dwell in the upper half of the block, so both halves of the state fields are used
  function automatic void sweep_block(int pass, int block, output int dwell_state, output int exit_state,
                                      output int dwell, output int hop);
    if (pass == 1) begin
      dwell_state = -1;
      exit_state = -1;
      dwell = 0;
      hop = 0;
    end else if (block % 2 == 0) begin
      hop = block % (WINDOW + 1 < 10 ? WINDOW + 1 : 10);
      dwell_state = 16 * block + 1 + block % 4;
      exit_state = dwell_state + 1 + hop;
      dwell = 1 + block % 5;
    end else begin
      hop = block % 5;
      dwell_state = 16 * block + 8 + (block / 2) % 3;
      exit_state = dwell_state + 1 + hop;
      dwell = 17 + block % 5;
    end
  endfunction

  function automatic logic [31:0] sweep_state_word(int pass, int state);
    int dwell_state;
    int exit_state;
    int dwell;
    int hop;
    logic [31:0] word;
    sweep_block(pass, state / 16, dwell_state, exit_state, dwell, hop);
    word = '0;
    word[2 * WINDOW + 3] = 1'b1;

    // the side path takes both epsilon hops through a middle state that does not accept
    if (state == 0) begin
      word[2 * WINDOW + 2] = 1'b1;
    end else if (state > dwell_state && state < exit_state) begin
      if (hop >= 2 && state == dwell_state + hop / 2) begin
        word[WINDOW + hop / 2 - 1] = 1'b1;
        word[2 * WINDOW + 3] = 1'b0;
      end
      if (hop >= 2 && state == dwell_state + hop) word[WINDOW + hop - hop / 2 - 1] = 1'b1;
      if (hop == 1 && state == dwell_state + 1) word[WINDOW] = 1'b1;
    end else if (state != exit_state) begin
      word[0] = 1'b1;
    end
    if (state == dwell_state) word[2 * WINDOW] = 1'b1;
    return word;
  endfunction

  function automatic logic [31:0] sweep_counter_word(int pass, int block);
    int dwell_state;
    int exit_state;
    int dwell;
    int hop;
    sweep_block(pass, block, dwell_state, exit_state, dwell, hop);
    if (pass == 1) return {7'd0, 1'b0, 4'(3 * block + 5), 4'(5 * block + 2), 8'hff, 8'h00};
    return {7'd0, 1'b1, 4'(exit_state - 16 * block), 4'(dwell_state - 16 * block), 8'(dwell), 8'(dwell)};
  endfunction

  // the walk's results for one flow, in byte order
  function automatic int sweep_walk(int pass, int flow, ref logic [31:0] results [$]);
    int position = 0;
    int stay = 0;
    int offset = 0;
    int dwell_state;
    int exit_state;
    int dwell;
    int hop;
    while (position < 256) begin
      sweep_block(pass, position / 16, dwell_state, exit_state, dwell, hop);
      results.push_back({8'(flow), 8'(position), position == dwell_state && hop > 0, 15'(offset)});
      offset++;
      if (position != dwell_state) begin
        position++;
      end else if (++stay >= dwell) begin
        position = exit_state;
        stay = 0;
      end
    end
    return offset;
  endfunction

  task automatic run_sweep(int pass);
    logic [31:0] results [$];
    int walk;
    int length [SWEEP_FLOWS][2];
    int sent [SWEEP_FLOWS];
    int beat_count;
    int busy;
    int read_state [8];
    int read_id [8][2];
    int probe_id [256];

    disable_tiles();

    // pass 0 writes the counter words first, so that a state write reaching a counter word shows
    for (int k = 0; k < 16 && pass == 0; k++)
      void'(queue_request(request_header(ADDR_TILE_CFG + 16'h4100 + 16'(k), 1'b1), sweep_counter_word(pass, k),
                          STATUS_OK));
    for (int i = 0; i < 256; i++)
      void'(queue_request(request_header(ADDR_TILE_CFG + 16'h4000 + 16'(i), 1'b1), sweep_state_word(pass, i),
                          STATUS_OK));
    for (int k = 0; k < 16 && pass == 1; k++)
      void'(queue_request(request_header(ADDR_TILE_CFG + 16'h4100 + 16'(k), 1'b1), sweep_counter_word(pass, k),
                          STATUS_OK));

    // read back one state word and one counter word of every tile; the walk then passes the state
    for (int t = 0; t < 8; t++) begin
      read_state[t] = (37 * t + 11 + 128 * pass) % 256;
      read_id[t][0] = queue_request(request_header(ADDR_TILE_CFG + 16'(16'h800 * t + read_state[t]), 1'b0), 0,
                                    STATUS_OK);
      read_id[t][1] = queue_request(request_header(ADDR_TILE_CFG + 16'(16'h800 * t + 16'h100 + (3 * t + 1) % 16),
                                                   1'b0), 0, STATUS_OK);
    end
    wait_ring_idle();

    // reads carry data and writes reach unmapped tile words, and neither may change a state word;
    // a changed word takes all ones, so its state starts and accepts on every byte of the walk
    for (int i = 0; i < 256 && pass == 0; i++) begin
      probe_id[i] = queue_request(request_header(ADDR_TILE_CFG + 16'(16'h800 * (i % 8) + i), 1'b0), 32'hffffffff,
                                  STATUS_OK);
      void'(queue_request(request_header(ADDR_TILE_CFG + 16'h4200 + 16'(i), 1'b1), 32'hffffffff, STATUS_OK));
    end
    wait_ring_idle();
    for (int i = 0; i < 256 && pass == 0; i++)
      if (answer_data[probe_id[i]] != sweep_state_word(pass, i))
        fail($sformatf("tile %0d state word %0d read %08x", i % 8, i, answer_data[probe_id[i]]));

    for (int t = 0; t < 8; t++) begin
      if (answer_data[read_id[t][0]] != sweep_state_word(pass, read_state[t]))
        fail($sformatf("tile %0d state word %0d read %08x", t, read_state[t], answer_data[read_id[t][0]]));
      if (answer_data[read_id[t][1]] != sweep_counter_word(pass, (3 * t + 1) % 16))
        fail($sformatf("tile %0d counter word %0d read %08x", t, (3 * t + 1) % 16, answer_data[read_id[t][1]]));
    end
    if (pass == 0) begin
      for (int v = 0; v < 4; v++) begin
        void'(queue_request(request_header(ADDR_CLASS_ROW, 1'b1), {16'd0, sweep_byte(v, 0), 8'h08}, STATUS_OK));
        for (int k = 0; k < 8; k++)
          void'(queue_request(request_header(ADDR_CLASS_DATA + 16'(k), 1'b1), 32'hffffffff, STATUS_OK));
      end
    end
    void'(queue_request(request_header(ADDR_CTRL, 1'b1), 32'hff, STATUS_OK));
    wait_ring_idle();

    // each walk is split over two packets, so that it crosses a save and a restore
    for (int f = 0; f < SWEEP_FLOWS; f++) begin
      walk = sweep_walk(pass, sweep_flow(f), results);
      length[f][0] = 8 * (4 + f);
      length[f][1] = walk + 8 - length[f][0];
      sent[f] = 0;
    end
    foreach (result_lines[i]) result_lines[i] = '1;
    foreach (results[i]) result_lines[i] = {4'h0, results[i]};

    beat_count = 0;
    for (int round = 0; round < 4; round++) begin
      int first;
      int part;
      first = 8 * (round % 2);
      part = round / 2;
      do begin
        busy = 0;
        for (int f = first; f < first + 8; f++) begin
          int total;
          int bytes;
          logic [63:0] data;
          total = length[f][0] + (part == 1 ? length[f][1] : 0);
          if (sent[f] < total) begin
            bytes = total - sent[f] < 8 ? total - sent[f] : 8;
            data = '0;
            for (int j = 0; j < bytes; j++) data[8 * j +: 8] = sweep_byte(f, sent[f] + j);
            sent[f] += bytes;
            beat_lines[beat_count++] = {4'h0, sweep_flow(f), 3'b000, sent[f] == total, 8'((16'h1 << bytes) - 1), data};
            busy++;
          end
        end
      end while (busy > 0);
    end
    beat_lines[beat_count] = '1;

    expect_results(results.size());
    stream_start(beat_count);
    wait_stream_done();
    wait_results_done();
    prune_packets();
    $display("sweep pass %0d: %0d beats, %0d results at window %0d", pass, beat_count, results.size(), WINDOW);
  endtask

  task automatic test_bist();
    logic [31:0] value;
    int polls;
    start_both(RESET_START);
    core_cycles(20);

    // refused while a tile is enabled
    ring_write(ADDR_CTRL, 32'h01);
    ring_write(ADDR_BIST, 32'h1, STATUS_REJECTED);
    ring_write(ADDR_CLASS_ROW, 32'h4103);
    for (int k = 0; k < 8; k++) ring_write(ADDR_CLASS_DATA + 16'(k), 32'h11111111 * k, k == 7 ? STATUS_REJECTED : STATUS_OK);
    disable_tiles();
    ring_write(ADDR_CLASS_DATA + 16'h7, 32'h77777777);
    ring_read(ADDR_CLASS_ROW, value);
    if (value[15:0] != 16'h4103) fail($sformatf("CLASS_ROW read %08x", value));

    // every stored bit of a state word and a counter word reads back, and no other
    for (int t = 0; t < 8; t++) begin
      int state;
      logic [31:0] mask;
      for (int k = 0; k < 3; k++) begin
        state = k == 0 ? 200 + t : t;
        mask = k == 2 ? 32'h01ff_ffff : 32'((64'h1 << (2 * WINDOW + 4)) - 1);
        for (int d = state + 1; d <= WINDOW && k == 1; d++) begin
          mask[d - 1] = 1'b0;
          mask[WINDOW + d - 1] = 1'b0;
        end
        if (k == 2) state = 16'h100 + t;
        ring_write(ADDR_TILE_CFG + 16'(16'h800 * t + state), 32'hffffffff);
        ring_read(ADDR_TILE_CFG + 16'(16'h800 * t + state), value);
        if (value != mask) fail($sformatf("tile %0d word %03x read %08x after all ones", t, state, value));
      end
    end

    // the second run must start like the first, from the state that the first one left
    for (int round = 0; round < 2; round++) begin
      ring_write(ADDR_BIST, 32'h1);
      if (round == 0) begin
        ring_write(ADDR_TILE_CFG, 32'h0, STATUS_REJECTED);
        ring_write(ADDR_BIST, 32'h1, STATUS_REJECTED);
      end
      ring_read(ADDR_BIST, value);
      if (!value[0] || value[1]) fail($sformatf("BIST run %0d read %08x just after its start", round, value));
      polls = 0;
      do begin
        ring_cycles(50);
        ring_read(ADDR_BIST, value);
        polls++;
      end while (!value[1] && polls < 400);
      $display("BIST run %0d read %08x after %0d polls", round, value, polls);
      if (!value[1]) fail($sformatf("BIST run %0d did not finish", round));
      else if (!value[2] || value[15:4] != 0) fail($sformatf("BIST run %0d failed, fail mask %03x", round, value[15:4]));
    end

    // tile selects 9 to 15 write no class SRAM. Written into any tile, this row of all ones for byte
    // 0x11 would let the start and accept states set above match the held flow resets' beats.
    ring_write(ADDR_CLASS_ROW, 32'h1109);
    for (int k = 0; k < 8; k++) ring_write(ADDR_CLASS_DATA + 16'(k), 32'hffffffff);
    for (int select = 10; select < 16; select++) begin
      ring_write(ADDR_CLASS_ROW, 32'h1100 | select);
      ring_write(ADDR_CLASS_DATA + 16'h7, 32'hffffffff);
    end

    held_flow_resets();
    abandoned_flow_reset();
    run_sweep(0);
    run_sweep(1);
  endtask

  // BIST leaves every class row zero, so these beats change no state and give no result
  task automatic held_flow_resets();
    for (int t = 0; t < 8; t++) begin
      logic [7:0] flow;
      int id;
      flow = 8'(64 + t);
      ring_write(ADDR_CTRL, 32'(1 << t));

      // two packets of two beats each, then the first beat of an open one, all on tile t; the
      // second packet's last beat arrives while its flow is still queued behind the first one
      for (int i = 0; i < 4; i++) beat_lines[i] = {4'h0, 8'(32 + 16 * (i / 2) + t), 3'b000, 1'(i % 2), 8'hff, {8{8'h11}}};
      beat_lines[4] = {4'h0, flow, 3'b000, 1'b0, 8'hff, {8{8'h11}}};
      beat_lines[5] = '1;
      expect_results(0);
      stream_start(5);
      wait_stream_done();
      core_cycles(20);

      id = queue_request(request_header(ADDR_FLOW_RESET, 1'b1), 32'(flow), STATUS_OK);
      ring_cycles(40);
      if (request_done(id)) fail($sformatf("flow reset of flow %0d answered while its packet was open on tile %0d", flow, t));

      beat_lines[0] = {4'h0, flow, 3'b000, 1'b1, 8'h0f, 32'h0, {4{8'h11}}};
      beat_lines[1] = '1;
      stream_start(1);
      wait_stream_done();
      wait_ring_idle();
      if (answer_status[id] != STATUS_OK) fail($sformatf("flow reset of flow %0d on tile %0d not answered OK", flow, t));
      prune_packets();
    end
  endtask

  // a ring reset abandons a flow reset held by an open packet, which still finishes when the packet
  // closes. Its response must never come, or it would answer the CTRL read queued behind it.
  task automatic abandoned_flow_reset();
    logic [7:0] flow;
    int reset_id;
    int read_id;
    flow = 8'd72;
    ring_write(ADDR_CTRL, 32'h80);
    beat_lines[0] = {4'h0, flow, 3'b000, 1'b0, 8'hff, {8{8'h11}}};
    beat_lines[1] = '1;
    expect_results(0);
    stream_start(1);
    wait_stream_done();
    core_cycles(20);

    reset_id = queue_request(request_header(ADDR_FLOW_RESET, 1'b1), 32'(flow), STATUS_OK);
    ring_cycles(40);
    if (request_done(reset_id)) fail("flow reset of flow 72 answered while its packet was open");
    @(negedge ring_clk);
    pulse_ring_reset(RESET_MIN);
    read_id = queue_request(request_header(ADDR_CTRL, 1'b0), 0, STATUS_OK);
    ring_cycles(40);

    beat_lines[0] = {4'h0, flow, 3'b000, 1'b1, 8'h0f, 32'h0, {4{8'h11}}};
    beat_lines[1] = '1;
    stream_start(1);
    wait_stream_done();
    wait_ring_idle();
    if (answer_status[reset_id] != STATUS_LOST) fail("the flow reset cut by a ring reset was answered");
    if (answer_status[read_id] != STATUS_OK || answer_data[read_id] != 32'h80)
      fail($sformatf("CTRL read after the abandoned flow reset gave status %0d, data %08x", answer_status[read_id],
                      answer_data[read_id]));
    prune_packets();
  endtask

  task automatic test_directed();
    string names [$];
    int count;
    names = '{"directed_r2", "directed_r3"};
    for (int n = 4; n < 100; n++)
      if (file_exists(case_file($sformatf("directed_r%0d", n), 0, "ring"))) names.push_back($sformatf("directed_r%0d", n));
    count = 0;
    while (file_exists(case_file($sformatf("murphi_%0d", count), 0, "ring"))) begin
      names.push_back($sformatf("murphi_%0d", count));
      count++;
    end
    names.push_back("counters");
    names.push_back("window");
    names.push_back("hops");
    reuse_configuration = 1'b1;
    foreach (names[i]) begin
      start_both(RESET_START);
      core_cycles(20);
      run_case(names[i]);
    end
  endtask

  // the workload's phase 0 is loaded once, since configuration survives every reset
  int workload_beats;
  int workload_results;

  task automatic start_workload();
    int ring_count;
    load_phase("workload", 0, ring_count, workload_beats, workload_results);
    send_ring_lines(ring_count);
    expect_results(workload_results);
    stream_start(workload_beats);
  endtask

  // the first beat is offered in the first cycle after release and waits for the CTRL write in the
  // dispatcher's input register, so the parser counts the tiles as enabled from the moment it queues the write
  task automatic restart_workload();
    void'(queue_request(request_header(ADDR_CTRL, 1'b1), 32'hff, STATUS_OK));
    tile_enable = 8'hff;
    expect_results(workload_results);
    stream_start(workload_beats);
  endtask

  task automatic finish_workload();
    wait_stream_done();
    wait_results_done();
    prune_packets();
    wait_ring_idle();
  endtask

  task automatic test_resets_core();
    int flow;
    int flow_reset_id;
    start_both(RESET_START);
    core_cycles(20);

    // mid-traffic, with the stream offering beats through the reset
    start_workload();
    wait (stream_index >= workload_beats / 3);
    @(negedge core_clk);
    pulse_core_reset(RESET_MIN);
    restart_workload();
    finish_workload();

    // a flow reset held by an open packet is lost to the reset
    @(negedge core_clk);
    pulse_core_reset(RESET_MIN);
    restart_workload();
    wait (open_count > 0 && stream_index >= workload_beats / 2);
    stream_on = 1'b0;
    flow = 0;
    while (!flow_open[flow]) flow++;
    flow_reset_id = queue_request(request_header(ADDR_FLOW_RESET, 1'b1), flow, STATUS_ABORTED);
    for (int i = 0; i < 3; i++) void'(queue_request(request_header(ADDR_STATUS, 1'b0), 0, STATUS_ANY));
    ring_cycles(30);

    // the ring output is held through the reset, so all four requests are still lost at its release
    ring_out_held = 1'b1;
    @(negedge core_clk);
    pulse_core_reset(RESET_MIN);
    restart_workload();
    ring_cycles(8);
    ring_out_held = 1'b0;
    finish_workload();
    if (answer_status[flow_reset_id] != STATUS_ABORTED) fail("the held flow reset was not answered ABORTED");

    // the reset in each ring cycle of a request's way into the core, under traffic
    @(negedge core_clk);
    pulse_core_reset(RESET_MIN);
    restart_workload();
    for (int delay = 0; delay < 10; delay++) begin
      int id;
      id = queue_request(request_header(ADDR_STATUS, 1'b0), 0, STATUS_OK);
      wait (ring_frame_on && ring_frame.id == id);
      @(posedge ring_clk);
      while (ring_frame_on) @(posedge ring_clk);
      repeat (delay) @(negedge ring_clk);
      @(negedge core_clk);
      pulse_core_reset(RESET_MIN);
      restart_workload();
      wait_ring_idle();
      if (answer_status[id] == STATUS_LOST) fail($sformatf("request lost to a core reset at delay %0d", delay));
      wait (stream_index >= 8);
    end
    finish_workload();

    // the reset in each core cycle of a read's stay in the configuration controller
    for (int delay = CORE_SWEEP_FIRST; delay <= CORE_SWEEP_LAST; delay++) begin
      int id;
      id = queue_request(request_header(ADDR_STATUS, 1'b0), 0, STATUS_OK);
      wait (ring_frame_on && ring_frame.id == id);
      @(posedge ring_clk);
      while (ring_frame_on) @(posedge ring_clk);
      repeat (delay) @(negedge core_clk);
      pulse_core_reset(RESET_MIN);
      wait_ring_idle();
      if (answer_status[id] == STATUS_LOST) fail($sformatf("read lost to a core reset at core cycle %0d", delay));
    end
    $display("%0d requests answered ABORTED", aborted_count);
  endtask

  task automatic test_resets_ring();
    int first_id;
    int last_id;
    start_both(RESET_START);
    core_cycles(20);

    // the stream is paced so that the whole sequence runs under traffic
    stream_pace = 8;
    start_workload();
    wait (stream_index >= 16);
    for (int i = 0; i < 6; i++)
      void'(queue_request(request_header(ADDR_CLASS_DATA + 16'(i), 1'b1), 32'h5a5a0000 | i, STATUS_ANY));
    void'(queue_request(request_header(ADDR_STATUS, 1'b0, 2), 32'h1234, STATUS_ANY));
    void'(queue_request(32'h8400_0001, 32'h0, STATUS_ANY));
    ring_cycles(3);
    @(negedge ring_clk);
    pulse_ring_reset(RESET_MIN);
    ring_queue.delete();
    first_id = queue_request(request_header(ADDR_CLASS_DATA, 1'b0), 0, STATUS_OK);
    void'(queue_request(request_header(ADDR_STATUS, 1'b0, 1), 32'h4321, STATUS_ANY));
    void'(queue_request(32'h8001_0003, 32'h5678, STATUS_ANY));
    last_id = queue_request(request_header(ADDR_CLASS_ROW, 1'b0), 0, STATUS_OK);
    wait_ring_idle();
    if (answer_data[first_id] != 0 || answer_data[last_id] != 0)
      fail("class row assembly not cleared by the ring reset");

    // the reset in each ring cycle of a request's way into the core and back
    for (int delay = 0; delay < 12; delay++) begin
      int id;
      id = queue_request(request_header(ADDR_CLASS_DATA + 16'(delay % 7), 1'b1), 32'hc0de0000 | delay, STATUS_ANY);
      wait (ring_frame_on && ring_frame.id == id);
      @(posedge ring_clk);
      while (ring_frame_on) @(posedge ring_clk);
      repeat (delay) @(negedge ring_clk);
      pulse_ring_reset(RESET_MIN);
      first_id = queue_request(request_header(ADDR_CLASS_DATA + 16'(delay % 7), 1'b0), 0, STATUS_OK);
      wait_ring_idle();
      if (answer_data[first_id] != 0)
        fail($sformatf("write cut by a ring reset at delay %0d left %08x", delay, answer_data[first_id]));
    end
    if (stream_index >= workload_beats) fail("the stream ended before the last ring reset");
    finish_workload();
    ring_reset_sweep();
  endtask

  // the reset in each core cycle of a request's stay in the configuration controller, for a CTRL
  // write that invalidates every flow after a rule write and for a tile read. The write may be
  // dropped or applied. A response that outlived the reset would answer the read of the known word.
  task automatic ring_reset_sweep();
    logic [31:0] value;
    disable_tiles();
    ring_write(ADDR_TILE_CFG + 16'h0805, SWEEP_WORD);
    for (int kind = 0; kind < 2; kind++) begin
      for (int delay = RING_SWEEP_FIRST; delay <= RING_SWEEP_LAST; delay++) begin
        int id;
        if (kind == 0) begin
          ring_write(ADDR_CLASS_ROW, 32'h0009);
          ring_write(ADDR_CLASS_DATA + 16'h7, 32'h0);
          id = queue_request(request_header(ADDR_CTRL, 1'b1), 32'h01, STATUS_ANY);
        end else begin
          id = queue_request(request_header(ADDR_TILE_CFG + 16'h0805, 1'b0), 0, STATUS_ANY);
        end
        wait (ring_frame_on && ring_frame.id == id);
        @(posedge ring_clk);
        while (ring_frame_on) @(posedge ring_clk);
        repeat (delay) @(negedge core_clk);
        pulse_ring_reset(RESET_MIN);
        ring_read(ADDR_TILE_CFG + 16'h0805, value);
        if (value != SWEEP_WORD)
          fail($sformatf("tile 1 word 5 read %08x after a ring reset at core cycle %0d of kind %0d", value, delay, kind));
        ring_read(ADDR_CTRL, value);
        if (value != 0 && (kind == 1 || value != 1))
          fail($sformatf("CTRL read %08x after a ring reset at core cycle %0d of kind %0d", value, delay, kind));
        if (value != 0) ring_write(ADDR_CTRL, 32'h0);
      end
    end
  endtask

  task automatic test_resets_both();
    start_both(RESET_MIN);
    core_cycles(20);
    start_workload();
    wait (stream_index >= workload_beats / 2);
    @(negedge core_clk);
    pulse_both_resets(RESET_MIN);
    ring_queue.delete();
    restart_workload();
    finish_workload();
  endtask

  // Power runs take a long case of their own, from +power_case, and leave the result port's burst
  // check to the workload test, because at full load a long case will see four results in a row.
  task automatic test_power();
    string name;
    if (!$value$plusargs("power_case=%s", name)) name = "workload";
    test_case_run(name);
    $display("FIGURE result_port_busy_run_max %0d", res_busy_run_max);
  endtask

  // start
  initial begin
    ring_queue.delete();
    ring_waiting.delete();
    ring_passing.delete();
    answer_status.delete();
    answer_data.delete();
    clear_stream_state();
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    ring_in_data = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    $display("test %s, core clock %.3f ns, cases in %s", test_name, core_period, cases_dir);

    case (test_name)
      "workload": begin
        test_case_run("workload");
        check_result_stalls();
      end
      "throughput": test_throughput();
      "latency": test_latency();
      "idle": test_idle();
      "two_tiles": begin
        test_case_run("two_tiles");
        check_result_stalls();
      end
      "bist": test_bist();
      "resets_core": test_resets_core();
      "resets_ring": test_resets_ring();
      "resets_both": test_resets_both();
      "config": begin
        ring_limit = 2 * RING_OUTSTANDING;
        ring_gaps = 1'b1;
        ring_out_stalls = 1'b1;
        stream_gaps = 1'b1;
        res_ready_random = 1'b1;
        test_case_run("config");
      end
      "backpressure": begin
        res_ready_pattern = 1'b1;
        test_case_run("backpressure");
        $display("FIGURE result_port_held_run_max %0d", res_held_run_max);
        if (res_held_run_max < 100) fail("results never waited long on m_res_ready");
      end
      "directed": test_directed();
      "power": test_power();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 400.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog after %.0f us", limit_us));
    finish_run();
  end

endmodule
