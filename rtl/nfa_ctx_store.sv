module nfa_ctx_store
  import nfa_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic [NUM_TILES-1:0][CTX_BEAT_WIDTH-1:0]  save_data,
  input  logic [NUM_TILES-1:0]                      save_gate,
  input  logic                                      pair_a_ce,
  input  logic                                      pair_a_we,
  input  logic [FLOW_WIDTH-1:0]                     pair_a_addr,
  input  logic                                      pair_b_ce,
  input  logic                                      pair_b_we,
  input  logic [FLOW_WIDTH-1:0]                     pair_b_addr,
  input  logic                                      rest_beat,
  input  logic                                      rest_init,
  input  logic [FLOW_WIDTH-1:0]                     rest_flow,
  output logic [CTX_BEAT_WIDTH-1:0]                 rest_data,
  input  logic [FLOW_WIDTH-1:0]                     lookup_flow,
  output logic                                      lookup_valid,
  input  logic                                      valid_set,
  input  logic [FLOW_WIDTH-1:0]                     valid_set_flow,
  input  logic                                      valid_clear,
  input  logic [FLOW_WIDTH-1:0]                     valid_clear_flow,
  input  logic                                      invalidate_all,
  input  logic                                      bist_active,
  input  logic                                      bist_ce,
  input  logic                                      bist_we,
  input  logic [7:0]                                bist_addr,
  input  logic                                      bist_wdata,
  output logic [3:0]                                bist_mismatch
);

  // save bus: each tile's beat enters only in its granted cycle
  logic [CTX_BEAT_WIDTH-1:0] save_merge;
  logic [CTX_BEAT_WIDTH-1:0] save_beat;
  logic                      save_clk;

  always_comb begin
    save_merge = '0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      save_merge = save_merge | (save_data[tile] & {CTX_BEAT_WIDTH{save_gate[tile]}});
    end
  end

  nfa_clock_gate u_save_gate (
    .clk         (clk),
    .enable      (|save_gate),
    .test_enable (scan_en),
    .gated_clk   (save_clk)
  );

  always_ff @(posedge save_clk) begin
    save_beat <= save_merge;
  end

  // context macros, pair a then pair b
  logic [127:0] read_state_low;
  logic [127:0] read_state_high;
  logic [127:0] read_counters;
  logic [127:0] read_offset_tag;

  nfa_ctx_mem u_ctx_mem0 (
    .clk           (clk),
    .ce            (pair_a_ce),
    .we            (pair_a_we),
    .addr          (pair_a_addr),
    .wdata         (save_beat[127:0]),
    .rdata         (read_state_low),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_mismatch (bist_mismatch[0])
  );

  nfa_ctx_mem u_ctx_mem1 (
    .clk           (clk),
    .ce            (pair_a_ce),
    .we            (pair_a_we),
    .addr          (pair_a_addr),
    .wdata         (save_beat[255:128]),
    .rdata         (read_state_high),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_mismatch (bist_mismatch[1])
  );

  nfa_ctx_mem u_ctx_mem2 (
    .clk           (clk),
    .ce            (pair_b_ce),
    .we            (pair_b_we),
    .addr          (pair_b_addr),
    .wdata         (save_beat[127:0]),
    .rdata         (read_counters),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_mismatch (bist_mismatch[2])
  );

  nfa_ctx_mem u_ctx_mem3 (
    .clk           (clk),
    .ce            (pair_b_ce),
    .we            (pair_b_we),
    .addr          (pair_b_addr),
    .wdata         (save_beat[255:128]),
    .rdata         (read_offset_tag),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_mismatch (bist_mismatch[3])
  );

  // restore bus, straight from the macros
  logic [CTX_BEAT_WIDTH-1:0] initial_beat;

  always_comb begin
    initial_beat = '0;
    if (rest_beat) begin
      initial_beat[CTX_FLOW_LSB +: FLOW_WIDTH] = rest_flow;
    end
  end

  always_comb begin
    if (rest_init) begin
      rest_data = initial_beat;
    end else if (rest_beat) begin
      rest_data = {read_offset_tag, read_counters};
    end else begin
      rest_data = {read_state_high, read_state_low};
    end
  end

  // flow valid bits, one gate per 32 flows
  localparam int GROUPS = NUM_FLOWS / 32;

  logic [NUM_FLOWS-1:0] flow_valid;

  for (genvar group = 0; group < GROUPS; group++) begin : g_valid
    logic        group_enable;
    logic        group_clk;
    logic [31:0] group_valid;

    assign group_enable = ~rst_n | invalidate_all | (valid_set & (valid_set_flow[7:5] == 3'(group))) | (valid_clear & (valid_clear_flow[7:5] == 3'(group)));

    nfa_clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (!rst_n || invalidate_all) begin
          group_valid[bit_index] <= 1'b0;
        end else if (valid_clear && valid_clear_flow == FLOW_WIDTH'(32*group+bit_index)) begin
          group_valid[bit_index] <= 1'b0;
        end else if (valid_set && valid_set_flow == FLOW_WIDTH'(32*group+bit_index)) begin
          group_valid[bit_index] <= 1'b1;
        end
      end
    end

    assign flow_valid[32*group +: 32] = group_valid;
  end

  assign lookup_valid = flow_valid[lookup_flow];

endmodule
