module nfa_tile_wrapper (
  core_clk,
  core_rst_n,
  cls_valid,
  cls_first,
  cls_last,
  cls_row,
  ctx_rest_valid,
  ctx_rest_beat,
  ctx_rest_flow,
  ctx_rest_data,
  ctx_save_grant,
  ctx_save_beat,
  ctx_save_live,
  ctx_save_data,
  res_valid,
  res_credit,
  res_data,
  res_full,
  cfg_valid,
  cfg_write,
  cfg_addr,
  cfg_wdata,
  cfg_rdata,
  tile_busy,
  scan_en,
  scan_in,
  scan_out
);
  input core_clk;
  input core_rst_n;
  input cls_valid;
  input cls_first;
  input cls_last;
  input [255:0] cls_row;
  input ctx_rest_valid;
  input ctx_rest_beat;
  input [7:0] ctx_rest_flow;
  input [255:0] ctx_rest_data;
  input ctx_save_grant;
  input ctx_save_beat;
  input ctx_save_live;
  output [255:0] ctx_save_data;
  output res_valid;
  input res_credit;
  output [31:0] res_data;
  output res_full;
  input cfg_valid;
  input cfg_write;
  input [9:0] cfg_addr;
  input [31:0] cfg_wdata;
  output [31:0] cfg_rdata;
  output tile_busy;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  nfa_tile u_tile (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cls_valid(cls_valid),
    .cls_first(cls_first),
    .cls_last(cls_last),
    .cls_row(cls_row),
    .ctx_rest_valid(ctx_rest_valid),
    .ctx_rest_beat(ctx_rest_beat),
    .ctx_rest_flow(ctx_rest_flow),
    .ctx_rest_data(ctx_rest_data),
    .ctx_save_grant(ctx_save_grant),
    .ctx_save_beat(ctx_save_beat),
    .ctx_save_live(ctx_save_live),
    .ctx_save_data(ctx_save_data),
    .res_valid(res_valid),
    .res_credit(res_credit),
    .res_data(res_data),
    .res_full(res_full),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .tile_busy(tile_busy),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
