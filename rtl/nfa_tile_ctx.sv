module nfa_tile_ctx
  import nfa_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic                                       byte_valid,
  input  logic                                       byte_first,
  input  logic                                       restore_valid,
  input  logic                                       restore_beat,
  input  logic [FLOW_WIDTH-1:0]                      restore_flow,
  input  logic [CTX_BEAT_WIDTH-1:0]                  restore_data,
  input  logic                                       save_grant,
  input  logic                                       save_beat,
  input  logic                                       save_live,
  input  logic [NUM_STATES-1:0]                      live_state,
  input  logic [NUM_COUNTERS-1:0][COUNTER_WIDTH-1:0] live_count,
  input  logic [NUM_COUNTERS-1:0][CNT_ENABLE_BIT:0]  counter_config,
  output logic [NUM_STATES-1:0]                      shadow_state,
  output logic [NUM_COUNTERS-1:0][COUNTER_WIDTH-1:0] shadow_count,
  output logic [NUM_COUNTERS-1:0]                    shadow_running,
  output logic [NUM_COUNTERS-1:0]                    shadow_below_hi,
  output logic [NUM_COUNTERS-1:0]                    shadow_at_lo,
  output logic                                       offset_zero,
  output logic [14:0]                                byte_offset,
  output logic [FLOW_WIDTH-1:0]                      byte_flow,
  output logic [CTX_BEAT_WIDTH-1:0]                  save_data,
  output logic                                       save_pending
);

  localparam int GROUP_SIZE = NUM_STATES / NUM_COUNTERS;
  localparam int SELECT_WIDTH = $clog2(GROUP_SIZE);
  localparam int COUNTERS_WIDTH = NUM_COUNTERS * COUNTER_WIDTH;
  localparam int TAIL_WIDTH = CTX_BEAT_WIDTH - CTX_FLOW_LSB - FLOW_WIDTH;

  logic                      exchange;
  logic                      restore_state;
  logic                      restore_counters;
  logic [31:0]               restore_offset;
  logic [31:0]               present_offset;

  logic                      live_clk;
  logic [31:0]               live_offset;
  logic                      live_offset_zero;
  logic [FLOW_WIDTH-1:0]     live_flow;

  logic                      shadow_state_clk;
  logic                      shadow_running_clk;
  logic                      shadow_counters_clk;
  logic                      shadow_limit_clk;
  logic [31:0]               shadow_offset;
  logic                      shadow_offset_zero;
  logic [FLOW_WIDTH-1:0]     shadow_flow;

  logic                      save_clk;
  logic [CTX_BEAT_WIDTH-1:0] live_beat;
  logic [CTX_BEAT_WIDTH-1:0] shadow_beat;
  logic [CTX_BEAT_WIDTH-1:0] save_next;

  assign exchange = byte_valid & byte_first;
  assign restore_state = restore_valid & ~restore_beat;
  assign restore_counters = restore_valid & restore_beat;
  assign restore_offset = restore_data[CTX_OFFSET_LSB +: 32];

  // present offset and flow
  assign present_offset = byte_first ? shadow_offset : live_offset;
  assign byte_offset = present_offset[14:0];
  assign byte_flow = byte_first ? shadow_flow : live_flow;
  assign offset_zero = byte_first ? shadow_offset_zero : live_offset_zero;

  // live offset and flow tag
  nfa_clock_gate u_live_gate (
    .clk         (clk),
    .enable      (byte_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  always_ff @(posedge live_clk) begin
    if (!rst_n) begin
      live_offset <= '0;
      live_offset_zero <= 1'b1;
      live_flow <= '0;
    end else begin
      live_offset <= present_offset + 1'b1;
      live_offset_zero <= &present_offset;
      live_flow <= byte_flow;
    end
  end

  // shadow state vector
  nfa_clock_gate u_shadow_state_gate (
    .clk         (clk),
    .enable      (exchange | restore_state),
    .test_enable (scan_en),
    .gated_clk   (shadow_state_clk)
  );

  always_ff @(posedge shadow_state_clk) begin
    shadow_state <= exchange ? live_state : restore_data[NUM_STATES-1:0];
  end

  // counting states of the restored vector
  nfa_clock_gate u_shadow_running_gate (
    .clk         (clk),
    .enable      (restore_state),
    .test_enable (scan_en),
    .gated_clk   (shadow_running_clk)
  );

  for (genvar counter = 0; counter < NUM_COUNTERS; counter++) begin : g_running
    logic [GROUP_SIZE-1:0]   group;
    logic [SELECT_WIDTH-1:0] count_state;

    assign group = restore_data[GROUP_SIZE*counter +: GROUP_SIZE];
    assign count_state = counter_config[counter][CNT_STATE_LSB +: SELECT_WIDTH];

    always_ff @(posedge shadow_running_clk) begin
      shadow_running[counter] <= group[count_state];
    end
  end

  // shadow counters, offset and flow tag
  nfa_clock_gate u_shadow_counters_gate (
    .clk         (clk),
    .enable      (exchange | restore_counters),
    .test_enable (scan_en),
    .gated_clk   (shadow_counters_clk)
  );

  always_ff @(posedge shadow_counters_clk) begin
    if (exchange) begin
      shadow_count <= live_count;
      shadow_offset <= live_offset;
      shadow_flow <= live_flow;
    end else begin
      shadow_count <= restore_data[COUNTERS_WIDTH-1:0];
      shadow_offset <= restore_offset;
      shadow_flow <= restore_flow;
    end
  end

  // limits of the restored counters, ready for the first byte
  nfa_clock_gate u_shadow_limit_gate (
    .clk         (clk),
    .enable      (restore_counters),
    .test_enable (scan_en),
    .gated_clk   (shadow_limit_clk)
  );

  always_ff @(posedge shadow_limit_clk) begin
    shadow_offset_zero <= restore_offset == '0;
  end

  for (genvar counter = 0; counter < NUM_COUNTERS; counter++) begin : g_limit
    logic [COUNTER_WIDTH-1:0] restored;
    logic [COUNTER_WIDTH-1:0] lo;
    logic [COUNTER_WIDTH-1:0] hi;

    assign restored = restore_data[COUNTER_WIDTH*counter +: COUNTER_WIDTH];
    assign lo = counter_config[counter][CNT_LO_LSB +: COUNTER_WIDTH];
    assign hi = counter_config[counter][CNT_HI_LSB +: COUNTER_WIDTH];

    always_ff @(posedge shadow_limit_clk) begin
      shadow_below_hi[counter] <= restored < hi;
      shadow_at_lo[counter] <= restored >= lo;
    end
  end

  // save beats
  assign live_beat = save_beat ? {TAIL_WIDTH'(0), live_flow, live_offset, live_count} : live_state;
  assign shadow_beat = save_beat ? {TAIL_WIDTH'(0), shadow_flow, shadow_offset, shadow_count} : shadow_state;
  assign save_next = save_grant ? (save_live ? live_beat : shadow_beat) : '0;

  nfa_clock_gate u_save_gate (
    .clk         (clk),
    .enable      (save_grant | save_pending | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (save_clk)
  );

  always_ff @(posedge save_clk) begin
    if (!rst_n) begin
      save_pending <= 1'b0;
      save_data <= '0;
    end else begin
      save_pending <= save_grant;
      save_data <= save_next;
    end
  end

endmodule
