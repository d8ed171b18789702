`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int CHAINS = 2;

  logic core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic res_full;
  logic res_valid;
  logic tile_busy;
  logic [31:0] cfg_rdata;
  logic [255:0] ctx_save_data;
  logic [31:0] res_data;

  nfa_tile dut (
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cls_first(1'b0),
    .cls_last(1'b0),
    .cls_valid(1'b0),
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .ctx_rest_beat(1'b0),
    .ctx_rest_valid(1'b0),
    .ctx_save_beat(1'b0),
    .ctx_save_grant(1'b0),
    .ctx_save_live(1'b0),
    .res_credit(1'b0),
    .res_full(res_full),
    .res_valid(res_valid),
    .scan_en(1'b1),
    .tile_busy(tile_busy),
    .cfg_addr(10'd0),
    .cfg_rdata(cfg_rdata),
    .cfg_wdata(32'd0),
    .cls_row(256'd0),
    .ctx_rest_data(256'd0),
    .ctx_rest_flow(8'd0),
    .ctx_save_data(ctx_save_data),
    .res_data(res_data),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial forever #(SHIFT_PERIOD / 2.0) core_clk = ~core_clk;

  scan_check #(.CHAINS(CHAINS)) u_check (
    .shift_clk(core_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
