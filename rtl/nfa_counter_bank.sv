module nfa_counter_bank
  import nfa_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic                                       byte_valid,
  input  logic [NUM_COUNTERS-1:0]                    group_first,
  input  logic [NUM_STATES-1:0]                      state_next,
  input  logic [NUM_STATES-1:0]                      self_loop,
  input  logic [NUM_COUNTERS-1:0][CNT_ENABLE_BIT:0]  counter_config,
  input  logic [NUM_COUNTERS-1:0][COUNTER_WIDTH-1:0] shadow_count,
  input  logic [NUM_COUNTERS-1:0]                    shadow_running,
  input  logic [NUM_COUNTERS-1:0]                    shadow_below_hi,
  input  logic [NUM_COUNTERS-1:0]                    shadow_at_lo,
  output logic [NUM_STATES-1:0]                      self_ok,
  output logic [NUM_STATES-1:0]                      counter_exit,
  output logic [NUM_COUNTERS-1:0][COUNTER_WIDTH-1:0] count
);

  localparam int GROUP_SIZE = NUM_STATES / NUM_COUNTERS;
  localparam int SELECT_WIDTH = $clog2(GROUP_SIZE);

  logic counter_clk;

  nfa_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (byte_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  for (genvar counter = 0; counter < NUM_COUNTERS; counter++) begin : g_counter
    logic [COUNTER_WIDTH-1:0] lo;
    logic [COUNTER_WIDTH-1:0] hi;
    logic [SELECT_WIDTH-1:0]  count_state;
    logic [SELECT_WIDTH-1:0]  exit_state;
    logic                     enable;
    logic [GROUP_SIZE-1:0]    group_next;

    // live registers hold the value that the count takes if the counting
    // state stays active, so that limits and exits are ready at the next byte
    logic                     live_running;
    logic [COUNTER_WIDTH-1:0] live_value;
    logic                     live_below_hi;
    logic                     live_at_lo;

    logic                     running;
    logic [COUNTER_WIDTH-1:0] value;
    logic                     below_hi;
    logic                     at_lo;
    logic [COUNTER_WIDTH:0]   incremented;
    logic [COUNTER_WIDTH-1:0] value_next;

    assign lo = counter_config[counter][CNT_LO_LSB +: COUNTER_WIDTH];
    assign hi = counter_config[counter][CNT_HI_LSB +: COUNTER_WIDTH];
    assign count_state = counter_config[counter][CNT_STATE_LSB +: SELECT_WIDTH];
    assign exit_state = counter_config[counter][CNT_EXIT_LSB +: SELECT_WIDTH];
    assign enable = counter_config[counter][CNT_ENABLE_BIT];

    // present counter, restored from the shadow on a first byte
    assign running = group_first[counter] ? shadow_running[counter] : live_running;
    assign value = group_first[counter] ? shadow_count[counter] : live_value;
    assign below_hi = group_first[counter] ? shadow_below_hi[counter] : live_below_hi;
    assign at_lo = group_first[counter] ? shadow_at_lo[counter] : live_at_lo;

    // self-loop limit and exit
    for (genvar member = 0; member < GROUP_SIZE; member++) begin : g_member
      localparam int TARGET = GROUP_SIZE * counter + member;

      assign self_ok[TARGET] = self_loop[TARGET] & (~enable | (count_state != SELECT_WIDTH'(member)) | below_hi);
      assign counter_exit[TARGET] = enable & (exit_state == SELECT_WIDTH'(member)) & running & at_lo;
    end

    // count step, saturating at hi
    assign incremented = {1'b0, value} + 1'b1;
    assign value_next = ~running ? COUNTER_WIDTH'(1) : (incremented > {1'b0, hi}) ? hi : incremented[COUNTER_WIDTH-1:0];
    assign group_next = state_next[GROUP_SIZE*counter +: GROUP_SIZE];

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        live_running <= 1'b0;
        live_value <= '0;
        live_below_hi <= 1'b0;
        live_at_lo <= 1'b0;
      end else begin
        live_running <= group_next[count_state];
        live_value <= value_next;
        live_below_hi <= value_next < hi;
        live_at_lo <= value_next >= lo;
      end
    end

    // a disabled counter, or one whose state is inactive, counts 0
    assign count[counter] = (enable & live_running) ? live_value : '0;
  end

endmodule
