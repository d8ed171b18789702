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

  // own domains
  nfa_sync u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_sync_n)
  );

  nfa_sync u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_sync_n)
  );

  // each reset seen in the other domain
  nfa_sync u_core_in_ring_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_rst_in_ring_n)
  );

  nfa_sync u_ring_in_core_sync (
    .clk (core_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_in_core_n)
  );

endmodule
