module nfa_swap_ctrl
  import nfa_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [NUM_TILES-1:0]                 rest_req,
  input  logic [NUM_TILES-1:0][FLOW_WIDTH-1:0] rest_flow,
  input  logic [NUM_TILES-1:0]                 rest_saved,
  input  logic [NUM_TILES-1:0]                 save_req,
  input  logic [NUM_TILES-1:0][FLOW_WIDTH-1:0] save_flow,
  input  logic [NUM_TILES-1:0]                 save_live,
  input  logic [NUM_TILES-1:0]                 bind_tile,
  input  logic [FLOW_WIDTH-1:0]                bind_flow,
  input  logic                                 bind_saved,
  output logic [NUM_TILES-1:0]                 rest_start,
  output logic [NUM_TILES-1:0]                 save_start,
  output logic [NUM_TILES-1:0]                 save_done,
  output logic [NUM_TILES-1:0]                 ctx_rest_valid,
  output logic                                 ctx_rest_beat,
  output logic [FLOW_WIDTH-1:0]                ctx_rest_flow,
  output logic [NUM_TILES-1:0]                 ctx_save_grant,
  output logic                                 ctx_save_beat,
  output logic                                 ctx_save_live,
  output logic [NUM_TILES-1:0]                 save_gate,
  output logic                                 pair_a_ce,
  output logic                                 pair_a_we,
  output logic [FLOW_WIDTH-1:0]                pair_a_addr,
  output logic                                 pair_b_ce,
  output logic                                 pair_b_we,
  output logic [FLOW_WIDTH-1:0]                pair_b_addr,
  output logic                                 rest_init,
  output logic                                 valid_set,
  output logic [FLOW_WIDTH-1:0]                valid_set_flow
);

  typedef enum logic [1:0] {
    IDLE,
    SAVE,
    RESTORE
  } op_t;

  op_t                   op;
  logic [2:0]            step;
  logic [NUM_TILES-1:0]  op_tile;
  logic [FLOW_WIDTH-1:0] op_flow;
  logic [NUM_TILES-1:0]  last_tile;

  // the controller's registers stop while no request or beat is in flight
  logic work_clk;
  logic active;

  nfa_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (active | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  // requests, registered beside the context macros
  logic [NUM_TILES-1:0]                 rest_waiting;
  logic [NUM_TILES-1:0][FLOW_WIDTH-1:0] rest_waiting_flow;
  logic [NUM_TILES-1:0]                 rest_waiting_saved;
  logic [NUM_TILES-1:0]                 save_waiting;
  logic [NUM_TILES-1:0][FLOW_WIDTH-1:0] save_waiting_flow;
  logic [NUM_TILES-1:0]                 save_waiting_live;
  logic [NUM_TILES-1:0]                 served;

  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      rest_waiting <= '0;
      save_waiting <= '0;
    end else begin
      rest_waiting <= rest_req;
      save_waiting <= save_req;
    end
  end

  // a request's flow is steady from the cycle it rises until it is cleared
  logic copy_clk;

  nfa_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      ((|rest_req) | (|save_req)),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    rest_waiting_flow <= rest_flow;
    rest_waiting_saved <= rest_saved;
    save_waiting_flow <= save_flow;
    save_waiting_live <= save_live;
  end

  // The copy of a served restore request stays up for two more cycles, and a
  // binding of the cycle before is served from the dispatcher's own register,
  // so that an idle controller reads its row without waiting for the copy.
  logic [NUM_TILES-1:0]  queued;
  logic [NUM_TILES-1:0]  fresh;
  logic [NUM_TILES-1:0]  candidates;
  logic [NUM_TILES-1:0]  pick;
  logic [NUM_TILES-1:0]  rest_tile;
  logic                  use_fresh;
  logic                  start_save;
  logic                  start_restore;
  logic [FLOW_WIDTH-1:0] pick_rest_flow;
  logic                  pick_rest_saved;
  logic [FLOW_WIDTH-1:0] pick_save_flow;
  logic                  pick_save_live;
  logic [FLOW_WIDTH-1:0] rest_flow_next;
  logic                  rest_saved_next;

  // restores first, so that they overlap the drain of the previous packet,
  // except into a tile whose own shadow save still waits
  assign queued = rest_waiting & ~served & ~save_waiting;
  assign fresh = bind_tile & ~save_waiting;
  assign candidates = (|queued) ? queued : save_waiting;

  always_comb begin
    logic found;
    pick = '0;
    found = 1'b0;
    for (int step_count = 1; step_count <= NUM_TILES; step_count++) begin
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        if (last_tile[(tile + NUM_TILES - step_count) % NUM_TILES] && candidates[tile] && !found) begin
          pick[tile] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  assign use_fresh = ~(|queued);
  assign start_restore = (op == IDLE) & ((|queued) | (|fresh));
  assign start_save = (op == IDLE) & ~(|queued) & ~(|fresh) & (|save_waiting);

  always_comb begin
    pick_rest_flow = '0;
    pick_rest_saved = 1'b0;
    pick_save_flow = '0;
    pick_save_live = 1'b0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (pick[tile]) begin
        pick_rest_flow = pick_rest_flow | rest_waiting_flow[tile];
        pick_rest_saved = pick_rest_saved | rest_waiting_saved[tile];
        pick_save_flow = pick_save_flow | save_waiting_flow[tile];
        pick_save_live = pick_save_live | save_waiting_live[tile];
      end
    end
  end

  assign rest_tile = use_fresh ? fresh : pick;
  assign rest_flow_next = use_fresh ? bind_flow : pick_rest_flow;
  assign rest_saved_next = use_fresh ? bind_saved : pick_rest_saved;

  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      served <= '0;
    end else begin
      served <= (served & rest_waiting) | (start_restore ? rest_tile : '0);
    end
  end

  // operation sequence
  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      op <= IDLE;
      step <= '0;
      op_tile <= '0;
      op_flow <= '0;
      last_tile <= NUM_TILES'(1) << (NUM_TILES - 1);
    end else begin
      case (op)
        IDLE: begin
          if (start_save) begin
            op <= SAVE;
            step <= 3'd1;
            op_tile <= pick;
            op_flow <= pick_save_flow;
            last_tile <= pick;
          end else if (start_restore) begin
            op <= RESTORE;
            op_tile <= rest_tile;
            op_flow <= rest_flow_next;
            last_tile <= rest_tile;
          end
        end
        SAVE: begin
          step <= step + 3'd1;
          if (step == 3'd5) begin
            op <= IDLE;
          end
        end
        default: begin
          op <= IDLE;
        end
      endcase
    end
  end

  // tile pins: restore beats at r+1 and r+2, save grants at m+1 and m+2
  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      ctx_rest_valid <= '0;
      ctx_save_grant <= '0;
      rest_start <= '0;
      save_start <= '0;
    end else begin
      ctx_rest_valid <= start_restore ? rest_tile : (op == RESTORE) ? op_tile : '0;
      ctx_save_grant <= start_save ? pick : (op == SAVE && step == 3'd1) ? op_tile : '0;
      rest_start <= start_restore ? rest_tile : '0;
      save_start <= start_save ? pick : '0;
    end
  end

  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      ctx_rest_beat <= 1'b0;
      ctx_rest_flow <= '0;
      rest_init <= 1'b0;
      ctx_save_beat <= 1'b0;
      ctx_save_live <= 1'b0;
    end else begin
      if (start_restore) begin
        ctx_rest_beat <= 1'b0;
        ctx_rest_flow <= rest_flow_next;
        rest_init <= ~rest_saved_next;
      end else if (op == RESTORE) begin
        ctx_rest_beat <= 1'b1;
      end
      if (start_save) begin
        ctx_save_beat <= 1'b0;
        ctx_save_live <= pick_save_live;
      end else if (op == SAVE && step == 3'd1) begin
        ctx_save_beat <= 1'b1;
      end
    end
  end

  // a save beat reaches the tile pins two cycles after its grant
  logic [NUM_TILES-1:0] grant_delayed;

  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      grant_delayed <= '0;
      save_gate <= '0;
    end else begin
      grant_delayed <= ctx_save_grant;
      save_gate <= grant_delayed;
    end
  end

  assign active = (op != IDLE) | (|rest_req) | (|save_req) | (|rest_waiting) | (|save_waiting) | (|served) | (|bind_tile)
    | (|ctx_rest_valid) | (|ctx_save_grant) | (|grant_delayed) | (|save_gate) | (|rest_start) | (|save_start);

  // context macro ports
  assign pair_a_ce = (start_restore & rest_saved_next) | (op == SAVE && step == 3'd4);
  assign pair_a_we = op == SAVE;
  assign pair_a_addr = (op == IDLE) ? rest_flow_next : op_flow;
  assign pair_b_ce = ((op == RESTORE) & ~rest_init) | (op == SAVE && step == 3'd5);
  assign pair_b_we = op == SAVE;
  assign pair_b_addr = op_flow;

  // release once beat 1 is written
  assign save_done = (op == SAVE && step == 3'd5) ? op_tile : '0;
  assign valid_set = op == SAVE && step == 3'd5;
  assign valid_set_flow = op_flow;

endmodule
