`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam real RESET_START = 5.0;
  localparam real RESET_LENGTH = 40.0;
  localparam real RUN_AFTER = 3000.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic ring_rst_n = 1'bx;
  logic s_axis_tready;
  logic m_res_valid;
  logic [31:0] m_res_data;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [9:0] scan_out;

  nfa_cluster dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(64'd0),
    .s_axis_tkeep(8'h01),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(8'd0),
    .m_res_valid(m_res_valid),
    .m_res_ready(1'b1),
    .m_res_data(m_res_data),
    .ring_in_valid(1'b0),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(1'b1),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  // clocks
  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.141;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // both resets at their minimum length
  bit core_acted = 1'b0;
  bit ring_acted = 1'b0;
  bit released = 1'b0;

  initial begin
    #(RESET_START);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
  end

  // The core reset acts within five core cycles, and a sixth covers an
  // asynchronous edge just after a clock edge. The ring reset is given the
  // whole minimum length, which is what it needs.
  initial begin
    #(RESET_START + 6 * CORE_PERIOD);
    core_acted = 1'b1;
  end

  initial begin
    #(RESET_START + RESET_LENGTH - 1.0);
    ring_acted = 1'b1;
  end

  // the ring node stays in reset for its synchronizer's two ring cycles
  bit ring_released = 1'b0;

  initial begin
    #(RESET_START + RESET_LENGTH + RING_PERIOD);
    ring_released = 1'b1;
  end

  // samples
  int core_samples = 0;
  int ring_samples = 0;
  int failures = 0;

  task automatic check(string name, logic value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) $error("%s is %b at %.3f ns", name, value, $realtime);
    end
  endtask

  // While in reset the outputs must also be 0.
  task automatic check_low(string name, logic value, logic in_reset);
    if (in_reset === 1'b1 && value !== 1'b0) begin
      failures++;
      if (failures <= 20) $error("%s is %b in reset at %.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_acted) begin
      core_samples++;
      check("s_axis_tready", s_axis_tready);
      check("m_res_valid", m_res_valid);
      check_low("s_axis_tready", s_axis_tready, !released);
      check_low("m_res_valid", m_res_valid, !released);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_acted) begin
      ring_samples++;
      check("ring_in_ready", ring_in_ready);
      check("ring_out_valid", ring_out_valid);
      check_low("ring_in_ready", ring_in_ready, !ring_released);
      check_low("ring_out_valid", ring_out_valid, !ring_released);
    end
  end

  // A start without unknowns would make the run prove nothing.
  int unknown_at_start = 0;

  initial begin
    #(RESET_START - 0.5);
    unknown_at_start = $isunknown(s_axis_tready) + $isunknown(m_res_valid) + $isunknown(ring_in_ready)
                     + $isunknown(ring_out_valid);
  end

  // end of run
  initial begin
    #(RESET_START + RESET_LENGTH + RUN_AFTER);
    $display("reset_x: %0d of 4 control outputs unknown before reset, %0d core samples, %0d ring samples, %0d failures",
             unknown_at_start, core_samples, ring_samples, failures);
    if (unknown_at_start == 0) begin
      $error("every control output was known before reset");
      failures++;
    end
    if (core_samples == 0 || ring_samples == 0) begin
      $error("no samples taken after reset");
      $fatal(1, "RESET_X FAIL");
    end
    if (failures != 0) $fatal(1, "RESET_X FAIL");
    $display("RESET_X PASS");
    $finish;
  end

endmodule
