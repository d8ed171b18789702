module swap_miter
  import nfa_pkg::*;
#(
  parameter int RESET_CYCLES = 8,
  parameter bit BIND_FIRST = 1
) (
  input logic                                 global_clock,
  input logic                                 rst_n_in,
  input logic [NUM_TILES-1:0]                 rest_req_in,
  input logic [NUM_TILES-1:0][FLOW_WIDTH-1:0] rest_flow_in,
  input logic [NUM_TILES-1:0]                 rest_saved_in,
  input logic [NUM_TILES-1:0]                 save_req_in,
  input logic [NUM_TILES-1:0][FLOW_WIDTH-1:0] save_flow_in,
  input logic [NUM_TILES-1:0]                 save_live_in,
  input logic [NUM_TILES-1:0]                 bind_tile_in,
  input logic [FLOW_WIDTH-1:0]                bind_flow_in,
  input logic                                 bind_saved_in
);

  logic clk = 1'b0;

  // any pace of the clock will do for a synchronous unit
  always_ff @(posedge global_clock) clk <= !clk;

  // inputs change just after a rising edge, as from the dispatcher's registers
  logic                                 rst_n = 1'b0;
  logic [NUM_TILES-1:0]                 rest_req;
  logic [NUM_TILES-1:0][FLOW_WIDTH-1:0] rest_flow;
  logic [NUM_TILES-1:0]                 rest_saved;
  logic [NUM_TILES-1:0]                 save_req;
  logic [NUM_TILES-1:0][FLOW_WIDTH-1:0] save_flow;
  logic [NUM_TILES-1:0]                 save_live;
  logic [NUM_TILES-1:0]                 bind_tile;
  logic [FLOW_WIDTH-1:0]                bind_flow;
  logic                                 bind_saved;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_in;
    rest_req <= rest_req_in;
    rest_flow <= rest_flow_in;
    rest_saved <= rest_saved_in;
    save_req <= save_req_in;
    save_flow <= save_flow_in;
    save_live <= save_live_in;
    bind_tile <= bind_tile_in;
    bind_flow <= bind_flow_in;
    bind_saved <= bind_saved_in;
  end

  typedef struct packed {
    logic [NUM_TILES-1:0]  rest_start;
    logic [NUM_TILES-1:0]  save_start;
    logic [NUM_TILES-1:0]  save_done;
    logic [NUM_TILES-1:0]  ctx_rest_valid;
    logic                  ctx_rest_beat;
    logic [FLOW_WIDTH-1:0] ctx_rest_flow;
    logic [NUM_TILES-1:0]  ctx_save_grant;
    logic                  ctx_save_beat;
    logic                  ctx_save_live;
    logic [NUM_TILES-1:0]  save_gate;
    logic                  pair_a_ce;
    logic                  pair_a_we;
    logic [FLOW_WIDTH-1:0] pair_a_addr;
    logic                  pair_b_ce;
    logic                  pair_b_we;
    logic [FLOW_WIDTH-1:0] pair_b_addr;
    logic                  rest_init;
    logic                  valid_set;
    logic [FLOW_WIDTH-1:0] valid_set_flow;
  } pins_t;

  pins_t design_pins;
  pins_t mutant_pins;

  `define SWAP_PINS(pins) .rest_start (pins.rest_start), .save_start (pins.save_start), .save_done (pins.save_done), \
    .ctx_rest_valid (pins.ctx_rest_valid), .ctx_rest_beat (pins.ctx_rest_beat), .ctx_rest_flow (pins.ctx_rest_flow), \
    .ctx_save_grant (pins.ctx_save_grant), .ctx_save_beat (pins.ctx_save_beat), .ctx_save_live (pins.ctx_save_live), \
    .save_gate (pins.save_gate), .pair_a_ce (pins.pair_a_ce), .pair_a_we (pins.pair_a_we), \
    .pair_a_addr (pins.pair_a_addr), .pair_b_ce (pins.pair_b_ce), .pair_b_we (pins.pair_b_we), \
    .pair_b_addr (pins.pair_b_addr), .rest_init (pins.rest_init), .valid_set (pins.valid_set), \
    .valid_set_flow (pins.valid_set_flow)

  `define SWAP_INPUTS .clk, .scan_en (1'b0), .rest_req, .rest_flow, .rest_saved, .save_req, .save_flow, .save_live, \
    .bind_tile, .bind_flow, .bind_saved

  // the mutant's reset register is stuck at 1
  nfa_swap_ctrl u_design (`SWAP_INPUTS, .rst_n (rst_n), `SWAP_PINS(design_pins));
  nfa_swap_ctrl u_mutant (`SWAP_INPUTS, .rst_n (1'b1), `SWAP_PINS(mutant_pins));

  // resets of at least RESET_CYCLES cycles, the first from the start
  logic                 released = 1'b0;
  logic [5:0]           low_cycles = '0;
  logic [NUM_TILES-1:0] bound = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_cycles <= (low_cycles == 6'(RESET_CYCLES)) ? low_cycles : low_cycles + 6'd1;
      bound <= '0;
    end else begin
      low_cycles <= '0;
      released <= 1'b1;
      bound <= bound | bind_tile;
    end
  end

  // the dispatcher's reset register is loaded with the swap controller's, and
  // it clears all three requests. After a reset a tile asks for a restore or
  // a save only from the cycle of its first binding on.
  always_comb begin
    if (!released && low_cycles == 0) assume (!rst_n_in);
    if (!rst_n && low_cycles < 6'(RESET_CYCLES - 1)) assume (!rst_n_in);
    if (!rst_n && low_cycles != 0) assume (rest_req == '0 && save_req == '0 && bind_tile == '0);
    if (rst_n && BIND_FIRST) assume (((rest_req | save_req) & ~(bound | bind_tile)) == '0);
  end

  // every pin in the cycles that its reader takes it
  always_comb begin
    if (rst_n && released) begin
      assert (design_pins.rest_start == mutant_pins.rest_start);
      assert (design_pins.save_start == mutant_pins.save_start);
      assert (design_pins.save_done == mutant_pins.save_done);
      assert (design_pins.ctx_rest_valid == mutant_pins.ctx_rest_valid);
      assert (design_pins.ctx_save_grant == mutant_pins.ctx_save_grant);
      assert (design_pins.save_gate == mutant_pins.save_gate);
      assert (design_pins.pair_a_ce == mutant_pins.pair_a_ce);
      assert (design_pins.pair_a_we == mutant_pins.pair_a_we);
      assert (design_pins.pair_b_ce == mutant_pins.pair_b_ce);
      assert (design_pins.pair_b_we == mutant_pins.pair_b_we);
      assert (design_pins.valid_set == mutant_pins.valid_set);
      if (design_pins.ctx_rest_valid != '0) begin
        assert (design_pins.ctx_rest_beat == mutant_pins.ctx_rest_beat);
        assert (design_pins.ctx_rest_flow == mutant_pins.ctx_rest_flow);
        assert (design_pins.rest_init == mutant_pins.rest_init);
      end
      if (design_pins.ctx_save_grant != '0) begin
        assert (design_pins.ctx_save_beat == mutant_pins.ctx_save_beat);
        assert (design_pins.ctx_save_live == mutant_pins.ctx_save_live);
      end
      if (design_pins.pair_a_ce) assert (design_pins.pair_a_addr == mutant_pins.pair_a_addr);
      if (design_pins.pair_b_ce) assert (design_pins.pair_b_addr == mutant_pins.pair_b_addr);
      if (design_pins.valid_set) assert (design_pins.valid_set_flow == mutant_pins.valid_set_flow);
    end
  end

  // saves and restores after a reset
  always_comb begin
    if (rst_n && released) begin
      cover (design_pins.save_done != '0);
      cover (u_design.start_restore && design_pins.pair_a_ce);
      cover (!u_design.use_fresh && u_design.start_restore);
      cover ($countones(u_design.save_waiting) > 1 && design_pins.save_start != '0);
    end
  end

endmodule
