module shadow_miter
  import nfa_pkg::*;
#(
  parameter int RESET_CYCLES = 8,
  parameter bit RESTORE_FIRST = 1,
  parameter bit STRENGTHEN = 1,
  parameter bit SHADOW_ALWAYS_EQUAL = 0
) (
  input logic                        core_clk,
  input logic                        core_rst_n_in,
  input logic                        cls_valid_in,
  input logic                        cls_first_in,
  input logic                        cls_last_in,
  input logic [NUM_STATES-1:0]       cls_row_in,
  input logic                        ctx_rest_valid_in,
  input logic                        ctx_rest_beat_in,
  input logic [FLOW_WIDTH-1:0]       ctx_rest_flow_in,
  input logic [CTX_BEAT_WIDTH-1:0]   ctx_rest_data_in,
  input logic                        ctx_save_grant_in,
  input logic                        ctx_save_beat_in,
  input logic                        ctx_save_live_in,
  input logic                        res_credit_in,
  input logic                        cfg_valid_in,
  input logic                        cfg_write_in,
  input logic [TILE_CFG_ADDR_WIDTH-1:0] cfg_addr_in,
  input logic [31:0]                 cfg_wdata_in
);

  // inputs and limits as in the tile miter
  logic                        core_rst_n = 1'b0;
  logic                        cls_valid;
  logic                        cls_first;
  logic                        cls_last;
  logic [NUM_STATES-1:0]       cls_row;
  logic                        ctx_rest_valid;
  logic                        ctx_rest_beat;
  logic [FLOW_WIDTH-1:0]       ctx_rest_flow;
  logic [CTX_BEAT_WIDTH-1:0]   ctx_rest_data;
  logic                        ctx_save_grant;
  logic                        ctx_save_beat;
  logic                        ctx_save_live;
  logic                        res_credit;
  logic                        cfg_valid;
  logic                        cfg_write;
  logic [TILE_CFG_ADDR_WIDTH-1:0] cfg_addr;
  logic [31:0]                 cfg_wdata;

  always_ff @(posedge core_clk) begin
    core_rst_n <= core_rst_n_in;
    cls_valid <= cls_valid_in;
    cls_first <= cls_first_in;
    cls_last <= cls_last_in;
    cls_row <= cls_row_in;
    ctx_rest_valid <= ctx_rest_valid_in;
    ctx_rest_beat <= ctx_rest_beat_in;
    ctx_rest_flow <= ctx_rest_flow_in;
    ctx_rest_data <= ctx_rest_data_in;
    ctx_save_grant <= ctx_save_grant_in;
    ctx_save_beat <= ctx_save_beat_in;
    ctx_save_live <= ctx_save_live_in;
    res_credit <= res_credit_in;
    cfg_valid <= cfg_valid_in;
    cfg_write <= cfg_write_in;
    cfg_addr <= cfg_addr_in;
    cfg_wdata <= cfg_wdata_in;
  end

  logic       released = 1'b0;
  logic [5:0] low_cycles = '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      low_cycles <= (low_cycles == 6'(RESET_CYCLES)) ? low_cycles : low_cycles + 6'd1;
    end else begin
      low_cycles <= '0;
      released <= 1'b1;
    end
  end

  always_comb begin
    if (!released && low_cycles == 0) assume (!core_rst_n_in);
    if (!core_rst_n && low_cycles < 6'(RESET_CYCLES - 1)) assume (!core_rst_n_in);
  end

  logic pair_done = 1'b0;
  logic reset_before = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_before <= !core_rst_n;
    if (!core_rst_n) begin
      pair_done <= 1'b0;
    end else if (ctx_rest_valid) begin
      pair_done <= ctx_rest_beat;
    end
  end

  always_comb begin
    if (RESTORE_FIRST && reset_before) assume (!cls_valid && !ctx_rest_valid && !ctx_save_grant);
    if (RESTORE_FIRST && core_rst_n) begin
      if (cls_valid && cls_first) assume (pair_done);
      if (ctx_save_grant && !ctx_save_live) assume (pair_done);
      if (ctx_rest_valid && !ctx_rest_beat) assume (ctx_rest_valid_in && ctx_rest_beat_in);
      if (ctx_rest_valid_in && ctx_rest_beat_in) assume (ctx_rest_valid && !ctx_rest_beat);
    end
  end

  // design tile
  logic [CTX_BEAT_WIDTH-1:0]   ctx_save_data;
  logic                        res_valid;
  logic [31:0]                 res_data;
  logic                        res_full;
  logic [31:0]                 cfg_rdata;
  logic                        tile_busy;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  nfa_tile u_design (
    .core_clk, .core_rst_n, .cls_valid, .cls_first, .cls_last, .cls_row, .ctx_rest_valid, .ctx_rest_beat,
    .ctx_rest_flow, .ctx_rest_data, .ctx_save_grant, .ctx_save_beat, .ctx_save_live, .res_credit, .cfg_valid,
    .cfg_write, .cfg_addr, .cfg_wdata, .scan_en (1'b0), .scan_in ('0), .ctx_save_data, .res_valid, .res_data,
    .res_full, .cfg_rdata, .tile_busy, .scan_out
  );

  // The shadow vector and running bits reach only the state array and the counter bank. Those
  // two units and the context unit are taken again with the mutant's context unit, and fed from
  // the design's own logic at the same pins. The rest of the tile reads the copies only through
  // the outputs compared below, so where those match in every cycle the rest of a mutant tile
  // runs as the design's.
  logic [NUM_STATES-1:0]                      state;
  logic [NUM_STATES-1:0]                      state_next;
  logic [NUM_STATES-1:0]                      self_ok;
  logic [NUM_STATES-1:0]                      counter_exit;
  logic [NUM_COUNTERS-1:0][COUNTER_WIDTH-1:0] live_count;
  logic [NUM_STATES-1:0]                      shadow_state;
  logic [NUM_COUNTERS-1:0][COUNTER_WIDTH-1:0] shadow_count;
  logic [NUM_COUNTERS-1:0]                    shadow_running;
  logic [NUM_COUNTERS-1:0]                    shadow_below_hi;
  logic [NUM_COUNTERS-1:0]                    shadow_at_lo;
  logic                                       offset_zero;
  logic [14:0]                                byte_offset;
  logic [FLOW_WIDTH-1:0]                      byte_flow;
  logic [CTX_BEAT_WIDTH-1:0]                  save_data;
  logic                                       save_pending;

  nfa_state_array u_state_array (
    .clk          (core_clk),
    .root_enable  (u_design.u_state_array.root_enable),
    .rst_n        (u_design.u_state_array.rst_n),
    .scan_en      (1'b0),
    .byte_valid   (u_design.u_state_array.byte_valid),
    .group_first  (u_design.u_state_array.group_first),
    .class_row    (u_design.u_state_array.class_row),
    .shadow_state (shadow_state),
    .offset_zero  (offset_zero),
    .pred         (u_design.u_state_array.pred),
    .eps          (u_design.u_state_array.eps),
    .self_ok      (self_ok),
    .start        (u_design.u_state_array.start),
    .anchor       (u_design.u_state_array.anchor),
    .counter_exit (counter_exit),
    .state        (state),
    .state_next   (state_next)
  );

  nfa_counter_bank u_counter_bank (
    .clk             (core_clk),
    .root_enable     (u_design.u_counter_bank.root_enable),
    .rst_n           (u_design.u_counter_bank.rst_n),
    .scan_en         (1'b0),
    .byte_valid      (u_design.u_counter_bank.byte_valid),
    .group_first     (u_design.u_counter_bank.group_first),
    .state_next      (state_next),
    .self_loop       (u_design.u_counter_bank.self_loop),
    .counter_config  (u_design.u_counter_bank.counter_config),
    .shadow_count    (shadow_count),
    .shadow_running  (shadow_running),
    .shadow_below_hi (shadow_below_hi),
    .shadow_at_lo    (shadow_at_lo),
    .self_ok         (self_ok),
    .counter_exit    (counter_exit),
    .count           (live_count)
  );

  nfa_tile_ctx_m100 u_ctx (
    .clk             (core_clk),
    .root_enable     (u_design.u_ctx.root_enable),
    .rst_n           (u_design.u_ctx.rst_n),
    .scan_en         (1'b0),
    .byte_valid      (u_design.u_ctx.byte_valid),
    .byte_first      (u_design.u_ctx.byte_first),
    .restore_valid   (u_design.u_ctx.restore_valid),
    .restore_beat    (u_design.u_ctx.restore_beat),
    .restore_flow    (u_design.u_ctx.restore_flow),
    .restore_data    (u_design.u_ctx.restore_data),
    .save_grant      (u_design.u_ctx.save_grant),
    .save_beat       (u_design.u_ctx.save_beat),
    .save_live       (u_design.u_ctx.save_live),
    .live_state      (state),
    .live_count      (live_count),
    .counter_config  (u_design.u_ctx.counter_config),
    .shadow_state    (shadow_state),
    .shadow_count    (shadow_count),
    .shadow_running  (shadow_running),
    .shadow_below_hi (shadow_below_hi),
    .shadow_at_lo    (shadow_at_lo),
    .offset_zero     (offset_zero),
    .byte_offset     (byte_offset),
    .byte_flow       (byte_flow),
    .save_data       (save_data),
    .save_pending    (save_pending)
  );

  // outputs of the copies that the rest of the tile reads
  always_comb begin
    assert (state == u_design.u_state_array.state);
    assert (byte_offset == u_design.u_ctx.byte_offset);
    assert (byte_flow == u_design.u_ctx.byte_flow);
    assert (save_data == u_design.u_ctx.save_data);
    assert (save_pending == u_design.u_ctx.save_pending);
  end

  // Between a reset and the first pair of beats the mutant can load its shadow from a stale
  // beat. The first byte and a save of the shadow wait for the pair, which loads both copies.
  logic stale;

  assign stale = shadow_state != u_design.u_ctx.shadow_state || shadow_running != u_design.u_ctx.shadow_running;

  // strengthening, proved with the rest
  always_comb if (STRENGTHEN) begin
    assert (u_ctx.live_offset == u_design.u_ctx.live_offset);
    assert (u_ctx.live_offset_zero == u_design.u_ctx.live_offset_zero);
    assert (u_ctx.live_flow == u_design.u_ctx.live_flow);
    assert (u_ctx.shadow_count == u_design.u_ctx.shadow_count);
    assert (u_ctx.shadow_offset == u_design.u_ctx.shadow_offset);
    assert (u_ctx.shadow_offset_zero == u_design.u_ctx.shadow_offset_zero);
    assert (u_ctx.shadow_flow == u_design.u_ctx.shadow_flow);
    assert (u_ctx.shadow_below_hi == u_design.u_ctx.shadow_below_hi);
    assert (u_ctx.shadow_at_lo == u_design.u_ctx.shadow_at_lo);
    if (stale) assert (!pair_done);
    if (u_design.u_ctx.exchange) assert (!stale);
    if (u_design.save_grant_q && !u_design.save_live_q) assert (!stale);
    if (pair_done) assert (u_design.rest_beat_q);
    if (ctx_rest_valid && ctx_rest_beat && !reset_before) assert (u_design.rest_valid_q && !u_design.rest_beat_q);
  end

  for (genvar counter = 0; counter < NUM_COUNTERS; counter++) begin : g_counter
    always_comb if (STRENGTHEN) begin
      assert (u_counter_bank.g_counter[counter].live_running ==
              u_design.u_counter_bank.g_counter[counter].live_running);
      assert (u_counter_bank.g_counter[counter].live_value ==
              u_design.u_counter_bank.g_counter[counter].live_value);
      assert (u_counter_bank.g_counter[counter].live_below_hi ==
              u_design.u_counter_bank.g_counter[counter].live_below_hi);
      assert (u_counter_bank.g_counter[counter].live_at_lo ==
              u_design.u_counter_bank.g_counter[counter].live_at_lo);
    end
  end

  // a false invariant, which must fail
  always_comb begin
    if (SHADOW_ALWAYS_EQUAL) assert (!stale);
  end

  // the mutant's own load
  always_comb begin
    if (released) cover (stale);
  end

endmodule
