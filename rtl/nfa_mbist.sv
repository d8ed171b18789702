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
  input  logic [11:0] bist_mismatch
);

  // march c- elements
  localparam logic [2:0] ELEMENT_LAST = 3'd5;
  localparam logic [1:0] DRAIN_LAST = 2'd2;

  logic       issuing;
  logic       draining;
  logic [1:0] drain_count;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_op;

  logic       two_ops;
  logic       descending;
  logic       element_end;
  logic       final_op;
  logic [2:0] element_next;
  logic [7:0] address_next;
  logic       second_op_next;
  logic       next_read_value;
  logic       next_write_value;
  logic       next_is_write;
  logic [11:0] fail_next;

  // element table: w0, r0 w1, r1 w0, down r0 w1, down r1 w0, r0
  always_comb begin
    two_ops = (element != 3'd0) && (element != ELEMENT_LAST);
    descending = (element == 3'd3) || (element == 3'd4);
  end

  // next operation
  always_comb begin
    element_end = descending ? (address == 8'd0) : (address == 8'd255);
    final_op = (element == ELEMENT_LAST) && element_end;
    element_next = element;
    address_next = address;
    second_op_next = 1'b0;
    if (two_ops && !second_op) begin
      second_op_next = 1'b1;
    end else if (element_end) begin
      element_next = element + 3'd1;
      address_next = ((element_next == 3'd3) || (element_next == 3'd4)) ? 8'd255 : 8'd0;
    end else if (descending) begin
      address_next = address - 8'd1;
    end else begin
      address_next = address + 8'd1;
    end
  end

  always_comb begin
    next_read_value = (element_next == 3'd2) || (element_next == 3'd4);
    next_write_value = (element_next == 3'd1) || (element_next == 3'd3);
    next_is_write = (element_next == 3'd0) || second_op_next;
  end

  assign fail_next = fail | bist_mismatch;
  assign bist_active = running;
  assign bist_ce = issuing;
  assign bist_addr = address;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      draining <= 1'b0;
      drain_count <= 2'd0;
      element <= 3'd0;
      address <= 8'd0;
      second_op <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail <= 12'd0;
      bist_we <= 1'b0;
      bist_wdata <= 1'b0;
    end else begin
      fail <= fail_next;

      if (start && !running) begin
        issuing <= 1'b1;
        element <= 3'd0;
        address <= 8'd0;
        second_op <= 1'b0;
        running <= 1'b1;
        done <= 1'b0;
        pass <= 1'b0;
        fail <= 12'd0;
        bist_we <= 1'b1;
        bist_wdata <= 1'b0;
      end else if (issuing && final_op) begin
        issuing <= 1'b0;
        draining <= 1'b1;
        bist_we <= 1'b0;
      end else if (issuing) begin
        element <= element_next;
        address <= address_next;
        second_op <= second_op_next;
        bist_we <= next_is_write;
        bist_wdata <= next_is_write ? next_write_value : next_read_value;
      end

      // Each wrapper registers the request and its compare, so the last
      // read's mismatch arrives here in the third cycle after its issue.
      if (draining) begin
        drain_count <= drain_count + 2'd1;
        if (drain_count == DRAIN_LAST) begin
          draining <= 1'b0;
          drain_count <= 2'd0;
          running <= 1'b0;
          done <= 1'b1;
          pass <= fail_next == 12'd0;
        end
      end
    end
  end

endmodule
