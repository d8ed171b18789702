module nfa_class_mem (
  input  logic         clk,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [255:0] rd_data,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wdata,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_mismatch
);

  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [255:0] sram_wdata;

  // test mux
  always_comb begin
    if (bist_active) begin
      sram_ce = bist_ce;
      sram_we = bist_we;
      sram_addr = bist_addr;
      sram_wdata = {256{bist_wdata}};
    end else begin
      sram_ce = rd_en | wr_en;
      sram_we = wr_en;
      sram_addr = wr_en ? wr_addr : rd_addr;
      sram_wdata = wr_data;
    end
  end

  fakeram7_256x256 u_sram (
    .rd_out  (rd_data),
    .addr_in (sram_addr),
    .we_in   (sram_we),
    .wd_in   (sram_wdata),
    .clk     (clk),
    .ce_in   (sram_ce)
  );

  // bist compare, one cycle after the read
  assign bist_mismatch = bist_check & (rd_data != {256{bist_expect}});

endmodule
