module tile_miter
  import nfa_pkg::*;
#(
  parameter int RESET_CYCLES = 8,
  parameter bit RESTORE_FIRST = 0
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

  // inputs change just after a rising edge, as from the cluster's registers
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

  typedef struct packed {
    logic [CTX_BEAT_WIDTH-1:0] ctx_save_data;
    logic                      res_valid;
    logic [31:0]               res_data;
    logic                      res_full;
    logic [31:0]               cfg_rdata;
    logic                      tile_busy;
  } pins_t;

  pins_t design_pins;
  pins_t mutant_pins;
  logic [TILE_SCAN_CHAINS-1:0] design_scan_out;
  logic [TILE_SCAN_CHAINS-1:0] mutant_scan_out;

  `define TILE_INPUTS .core_clk, .core_rst_n, .cls_valid, .cls_first, .cls_last, .cls_row, .ctx_rest_valid, \
    .ctx_rest_beat, .ctx_rest_flow, .ctx_rest_data, .ctx_save_grant, .ctx_save_beat, .ctx_save_live, .res_credit, \
    .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata, .scan_en (1'b0), .scan_in ('0)

  nfa_tile u_design (
    `TILE_INPUTS,
    .ctx_save_data (design_pins.ctx_save_data), .res_valid (design_pins.res_valid), .res_data (design_pins.res_data),
    .res_full (design_pins.res_full), .cfg_rdata (design_pins.cfg_rdata), .tile_busy (design_pins.tile_busy),
    .scan_out (design_scan_out)
  );

  `MUTANT u_mutant (
    `TILE_INPUTS,
    .ctx_save_data (mutant_pins.ctx_save_data), .res_valid (mutant_pins.res_valid), .res_data (mutant_pins.res_data),
    .res_full (mutant_pins.res_full), .cfg_rdata (mutant_pins.cfg_rdata), .tile_busy (mutant_pins.tile_busy),
    .scan_out (mutant_scan_out)
  );

  // resets of at least RESET_CYCLES core cycles, the first from the start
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

  // the byte issue and the swap controller take their resets from registers loaded with the
  // tile's, so they send nothing after the first cycle of a reset. They send both restore beats
  // in consecutive cycles, and a tile takes the first byte of a packet, or a save of its shadow,
  // only after the pair has reached it.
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

  always_comb begin
    if (released) assert (design_pins == mutant_pins);
  end

  // the mutants' own conditions, and results after them
  logic mutant_seen = 1'b0;
  logic mutant_active;

  assign mutant_active = RESTORE_FIRST ? u_mutant.u_ctx.restore_state && !u_mutant.u_ctx.restore_valid
                                       : u_mutant.cls_valid_q && !u_mutant.rst_n;

  always_ff @(posedge core_clk) begin
    if (mutant_active && released) mutant_seen <= 1'b1;
  end

  always_comb begin
    if (released) begin
      cover (mutant_active);
      cover (mutant_seen && u_design.u_ctx.exchange);
      cover (mutant_seen && design_pins.res_valid);
    end
  end

endmodule
