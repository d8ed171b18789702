`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int CHAINS = 2;
  localparam int MARKER_BITS = 12;
  localparam logic [MARKER_BITS-1:0] MARKER = 12'b1011_1000_1101;

  logic core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic res_full;
  logic res_valid;
  logic tile_busy;
  logic [31:0] cfg_rdata;
  logic [255:0] ctx_save_data;
  logic [31:0] res_data;

  nfa_tile dut (
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cls_first(1'b0),
    .cls_last(1'b0),
    .cls_valid(1'b0),
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .ctx_rest_beat(1'b0),
    .ctx_rest_valid(1'b0),
    .ctx_save_beat(1'b0),
    .ctx_save_grant(1'b0),
    .ctx_save_live(1'b0),
    .res_credit(1'b0),
    .res_full(res_full),
    .res_valid(res_valid),
    .scan_en(1'b1),
    .tile_busy(tile_busy),
    .cfg_addr(10'd0),
    .cfg_rdata(cfg_rdata),
    .cfg_wdata(32'd0),
    .cls_row(256'd0),
    .ctx_rest_data(256'd0),
    .ctx_rest_flow(8'd0),
    .ctx_save_data(ctx_save_data),
    .res_data(res_data),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial forever #(SHIFT_PERIOD / 2.0) core_clk = ~core_clk;

  // chain lengths from the stitcher's report
  int length [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $fatal(1, "no length given for chain %0d (+chain%0d=N)", chain, chain);
      end
      longest = longest > length[chain] ? longest : length[chain];
    end
  end

  // A marker, then 1100 repeated: any shift of the pattern, also by a
  // multiple of four, misplaces the marker. Chain 1 gets the complement, so a
  // crossing between the chains is seen as well.
  function automatic logic pattern(int chain, int position);
    logic bit_value;
    bit_value = position < MARKER_BITS ? MARKER[MARKER_BITS-1-position] : ((position - MARKER_BITS) % 4) < 2;
    return chain == 1 ? !bit_value : bit_value;
  endfunction

  // Bit k enters at the k-th rising edge and leaves after length edges, each
  // stage's QN inverting it once.
  int failures = 0;
  int checked [CHAINS];
  int early [CHAINS];

  task automatic sample(int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      if (edges < length[chain]) begin
        if (!$isunknown(scan_out[chain])) early[chain]++;
      end else if (edges - length[chain] < 2 * length[chain]) begin
        expected = pattern(chain, edges - length[chain]) ^ (length[chain] % 2);
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          failures++;
          if (failures <= 20) begin
            $error("chain %0d: bit %0d out as %b after %0d edges, expected %b", chain,
                   edges - length[chain], scan_out[chain], edges, expected);
          end
        end
      end
    end
  endtask

  initial begin
    #0;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, 0);
    for (int edges = 1; edges <= 3 * longest; edges++) begin
      @(negedge core_clk);
      sample(edges);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, edges);
    end

    // Every stage starts unknown, so a known bit before the chain's length
    // means a shorter path from scan_in.
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %0d bits checked, %0d known bits before the length",
               chain, length[chain], checked[chain], early[chain]);
      if (early[chain] != 0) begin
        $error("chain %0d: scan_out known before %0d edges", chain, length[chain]);
        failures++;
      end
      if (checked[chain] != 2 * length[chain]) begin
        $error("chain %0d: %0d bits checked of %0d", chain, checked[chain], 2 * length[chain]);
        failures++;
      end
    end
    if (failures != 0) $fatal(1, "SCAN_SHIFT FAIL");
    $display("SCAN_SHIFT PASS");
    $finish;
  end

endmodule
