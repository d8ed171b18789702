module nfa_tile_cfg
  import nfa_pkg::*;
#(
  localparam int WORD_BITS = (CFG_STATE_BITS > CNT_ENABLE_BIT + 1) ? CFG_STATE_BITS : CNT_ENABLE_BIT + 1
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      request_valid,
  input  logic                                      request_write,
  input  logic [TILE_CFG_ADDR_WIDTH-1:0]            request_address,
  input  logic [WORD_BITS-1:0]                      request_data,
  output logic [WORD_BITS-1:0]                      read_data,
  output logic [NUM_STATES-1:0][WINDOW-1:0]         pred,
  output logic [NUM_STATES-1:0][WINDOW-1:0]         eps,
  output logic [NUM_STATES-1:0]                     self_loop,
  output logic [NUM_STATES-1:0]                     start,
  output logic [NUM_STATES-1:0]                     anchor,
  output logic [NUM_STATES-1:0]                     accept,
  output logic [NUM_COUNTERS-1:0][CNT_ENABLE_BIT:0] counter_config
);

  localparam int STATE_SELECT_WIDTH = $clog2(NUM_STATES);
  localparam int COUNTER_SELECT_WIDTH = $clog2(NUM_COUNTERS);
  localparam int COUNTER_BITS = CNT_ENABLE_BIT + 1;

  logic config_clk;
  logic write_request;
  logic read_request;
  logic state_space;
  logic counter_space;

  assign write_request = request_valid & request_write;
  assign read_request = request_valid & ~request_write;
  assign state_space = request_address < TILE_CFG_ADDR_WIDTH'(NUM_STATES);
  assign counter_space = request_address[TILE_CFG_ADDR_WIDTH-1:COUNTER_SELECT_WIDTH] == TILE_CFG_COUNTER_BASE[TILE_CFG_ADDR_WIDTH-1:COUNTER_SELECT_WIDTH];

  // the word gates hang below this one, so an idle tile clocks one gate here
  nfa_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (request_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // state words
  for (genvar target = 0; target < NUM_STATES; target++) begin : g_state
    logic word_clk;
    logic self_bit;
    logic start_bit;
    logic anchor_bit;
    logic accept_bit;

    nfa_clock_gate u_word_gate (
      .clk         (config_clk),
      .enable      (write_request & state_space & (request_address[STATE_SELECT_WIDTH-1:0] == STATE_SELECT_WIDTH'(target))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      self_bit <= request_data[CFG_SELF_BIT];
      start_bit <= request_data[CFG_START_BIT];
      anchor_bit <= request_data[CFG_ANCHOR_BIT];
      accept_bit <= request_data[CFG_ACCEPT_BIT];
    end

    assign self_loop[target] = self_bit;
    assign start[target] = start_bit;
    assign anchor[target] = anchor_bit;
    assign accept[target] = accept_bit;

    // window bits whose source lies below state 0 are not stored
    for (genvar distance = 1; distance <= WINDOW; distance++) begin : g_window
      if (distance <= target) begin : g_source
        logic pred_bit;
        logic eps_bit;

        always_ff @(posedge word_clk) begin
          pred_bit <= request_data[CFG_PRED_LSB + distance - 1];
          eps_bit <= request_data[CFG_EPS_LSB + distance - 1];
        end

        assign pred[target][distance-1] = pred_bit;
        assign eps[target][distance-1] = eps_bit;
      end else begin : g_below_zero
        assign pred[target][distance-1] = 1'b0;
        assign eps[target][distance-1] = 1'b0;
      end
    end
  end

  // counter words
  for (genvar counter = 0; counter < NUM_COUNTERS; counter++) begin : g_counter
    logic                    word_clk;
    logic [COUNTER_BITS-1:0] word;

    nfa_clock_gate u_word_gate (
      .clk         (config_clk),
      .enable      (write_request & counter_space & (request_address[COUNTER_SELECT_WIDTH-1:0] == COUNTER_SELECT_WIDTH'(counter))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= request_data[COUNTER_BITS-1:0];
    end

    assign counter_config[counter] = word;
  end

  // read data
  logic [NUM_STATES-1:0][CFG_STATE_BITS-1:0] state_word;
  logic [WORD_BITS-1:0]                      read_next;
  logic                                      read_clk;

  for (genvar target = 0; target < NUM_STATES; target++) begin : g_view
    assign state_word[target] = {accept[target], anchor[target], start[target], self_loop[target], eps[target], pred[target]};
  end

  always_comb begin
    read_next = '0;
    if (state_space) begin
      read_next[CFG_STATE_BITS-1:0] = state_word[request_address[STATE_SELECT_WIDTH-1:0]];
    end else if (counter_space) begin
      read_next[COUNTER_BITS-1:0] = counter_config[request_address[COUNTER_SELECT_WIDTH-1:0]];
    end
  end

  nfa_clock_gate u_read_gate (
    .clk         (config_clk),
    .enable      (read_request | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_next;
    end
  end

endmodule
