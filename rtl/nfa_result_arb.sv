module nfa_result_arb
  import nfa_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [NUM_TILES-1:0]         res_valid,
  input  logic [NUM_TILES-1:0][31:0]   res_data,
  output logic [NUM_TILES-1:0]         res_credit,
  output logic                         m_res_valid,
  input  logic                         m_res_ready,
  output logic [31:0]                  m_res_data
);

  localparam int DEPTH = RES_CREDITS;
  localparam int PTR_WIDTH = $clog2(DEPTH);

  logic [NUM_TILES-1:0][PTR_WIDTH-1:0] write_ptr;
  logic [NUM_TILES-1:0][PTR_WIDTH-1:0] read_ptr;
  logic [NUM_TILES-1:0][PTR_WIDTH:0]   fill;
  logic [NUM_TILES-1:0][DEPTH-1:0][31:0] entry;
  logic [NUM_TILES-1:0][31:0]          head;
  logic [NUM_TILES-1:0]                ready_tile;
  logic [NUM_TILES-1:0]                pick;
  logic [NUM_TILES-1:0]                pop;
  logic [NUM_TILES-1:0]                last_pick;
  logic                                load;

  // pointers, credits and the round robin stop while no result is in flight
  logic work_clk;

  nfa_clock_gate u_work_gate (
    .clk         (clk),
    .enable      ((|res_valid) | (|ready_tile) | m_res_valid | (|res_credit) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  // per-tile buffers, one gate per entry
  logic [NUM_TILES*DEPTH-1:0] slot_write;
  logic [NUM_TILES*DEPTH-1:0] slot_clk;

  nfa_clock_gate u_tile0_slot0_gate (.clk(clk), .enable(slot_write[0]), .test_enable(scan_en), .gated_clk(slot_clk[0]));
  nfa_clock_gate u_tile0_slot1_gate (.clk(clk), .enable(slot_write[1]), .test_enable(scan_en), .gated_clk(slot_clk[1]));
  nfa_clock_gate u_tile0_slot2_gate (.clk(clk), .enable(slot_write[2]), .test_enable(scan_en), .gated_clk(slot_clk[2]));
  nfa_clock_gate u_tile0_slot3_gate (.clk(clk), .enable(slot_write[3]), .test_enable(scan_en), .gated_clk(slot_clk[3]));
  nfa_clock_gate u_tile1_slot0_gate (.clk(clk), .enable(slot_write[4]), .test_enable(scan_en), .gated_clk(slot_clk[4]));
  nfa_clock_gate u_tile1_slot1_gate (.clk(clk), .enable(slot_write[5]), .test_enable(scan_en), .gated_clk(slot_clk[5]));
  nfa_clock_gate u_tile1_slot2_gate (.clk(clk), .enable(slot_write[6]), .test_enable(scan_en), .gated_clk(slot_clk[6]));
  nfa_clock_gate u_tile1_slot3_gate (.clk(clk), .enable(slot_write[7]), .test_enable(scan_en), .gated_clk(slot_clk[7]));
  nfa_clock_gate u_tile2_slot0_gate (.clk(clk), .enable(slot_write[8]), .test_enable(scan_en), .gated_clk(slot_clk[8]));
  nfa_clock_gate u_tile2_slot1_gate (.clk(clk), .enable(slot_write[9]), .test_enable(scan_en), .gated_clk(slot_clk[9]));
  nfa_clock_gate u_tile2_slot2_gate (.clk(clk), .enable(slot_write[10]), .test_enable(scan_en), .gated_clk(slot_clk[10]));
  nfa_clock_gate u_tile2_slot3_gate (.clk(clk), .enable(slot_write[11]), .test_enable(scan_en), .gated_clk(slot_clk[11]));
  nfa_clock_gate u_tile3_slot0_gate (.clk(clk), .enable(slot_write[12]), .test_enable(scan_en), .gated_clk(slot_clk[12]));
  nfa_clock_gate u_tile3_slot1_gate (.clk(clk), .enable(slot_write[13]), .test_enable(scan_en), .gated_clk(slot_clk[13]));
  nfa_clock_gate u_tile3_slot2_gate (.clk(clk), .enable(slot_write[14]), .test_enable(scan_en), .gated_clk(slot_clk[14]));
  nfa_clock_gate u_tile3_slot3_gate (.clk(clk), .enable(slot_write[15]), .test_enable(scan_en), .gated_clk(slot_clk[15]));
  nfa_clock_gate u_tile4_slot0_gate (.clk(clk), .enable(slot_write[16]), .test_enable(scan_en), .gated_clk(slot_clk[16]));
  nfa_clock_gate u_tile4_slot1_gate (.clk(clk), .enable(slot_write[17]), .test_enable(scan_en), .gated_clk(slot_clk[17]));
  nfa_clock_gate u_tile4_slot2_gate (.clk(clk), .enable(slot_write[18]), .test_enable(scan_en), .gated_clk(slot_clk[18]));
  nfa_clock_gate u_tile4_slot3_gate (.clk(clk), .enable(slot_write[19]), .test_enable(scan_en), .gated_clk(slot_clk[19]));
  nfa_clock_gate u_tile5_slot0_gate (.clk(clk), .enable(slot_write[20]), .test_enable(scan_en), .gated_clk(slot_clk[20]));
  nfa_clock_gate u_tile5_slot1_gate (.clk(clk), .enable(slot_write[21]), .test_enable(scan_en), .gated_clk(slot_clk[21]));
  nfa_clock_gate u_tile5_slot2_gate (.clk(clk), .enable(slot_write[22]), .test_enable(scan_en), .gated_clk(slot_clk[22]));
  nfa_clock_gate u_tile5_slot3_gate (.clk(clk), .enable(slot_write[23]), .test_enable(scan_en), .gated_clk(slot_clk[23]));
  nfa_clock_gate u_tile6_slot0_gate (.clk(clk), .enable(slot_write[24]), .test_enable(scan_en), .gated_clk(slot_clk[24]));
  nfa_clock_gate u_tile6_slot1_gate (.clk(clk), .enable(slot_write[25]), .test_enable(scan_en), .gated_clk(slot_clk[25]));
  nfa_clock_gate u_tile6_slot2_gate (.clk(clk), .enable(slot_write[26]), .test_enable(scan_en), .gated_clk(slot_clk[26]));
  nfa_clock_gate u_tile6_slot3_gate (.clk(clk), .enable(slot_write[27]), .test_enable(scan_en), .gated_clk(slot_clk[27]));
  nfa_clock_gate u_tile7_slot0_gate (.clk(clk), .enable(slot_write[28]), .test_enable(scan_en), .gated_clk(slot_clk[28]));
  nfa_clock_gate u_tile7_slot1_gate (.clk(clk), .enable(slot_write[29]), .test_enable(scan_en), .gated_clk(slot_clk[29]));
  nfa_clock_gate u_tile7_slot2_gate (.clk(clk), .enable(slot_write[30]), .test_enable(scan_en), .gated_clk(slot_clk[30]));
  nfa_clock_gate u_tile7_slot3_gate (.clk(clk), .enable(slot_write[31]), .test_enable(scan_en), .gated_clk(slot_clk[31]));

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_buf
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      assign slot_write[tile*DEPTH+slot] = res_valid[tile] & (write_ptr[tile] == PTR_WIDTH'(slot));

      logic [31:0] slot_data;

      always_ff @(posedge slot_clk[tile*DEPTH+slot]) begin
        slot_data <= res_data[tile];
      end

      assign entry[tile][slot] = slot_data;
    end

    always_ff @(posedge work_clk) begin
      if (!rst_n) begin
        write_ptr[tile] <= '0;
        read_ptr[tile] <= '0;
        fill[tile] <= '0;
      end else begin
        if (res_valid[tile]) begin
          write_ptr[tile] <= write_ptr[tile] + 1'b1;
        end
        if (pop[tile]) begin
          read_ptr[tile] <= read_ptr[tile] + 1'b1;
        end
        if (res_valid[tile] & ~pop[tile]) begin
          fill[tile] <= fill[tile] + 1'b1;
        end else if (~res_valid[tile] & pop[tile]) begin
          fill[tile] <= fill[tile] - 1'b1;
        end
      end
    end

    assign ready_tile[tile] = fill[tile] != '0;
    assign head[tile] = entry[tile][read_ptr[tile]];
  end

  // round robin from the tile after the last one served
  always_comb begin
    logic found;
    pick = '0;
    found = 1'b0;
    for (int step = 1; step <= NUM_TILES; step++) begin
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        if (last_pick[(tile + NUM_TILES - step) % NUM_TILES] && ready_tile[tile] && !found) begin
          pick[tile] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  assign load = ~m_res_valid | m_res_ready;
  assign pop = pick & {NUM_TILES{load}};

  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      last_pick <= NUM_TILES'(1) << (NUM_TILES - 1);
    end else if (|pop) begin
      last_pick <= pick;
    end
  end

  // output register
  logic output_clk;
  logic [31:0] picked;

  always_comb begin
    picked = '0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (pick[tile]) begin
        picked = picked | head[tile];
      end
    end
  end

  nfa_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load & (|ready_tile)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_res_data <= picked;
  end

  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      m_res_valid <= 1'b0;
    end else if (load) begin
      m_res_valid <= |ready_tile;
    end
  end

  // one credit back for every freed entry
  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      res_credit <= '0;
    end else begin
      res_credit <= pop;
    end
  end

endmodule
