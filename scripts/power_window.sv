`timescale 1ns / 1ps

module power_window;

  // The activity of a run with traffic starts at the first beat offered, so
  // that the configuration load ahead of it is not averaged in.
  initial begin
    @(posedge nfa_cluster_tb.s_axis_tvalid);
    $display("FIGURE traffic_start_ns %0d", longint'($realtime));
  end

endmodule
