module nfa_swap_ctrl
  import nfa_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [NUM_TILES-1:0]                 rest_req,
  input  logic [NUM_TILES-1:0][FLOW_WIDTH-1:0] rest_flow,
  input  logic [NUM_TILES-1:0]                 rest_saved,
  input  logic [NUM_TILES-1:0]                 save_req,
  input  logic [NUM_TILES-1:0][FLOW_WIDTH-1:0] save_flow,
  input  logic [NUM_TILES-1:0]                 save_live,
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

  // restores first, so that they overlap the drain of the previous packet,
  // except into a tile whose own shadow save still waits
  logic [NUM_TILES-1:0]  ready_restore;
  logic [NUM_TILES-1:0]  candidates;
  logic [NUM_TILES-1:0]  pick;
  logic                  start_save;
  logic                  start_restore;
  logic [FLOW_WIDTH-1:0] pick_rest_flow;
  logic                  pick_rest_saved;
  logic [FLOW_WIDTH-1:0] pick_save_flow;
  logic                  pick_save_live;

  assign ready_restore = rest_req & ~save_req;
  assign candidates = (|ready_restore) ? ready_restore : save_req;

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

  assign start_restore = (op == IDLE) & (|ready_restore);
  assign start_save = (op == IDLE) & ~(|ready_restore) & (|save_req);

  always_comb begin
    pick_rest_flow = '0;
    pick_rest_saved = 1'b0;
    pick_save_flow = '0;
    pick_save_live = 1'b0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (pick[tile]) begin
        pick_rest_flow = pick_rest_flow | rest_flow[tile];
        pick_rest_saved = pick_rest_saved | rest_saved[tile];
        pick_save_flow = pick_save_flow | save_flow[tile];
        pick_save_live = pick_save_live | save_live[tile];
      end
    end
  end

  // operation sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op <= IDLE;
      step <= '0;
      op_tile <= '0;
      op_flow <= '0;
      last_tile <= NUM_TILES'(1) << (NUM_TILES - 1);
    end else begin
      case (op)
        IDLE: begin
          step <= 3'd1;
          if (start_save) begin
            op <= SAVE;
            op_tile <= pick;
            op_flow <= pick_save_flow;
            last_tile <= pick;
          end else if (start_restore) begin
            op <= RESTORE;
            op_tile <= pick;
            op_flow <= pick_rest_flow;
            last_tile <= pick;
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_rest_valid <= '0;
      ctx_save_grant <= '0;
      rest_start <= '0;
      save_start <= '0;
    end else begin
      ctx_rest_valid <= start_restore ? pick : (op == RESTORE) ? op_tile : '0;
      ctx_save_grant <= start_save ? pick : (op == SAVE && step == 3'd1) ? op_tile : '0;
      rest_start <= start_restore ? pick : '0;
      save_start <= start_save ? pick : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_rest_beat <= 1'b0;
      ctx_rest_flow <= '0;
      rest_init <= 1'b0;
      ctx_save_beat <= 1'b0;
      ctx_save_live <= 1'b0;
    end else begin
      if (start_restore) begin
        ctx_rest_beat <= 1'b0;
        ctx_rest_flow <= pick_rest_flow;
        rest_init <= ~pick_rest_saved;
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_delayed <= '0;
      save_gate <= '0;
    end else begin
      grant_delayed <= ctx_save_grant;
      save_gate <= grant_delayed;
    end
  end

  // context macro ports
  assign pair_a_ce = (start_restore & pick_rest_saved) | (op == SAVE && step == 3'd4);
  assign pair_a_we = op == SAVE;
  assign pair_a_addr = (op == IDLE) ? pick_rest_flow : op_flow;
  assign pair_b_ce = ((op == RESTORE) & ~rest_init) | (op == SAVE && step == 3'd5);
  assign pair_b_we = op == SAVE;
  assign pair_b_addr = op_flow;

  // release once beat 1 is written
  assign save_done = (op == SAVE && step == 3'd5) ? op_tile : '0;
  assign valid_set = op == SAVE && step == 3'd5;
  assign valid_set_flow = op_flow;

  one_operation : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(ctx_rest_valid | ctx_save_grant));

endmodule
