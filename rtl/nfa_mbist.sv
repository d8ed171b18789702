module nfa_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        running,
  output logic        done,
  output logic        pass,
  output logic [11:0] fail,
  output logic        bist_active,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_wdata,
  output logic        bist_check,
  output logic        bist_expect,
  input  logic [11:0] bist_mismatch
);

endmodule
