module nfa_accept_reduce
  import nfa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  byte_valid,
  input  logic [14:0]           byte_offset,
  input  logic [FLOW_WIDTH-1:0] byte_flow,
  input  logic [NUM_STATES-1:0] state,
  input  logic [NUM_STATES-1:0] accept,
  input  logic                  credit_return,
  output logic                  res_valid,
  output logic [31:0]           res_data,
  output logic                  res_full,
  output logic                  busy
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = NUM_STATES / GROUP_SIZE;
  localparam int MEMBER_WIDTH = $clog2(GROUP_SIZE);
  localparam int GROUP_WIDTH = $clog2(GROUPS);
  localparam int OFFSET_WIDTH = 15;
  localparam int FIFO_DEPTH = 8;
  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH);
  localparam int CREDIT_WIDTH = $clog2(RES_CREDITS + 1);

  // after res_full is computed low, three bytes inside the tile and five more
  // at the pins can still reach the fifo
  localparam int IN_FLIGHT = 8;
  localparam int FULL_LEVEL = FIFO_DEPTH - IN_FLIGHT + 1;

  // state update stage
  logic                    byte_clk;
  logic                    update_valid;
  logic [OFFSET_WIDTH-1:0] update_offset;
  logic [FLOW_WIDTH-1:0]   update_flow;

  nfa_clock_gate u_byte_gate (
    .clk         (clk),
    .enable      (byte_valid),
    .test_enable (scan_en),
    .gated_clk   (byte_clk)
  );

  always_ff @(posedge byte_clk) begin
    update_offset <= byte_offset;
    update_flow <= byte_flow;
  end

  // group reduction
  logic [GROUPS-1:0][GROUP_SIZE-1:0]   hits;
  logic [GROUPS-1:0]                   group_any;
  logic [GROUPS-1:0]                   group_several;
  logic [GROUPS-1:0][MEMBER_WIDTH-1:0] group_lowest;

  assign hits = state & accept;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = hits[group] != '0;
      group_several[group] = (hits[group] & (hits[group] - 1'b1)) != '0;
      group_lowest[group] = '0;
      for (int member = GROUP_SIZE - 1; member >= 0; member--) begin
        if (hits[group][member]) begin
          group_lowest[group] = MEMBER_WIDTH'(member);
        end
      end
    end
  end

  logic                                reduce_clk;
  logic                                reduce_valid;
  logic [OFFSET_WIDTH-1:0]             reduce_offset;
  logic [FLOW_WIDTH-1:0]               reduce_flow;
  logic [GROUPS-1:0]                   reduce_any;
  logic [GROUPS-1:0]                   reduce_several;
  logic [GROUPS-1:0][MEMBER_WIDTH-1:0] reduce_lowest;

  nfa_clock_gate u_reduce_gate (
    .clk         (clk),
    .enable      (update_valid),
    .test_enable (scan_en),
    .gated_clk   (reduce_clk)
  );

  always_ff @(posedge reduce_clk) begin
    reduce_offset <= update_offset;
    reduce_flow <= update_flow;
    reduce_any <= group_any;
    reduce_several <= group_several;
    reduce_lowest <= group_lowest;
  end

  // lowest group and result word
  logic [GROUP_WIDTH-1:0] first_group;
  logic                   several;
  logic                   result_valid;
  logic [31:0]            result;

  always_comb begin
    first_group = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (reduce_any[group]) begin
        first_group = GROUP_WIDTH'(group);
      end
    end
  end

  assign several = reduce_several[first_group] | ((reduce_any & (reduce_any - 1'b1)) != '0);
  assign result_valid = reduce_valid & (reduce_any != '0);
  assign result = {reduce_flow, first_group, reduce_lowest[first_group], several, reduce_offset};

  // result fifo and credits
  logic [31:0]              entry [FIFO_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   fill;
  logic [POINTER_WIDTH:0]   fill_next;
  logic [CREDIT_WIDTH-1:0]  credits;
  logic                     credit_ready;
  logic                     send_queued;
  logic                     send_direct;
  logic                     send;
  logic                     push;

  assign credit_ready = credits != '0;
  assign send_queued = (fill != '0) & credit_ready;
  assign send_direct = result_valid & (fill == '0) & credit_ready;
  assign send = send_queued | send_direct;
  assign push = result_valid & ~send_direct;
  assign fill_next = fill + push - send_queued;

  for (genvar index = 0; index < FIFO_DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [31:0] stored;

    nfa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_WIDTH'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= result;
    end

    assign entry[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      reduce_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      credits <= CREDIT_WIDTH'(RES_CREDITS);
      res_valid <= 1'b0;
      res_full <= 1'b0;
    end else begin
      update_valid <= byte_valid;
      reduce_valid <= update_valid;
      write_pointer <= write_pointer + push;
      read_pointer <= read_pointer + send_queued;
      fill <= fill_next;
      credits <= credits - send + credit_return;
      res_valid <= send;
      res_full <= fill_next >= (POINTER_WIDTH + 1)'(FULL_LEVEL);
    end
  end

  // output register
  logic send_clk;

  nfa_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (send | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    if (!rst_n) begin
      res_data <= '0;
    end else begin
      res_data <= send_queued ? entry[read_pointer] : result;
    end
  end

  assign busy = update_valid | reduce_valid | (fill != '0) | res_valid;

endmodule
