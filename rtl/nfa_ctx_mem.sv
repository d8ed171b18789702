module nfa_ctx_mem (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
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
  logic [127:0] sram_wdata;

  // test mux
  always_comb begin
    if (bist_active) begin
      sram_ce = bist_ce;
      sram_we = bist_we;
      sram_addr = bist_addr;
      sram_wdata = {128{bist_wdata}};
    end else begin
      sram_ce = ce;
      sram_we = we;
      sram_addr = addr;
      sram_wdata = wdata;
    end
  end

  fakeram_256x128 u_sram (
    .rd_out  (rdata),
    .addr_in (sram_addr),
    .we_in   (sram_we),
    .wd_in   (sram_wdata),
    .clk     (clk),
    .ce_in   (sram_ce)
  );

  // bist compare, one cycle after the read
  assign bist_mismatch = bist_check & (rdata != {128{bist_expect}});

endmodule
