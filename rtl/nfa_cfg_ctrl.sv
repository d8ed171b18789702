module nfa_cfg_ctrl
  import nfa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_rst_in_core_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [15:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [1:0]   rsp_status,
  output logic [31:0]  rsp_rdata,
  output logic [7:0]   tile_enable,
  input  logic [7:0]   tile_drained,
  input  logic [7:0]   tile_bound,
  output logic         flow_reset_valid,
  output logic [7:0]   flow_reset_flow,
  input  logic         flow_reset_done,
  output logic         invalidate_all,
  output logic [7:0]   class_wr_en,
  output logic [7:0]   class_wr_addr,
  output logic [255:0] class_wr_data,
  output logic [7:0]   tile_cfg_valid,
  output logic         tile_cfg_write,
  output logic [9:0]   tile_cfg_addr,
  output logic [31:0]  tile_cfg_wdata,
  input  logic [31:0]  tile_cfg_rdata,
  output logic         bist_start,
  input  logic         bist_running,
  input  logic         bist_done,
  input  logic         bist_pass,
  input  logic [11:0]  bist_fail,
  input  logic         scan_en
);

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    ENABLE,
    FLOW_RESET,
    TILE_READ,
    RESPOND
  } state_t;

  // The cluster registers the request and the read data once in each column
  // and returns the asked tile's word alone, held here from the fourth cycle
  // after the request leaves.
  localparam logic [2:0] READ_WAIT = 3'd4;

  state_t       state;
  state_t       state_next;
  logic         ring_up;
  logic         accept;
  logic         abandoned;
  logic [2:0]   wait_count;
  logic         rules_changed;

  logic         request_write;
  logic [15:0]  request_addr;
  logic [31:0]  request_wdata;
  logic [3:0]   class_tile;
  logic [7:0]   class_byte;
  logic [7:0][31:0] class_words;

  assign ring_up = ring_rst_in_core_n;
  assign accept = req_valid & req_ready;

  // request decode
  logic       is_ctrl;
  logic       is_status;
  logic       is_flow_reset;
  logic       is_bist;
  logic       is_class_row;
  logic       is_class_data;
  logic       is_tile_cfg;
  logic [2:0] class_word;
  logic [3:0] tile_select;
  logic       tile_single;
  logic       tile_broadcast;
  logic       rules_allowed;
  logic       needs_invalidate;
  logic       class_commit;
  logic       tile_issue;
  logic       tile_read;
  logic       bist_request;
  logic [7:0] tile_mask;
  logic [7:0] class_mask;
  logic [1:0] status;
  logic [31:0] read_data;

  always_comb begin
    is_ctrl = request_addr == REG_CTRL;
    is_status = request_addr == REG_STATUS;
    is_flow_reset = request_addr == REG_FLOW_RESET;
    is_bist = request_addr == REG_BIST;
    is_class_row = request_addr == REG_CLASS_ROW;
    is_class_data = request_addr[15:3] == REG_CLASS_DATA[15:3];
    class_word = request_addr[2:0];
    tile_select = request_addr[14:11];
    tile_single = !tile_select[3];
    tile_broadcast = tile_select == 4'(TILE_SELECT_BROADCAST);
    is_tile_cfg = request_addr[15] && !request_addr[10] && (tile_single || (tile_broadcast && request_write));
    rules_allowed = (&tile_drained) && !bist_running;
    needs_invalidate = rules_changed && (request_wdata[7:0] != 8'd0);
    class_commit = is_class_data && request_write && (class_word == 3'd7);
    bist_request = is_bist && request_write && request_wdata[0];
    tile_read = is_tile_cfg && !request_write;
    tile_issue = is_tile_cfg && (tile_read || rules_allowed);
    tile_mask = tile_broadcast ? 8'hff : 8'(1 << tile_select[2:0]);
    if (class_tile == 4'(TILE_SELECT_BROADCAST)) begin
      class_mask = 8'hff;
    end else if (!class_tile[3]) begin
      class_mask = 8'(1 << class_tile[2:0]);
    end else begin
      class_mask = 8'h00;
    end
  end

  always_comb begin
    status = STATUS_OK;
    read_data = 32'd0;
    if (is_ctrl) begin
      read_data = {24'd0, tile_enable};
    end else if (is_status) begin
      read_data = {16'd0, tile_bound, tile_drained};
    end else if (is_flow_reset) begin
      read_data = 32'd0;
    end else if (is_bist) begin
      read_data = {16'd0, bist_fail, 1'b0, bist_pass, bist_done, bist_running};
      if (bist_request && !rules_allowed) begin
        status = STATUS_REJECTED;
      end
    end else if (is_class_row) begin
      read_data = {16'd0, class_byte, 4'd0, class_tile};
    end else if (is_class_data) begin
      read_data = class_words[class_word];
      if (class_commit && !rules_allowed) begin
        status = STATUS_REJECTED;
      end
    end else if (is_tile_cfg) begin
      if (!tile_issue) begin
        status = STATUS_REJECTED;
      end
    end else begin
      status = STATUS_UNKNOWN;
    end
    if (request_write || (status != STATUS_OK)) begin
      read_data = 32'd0;
    end
  end

  // state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = EXECUTE;
        end
      end
      EXECUTE: begin
        if (!ring_up) begin
          state_next = IDLE;
        end else if (is_ctrl && request_write && needs_invalidate) begin
          state_next = ENABLE;
        end else if (is_flow_reset && request_write) begin
          state_next = FLOW_RESET;
        end else if (tile_issue && tile_read) begin
          state_next = TILE_READ;
        end else begin
          state_next = RESPOND;
        end
      end
      ENABLE: begin
        state_next = ring_up ? RESPOND : IDLE;
      end
      FLOW_RESET: begin
        if (flow_reset_done) begin
          state_next = (abandoned || !ring_up) ? IDLE : RESPOND;
        end
      end
      TILE_READ: begin
        if (!ring_up) begin
          state_next = IDLE;
        end else if (wait_count == READ_WAIT) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if (!ring_up || rsp_ready) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      req_ready <= 1'b0;
      rsp_valid <= 1'b0;
      abandoned <= 1'b0;
      wait_count <= 3'd0;
      rules_changed <= 1'b0;
      flow_reset_valid <= 1'b0;
      invalidate_all <= 1'b0;
      class_wr_en <= 8'd0;
      tile_cfg_valid <= 8'd0;
      bist_start <= 1'b0;
    end else begin
      state <= state_next;
      req_ready <= (state_next == IDLE) && ring_up && !accept;
      rsp_valid <= state_next == RESPOND;
      invalidate_all <= 1'b0;
      class_wr_en <= 8'd0;
      tile_cfg_valid <= 8'd0;
      bist_start <= 1'b0;
      wait_count <= (state == TILE_READ) ? wait_count + 3'd1 : 3'd0;

      if (state == EXECUTE && ring_up) begin
        if (is_ctrl && request_write && needs_invalidate) begin
          invalidate_all <= 1'b1;
          rules_changed <= 1'b0;
        end
        if (is_flow_reset && request_write) begin
          flow_reset_valid <= 1'b1;
        end
        if (bist_request && rules_allowed) begin
          bist_start <= 1'b1;
          rules_changed <= 1'b1;
        end
        if (class_commit && rules_allowed) begin
          class_wr_en <= class_mask;
          rules_changed <= 1'b1;
        end
        if (tile_issue) begin
          tile_cfg_valid <= tile_mask;
          rules_changed <= rules_changed | request_write;
        end
      end

      // a flow reset already issued finishes its handshake
      if (state == FLOW_RESET && flow_reset_done) begin
        flow_reset_valid <= 1'b0;
      end
      if (state_next == IDLE) begin
        abandoned <= 1'b0;
      end else if (!ring_up) begin
        abandoned <= 1'b1;
      end
    end
  end

  // request capture
  logic request_clk;

  nfa_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= req_write;
    request_addr <= req_addr;
    request_wdata <= req_wdata;
  end

  // control registers
  logic settings_clk;
  logic settings_load;

  assign settings_load = !rst_n || !ring_up || (state == EXECUTE) || (state == ENABLE);

  nfa_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_load),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      tile_enable <= 8'd0;
    end else if (state == EXECUTE && ring_up && is_ctrl && request_write && !needs_invalidate) begin
      tile_enable <= request_wdata[7:0];
    end else if (state == ENABLE) begin
      tile_enable <= request_wdata[7:0];
    end

    if (!ring_up) begin
      class_tile <= 4'd0;
      class_byte <= 8'd0;
    end else if (state == EXECUTE && is_class_row && request_write) begin
      class_tile <= request_wdata[3:0];
      class_byte <= request_wdata[15:8];
    end

    if (state == EXECUTE && is_flow_reset && request_write) begin
      flow_reset_flow <= request_wdata[7:0];
    end
  end

  assign class_wr_addr = class_byte;

  // class row assembly
  for (genvar word = 0; word < 8; word++) begin : g_class_word
    logic        word_clk;
    logic        word_load;
    logic [31:0] word_value;

    assign word_load = (state == EXECUTE) && ring_up && is_class_data && request_write && (class_word == 3'(word)) && ((word != 7) || rules_allowed);

    nfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_load || !ring_up),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!ring_up) begin
        word_value <= 32'd0;
      end else if (word_load) begin
        word_value <= request_wdata;
      end
    end

    assign class_words[word] = word_value;
  end

  assign class_wr_data = class_words;

  // tile configuration bus
  logic tile_bus_clk;

  nfa_clock_gate u_tile_bus_gate (
    .clk         (clk),
    .enable      (!rst_n || ((state == EXECUTE) && ring_up && tile_issue)),
    .test_enable (scan_en),
    .gated_clk   (tile_bus_clk)
  );

  always_ff @(posedge tile_bus_clk) begin
    if (!rst_n) begin
      tile_cfg_write <= 1'b0;
      tile_cfg_addr <= 10'd0;
      tile_cfg_wdata <= 32'd0;
    end else begin
      tile_cfg_write <= request_write;
      tile_cfg_addr <= request_addr[9:0];
      tile_cfg_wdata <= request_wdata;
    end
  end

  // response
  logic response_clk;
  logic response_load;

  assign response_load = !rst_n || (state == EXECUTE) || (state == TILE_READ);

  nfa_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      rsp_status <= STATUS_OK;
      rsp_rdata <= 32'd0;
    end else if (state == EXECUTE) begin
      rsp_status <= status;
      rsp_rdata <= read_data;
    end else if (wait_count == READ_WAIT) begin
      rsp_rdata <= tile_cfg_rdata;
    end
  end

endmodule
