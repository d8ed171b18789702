module nfa_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  input  logic             scan_en
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam int PTR_WIDTH = ADDR_WIDTH + 1;
  localparam logic [PTR_WIDTH-1:0] FULL_COUNT = PTR_WIDTH'(DEPTH);

  logic [PTR_WIDTH-1:0]        wr_gray;
  logic [PTR_WIDTH-1:0]        wr_binary;
  logic [PTR_WIDTH-1:0]        wr_binary_next;
  logic [PTR_WIDTH-1:0]        rd_gray_seen;
  logic [PTR_WIDTH-1:0]        rd_binary_seen;
  logic                        wr_push;
  logic [DEPTH-1:0][WIDTH-1:0] words;

  logic [PTR_WIDTH-1:0]        rd_gray;
  logic [PTR_WIDTH-1:0]        rd_binary;
  logic [PTR_WIDTH-1:0]        rd_binary_next;
  logic [PTR_WIDTH-1:0]        wr_gray_seen;
  logic                        rd_pop;

  // gray to binary
  always_comb begin
    wr_binary[PTR_WIDTH-1] = wr_gray[PTR_WIDTH-1];
    rd_binary[PTR_WIDTH-1] = rd_gray[PTR_WIDTH-1];
    rd_binary_seen[PTR_WIDTH-1] = rd_gray_seen[PTR_WIDTH-1];
    for (int bit_index = PTR_WIDTH - 2; bit_index >= 0; bit_index--) begin
      wr_binary[bit_index] = wr_binary[bit_index+1] ^ wr_gray[bit_index];
      rd_binary[bit_index] = rd_binary[bit_index+1] ^ rd_gray[bit_index];
      rd_binary_seen[bit_index] = rd_binary_seen[bit_index+1] ^ rd_gray_seen[bit_index];
    end
  end

  assign wr_binary_next = wr_binary + 1'b1;
  assign rd_binary_next = rd_binary + 1'b1;

  // write side
  nfa_sync #(
    .WIDTH (PTR_WIDTH)
  ) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_seen)
  );

  assign wr_ready = wr_rst_n & ((wr_binary - rd_binary_seen) != FULL_COUNT);
  assign wr_push = wr_valid & wr_ready;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    nfa_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (wr_push && (wr_binary[ADDR_WIDTH-1:0] == ADDR_WIDTH'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign words[entry] = word;
  end

  // read side
  nfa_sync #(
    .WIDTH (PTR_WIDTH)
  ) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_seen)
  );

  // A pointer that resets jumps by several bits at once. Each side's reset must
  // therefore combine both port resets, each synchronized straight from its
  // port, so that the other side is already in reset when the jump arrives.
  assign rd_valid = rd_rst_n & (rd_gray != wr_gray_seen);
  assign rd_pop = rd_valid & rd_ready;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  assign rd_data = words[rd_binary[ADDR_WIDTH-1:0]];

endmodule
