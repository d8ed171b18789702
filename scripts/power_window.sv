`timescale 1ns / 1ps

module power_window;

  localparam int MACROS = 12;

  // class SRAMs of tiles 0 to 7, then context macros 0 to 3
  string names [MACROS] = '{"u_cls_mem0", "u_cls_mem1", "u_cls_mem2", "u_cls_mem3", "u_cls_mem4", "u_cls_mem5",
                            "u_cls_mem6", "u_cls_mem7", "u_ctx_mem0", "u_ctx_mem1", "u_ctx_mem2", "u_ctx_mem3"};
  wire [MACROS-1:0] enable;
  wire [MACROS-1:0] write;

`ifdef POWER_TOP_RTL
  assign enable[0] = nfa_cluster_tb.dut.u_cls_mem0.u_sram.ce_in;
  assign enable[1] = nfa_cluster_tb.dut.u_cls_mem1.u_sram.ce_in;
  assign enable[2] = nfa_cluster_tb.dut.u_cls_mem2.u_sram.ce_in;
  assign enable[3] = nfa_cluster_tb.dut.u_cls_mem3.u_sram.ce_in;
  assign enable[4] = nfa_cluster_tb.dut.u_cls_mem4.u_sram.ce_in;
  assign enable[5] = nfa_cluster_tb.dut.u_cls_mem5.u_sram.ce_in;
  assign enable[6] = nfa_cluster_tb.dut.u_cls_mem6.u_sram.ce_in;
  assign enable[7] = nfa_cluster_tb.dut.u_cls_mem7.u_sram.ce_in;
  assign enable[8] = nfa_cluster_tb.dut.u_ctx_store.u_ctx_mem0.u_sram.ce_in;
  assign enable[9] = nfa_cluster_tb.dut.u_ctx_store.u_ctx_mem1.u_sram.ce_in;
  assign enable[10] = nfa_cluster_tb.dut.u_ctx_store.u_ctx_mem2.u_sram.ce_in;
  assign enable[11] = nfa_cluster_tb.dut.u_ctx_store.u_ctx_mem3.u_sram.ce_in;
  assign write[0] = nfa_cluster_tb.dut.u_cls_mem0.u_sram.we_in;
  assign write[1] = nfa_cluster_tb.dut.u_cls_mem1.u_sram.we_in;
  assign write[2] = nfa_cluster_tb.dut.u_cls_mem2.u_sram.we_in;
  assign write[3] = nfa_cluster_tb.dut.u_cls_mem3.u_sram.we_in;
  assign write[4] = nfa_cluster_tb.dut.u_cls_mem4.u_sram.we_in;
  assign write[5] = nfa_cluster_tb.dut.u_cls_mem5.u_sram.we_in;
  assign write[6] = nfa_cluster_tb.dut.u_cls_mem6.u_sram.we_in;
  assign write[7] = nfa_cluster_tb.dut.u_cls_mem7.u_sram.we_in;
  assign write[8] = nfa_cluster_tb.dut.u_ctx_store.u_ctx_mem0.u_sram.we_in;
  assign write[9] = nfa_cluster_tb.dut.u_ctx_store.u_ctx_mem1.u_sram.we_in;
  assign write[10] = nfa_cluster_tb.dut.u_ctx_store.u_ctx_mem2.u_sram.we_in;
  assign write[11] = nfa_cluster_tb.dut.u_ctx_store.u_ctx_mem3.u_sram.we_in;
