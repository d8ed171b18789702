module nfa_state_array
  import nfa_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              byte_valid,
  input  logic [NUM_COUNTERS-1:0]           group_first,
  input  logic [NUM_STATES-1:0]             class_row,
  input  logic [NUM_STATES-1:0]             shadow_state,
  input  logic                              offset_zero,
  input  logic [NUM_STATES-1:0][WINDOW-1:0] pred,
  input  logic [NUM_STATES-1:0][WINDOW-1:0] eps,
  input  logic [NUM_STATES-1:0]             self_ok,
  input  logic [NUM_STATES-1:0]             start,
  input  logic [NUM_STATES-1:0]             anchor,
  input  logic [NUM_STATES-1:0]             counter_exit,
  output logic [NUM_STATES-1:0]             state,
  output logic [NUM_STATES-1:0]             state_next
);

  localparam int GROUP_SIZE = NUM_STATES / NUM_COUNTERS;

  function automatic logic [NUM_STATES-1:0] window_reach(
    input logic [NUM_STATES-1:0]             source,
    input logic [NUM_STATES-1:0][WINDOW-1:0] admit
  );
    logic [NUM_STATES-1:0] reached;
    reached = '0;
    for (int target = 0; target < NUM_STATES; target++) begin
      for (int distance = 1; distance <= WINDOW; distance++) begin
        if (target >= distance) begin
          reached[target] = reached[target] | (source[target-distance] & admit[target][distance-1]);
        end
      end
    end
    return reached;
  endfunction

  logic                  state_clk;
  logic [NUM_STATES-1:0] present;
  logic [NUM_STATES-1:0] entry;
  logic [NUM_STATES-1:0] hop0;
  logic [NUM_STATES-1:0] hop1;
  logic [NUM_STATES-1:0] hop2;

  // present state, restored from the shadow on a first byte
  for (genvar group = 0; group < NUM_COUNTERS; group++) begin : g_present
    localparam int LOW = GROUP_SIZE * group;

    assign present[LOW +: GROUP_SIZE] = group_first[group] ? shadow_state[LOW +: GROUP_SIZE] : state[LOW +: GROUP_SIZE];
  end

  // terms that do not depend on the state
  assign entry = start | (anchor & {NUM_STATES{offset_zero}}) | counter_exit;

  // predecessors, then two epsilon hops
  assign hop0 = (present & self_ok) | window_reach(present, pred) | entry;
  assign hop1 = hop0 | window_reach(hop0, eps);
  assign hop2 = hop1 | window_reach(hop1, eps);

  assign state_next = class_row & hop2;

  // the class row reads zero during reset, which clears the state vector
  nfa_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (byte_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state <= state_next;
  end

endmodule
