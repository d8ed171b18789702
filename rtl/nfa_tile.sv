module nfa_tile
  import nfa_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        cls_valid,
  input  logic                        cls_first,
  input  logic                        cls_last,
  input  logic [NUM_STATES-1:0]       cls_row,
  input  logic                        ctx_rest_valid,
  input  logic                        ctx_rest_beat,
  input  logic [FLOW_WIDTH-1:0]       ctx_rest_flow,
  input  logic [CTX_BEAT_WIDTH-1:0]   ctx_rest_data,
  input  logic                        ctx_save_grant,
  input  logic                        ctx_save_beat,
  input  logic                        ctx_save_live,
  output logic [CTX_BEAT_WIDTH-1:0]   ctx_save_data,
  output logic                        res_valid,
  input  logic                        res_credit,
  output logic [31:0]                 res_data,
  output logic                        res_full,
  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [TILE_CFG_ADDR_WIDTH-1:0] cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic [31:0]                 cfg_rdata,
  output logic                        tile_busy,
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // boundary reset register for fan-out
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // input registers, valid bits cleared from the pin reset
  logic cls_valid_q;
  logic rest_valid_q;
  logic save_grant_q;
  logic save_beat_q;
  logic save_live_q;
  logic credit_q;
  logic cfg_valid_q;

  always_ff @(posedge core_clk) begin
    cls_valid_q <= cls_valid & core_rst_n;
    rest_valid_q <= ctx_rest_valid & core_rst_n;
    save_grant_q <= ctx_save_grant & core_rst_n;
    save_beat_q <= ctx_save_beat & core_rst_n;
    save_live_q <= ctx_save_live & core_rst_n;
    credit_q <= res_credit & core_rst_n;
    cfg_valid_q <= cfg_valid & core_rst_n;
  end

  // class bundle, zero during reset so that the state vector clears
  logic                    class_clk;
  logic                    cls_first_q;
  logic [NUM_STATES-1:0]   cls_row_q;

  // the first flag selects the restore mux of every state; one copy per group
  // of sixteen states keeps a buffer tree out of the state loop
  logic [NUM_COUNTERS-1:0] group_first_q;

  nfa_clock_gate u_class_gate (
    .clk         (core_clk),
    .enable      (cls_valid | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (class_clk)
  );

  always_ff @(posedge class_clk) begin
    if (!core_rst_n) begin
      cls_first_q <= 1'b0;
      group_first_q <= '0;
      cls_row_q <= '0;
    end else begin
      cls_first_q <= cls_first;
      group_first_q <= {NUM_COUNTERS{cls_first}};
      cls_row_q <= cls_row;
    end
  end

  // restore beat
  logic                      restore_clk;
  logic                      rest_beat_q;
  logic [FLOW_WIDTH-1:0]     rest_flow_q;
  logic [CTX_BEAT_WIDTH-1:0] rest_data_q;

  nfa_clock_gate u_restore_gate (
    .clk         (core_clk),
    .enable      (ctx_rest_valid),
    .test_enable (scan_en),
    .gated_clk   (restore_clk)
  );

  always_ff @(posedge restore_clk) begin
    rest_beat_q <= ctx_rest_beat;
    rest_flow_q <= ctx_rest_flow;
    rest_data_q <= ctx_rest_data;
  end

  // configuration request, as wide as the widest word
  localparam int CONFIG_BITS = (CFG_STATE_BITS > CNT_ENABLE_BIT + 1) ? CFG_STATE_BITS : CNT_ENABLE_BIT + 1;

  logic                           request_clk;
  logic                           cfg_write_q;
  logic [TILE_CFG_ADDR_WIDTH-1:0] cfg_addr_q;
  logic [CONFIG_BITS-1:0]         cfg_wdata_q;

  nfa_clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata[CONFIG_BITS-1:0];
  end

  // root gate of the working logic
  logic work_clk;
  logic save_pending;
  logic result_busy;
  logic activity;

  assign activity = cls_valid_q | rest_valid_q | save_grant_q | save_pending | result_busy;

  nfa_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (activity | credit_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge core_clk) begin
    tile_busy <= activity & rst_n;
  end

  // configuration
  logic [NUM_STATES-1:0][WINDOW-1:0]         pred;
  logic [NUM_STATES-1:0][WINDOW-1:0]         eps;
  logic [NUM_STATES-1:0]                     self_loop;
  logic [NUM_STATES-1:0]                     start;
  logic [NUM_STATES-1:0]                     anchor;
  logic [NUM_STATES-1:0]                     accept;
  logic [NUM_COUNTERS-1:0][CNT_ENABLE_BIT:0] counter_config;
  logic [CONFIG_BITS-1:0]                    read_word;

  nfa_tile_cfg u_cfg (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request_valid   (cfg_valid_q),
    .request_write   (cfg_write_q),
    .request_address (cfg_addr_q),
    .request_data    (cfg_wdata_q),
    .read_data       (read_word),
    .pred            (pred),
    .eps             (eps),
    .self_loop       (self_loop),
    .start           (start),
    .anchor          (anchor),
    .accept          (accept),
    .counter_config  (counter_config)
  );

  assign cfg_rdata = 32'(read_word);

  // state update
  logic [NUM_STATES-1:0]                      state;
  logic [NUM_STATES-1:0]                      state_next;
  logic [NUM_STATES-1:0]                      self_ok;
  logic [NUM_STATES-1:0]                      counter_exit;
  logic [NUM_STATES-1:0]                      shadow_state;
  logic [NUM_COUNTERS-1:0][COUNTER_WIDTH-1:0] live_count;
  logic [NUM_COUNTERS-1:0][COUNTER_WIDTH-1:0] shadow_count;
  logic [NUM_COUNTERS-1:0]                    shadow_running;
  logic [NUM_COUNTERS-1:0]                    shadow_below_hi;
  logic [NUM_COUNTERS-1:0]                    shadow_at_lo;
  logic                                       offset_zero;
  logic [14:0]                                byte_offset;
  logic [FLOW_WIDTH-1:0]                      byte_flow;

  nfa_state_array u_state_array (
    .clk          (work_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .byte_valid   (cls_valid_q),
    .group_first  (group_first_q),
    .class_row    (cls_row_q),
    .shadow_state (shadow_state),
    .offset_zero  (offset_zero),
    .pred         (pred),
    .eps          (eps),
    .self_ok      (self_ok),
    .start        (start),
    .anchor       (anchor),
    .counter_exit (counter_exit),
    .state        (state),
    .state_next   (state_next)
  );

  nfa_counter_bank u_counter_bank (
    .clk             (work_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .byte_valid      (cls_valid_q),
    .group_first     (group_first_q),
    .state_next      (state_next),
    .self_loop       (self_loop),
    .counter_config  (counter_config),
    .shadow_count    (shadow_count),
    .shadow_running  (shadow_running),
    .shadow_below_hi (shadow_below_hi),
    .shadow_at_lo    (shadow_at_lo),
    .self_ok         (self_ok),
    .counter_exit    (counter_exit),
    .count           (live_count)
  );

  // live and shadow context
  nfa_tile_ctx u_ctx (
    .clk             (work_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .byte_valid      (cls_valid_q),
    .byte_first      (cls_first_q),
    .restore_valid   (rest_valid_q),
    .restore_beat    (rest_beat_q),
    .restore_flow    (rest_flow_q),
    .restore_data    (rest_data_q),
    .save_grant      (save_grant_q),
    .save_beat       (save_beat_q),
    .save_live       (save_live_q),
    .live_state      (state),
    .live_count      (live_count),
    .counter_config  (counter_config),
    .shadow_state    (shadow_state),
    .shadow_count    (shadow_count),
    .shadow_running  (shadow_running),
    .shadow_below_hi (shadow_below_hi),
    .shadow_at_lo    (shadow_at_lo),
    .offset_zero     (offset_zero),
    .byte_offset     (byte_offset),
    .byte_flow       (byte_flow),
    .save_data       (ctx_save_data),
    .save_pending    (save_pending)
  );

  // results
  nfa_accept_reduce u_accept_reduce (
    .clk           (work_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .byte_valid    (cls_valid_q),
    .byte_offset   (byte_offset),
    .byte_flow     (byte_flow),
    .state         (state),
    .accept        (accept),
    .credit_return (credit_q),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_full      (res_full),
    .busy          (result_busy)
  );

  // the last-byte flag needs no action in the tile, no word has bits above
  // CONFIG_BITS, and the scan ports are joined when the chains are stitched
  logic unused_inputs;

  assign unused_inputs = ^{cls_last, cfg_wdata[31:CONFIG_BITS], scan_in};
  assign scan_out = '0;

endmodule
