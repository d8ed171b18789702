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

endmodule
