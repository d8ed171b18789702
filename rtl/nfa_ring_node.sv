module nfa_ring_node
  import nfa_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_in_ring_n,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [31:0] ring_out_data,
  input  logic        core_clk,
  input  logic        core_side_rst_n,
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [1:0]  rsp_status,
  input  logic [31:0] rsp_rdata,
  input  logic        scan_en
);

  logic        ring_side_rst_n;
  logic        core_up;

  assign core_up = core_rst_in_ring_n;
  assign ring_side_rst_n = ring_rst_n & core_rst_in_ring_n;

  // input buffer, two frames; a frame always starts in an even slot
  logic [3:0][31:0] in_words;
  logic [1:0]       in_write_index;
  logic             in_read_frame;
  logic [2:0]       in_count;
  logic [2:0]       in_count_next;
  logic             in_push;
  logic             in_pop;
  logic [31:0]      head_word;
  logic [31:0]      data_word;
  logic             frame_present;
  logic             frame_local;
  logic [31:0]      forward_header;
  logic             in_ready;
  logic             in_header_local;
  logic [1:0]       buffered_requests;
  logic [1:0]       buffered_requests_next;
  logic [2:0]       held_requests_next;
  logic             out_valid;
  logic             out_response;
  logic             out_response_next;

  // both handshake outputs fall in the first cycle of a reset
  assign ring_in_ready = in_ready & ring_rst_n;
  assign ring_out_valid = out_valid & ring_rst_n;
  assign in_push = ring_in_valid & ring_in_ready;
  assign head_word = in_words[{in_read_frame, 1'b0}];
  assign data_word = in_words[{in_read_frame, 1'b1}];
  assign frame_present = in_count >= 3'd2;
  assign frame_local = !head_word[31] && (head_word[30:27] == 4'd0);
  assign forward_header = head_word[31] ? head_word : {1'b0, head_word[30:27] - 4'd1, head_word[26:0]};
  assign in_count_next = in_count + {2'b00, in_push} - {in_pop, 1'b0};

  for (genvar entry = 0; entry < 4; entry++) begin : g_in_word
    logic        word_clk;
    logic [31:0] word_value;

    nfa_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (in_push && (in_write_index == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_value <= ring_in_data;
    end

    assign in_words[entry] = word_value;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_write_index <= 2'd0;
      in_read_frame <= 1'b0;
      in_count <= 3'd0;
      in_ready <= 1'b0;
      buffered_requests <= 2'd0;
    end else begin
      in_count <= in_count_next;
      in_ready <= (in_count_next != 3'd4) && ((in_write_index[0] ^ in_push) || (held_requests_next < 3'd4));
      buffered_requests <= buffered_requests_next;
      if (in_push) begin
        in_write_index <= in_write_index + 2'd1;
      end
      if (in_pop) begin
        in_read_frame <= !in_read_frame;
      end
    end
  end

  // requests to the core
  logic req_fifo_ready;
  logic take_request;

  nfa_async_fifo #(
    .WIDTH (49),
    .DEPTH (4)
  ) u_request_fifo (
    .wr_clk   (ring_clk),
    .wr_rst_n (ring_side_rst_n),
    .wr_valid (take_request),
    .wr_ready (req_fifo_ready),
    .wr_data  ({head_word[26], head_word[15:0], data_word}),
    .rd_clk   (core_clk),
    .rd_rst_n (core_side_rst_n),
    .rd_valid (req_valid),
    .rd_ready (req_ready),
    .rd_data  ({req_write, req_addr, req_wdata}),
    .scan_en  (scan_en)
  );

  // outstanding request headers, oldest first
  logic [3:0][16:0] pending;
  logic [1:0]       pending_write_index;
  logic [1:0]       pending_read_index;
  logic [2:0]       pending_count;
  logic [2:0]       pending_count_next;
  logic [2:0]       lost_count;
  logic             pending_pop;
  logic             head_lost;
  logic             head_write;
  logic [15:0]      head_addr;

  assign take_request = frame_present && frame_local && req_fifo_ready;
  assign pending_count_next = pending_count + {2'b00, take_request} - {2'b00, pending_pop};
  assign head_lost = (lost_count != 3'd0) || !core_up;
  assign head_write = pending[pending_read_index][16];
  assign head_addr = pending[pending_read_index][15:0];

  // Requests waiting in the buffer and a response still in the output register
  // count against the four that the node may hold, so the input stops before
  // the header of a fifth request. A data word is always taken.
  assign in_header_local = in_push && !in_write_index[0] && (ring_in_data[31:27] == 5'd0);
  assign buffered_requests_next = buffered_requests + {1'b0, in_header_local} - {1'b0, take_request};
  assign held_requests_next = pending_count_next + {1'b0, buffered_requests_next} + {2'b00, out_response_next};

  for (genvar entry = 0; entry < 4; entry++) begin : g_pending
    logic        entry_clk;
    logic [16:0] entry_value;

    nfa_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (take_request && (pending_write_index == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= {head_word[26], head_word[15:0]};
    end

    assign pending[entry] = entry_value;
  end

  // A core reset loses every request that the core holds. They stay counted
  // here until answered, so that responses keep their order after release.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending_write_index <= 2'd0;
      pending_read_index <= 2'd0;
      pending_count <= 3'd0;
      lost_count <= 3'd0;
    end else begin
      pending_count <= pending_count_next;
      if (take_request) begin
        pending_write_index <= pending_write_index + 2'd1;
      end
      if (pending_pop) begin
        pending_read_index <= pending_read_index + 2'd1;
      end
      if (!core_up) begin
        lost_count <= pending_count_next;
      end else if (pending_pop && (lost_count != 3'd0)) begin
        lost_count <= lost_count - 3'd1;
      end
    end
  end

  // responses from the core
  logic        rsp_fifo_valid;
  logic        rsp_fifo_pop;
  logic [1:0]  rsp_fifo_status;
  logic [31:0] rsp_fifo_rdata;

  nfa_async_fifo #(
    .WIDTH (34),
    .DEPTH (4)
  ) u_response_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_side_rst_n),
    .wr_valid (rsp_valid),
    .wr_ready (rsp_ready),
    .wr_data  ({rsp_status, rsp_rdata}),
    .rd_clk   (ring_clk),
    .rd_rst_n (ring_side_rst_n),
    .rd_valid (rsp_fifo_valid),
    .rd_ready (rsp_fifo_pop),
    .rd_data  ({rsp_fifo_status, rsp_fifo_rdata}),
    .scan_en  (scan_en)
  );

  logic        response_present;
  logic [1:0]  response_status;
  logic [31:0] response_header;
  logic [31:0] response_data;

  assign response_present = (pending_count != 3'd0) && (head_lost || rsp_fifo_valid);
  assign response_status = head_lost ? STATUS_ABORTED : rsp_fifo_status;
  assign response_header = {1'b1, 4'd0, head_write, 8'd0, response_status, head_addr};
  assign response_data = (head_lost || head_write) ? 32'd0 : rsp_fifo_rdata;

  // output, one whole frame at a time
  logic        out_second_valid;
  logic [31:0] out_second;
  logic        out_free;
  logic        out_shift;
  logic        send_response;
  logic        send_forward;
  logic        prefer_response;

  assign out_free = !ring_out_valid || (ring_out_ready && !out_second_valid);
  assign out_shift = ring_out_valid && ring_out_ready && out_second_valid;
  assign send_response = out_free && response_present && (prefer_response || !(frame_present && !frame_local));
  assign send_forward = out_free && frame_present && !frame_local && !send_response;
  assign pending_pop = send_response;
  assign rsp_fifo_pop = send_response && !head_lost;
  assign in_pop = send_forward || take_request;

  always_comb begin
    out_response_next = out_response;
    if (send_response || send_forward) begin
      out_response_next = send_response;
    end else if (ring_out_valid && ring_out_ready && !out_second_valid) begin
      out_response_next = 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_second_valid <= 1'b0;
      prefer_response <= 1'b0;
      out_response <= 1'b0;
    end else begin
      out_response <= out_response_next;
      if (send_response || send_forward) begin
        out_valid <= 1'b1;
        out_second_valid <= 1'b1;
        prefer_response <= send_forward;
      end else if (out_shift) begin
        out_second_valid <= 1'b0;
      end else if (ring_out_valid && ring_out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  logic out_clk;

  nfa_clock_gate u_out_gate (
    .clk         (ring_clk),
    .enable      (!ring_rst_n || send_response || send_forward || out_shift),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!ring_rst_n) begin
      ring_out_data <= 32'd0;
      out_second <= 32'd0;
    end else if (send_response) begin
      ring_out_data <= response_header;
      out_second <= response_data;
    end else if (send_forward) begin
      ring_out_data <= forward_header;
      out_second <= data_word;
    end else begin
      ring_out_data <= out_second;
    end
  end

endmodule
