module nfa_class_mem (
  input  logic         clk,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [255:0] rd_data,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wdata,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_mismatch
);

endmodule
