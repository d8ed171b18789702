module nfa_byte_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  input  logic [2:0]  fifo_size,
  input  logic        fifo_last,
  input  logic        fifo_swap,
  output logic        fifo_pop,
  output logic        fifo_popped,
  input  logic        rest_sent,
  input  logic        res_full,
  output logic        exchange,
  output logic        idle,
  output logic        cls_rd_en,
  output logic [7:0]  cls_rd_addr,
  output logic        cls_valid,
  output logic        cls_first,
  output logic        cls_last
);

  logic [2:0] byte_index;
  logic       restored;
  logic       res_full_q;
  logic       issue_valid;
  logic       issue_first;
  logic       issue_last;
  logic [7:0] issue_byte;

  // byte selection
  logic       swap_byte;
  logic       may_issue;
  logic       beat_done;
  logic [7:0] head_byte;

  assign swap_byte = fifo_swap & (byte_index == 3'd0);
  assign may_issue = fifo_valid & ~res_full_q & (~swap_byte | restored | rest_sent);
  assign beat_done = byte_index == fifo_size;
  assign fifo_pop = may_issue & beat_done;

  always_comb begin
    head_byte = fifo_data[7:0];
    for (int lane = 1; lane < 8; lane++) begin
      if (byte_index == 3'(lane)) begin
        head_byte = fifo_data[8*lane +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_index <= 3'd0;
    end else if (may_issue) begin
      byte_index <= beat_done ? 3'd0 : byte_index + 3'd1;
    end
  end

  // the dispatcher's count of reserved entries takes the pop from here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_popped <= 1'b0;
    end else begin
      fifo_popped <= fifo_pop;
    end
  end

  // restore seen for the waiting swap byte
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restored <= 1'b0;
    end else if (may_issue & swap_byte) begin
      restored <= 1'b0;
    end else if (rest_sent) begin
      restored <= 1'b1;
    end
  end

  // the tile answers res_full within four cycles; one register leaves three
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_full_q <= 1'b0;
    end else begin
      res_full_q <= res_full;
    end
  end

  // issue stage, addresses the class sram
  logic issue_clk;

  nfa_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (fifo_valid | issue_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  // The exchange has its own register, so that the one wire to the
  // dispatcher leaves the column from a flop and the class bundle's logic
  // stays beside it.
  logic exchange_valid;

  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      exchange_valid <= 1'b0;
    end else begin
      issue_valid <= may_issue;
      exchange_valid <= may_issue & swap_byte;
    end
  end

  always_ff @(posedge issue_clk) begin
    issue_byte <= head_byte;
    issue_first <= swap_byte;
    issue_last <= fifo_last & beat_done;
  end

  assign cls_rd_en = issue_valid;
  assign cls_rd_addr = issue_byte;
  assign exchange = exchange_valid;

  // class bundle, meets the sram row at the tile pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cls_valid <= 1'b0;
      cls_first <= 1'b0;
      cls_last <= 1'b0;
    end else begin
      cls_valid <= issue_valid;
      cls_first <= issue_valid & issue_first;
      cls_last <= issue_valid & issue_last;
    end
  end

  assign idle = ~issue_valid & ~cls_valid;

  // an idle tile's class sram takes no reads
  read_needs_byte : assert property (@(posedge clk) disable iff (!rst_n) cls_rd_en |=> cls_valid);

endmodule
