`timescale 1ns / 1ps

module scan_check #(
  parameter int CHAINS = 2
) (
  input  logic              shift_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MARKER_BITS = 16;

  // chain lengths from the stitcher's reports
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

  // A marker that ends in the chain's number, then 1100 repeated: any shift
  // of the pattern, also by a multiple of four, misplaces the marker, and a
  // crossing between two chains of one length shows in the number.
  function automatic logic pattern(int chain, int position);
    logic [MARKER_BITS-1:0] marker;
    marker = {12'b1011_1000_1101, 4'(chain)};
    if (position < MARKER_BITS) return marker[MARKER_BITS-1-position];
    return ((position - MARKER_BITS) % 4) < 2;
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
    scan_in = '0;
    #0;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, 0);
    for (int edges = 1; edges <= 3 * longest; edges++) begin
      @(negedge shift_clk);
      sample(edges);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, edges);
    end

    // Every stage starts unknown, so a known bit before the chain's length
    // means a shorter path from scan_in.
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %0d bits checked, %0d known bits before the length, %s",
               chain, length[chain], checked[chain], early[chain], length[chain] % 2 ? "inverted" : "not inverted");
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
