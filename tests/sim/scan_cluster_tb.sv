`timescale 1ns / 1ps

module scan_cluster_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int CHAINS = 10;

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic s_axis_tready;
  logic m_res_valid;
  logic [31:0] m_res_data;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [31:0] ring_out_data;

  // both domains shift on the one tester clock
  nfa_cluster dut (
    .core_clk(shift_clk),
    .core_rst_n(1'b1),
    .ring_clk(shift_clk),
    .ring_rst_n(1'b1),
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
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial forever #(SHIFT_PERIOD / 2.0) shift_clk = ~shift_clk;

  scan_check #(.CHAINS(CHAINS)) u_check (
    .shift_clk(shift_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
