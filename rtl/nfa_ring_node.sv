module nfa_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_in_ring_n,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [31:0] ring_out_data,
  input  logic        core_clk,
  input  logic        core_side_rst_n,
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [1:0]  rsp_status,
  input  logic [31:0] rsp_rdata,
  input  logic        scan_en
);

endmodule
