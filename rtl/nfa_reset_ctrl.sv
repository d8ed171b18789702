module nfa_reset_ctrl (
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  output logic core_rst_sync_n,
  output logic ring_rst_sync_n,
  output logic core_rst_in_ring_n,
  output logic ring_rst_in_core_n
);

endmodule
