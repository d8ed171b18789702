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

endmodule
