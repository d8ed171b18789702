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
  output logic         bist_mismatch
);

  logic         test_active;
  logic         test_ce;
  logic         test_we;
  logic [7:0]   test_addr;
  logic         test_wdata;
  logic         test_read;
  logic         test_expect;

  // The engine's request is registered beside the macro, so the test mux
  // select and the write data fan out locally. These flops load every cycle
  // and have no reset, because the engine holds its request idle throughout
  // a reset.
  always_ff @(posedge clk) begin
    test_active <= bist_active;
    test_ce <= bist_ce;
    test_we <= bist_we;
    test_addr <= bist_addr;
    test_wdata <= bist_wdata;
  end

  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;

  // test mux
  always_comb begin
    if (test_active) begin
      sram_ce = test_ce;
      sram_we = test_we;
      sram_addr = test_addr;
      sram_wdata = {128{test_wdata}};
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

  // bist compare, registered here and gathered by the engine a cycle later
  always_ff @(posedge clk) begin
    test_read <= test_ce & ~test_we;
    test_expect <= test_wdata;
    bist_mismatch <= test_read & (rdata != {128{test_expect}});
  end

endmodule
