module nfa_cluster
  import nfa_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       s_axis_tvalid,
  output logic                       s_axis_tready,
  input  logic [63:0]                s_axis_tdata,
  input  logic [7:0]                 s_axis_tkeep,
  input  logic                       s_axis_tlast,
  input  logic [7:0]                 s_axis_tuser,
  output logic                       m_res_valid,
  input  logic                       m_res_ready,
  output logic [31:0]                m_res_data,
  input  logic                       ring_in_valid,
  output logic                       ring_in_ready,
  input  logic [31:0]                ring_in_data,
  output logic                       ring_out_valid,
  input  logic                       ring_out_ready,
  output logic [31:0]                ring_out_data,
  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic core_rst_in_ring_n;
  logic ring_rst_in_core_n;

  nfa_reset_ctrl u_reset_ctrl (
    .core_clk           (core_clk),
    .ring_clk           (ring_clk),
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .core_rst_sync_n    (core_rst_sync_n),
    .ring_rst_sync_n    (ring_rst_sync_n),
    .core_rst_in_ring_n (core_rst_in_ring_n),
    .ring_rst_in_core_n (ring_rst_in_core_n)
  );

  // a reset register per unit, and per column for the tiles, for fan-out
  logic                 dispatch_rst_n;
  logic [NUM_TILES-1:0] issue_rst_n;
  logic                 swap_rst_n;
  logic                 store_rst_n;
  logic                 result_rst_n;

  always_ff @(posedge core_clk) begin
    dispatch_rst_n <= core_rst_sync_n;
    issue_rst_n <= {NUM_TILES{core_rst_sync_n}};
    swap_rst_n <= core_rst_sync_n;
    store_rst_n <= core_rst_sync_n;
    result_rst_n <= core_rst_sync_n;
  end

  // ring node and configuration
  logic         req_valid;
  logic         req_ready;
  logic         req_write;
  logic [15:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [1:0]   rsp_status;
  logic [31:0]  rsp_rdata;
  logic [NUM_TILES-1:0] tile_enable;
  logic [NUM_TILES-1:0] tile_drained;
  logic [NUM_TILES-1:0] tile_bound;
  logic         flow_reset_valid;
  logic [FLOW_WIDTH-1:0] flow_reset_flow;
  logic         flow_reset_done;
  logic         invalidate_all;
  logic [NUM_TILES-1:0] class_wr_en;
  logic [7:0]   class_wr_addr;
  logic [NUM_STATES-1:0] class_wr_data;
  logic [NUM_TILES-1:0] tile_cfg_valid;
  logic         tile_cfg_write;
  logic [TILE_CFG_ADDR_WIDTH-1:0] tile_cfg_addr;
  logic [31:0]  tile_cfg_wdata;
  logic [31:0]  tile_cfg_rdata;
  logic         bist_start;
  logic         bist_running;
  logic         bist_done;
  logic         bist_pass;
  logic [11:0]  bist_fail;

  nfa_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_sync_n),
    .core_rst_in_ring_n (core_rst_in_ring_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_ready      (ring_in_ready),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_ready     (ring_out_ready),
    .ring_out_data      (ring_out_data),
    .core_clk           (core_clk),
    .core_side_rst_n    (core_rst_sync_n & ring_rst_in_core_n),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_status         (rsp_status),
    .rsp_rdata          (rsp_rdata),
    .scan_en            (scan_en)
  );

  nfa_cfg_ctrl u_cfg_ctrl (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .ring_rst_in_core_n (ring_rst_in_core_n),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_status         (rsp_status),
    .rsp_rdata          (rsp_rdata),
    .tile_enable        (tile_enable),
    .tile_drained       (tile_drained),
    .tile_bound         (tile_bound),
    .flow_reset_valid   (flow_reset_valid),
    .flow_reset_flow    (flow_reset_flow),
    .flow_reset_done    (flow_reset_done),
    .invalidate_all     (invalidate_all),
    .class_wr_en        (class_wr_en),
    .class_wr_addr      (class_wr_addr),
    .class_wr_data      (class_wr_data),
    .tile_cfg_valid     (tile_cfg_valid),
    .tile_cfg_write     (tile_cfg_write),
    .tile_cfg_addr      (tile_cfg_addr),
    .tile_cfg_wdata     (tile_cfg_wdata),
    .tile_cfg_rdata     (tile_cfg_rdata),
    .bist_start         (bist_start),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_fail          (bist_fail),
    .scan_en            (scan_en)
  );

  // memory bist
  logic        bist_active;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_wdata;
  logic [11:0] bist_mismatch;

  nfa_mbist u_mbist (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .start         (bist_start),
    .running       (bist_running),
    .done          (bist_done),
    .pass          (bist_pass),
    .fail          (bist_fail),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_mismatch (bist_mismatch)
  );

  // dispatcher and beat fifos
  logic [NUM_TILES-1:0]         fifo_valid;
  logic [NUM_TILES-1:0][63:0]   fifo_data;
  logic [NUM_TILES-1:0][2:0]    fifo_size;
  logic [NUM_TILES-1:0]         fifo_last;
  logic [NUM_TILES-1:0]         fifo_swap;
  logic [NUM_TILES-1:0]         fifo_pop;
  logic [NUM_TILES-1:0]         fifo_popped;
  logic [NUM_TILES-1:0]         exchange;
  logic [NUM_TILES-1:0]         issue_idle;
  logic [NUM_TILES-1:0]         tile_busy;
  logic [NUM_TILES-1:0]         tile_active;
  logic [NUM_TILES-1:0]         rest_req;
  logic [NUM_TILES-1:0][FLOW_WIDTH-1:0] rest_flow;
  logic [NUM_TILES-1:0]         rest_saved;
  logic [NUM_TILES-1:0]         save_req;
  logic [NUM_TILES-1:0][FLOW_WIDTH-1:0] save_flow;
  logic [NUM_TILES-1:0]         save_live;
  logic [NUM_TILES-1:0]         bind_tile;
  logic [FLOW_WIDTH-1:0]        bind_flow;
  logic                         bind_saved;
  logic [NUM_TILES-1:0]         rest_start;
  logic [NUM_TILES-1:0]         save_start;
  logic [NUM_TILES-1:0]         save_done;
  logic                         valid_clear;
  logic [FLOW_WIDTH-1:0]        valid_clear_flow;
  logic [FLOW_WIDTH-1:0]        lookup_flow;
  logic                         lookup_valid;

  nfa_dispatch u_dispatch (
    .clk              (core_clk),
    .rst_n            (dispatch_rst_n),
    .scan_en          (scan_en),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tuser     (s_axis_tuser),
    .fifo_valid       (fifo_valid),
    .fifo_data        (fifo_data),
    .fifo_size        (fifo_size),
    .fifo_last        (fifo_last),
    .fifo_swap        (fifo_swap),
    .fifo_pop         (fifo_pop),
    .fifo_popped      (fifo_popped),
    .exchange         (exchange),
    .issue_idle       (issue_idle),
    .tile_busy        (tile_busy),
    .tile_active      (tile_active),
    .rest_req         (rest_req),
    .rest_flow        (rest_flow),
    .rest_saved       (rest_saved),
    .save_req         (save_req),
    .save_flow        (save_flow),
    .save_live        (save_live),
    .bind_tile        (bind_tile),
    .bind_flow        (bind_flow),
    .bind_saved       (bind_saved),
    .rest_start       (rest_start),
    .save_start       (save_start),
    .save_done        (save_done),
    .tile_enable      (tile_enable),
    .tile_drained     (tile_drained),
    .tile_bound       (tile_bound),
    .flow_reset_valid (flow_reset_valid),
    .flow_reset_flow  (flow_reset_flow),
    .flow_reset_done  (flow_reset_done),
    .valid_clear      (valid_clear),
    .valid_clear_flow (valid_clear_flow),
    .lookup_flow      (lookup_flow),
    .lookup_valid     (lookup_valid)
  );

  // byte issue and class memories
  logic [NUM_TILES-1:0]                 cls_rd_en;
  logic [NUM_TILES-1:0][7:0]            cls_rd_addr;
  logic [NUM_TILES-1:0][NUM_STATES-1:0] cls_row;
  logic [NUM_TILES-1:0]                 cls_valid;
  logic [NUM_TILES-1:0]                 cls_first;
  logic [NUM_TILES-1:0]                 cls_last;
  logic [NUM_TILES-1:0]                 res_full;

  nfa_byte_issue u_byte_issue0 (
    .clk         (core_clk),
    .rst_n       (issue_rst_n[0]),
    .scan_en     (scan_en),
    .fifo_valid  (fifo_valid[0]),
    .fifo_data   (fifo_data[0]),
    .fifo_size   (fifo_size[0]),
    .fifo_last   (fifo_last[0]),
    .fifo_swap   (fifo_swap[0]),
    .fifo_pop    (fifo_pop[0]),
    .fifo_popped (fifo_popped[0]),
    .rest_sent   (rest_start[0]),
    .res_full    (res_full[0]),
    .exchange    (exchange[0]),
    .idle        (issue_idle[0]),
    .cls_rd_en   (cls_rd_en[0]),
    .cls_rd_addr (cls_rd_addr[0]),
    .cls_valid   (cls_valid[0]),
    .cls_first   (cls_first[0]),
    .cls_last    (cls_last[0])
  );

  nfa_byte_issue u_byte_issue1 (
    .clk         (core_clk),
    .rst_n       (issue_rst_n[1]),
    .scan_en     (scan_en),
    .fifo_valid  (fifo_valid[1]),
    .fifo_data   (fifo_data[1]),
    .fifo_size   (fifo_size[1]),
    .fifo_last   (fifo_last[1]),
    .fifo_swap   (fifo_swap[1]),
    .fifo_pop    (fifo_pop[1]),
    .fifo_popped (fifo_popped[1]),
    .rest_sent   (rest_start[1]),
    .res_full    (res_full[1]),
    .exchange    (exchange[1]),
    .idle        (issue_idle[1]),
    .cls_rd_en   (cls_rd_en[1]),
    .cls_rd_addr (cls_rd_addr[1]),
    .cls_valid   (cls_valid[1]),
    .cls_first   (cls_first[1]),
    .cls_last    (cls_last[1])
  );

  nfa_byte_issue u_byte_issue2 (
    .clk         (core_clk),
    .rst_n       (issue_rst_n[2]),
    .scan_en     (scan_en),
    .fifo_valid  (fifo_valid[2]),
    .fifo_data   (fifo_data[2]),
    .fifo_size   (fifo_size[2]),
    .fifo_last   (fifo_last[2]),
    .fifo_swap   (fifo_swap[2]),
    .fifo_pop    (fifo_pop[2]),
    .fifo_popped (fifo_popped[2]),
    .rest_sent   (rest_start[2]),
    .res_full    (res_full[2]),
    .exchange    (exchange[2]),
    .idle        (issue_idle[2]),
    .cls_rd_en   (cls_rd_en[2]),
    .cls_rd_addr (cls_rd_addr[2]),
    .cls_valid   (cls_valid[2]),
    .cls_first   (cls_first[2]),
    .cls_last    (cls_last[2])
  );

  nfa_byte_issue u_byte_issue3 (
    .clk         (core_clk),
    .rst_n       (issue_rst_n[3]),
    .scan_en     (scan_en),
    .fifo_valid  (fifo_valid[3]),
    .fifo_data   (fifo_data[3]),
    .fifo_size   (fifo_size[3]),
    .fifo_last   (fifo_last[3]),
    .fifo_swap   (fifo_swap[3]),
    .fifo_pop    (fifo_pop[3]),
    .fifo_popped (fifo_popped[3]),
    .rest_sent   (rest_start[3]),
    .res_full    (res_full[3]),
    .exchange    (exchange[3]),
    .idle        (issue_idle[3]),
    .cls_rd_en   (cls_rd_en[3]),
    .cls_rd_addr (cls_rd_addr[3]),
    .cls_valid   (cls_valid[3]),
    .cls_first   (cls_first[3]),
    .cls_last    (cls_last[3])
  );

  nfa_byte_issue u_byte_issue4 (
    .clk         (core_clk),
    .rst_n       (issue_rst_n[4]),
    .scan_en     (scan_en),
    .fifo_valid  (fifo_valid[4]),
    .fifo_data   (fifo_data[4]),
    .fifo_size   (fifo_size[4]),
    .fifo_last   (fifo_last[4]),
    .fifo_swap   (fifo_swap[4]),
    .fifo_pop    (fifo_pop[4]),
    .fifo_popped (fifo_popped[4]),
    .rest_sent   (rest_start[4]),
    .res_full    (res_full[4]),
    .exchange    (exchange[4]),
    .idle        (issue_idle[4]),
    .cls_rd_en   (cls_rd_en[4]),
    .cls_rd_addr (cls_rd_addr[4]),
    .cls_valid   (cls_valid[4]),
    .cls_first   (cls_first[4]),
    .cls_last    (cls_last[4])
  );

  nfa_byte_issue u_byte_issue5 (
    .clk         (core_clk),
    .rst_n       (issue_rst_n[5]),
    .scan_en     (scan_en),
    .fifo_valid  (fifo_valid[5]),
    .fifo_data   (fifo_data[5]),
    .fifo_size   (fifo_size[5]),
    .fifo_last   (fifo_last[5]),
    .fifo_swap   (fifo_swap[5]),
    .fifo_pop    (fifo_pop[5]),
    .fifo_popped (fifo_popped[5]),
    .rest_sent   (rest_start[5]),
    .res_full    (res_full[5]),
    .exchange    (exchange[5]),
    .idle        (issue_idle[5]),
    .cls_rd_en   (cls_rd_en[5]),
    .cls_rd_addr (cls_rd_addr[5]),
    .cls_valid   (cls_valid[5]),
    .cls_first   (cls_first[5]),
    .cls_last    (cls_last[5])
  );

  nfa_byte_issue u_byte_issue6 (
    .clk         (core_clk),
    .rst_n       (issue_rst_n[6]),
    .scan_en     (scan_en),
    .fifo_valid  (fifo_valid[6]),
    .fifo_data   (fifo_data[6]),
    .fifo_size   (fifo_size[6]),
    .fifo_last   (fifo_last[6]),
    .fifo_swap   (fifo_swap[6]),
    .fifo_pop    (fifo_pop[6]),
    .fifo_popped (fifo_popped[6]),
    .rest_sent   (rest_start[6]),
    .res_full    (res_full[6]),
    .exchange    (exchange[6]),
    .idle        (issue_idle[6]),
    .cls_rd_en   (cls_rd_en[6]),
    .cls_rd_addr (cls_rd_addr[6]),
    .cls_valid   (cls_valid[6]),
    .cls_first   (cls_first[6]),
    .cls_last    (cls_last[6])
  );

  nfa_byte_issue u_byte_issue7 (
    .clk         (core_clk),
    .rst_n       (issue_rst_n[7]),
    .scan_en     (scan_en),
    .fifo_valid  (fifo_valid[7]),
    .fifo_data   (fifo_data[7]),
    .fifo_size   (fifo_size[7]),
    .fifo_last   (fifo_last[7]),
    .fifo_swap   (fifo_swap[7]),
    .fifo_pop    (fifo_pop[7]),
    .fifo_popped (fifo_popped[7]),
    .rest_sent   (rest_start[7]),
    .res_full    (res_full[7]),
    .exchange    (exchange[7]),
    .idle        (issue_idle[7]),
    .cls_rd_en   (cls_rd_en[7]),
    .cls_rd_addr (cls_rd_addr[7]),
    .cls_valid   (cls_valid[7]),
    .cls_first   (cls_first[7]),
    .cls_last    (cls_last[7])
  );

  nfa_class_mem u_cls_mem0 (
    .clk           (core_clk),
    .rd_en         (cls_rd_en[0]),
    .rd_addr       (cls_rd_addr[0]),
    .rd_data       (cls_row[0]),
    .wr_en         (class_wr_en[0]),
    .wr_addr       (class_wr_addr),
    .wr_data       (class_wr_data),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_mismatch (bist_mismatch[0])
  );

  nfa_class_mem u_cls_mem1 (
    .clk           (core_clk),
    .rd_en         (cls_rd_en[1]),
    .rd_addr       (cls_rd_addr[1]),
    .rd_data       (cls_row[1]),
    .wr_en         (class_wr_en[1]),
    .wr_addr       (class_wr_addr),
    .wr_data       (class_wr_data),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_mismatch (bist_mismatch[1])
  );

  nfa_class_mem u_cls_mem2 (
    .clk           (core_clk),
    .rd_en         (cls_rd_en[2]),
    .rd_addr       (cls_rd_addr[2]),
    .rd_data       (cls_row[2]),
    .wr_en         (class_wr_en[2]),
    .wr_addr       (class_wr_addr),
    .wr_data       (class_wr_data),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_mismatch (bist_mismatch[2])
  );

  nfa_class_mem u_cls_mem3 (
    .clk           (core_clk),
    .rd_en         (cls_rd_en[3]),
    .rd_addr       (cls_rd_addr[3]),
    .rd_data       (cls_row[3]),
    .wr_en         (class_wr_en[3]),
    .wr_addr       (class_wr_addr),
    .wr_data       (class_wr_data),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_mismatch (bist_mismatch[3])
  );

  nfa_class_mem u_cls_mem4 (
    .clk           (core_clk),
    .rd_en         (cls_rd_en[4]),
    .rd_addr       (cls_rd_addr[4]),
    .rd_data       (cls_row[4]),
    .wr_en         (class_wr_en[4]),
    .wr_addr       (class_wr_addr),
    .wr_data       (class_wr_data),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_mismatch (bist_mismatch[4])
  );

  nfa_class_mem u_cls_mem5 (
    .clk           (core_clk),
    .rd_en         (cls_rd_en[5]),
    .rd_addr       (cls_rd_addr[5]),
    .rd_data       (cls_row[5]),
    .wr_en         (class_wr_en[5]),
    .wr_addr       (class_wr_addr),
    .wr_data       (class_wr_data),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_mismatch (bist_mismatch[5])
  );

  nfa_class_mem u_cls_mem6 (
    .clk           (core_clk),
    .rd_en         (cls_rd_en[6]),
    .rd_addr       (cls_rd_addr[6]),
    .rd_data       (cls_row[6]),
    .wr_en         (class_wr_en[6]),
    .wr_addr       (class_wr_addr),
    .wr_data       (class_wr_data),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_mismatch (bist_mismatch[6])
  );

  nfa_class_mem u_cls_mem7 (
    .clk           (core_clk),
    .rd_en         (cls_rd_en[7]),
    .rd_addr       (cls_rd_addr[7]),
    .rd_data       (cls_row[7]),
    .wr_en         (class_wr_en[7]),
    .wr_addr       (class_wr_addr),
    .wr_data       (class_wr_data),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_mismatch (bist_mismatch[7])
  );

  // swap controller and context store
  logic [NUM_TILES-1:0]                     ctx_rest_valid;
  logic                                     ctx_rest_beat;
  logic [FLOW_WIDTH-1:0]                    ctx_rest_flow;
  logic [CTX_BEAT_WIDTH-1:0]                ctx_rest_data;
  logic [NUM_TILES-1:0]                     ctx_save_grant;
  logic                                     ctx_save_beat;
  logic                                     ctx_save_live;
  logic [NUM_TILES-1:0][CTX_BEAT_WIDTH-1:0] ctx_save_data;
  logic [NUM_TILES-1:0]                     save_gate;
  logic                                     pair_a_ce;
  logic                                     pair_a_we;
  logic [FLOW_WIDTH-1:0]                    pair_a_addr;
  logic                                     pair_b_ce;
  logic                                     pair_b_we;
  logic [FLOW_WIDTH-1:0]                    pair_b_addr;
  logic                                     rest_init;
  logic                                     valid_set;
  logic [FLOW_WIDTH-1:0]                    valid_set_flow;

  nfa_swap_ctrl u_swap_ctrl (
    .clk            (core_clk),
    .rst_n          (swap_rst_n),
    .scan_en        (scan_en),
    .rest_req       (rest_req),
    .rest_flow      (rest_flow),
    .rest_saved     (rest_saved),
    .save_req       (save_req),
    .save_flow      (save_flow),
    .save_live      (save_live),
    .bind_tile      (bind_tile),
    .bind_flow      (bind_flow),
    .bind_saved     (bind_saved),
    .rest_start     (rest_start),
    .save_start     (save_start),
    .save_done      (save_done),
    .ctx_rest_valid (ctx_rest_valid),
    .ctx_rest_beat  (ctx_rest_beat),
    .ctx_rest_flow  (ctx_rest_flow),
    .ctx_save_grant (ctx_save_grant),
    .ctx_save_beat  (ctx_save_beat),
    .ctx_save_live  (ctx_save_live),
    .save_gate      (save_gate),
    .pair_a_ce      (pair_a_ce),
    .pair_a_we      (pair_a_we),
    .pair_a_addr    (pair_a_addr),
    .pair_b_ce      (pair_b_ce),
    .pair_b_we      (pair_b_we),
    .pair_b_addr    (pair_b_addr),
    .rest_init      (rest_init),
    .valid_set      (valid_set),
    .valid_set_flow (valid_set_flow)
  );

  nfa_ctx_store u_ctx_store (
    .clk              (core_clk),
    .rst_n            (store_rst_n),
    .scan_en          (scan_en),
    .save_data        (ctx_save_data),
    .save_gate        (save_gate),
    .pair_a_ce        (pair_a_ce),
    .pair_a_we        (pair_a_we),
    .pair_a_addr      (pair_a_addr),
    .pair_b_ce        (pair_b_ce),
    .pair_b_we        (pair_b_we),
    .pair_b_addr      (pair_b_addr),
    .rest_beat        (ctx_rest_beat),
    .rest_init        (rest_init),
    .rest_flow        (ctx_rest_flow),
    .rest_data        (ctx_rest_data),
    .lookup_flow      (lookup_flow),
    .lookup_valid     (lookup_valid),
    .valid_set        (valid_set),
    .valid_set_flow   (valid_set_flow),
    .valid_clear      (valid_clear),
    .valid_clear_flow (valid_clear_flow),
    .invalidate_all   (invalidate_all),
    .bist_active      (bist_active),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata),
    .bist_mismatch    (bist_mismatch[11:8])
  );

  // results
  logic [NUM_TILES-1:0]       res_valid;
  logic [NUM_TILES-1:0][31:0] res_data;
  logic [NUM_TILES-1:0]       res_credit;

  nfa_result_arb u_result_arb (
    .clk         (core_clk),
    .rst_n       (result_rst_n),
    .scan_en     (scan_en),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_credit  (res_credit),
    .m_res_valid (m_res_valid),
    .m_res_ready (m_res_ready),
    .m_res_data  (m_res_data)
  );

  // configuration bus and tile resets, one register stage per column
  localparam int COLUMNS = NUM_TILES / 2;
  localparam int READ_BITS = CNT_ENABLE_BIT + 1;

  logic [COLUMNS-1:0]                          tile_rst_n;
  logic [NUM_TILES-1:0]                        column_cfg_valid;
  logic [COLUMNS-1:0]                          column_cfg_write;
  logic [COLUMNS-1:0][TILE_CFG_ADDR_WIDTH-1:0] column_cfg_addr;
  logic [COLUMNS-1:0][31:0]                    column_cfg_wdata;
  logic [NUM_TILES*32-1:0]                     tile_cfg_pins;
  logic [COLUMNS-1:0][31:0]                    column_rdata;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    localparam int SOUTH = column;
    localparam int NORTH = column + COLUMNS;

    logic                           rst_n;
    logic [1:0]                     valid;
    logic                           any_valid;
    logic [1:0]                     read_tile;
    logic [1:0]                     read_due;
    logic                           read_any;
    logic                           read_load;
    logic                           write;
    logic [TILE_CFG_ADDR_WIDTH-1:0] addr;
    logic [31:0]                    wdata;
    logic [READ_BITS-1:0]           read_pins;
    logic [READ_BITS-1:0]           rdata;
    logic [1:0]                     asked;
    logic [31:READ_BITS]            upper_pins;
    logic                           bus_clk;
    logic                           read_clk;

    always_ff @(posedge core_clk) begin
      rst_n <= core_rst_sync_n;
    end

    // A tile's read data is on its pins from the second cycle after its
    // request. Every column takes a word in that cycle, zero unless one of
    // its own tiles was asked, so the controller only ORs the columns.
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        valid <= '0;
        any_valid <= 1'b0;
        read_tile <= '0;
        read_due <= '0;
        read_any <= 1'b0;
        read_load <= 1'b0;
      end else begin
        valid <= {tile_cfg_valid[NORTH], tile_cfg_valid[SOUTH]};
        any_valid <= |tile_cfg_valid;
        read_tile <= valid;
        read_any <= any_valid;
        read_due <= read_tile;
        read_load <= read_any;
      end
    end

    nfa_clock_gate u_bus_gate (
      .clk         (core_clk),
      .enable      (tile_cfg_valid[SOUTH] | tile_cfg_valid[NORTH] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      if (!rst_n) begin
        write <= 1'b0;
        addr <= '0;
        wdata <= '0;
      end else begin
        write <= tile_cfg_write;
        addr <= tile_cfg_addr;
        wdata <= tile_cfg_wdata;
      end
    end

    always_comb begin
      read_pins = '0;
      if (read_due[1]) begin
        read_pins = tile_cfg_pins[32*NORTH +: READ_BITS];
      end else if (read_due[0]) begin
        read_pins = tile_cfg_pins[32*SOUTH +: READ_BITS];
      end
    end

    nfa_clock_gate u_read_gate (
      .clk         (core_clk),
      .enable      (read_load),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      rdata <= read_pins;
      asked <= read_due;
    end

    // The tile ties its read data above the widest word low, and its timing
    // view has no arc for those bits, so they pass on unregistered.
    always_comb begin
      upper_pins = '0;
      if (asked[1]) begin
        upper_pins = tile_cfg_pins[32*NORTH+READ_BITS +: 32-READ_BITS];
      end else if (asked[0]) begin
        upper_pins = tile_cfg_pins[32*SOUTH+READ_BITS +: 32-READ_BITS];
      end
    end

    assign column_rdata[column] = {upper_pins, rdata};
    assign tile_rst_n[column] = rst_n;
    assign column_cfg_valid[SOUTH] = valid[0];
    assign column_cfg_valid[NORTH] = valid[1];
    assign column_cfg_write[column] = write;
    assign column_cfg_addr[column] = addr;
    assign column_cfg_wdata[column] = wdata;
  end

  always_comb begin
    tile_cfg_rdata = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      tile_cfg_rdata = tile_cfg_rdata | column_rdata[column];
    end
  end

  // tiles, each with its two scan segments in series
  logic [NUM_TILES-1:0] tile_scan_link;

  assign tile_active = cls_valid | ctx_rest_valid | ctx_save_grant;
  assign scan_out[TOP_SCAN_CHAINS-1:NUM_TILES] = '0;

  nfa_tile u_tile0 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[0]),
    .cls_valid      (cls_valid[0]),
    .cls_first      (cls_first[0]),
    .cls_last       (cls_last[0]),
    .cls_row        (cls_row[0]),
    .ctx_rest_valid (ctx_rest_valid[0]),
    .ctx_rest_beat  (ctx_rest_beat),
    .ctx_rest_flow  (ctx_rest_flow),
    .ctx_rest_data  (ctx_rest_data),
    .ctx_save_grant (ctx_save_grant[0]),
    .ctx_save_beat  (ctx_save_beat),
    .ctx_save_live  (ctx_save_live),
    .ctx_save_data  (ctx_save_data[0]),
    .res_valid      (res_valid[0]),
    .res_credit     (res_credit[0]),
    .res_data       (res_data[0]),
    .res_full       (res_full[0]),
    .cfg_valid      (column_cfg_valid[0]),
    .cfg_write      (column_cfg_write[0]),
    .cfg_addr       (column_cfg_addr[0]),
    .cfg_wdata      (column_cfg_wdata[0]),
    .cfg_rdata      (tile_cfg_pins[31:0]),
    .tile_busy      (tile_busy[0]),
    .scan_en        (scan_en),
    .scan_in        ({tile_scan_link[0], scan_in[0]}),
    .scan_out       ({scan_out[0], tile_scan_link[0]})
  );

  nfa_tile u_tile1 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[1]),
    .cls_valid      (cls_valid[1]),
    .cls_first      (cls_first[1]),
    .cls_last       (cls_last[1]),
    .cls_row        (cls_row[1]),
    .ctx_rest_valid (ctx_rest_valid[1]),
    .ctx_rest_beat  (ctx_rest_beat),
    .ctx_rest_flow  (ctx_rest_flow),
    .ctx_rest_data  (ctx_rest_data),
    .ctx_save_grant (ctx_save_grant[1]),
    .ctx_save_beat  (ctx_save_beat),
    .ctx_save_live  (ctx_save_live),
    .ctx_save_data  (ctx_save_data[1]),
    .res_valid      (res_valid[1]),
    .res_credit     (res_credit[1]),
    .res_data       (res_data[1]),
    .res_full       (res_full[1]),
    .cfg_valid      (column_cfg_valid[1]),
    .cfg_write      (column_cfg_write[1]),
    .cfg_addr       (column_cfg_addr[1]),
    .cfg_wdata      (column_cfg_wdata[1]),
    .cfg_rdata      (tile_cfg_pins[63:32]),
    .tile_busy      (tile_busy[1]),
    .scan_en        (scan_en),
    .scan_in        ({tile_scan_link[1], scan_in[1]}),
    .scan_out       ({scan_out[1], tile_scan_link[1]})
  );

  nfa_tile u_tile2 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[2]),
    .cls_valid      (cls_valid[2]),
    .cls_first      (cls_first[2]),
    .cls_last       (cls_last[2]),
    .cls_row        (cls_row[2]),
    .ctx_rest_valid (ctx_rest_valid[2]),
    .ctx_rest_beat  (ctx_rest_beat),
    .ctx_rest_flow  (ctx_rest_flow),
    .ctx_rest_data  (ctx_rest_data),
    .ctx_save_grant (ctx_save_grant[2]),
    .ctx_save_beat  (ctx_save_beat),
    .ctx_save_live  (ctx_save_live),
    .ctx_save_data  (ctx_save_data[2]),
    .res_valid      (res_valid[2]),
    .res_credit     (res_credit[2]),
    .res_data       (res_data[2]),
    .res_full       (res_full[2]),
    .cfg_valid      (column_cfg_valid[2]),
    .cfg_write      (column_cfg_write[2]),
    .cfg_addr       (column_cfg_addr[2]),
    .cfg_wdata      (column_cfg_wdata[2]),
    .cfg_rdata      (tile_cfg_pins[95:64]),
    .tile_busy      (tile_busy[2]),
    .scan_en        (scan_en),
    .scan_in        ({tile_scan_link[2], scan_in[2]}),
    .scan_out       ({scan_out[2], tile_scan_link[2]})
  );

  nfa_tile u_tile3 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[3]),
    .cls_valid      (cls_valid[3]),
    .cls_first      (cls_first[3]),
    .cls_last       (cls_last[3]),
    .cls_row        (cls_row[3]),
    .ctx_rest_valid (ctx_rest_valid[3]),
    .ctx_rest_beat  (ctx_rest_beat),
    .ctx_rest_flow  (ctx_rest_flow),
    .ctx_rest_data  (ctx_rest_data),
    .ctx_save_grant (ctx_save_grant[3]),
    .ctx_save_beat  (ctx_save_beat),
    .ctx_save_live  (ctx_save_live),
    .ctx_save_data  (ctx_save_data[3]),
    .res_valid      (res_valid[3]),
    .res_credit     (res_credit[3]),
    .res_data       (res_data[3]),
    .res_full       (res_full[3]),
    .cfg_valid      (column_cfg_valid[3]),
    .cfg_write      (column_cfg_write[3]),
    .cfg_addr       (column_cfg_addr[3]),
    .cfg_wdata      (column_cfg_wdata[3]),
    .cfg_rdata      (tile_cfg_pins[127:96]),
    .tile_busy      (tile_busy[3]),
    .scan_en        (scan_en),
    .scan_in        ({tile_scan_link[3], scan_in[3]}),
    .scan_out       ({scan_out[3], tile_scan_link[3]})
  );

  nfa_tile u_tile4 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[0]),
    .cls_valid      (cls_valid[4]),
    .cls_first      (cls_first[4]),
    .cls_last       (cls_last[4]),
    .cls_row        (cls_row[4]),
    .ctx_rest_valid (ctx_rest_valid[4]),
    .ctx_rest_beat  (ctx_rest_beat),
    .ctx_rest_flow  (ctx_rest_flow),
    .ctx_rest_data  (ctx_rest_data),
    .ctx_save_grant (ctx_save_grant[4]),
    .ctx_save_beat  (ctx_save_beat),
    .ctx_save_live  (ctx_save_live),
    .ctx_save_data  (ctx_save_data[4]),
    .res_valid      (res_valid[4]),
    .res_credit     (res_credit[4]),
    .res_data       (res_data[4]),
    .res_full       (res_full[4]),
    .cfg_valid      (column_cfg_valid[4]),
    .cfg_write      (column_cfg_write[0]),
    .cfg_addr       (column_cfg_addr[0]),
    .cfg_wdata      (column_cfg_wdata[0]),
    .cfg_rdata      (tile_cfg_pins[159:128]),
    .tile_busy      (tile_busy[4]),
    .scan_en        (scan_en),
    .scan_in        ({tile_scan_link[4], scan_in[4]}),
    .scan_out       ({scan_out[4], tile_scan_link[4]})
  );

  nfa_tile u_tile5 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[1]),
    .cls_valid      (cls_valid[5]),
    .cls_first      (cls_first[5]),
    .cls_last       (cls_last[5]),
    .cls_row        (cls_row[5]),
    .ctx_rest_valid (ctx_rest_valid[5]),
    .ctx_rest_beat  (ctx_rest_beat),
    .ctx_rest_flow  (ctx_rest_flow),
    .ctx_rest_data  (ctx_rest_data),
    .ctx_save_grant (ctx_save_grant[5]),
    .ctx_save_beat  (ctx_save_beat),
    .ctx_save_live  (ctx_save_live),
    .ctx_save_data  (ctx_save_data[5]),
    .res_valid      (res_valid[5]),
    .res_credit     (res_credit[5]),
    .res_data       (res_data[5]),
    .res_full       (res_full[5]),
    .cfg_valid      (column_cfg_valid[5]),
    .cfg_write      (column_cfg_write[1]),
    .cfg_addr       (column_cfg_addr[1]),
    .cfg_wdata      (column_cfg_wdata[1]),
    .cfg_rdata      (tile_cfg_pins[191:160]),
    .tile_busy      (tile_busy[5]),
    .scan_en        (scan_en),
    .scan_in        ({tile_scan_link[5], scan_in[5]}),
    .scan_out       ({scan_out[5], tile_scan_link[5]})
  );

  nfa_tile u_tile6 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[2]),
    .cls_valid      (cls_valid[6]),
    .cls_first      (cls_first[6]),
    .cls_last       (cls_last[6]),
    .cls_row        (cls_row[6]),
    .ctx_rest_valid (ctx_rest_valid[6]),
    .ctx_rest_beat  (ctx_rest_beat),
    .ctx_rest_flow  (ctx_rest_flow),
    .ctx_rest_data  (ctx_rest_data),
    .ctx_save_grant (ctx_save_grant[6]),
    .ctx_save_beat  (ctx_save_beat),
    .ctx_save_live  (ctx_save_live),
    .ctx_save_data  (ctx_save_data[6]),
    .res_valid      (res_valid[6]),
    .res_credit     (res_credit[6]),
    .res_data       (res_data[6]),
    .res_full       (res_full[6]),
    .cfg_valid      (column_cfg_valid[6]),
    .cfg_write      (column_cfg_write[2]),
    .cfg_addr       (column_cfg_addr[2]),
    .cfg_wdata      (column_cfg_wdata[2]),
    .cfg_rdata      (tile_cfg_pins[223:192]),
    .tile_busy      (tile_busy[6]),
    .scan_en        (scan_en),
    .scan_in        ({tile_scan_link[6], scan_in[6]}),
    .scan_out       ({scan_out[6], tile_scan_link[6]})
  );

  nfa_tile u_tile7 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[3]),
    .cls_valid      (cls_valid[7]),
    .cls_first      (cls_first[7]),
    .cls_last       (cls_last[7]),
    .cls_row        (cls_row[7]),
    .ctx_rest_valid (ctx_rest_valid[7]),
    .ctx_rest_beat  (ctx_rest_beat),
    .ctx_rest_flow  (ctx_rest_flow),
    .ctx_rest_data  (ctx_rest_data),
    .ctx_save_grant (ctx_save_grant[7]),
    .ctx_save_beat  (ctx_save_beat),
    .ctx_save_live  (ctx_save_live),
    .ctx_save_data  (ctx_save_data[7]),
    .res_valid      (res_valid[7]),
    .res_credit     (res_credit[7]),
    .res_data       (res_data[7]),
    .res_full       (res_full[7]),
    .cfg_valid      (column_cfg_valid[7]),
    .cfg_write      (column_cfg_write[3]),
    .cfg_addr       (column_cfg_addr[3]),
    .cfg_wdata      (column_cfg_wdata[3]),
    .cfg_rdata      (tile_cfg_pins[255:224]),
    .tile_busy      (tile_busy[7]),
    .scan_en        (scan_en),
    .scan_in        ({tile_scan_link[7], scan_in[7]}),
    .scan_out       ({scan_out[7], tile_scan_link[7]})
  );

endmodule