`else
  assign enable[0] = nfa_cluster_tb.dut.\u_cls_mem0.u_sram .ce_in;
  assign enable[1] = nfa_cluster_tb.dut.\u_cls_mem1.u_sram .ce_in;
  assign enable[2] = nfa_cluster_tb.dut.\u_cls_mem2.u_sram .ce_in;
  assign enable[3] = nfa_cluster_tb.dut.\u_cls_mem3.u_sram .ce_in;
  assign enable[4] = nfa_cluster_tb.dut.\u_cls_mem4.u_sram .ce_in;
  assign enable[5] = nfa_cluster_tb.dut.\u_cls_mem5.u_sram .ce_in;
  assign enable[6] = nfa_cluster_tb.dut.\u_cls_mem6.u_sram .ce_in;
  assign enable[7] = nfa_cluster_tb.dut.\u_cls_mem7.u_sram .ce_in;
  assign enable[8] = nfa_cluster_tb.dut.\u_ctx_store.u_ctx_mem0.u_sram .ce_in;
  assign enable[9] = nfa_cluster_tb.dut.\u_ctx_store.u_ctx_mem1.u_sram .ce_in;
  assign enable[10] = nfa_cluster_tb.dut.\u_ctx_store.u_ctx_mem2.u_sram .ce_in;
  assign enable[11] = nfa_cluster_tb.dut.\u_ctx_store.u_ctx_mem3.u_sram .ce_in;
  assign write[0] = nfa_cluster_tb.dut.\u_cls_mem0.u_sram .we_in;
  assign write[1] = nfa_cluster_tb.dut.\u_cls_mem1.u_sram .we_in;
  assign write[2] = nfa_cluster_tb.dut.\u_cls_mem2.u_sram .we_in;
  assign write[3] = nfa_cluster_tb.dut.\u_cls_mem3.u_sram .we_in;
  assign write[4] = nfa_cluster_tb.dut.\u_cls_mem4.u_sram .we_in;
  assign write[5] = nfa_cluster_tb.dut.\u_cls_mem5.u_sram .we_in;
  assign write[6] = nfa_cluster_tb.dut.\u_cls_mem6.u_sram .we_in;
  assign write[7] = nfa_cluster_tb.dut.\u_cls_mem7.u_sram .we_in;
  assign write[8] = nfa_cluster_tb.dut.\u_ctx_store.u_ctx_mem0.u_sram .we_in;
  assign write[9] = nfa_cluster_tb.dut.\u_ctx_store.u_ctx_mem1.u_sram .we_in;
  assign write[10] = nfa_cluster_tb.dut.\u_ctx_store.u_ctx_mem2.u_sram .we_in;
  assign write[11] = nfa_cluster_tb.dut.\u_ctx_store.u_ctx_mem3.u_sram .we_in;
`endif

  // beats taken by the cluster
  longint beats = 0;

  always @(posedge nfa_cluster_tb.core_clk)
    if (nfa_cluster_tb.s_axis_tvalid === 1'b1 && nfa_cluster_tb.s_axis_tready === 1'b1) beats++;

  // The window of a run with traffic opens once a given number of beats has been taken, so that the
  // pipelines and the context store are full, and it must close before the last beat is offered. A
  // recording run is given the window that this found, and ends at its close.
  longint skip_beats;
  longint window_cycles;
  bit window_open = 1'b0;

  initial begin
    if ($value$plusargs("power_skip_beats=%d", skip_beats) && $value$plusargs("power_cycles=%d", window_cycles) &&
        !$test$plusargs("power_from_ps=")) begin
      wait (beats >= skip_beats);
      window_open = 1'b1;
      $display("FIGURE power_window_start_ps %0d", longint'($realtime * 1000.0));
      repeat (window_cycles) @(posedge nfa_cluster_tb.core_clk);
      $display("FIGURE power_window_end_ps %0d", longint'($realtime * 1000.0));
      window_open = 1'b0;
      if (nfa_cluster_tb.stream_index >= nfa_cluster_tb.stream_total)
        $error("the traffic ended inside the power window, at beat %0d", beats);
    end
  end

  final begin
    if (window_open) $error("the run ended inside the power window, at beat %0d", beats);
  end

  // In a recording run the macro accesses are counted from their pins in the window, and the run ends
  // with the window, since the activity file covers everything from its start to the end of the run.
  longint from_ps;
  longint to_ps;
  bit counting = 1'b0;
  longint cycles = 0;
  longint reads [MACROS];
  longint writes [MACROS];

  always @(negedge nfa_cluster_tb.core_clk) begin
    if (counting) begin
      cycles++;
      for (int i = 0; i < MACROS; i++) begin
        if (enable[i] === 1'b1 && write[i] === 1'b1) writes[i]++;
        else if (enable[i] === 1'b1 && write[i] === 1'b0) reads[i]++;
        else if (enable[i] !== 1'b0) $error("%s: enable or write enable unknown in the power window", names[i]);
      end
    end
  end

  initial begin
    foreach (reads[i]) reads[i] = 0;
    foreach (writes[i]) writes[i] = 0;
    if ($value$plusargs("power_from_ps=%d", from_ps) && $value$plusargs("power_to_ps=%d", to_ps)) begin
      #(from_ps / 1000.0);
      counting = 1'b1;
      #((to_ps - from_ps) / 1000.0);
      counting = 1'b0;
      $display("FIGURE power_cycles %0d", cycles);
      for (int i = 0; i < MACROS; i++) $display("FIGURE sram %s reads %0d writes %0d", names[i], reads[i], writes[i]);
      $display("POWER WINDOW END");
      $finish;
    end
  end

endmodule
