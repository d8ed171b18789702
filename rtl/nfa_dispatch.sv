module nfa_dispatch
  import nfa_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 s_axis_tvalid,
  output logic                                 s_axis_tready,
  input  logic [63:0]                          s_axis_tdata,
  input  logic [7:0]                           s_axis_tkeep,
  input  logic                                 s_axis_tlast,
  input  logic [FLOW_WIDTH-1:0]                s_axis_tuser,
  output logic [NUM_TILES-1:0]                 fifo_valid,
  output logic [NUM_TILES-1:0][63:0]           fifo_data,
  output logic [NUM_TILES-1:0][2:0]            fifo_size,
  output logic [NUM_TILES-1:0]                 fifo_last,
  output logic [NUM_TILES-1:0]                 fifo_swap,
  input  logic [NUM_TILES-1:0]                 fifo_pop,
  input  logic [NUM_TILES-1:0]                 fifo_popped,
  input  logic [NUM_TILES-1:0]                 exchange,
  input  logic [NUM_TILES-1:0]                 issue_idle,
  input  logic [NUM_TILES-1:0]                 tile_busy,
  input  logic [NUM_TILES-1:0]                 tile_active,
  output logic [NUM_TILES-1:0]                 rest_req,
  output logic [NUM_TILES-1:0][FLOW_WIDTH-1:0] rest_flow,
  output logic [NUM_TILES-1:0]                 rest_saved,
  output logic [NUM_TILES-1:0]                 save_req,
  output logic [NUM_TILES-1:0][FLOW_WIDTH-1:0] save_flow,
  output logic [NUM_TILES-1:0]                 save_live,
  output logic [NUM_TILES-1:0]                 bind_tile,
  output logic [FLOW_WIDTH-1:0]                bind_flow,
  output logic                                 bind_saved,
  input  logic [NUM_TILES-1:0]                 rest_start,
  input  logic [NUM_TILES-1:0]                 save_start,
  input  logic [NUM_TILES-1:0]                 save_done,
  input  logic [NUM_TILES-1:0]                 tile_enable,
  output logic [NUM_TILES-1:0]                 tile_drained,
  output logic [NUM_TILES-1:0]                 tile_bound,
  input  logic                                 flow_reset_valid,
  input  logic [FLOW_WIDTH-1:0]                flow_reset_flow,
  output logic                                 flow_reset_done,
  output logic                                 valid_clear,
  output logic [FLOW_WIDTH-1:0]                valid_clear_flow,
  output logic [FLOW_WIDTH-1:0]                lookup_flow,
  input  logic                                 lookup_valid
);

  typedef struct packed {
    logic [63:0]           data;
    logic [2:0]            size;
    logic                  last;
    logic [FLOW_WIDTH-1:0] flow;
  } beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic [2:0]  size;
    logic        last;
    logic        swap;
  } entry_t;

  // input register with one skid entry
  beat_t arriving;
  beat_t head;
  beat_t skid;
  logic  head_valid;
  logic  skid_valid;
  logic  head_free;
  logic  accept;
  logic  dispatch;
  logic  beat_clk;

  always_comb begin
    arriving.data = s_axis_tdata;
    arriving.last = s_axis_tlast;
    arriving.flow = s_axis_tuser;
    arriving.size = 3'd0;
    for (int lane = 1; lane < 8; lane++) begin
      if (s_axis_tkeep[lane]) begin
        arriving.size = 3'(lane);
      end
    end
  end

  assign accept = s_axis_tvalid & s_axis_tready;
  assign head_free = ~head_valid | dispatch;

  nfa_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (s_axis_tvalid | skid_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (head_free) begin
      head <= skid_valid ? skid : arriving;
    end
    if (~head_free & accept) begin
      skid <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      head_valid <= ~head_free | skid_valid | accept;
      skid_valid <= ~head_free & (skid_valid | accept);
      s_axis_tready <= ~(~head_free & (skid_valid | accept));
    end
  end

  // beat fifos
  localparam int DEPTH = 4;

  logic [NUM_TILES-1:0]              push;
  logic                              push_swap;
  logic [NUM_TILES-1:0][2:0]         reserved;
  logic [NUM_TILES-1:0]              fifo_full;
  logic [NUM_TILES-1:0]              write_next;
  entry_t                            written_beat;
  logic                              written_clk;

  // The placement is registered and broadcast along the spine, and each FIFO
  // in its own column writes it a cycle later. The count of reserved entries
  // here takes each pop a cycle late from the byte issue's register, so it
  // never counts an entry as free early.
  nfa_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_beat <= {head.data, head.size, head.last, push_swap};
    bind_flow <= head.flow;
    bind_saved <= lookup_valid;
  end

  assign bind_tile = write_next & {NUM_TILES{written_beat.swap}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_next <= '0;
      reserved <= '0;
    end else begin
      write_next <= push;
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        if (push[tile] & ~fifo_popped[tile]) begin
          reserved[tile] <= reserved[tile] + 3'd1;
        end else if (~push[tile] & fifo_popped[tile]) begin
          reserved[tile] <= reserved[tile] - 3'd1;
        end
      end
    end
  end

  // Each column's pointers, entry gates and read mux stand in the FIFO's own
  // block, so that they are placed in the column beside the byte issue that
  // pops them. Only the write, a cycle after the decision, crosses the spine.
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_fifo
    entry_t              fifo_head;
    logic [1:0]          write_ptr;
    logic [1:0]          read_ptr;
    logic [2:0]          fill;
    logic                pointer_clk;
    entry_t [DEPTH-1:0]  entry;

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
      logic   entry_clk;
      entry_t slot_entry;

      nfa_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write_next[tile] & (write_ptr == 2'(slot))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        slot_entry <= written_beat;
      end

      assign entry[slot] = slot_entry;
    end

    // pointers stop while the FIFO neither takes nor gives a beat
    nfa_clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (write_next[tile] | fifo_pop[tile] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr <= '0;
        fill <= '0;
      end else begin
        if (write_next[tile]) begin
          write_ptr <= write_ptr + 2'd1;
        end
        if (fifo_pop[tile]) begin
          read_ptr <= read_ptr + 2'd1;
        end
        if (write_next[tile] & ~fifo_pop[tile]) begin
          fill <= fill + 3'd1;
        end else if (~write_next[tile] & fifo_pop[tile]) begin
          fill <= fill - 3'd1;
        end
      end
    end

    assign fifo_head = entry[read_ptr];
    assign fifo_valid[tile] = fill != 3'd0;
    assign fifo_full[tile] = reserved[tile] == 3'(DEPTH);
    assign fifo_data[tile] = fifo_head.data;
    assign fifo_size[tile] = fifo_head.size;
    assign fifo_last[tile] = fifo_head.last;
    assign fifo_swap[tile] = fifo_head.swap;
  end

  // drain status
  logic [NUM_TILES-1:0]      busy_seen;
  logic [NUM_TILES-1:0][1:0] quiet_count;
  logic [NUM_TILES-1:0]      quiet;
  logic [NUM_TILES-1:0]      tile_idle;

  // tile_busy follows a byte or context beat two cycles later and is
  // registered here, so a tile counts as quiet only after three calm cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_seen <= '1;
      quiet_count <= '0;
    end else begin
      busy_seen <= tile_busy;
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        if (tile_active[tile] | busy_seen[tile]) begin
          quiet_count[tile] <= 2'd0;
        end else if (quiet_count[tile] != 2'd3) begin
          quiet_count[tile] <= quiet_count[tile] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      quiet[tile] = quiet_count[tile] == 2'd3;
      tile_idle[tile] = (reserved[tile] == 3'd0) & issue_idle[tile];
    end
  end

  // binding table
  logic [NUM_TILES-1:0]                 live_valid;
  logic [NUM_TILES-1:0][FLOW_WIDTH-1:0] live_flow;
  logic [NUM_TILES-1:0]                 live_open;
  logic [NUM_TILES-1:0]                 next_valid;
  logic [NUM_TILES-1:0][FLOW_WIDTH-1:0] next_flow;
  logic [NUM_TILES-1:0]                 next_open;
  logic [NUM_TILES-1:0]                 save_valid;
  logic [NUM_TILES-1:0][FLOW_WIDTH-1:0] saving_flow;
  logic [NUM_TILES-1:0]                 saving_live;
  logic [NUM_TILES-1:0]                 save_wait;
  logic [NUM_TILES-1:0]                 rest_wait;

  // flow of the head beat against the table
  logic [NUM_TILES-1:0] match_live;
  logic [NUM_TILES-1:0] match_next;
  logic [NUM_TILES-1:0] match_save;
  logic [NUM_TILES-1:0] tail_match;
  logic [NUM_TILES-1:0] tail_open;
  logic [NUM_TILES-1:0] open_hit;
  logic [NUM_TILES-1:0] closed_hit;
  logic [NUM_TILES-1:0] free_slot;
  logic [NUM_TILES-1:0] free_empty;
  logic [NUM_TILES-1:0] bind_pick;
  logic [NUM_TILES-1:0] target;
  logic                 flow_bound;
  logic                 new_binding;

  always_comb begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      match_live[tile] = live_valid[tile] & (live_flow[tile] == head.flow);
      match_next[tile] = next_valid[tile] & (next_flow[tile] == head.flow);
      match_save[tile] = save_valid[tile] & (saving_flow[tile] == head.flow);
      tail_match[tile] = next_valid[tile] ? match_next[tile] : match_live[tile];
      tail_open[tile] = next_valid[tile] ? next_open[tile] : live_valid[tile] & live_open[tile];
      free_slot[tile] = tile_enable[tile] & ~next_valid[tile] & ~tail_open[tile];
      free_empty[tile] = free_slot[tile] & ~live_valid[tile];
    end
  end

  assign open_hit = tail_match & tail_open;
  assign closed_hit = tail_match & ~tail_open;
  assign flow_bound = |(match_live | match_next | match_save);

  // rule 3 prefers a tile with no live flow, then the lowest number
  always_comb begin
    logic [NUM_TILES-1:0] pool;
    logic                 found;
    pool = (|free_empty) ? free_empty : free_slot;
    bind_pick = '0;
    found = 1'b0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (pool[tile] && !found) begin
        bind_pick[tile] = 1'b1;
        found = 1'b1;
      end
    end
  end

  // rules 1 and 2: a bound flow goes to its tail tile or waits for its save
  always_comb begin
    new_binding = 1'b0;
    if (|open_hit) begin
      target = open_hit;
    end else if (|closed_hit) begin
      target = closed_hit;
    end else if (flow_bound) begin
      target = '0;
    end else begin
      target = bind_pick;
      new_binding = 1'b1;
    end
  end

  // one tile holds the flow as its tail, or none does and the flow binds
  logic bind_ready;

  assign bind_ready = |(bind_pick & ~fifo_full);
  assign dispatch = head_valid & ((|(tail_match & ~fifo_full)) | (~flow_bound & bind_ready));
  assign push = target & {NUM_TILES{dispatch}};
  assign push_swap = new_binding;

  // live save of a disabled idle tile
  logic [NUM_TILES-1:0] live_save;
  logic [NUM_TILES-1:0] reset_release;

  // A first beat of the live flow in the input register wins over its save,
  // and a pending flow reset holds every live save to keep the paths apart.
  assign live_save = ~tile_enable & live_valid & ~live_open & ~next_valid & ~save_valid & tile_idle & quiet
    & ~(match_live & {NUM_TILES{head_valid}}) & {NUM_TILES{~flow_reset_valid}};

  // table update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_valid <= '0;
      next_valid <= '0;
      save_valid <= '0;
      save_wait <= '0;
      rest_wait <= '0;
    end else begin
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        if (exchange[tile]) begin
          live_valid[tile] <= 1'b1;
          next_valid[tile] <= 1'b0;
          if (live_valid[tile]) begin
            save_valid[tile] <= 1'b1;
            save_wait[tile] <= 1'b1;
          end
        end
        if (push[tile] & new_binding) begin
          next_valid[tile] <= 1'b1;
          rest_wait[tile] <= 1'b1;
        end
        if (live_save[tile]) begin
          live_valid[tile] <= 1'b0;
          save_valid[tile] <= 1'b1;
          save_wait[tile] <= 1'b1;
        end
        if (reset_release[tile]) begin
          live_valid[tile] <= 1'b0;
        end
        if (rest_start[tile]) begin
          rest_wait[tile] <= 1'b0;
        end
        if (save_start[tile]) begin
          save_wait[tile] <= 1'b0;
        end
        if (save_done[tile]) begin
          save_valid[tile] <= 1'b0;
        end
      end
    end
  end

  // flows and open bits need no reset, their valid bits qualify them
  logic [NUM_TILES-1:0] table_enable;
  logic [NUM_TILES-1:0] table_clk;

  assign table_enable = exchange | push | live_save;

  nfa_clock_gate u_table_gate0 (.clk(clk), .enable(table_enable[0]), .test_enable(scan_en), .gated_clk(table_clk[0]));
  nfa_clock_gate u_table_gate1 (.clk(clk), .enable(table_enable[1]), .test_enable(scan_en), .gated_clk(table_clk[1]));
  nfa_clock_gate u_table_gate2 (.clk(clk), .enable(table_enable[2]), .test_enable(scan_en), .gated_clk(table_clk[2]));
  nfa_clock_gate u_table_gate3 (.clk(clk), .enable(table_enable[3]), .test_enable(scan_en), .gated_clk(table_clk[3]));
  nfa_clock_gate u_table_gate4 (.clk(clk), .enable(table_enable[4]), .test_enable(scan_en), .gated_clk(table_clk[4]));
  nfa_clock_gate u_table_gate5 (.clk(clk), .enable(table_enable[5]), .test_enable(scan_en), .gated_clk(table_clk[5]));
  nfa_clock_gate u_table_gate6 (.clk(clk), .enable(table_enable[6]), .test_enable(scan_en), .gated_clk(table_clk[6]));
  nfa_clock_gate u_table_gate7 (.clk(clk), .enable(table_enable[7]), .test_enable(scan_en), .gated_clk(table_clk[7]));

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_table
    logic [FLOW_WIDTH-1:0] live_flow_q;
    logic                  live_open_q;
    logic [FLOW_WIDTH-1:0] next_flow_q;
    logic                  next_open_q;
    logic                  next_saved_q;
    logic [FLOW_WIDTH-1:0] saving_flow_q;
    logic                  saving_live_q;

    always_ff @(posedge table_clk[tile]) begin
      if (exchange[tile]) begin
        live_flow_q <= next_flow_q;
        live_open_q <= next_open_q;
        saving_flow_q <= live_flow_q;
        saving_live_q <= 1'b0;
      end
      if (live_save[tile]) begin
        saving_flow_q <= live_flow_q;
        saving_live_q <= 1'b1;
      end
      // the last flag applies to the tail, which an exchange in the same
      // cycle turns from the next flow into the live flow
      if (push[tile]) begin
        if (new_binding) begin
          next_flow_q <= head.flow;
          next_open_q <= ~head.last;
          next_saved_q <= lookup_valid;
        end else if (next_valid[tile] & ~exchange[tile]) begin
          next_open_q <= ~head.last;
        end else begin
          live_open_q <= ~head.last;
        end
      end
    end

    assign live_flow[tile] = live_flow_q;
    assign live_open[tile] = live_open_q;
    assign next_flow[tile] = next_flow_q;
    assign next_open[tile] = next_open_q;
    assign rest_saved[tile] = next_saved_q;
    assign saving_flow[tile] = saving_flow_q;
    assign saving_live[tile] = saving_live_q;
  end

  // A flow binds only while unbound, so no save of it is in flight and its
  // valid bit holds until the restore; the bit is read here, a cycle early.
  assign lookup_flow = head.flow;
  assign rest_req = rest_wait;
  assign rest_flow = next_flow;
  assign save_req = save_wait;
  assign save_flow = saving_flow;
  assign save_live = saving_live;

  // flow reset waits until the flow is unbound or resident, closed and idle
  logic                 reset_ready;
  logic [NUM_TILES-1:0] reset_live;
  logic [NUM_TILES-1:0] reset_busy;

  always_comb begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      reset_live[tile] = live_valid[tile] & (live_flow[tile] == flow_reset_flow);
      reset_busy[tile] = (next_valid[tile] & (next_flow[tile] == flow_reset_flow))
        | (save_valid[tile] & (saving_flow[tile] == flow_reset_flow))
        | (reset_live[tile] & (live_open[tile] | next_valid[tile] | ~tile_idle[tile]));
    end
  end

  assign reset_ready = flow_reset_valid & ~flow_reset_done & ~(|reset_busy)
    & ~(head_valid & (head.flow == flow_reset_flow));
  assign reset_release = reset_live & {NUM_TILES{reset_ready}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_reset_done <= 1'b0;
      valid_clear <= 1'b0;
    end else begin
      flow_reset_done <= reset_ready;
      valid_clear <= reset_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_ready) begin
      valid_clear_flow <= flow_reset_flow;
    end
  end

  // drain and binding status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_drained <= '0;
      tile_bound <= '0;
    end else begin
      tile_drained <= ~tile_enable & tile_idle & quiet & ~live_valid & ~next_valid & ~save_valid;
      tile_bound <= live_valid | next_valid | save_valid | ~tile_idle;
    end
  end

endmodule
