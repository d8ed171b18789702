package nfa_pkg;

  // sizing
  localparam int WINDOW = 6;
  localparam int NUM_TILES = 8;
  localparam int NUM_STATES = 256;
  localparam int NUM_COUNTERS = 16;
  localparam int COUNTER_WIDTH = 8;
  localparam int NUM_FLOWS = 256;
  localparam int FLOW_WIDTH = 8;

  // per-state configuration word
  localparam int CFG_PRED_LSB = 0;
  localparam int CFG_EPS_LSB = WINDOW;
  localparam int CFG_SELF_BIT = 2 * WINDOW;
  localparam int CFG_START_BIT = 2 * WINDOW + 1;
  localparam int CFG_ANCHOR_BIT = 2 * WINDOW + 2;
  localparam int CFG_ACCEPT_BIT = 2 * WINDOW + 3;
  localparam int CFG_STATE_BITS = 2 * WINDOW + 4;

  // counter configuration word
  localparam int CNT_LO_LSB = 0;
  localparam int CNT_HI_LSB = 8;
  localparam int CNT_STATE_LSB = 16;
  localparam int CNT_EXIT_LSB = 20;
  localparam int CNT_ENABLE_BIT = 24;

  // tile configuration address space
  localparam int TILE_CFG_ADDR_WIDTH = 10;
  localparam logic [9:0] TILE_CFG_COUNTER_BASE = 10'h100;

  // context beats
  localparam int CTX_BEAT_WIDTH = 256;
  localparam int CTX_OFFSET_LSB = 128;
  localparam int CTX_FLOW_LSB = 160;

  // tile boundary
  localparam int RES_CREDITS = 4;
  localparam int TILE_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 10;

  // cluster registers
  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_FLOW_RESET = 16'h0002;
  localparam logic [15:0] REG_BIST = 16'h0003;
  localparam logic [15:0] REG_CLASS_ROW = 16'h0004;
  localparam logic [15:0] REG_CLASS_DATA = 16'h0010;
  localparam int TILE_SELECT_BROADCAST = 8;

  // ring response status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_REJECTED = 2'd1;
  localparam logic [1:0] STATUS_UNKNOWN = 2'd2;
  localparam logic [1:0] STATUS_ABORTED = 2'd3;

endpackage
