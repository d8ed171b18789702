module nfa_cluster_wrapper (
  core_clk,
  core_rst_n,
  ring_clk,
  ring_rst_n,
  s_axis_tvalid,
  s_axis_tready,
  s_axis_tdata,
  s_axis_tkeep,
  s_axis_tlast,
  s_axis_tuser,
  m_res_valid,
  m_res_ready,
  m_res_data,
  ring_in_valid,
  ring_in_ready,
  ring_in_data,
  ring_out_valid,
  ring_out_ready,
  ring_out_data,
  scan_en,
  scan_in,
  scan_out
);
  input core_clk;
  input core_rst_n;
  input ring_clk;
  input ring_rst_n;
  input s_axis_tvalid;
  output s_axis_tready;
  input [63:0] s_axis_tdata;
  input [7:0] s_axis_tkeep;
  input s_axis_tlast;
  input [7:0] s_axis_tuser;
  output m_res_valid;
  input m_res_ready;
  output [31:0] m_res_data;
  input ring_in_valid;
  output ring_in_ready;
  input [31:0] ring_in_data;
  output ring_out_valid;
  input ring_out_ready;
  output [31:0] ring_out_data;
  input scan_en;
  input [9:0] scan_in;
  output [9:0] scan_out;

  nfa_cluster u_cluster (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_res_valid(m_res_valid),
    .m_res_ready(m_res_ready),
    .m_res_data(m_res_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
