--- a/rtl/nfa_cfg_ctrl.sv
+++ b/rtl/nfa_cfg_ctrl.sv
@@ -16,6 +16,7 @@
   output logic [7:0]   tile_enable,
   input  logic [7:0]   tile_drained,
   input  logic [7:0]   tile_bound,
+  input  logic         keep_error_set,
   output logic         flow_reset_valid,
   output logic [7:0]   flow_reset_flow,
   input  logic         flow_reset_done,
@@ -90,6 +91,8 @@
   logic [7:0] class_mask;
   logic [1:0] status;
   logic [31:0] read_data;
+  logic       keep_error;
+  logic       keep_error_clear;
 
   always_comb begin
     is_ctrl = request_addr == REG_CTRL;
@@ -125,7 +128,7 @@
     if (is_ctrl) begin
       read_data = {24'd0, tile_enable};
     end else if (is_status) begin
-      read_data = {16'd0, tile_bound, tile_drained};
+      read_data = {15'd0, keep_error, tile_bound, tile_drained};
     end else if (is_flow_reset) begin
       read_data = 32'd0;
     end else if (is_bist) begin
@@ -257,6 +260,17 @@
     end
   end
 
+  // keep mask error, on the free-running clock
+  assign keep_error_clear = (state == EXECUTE) && ring_up && is_status && request_write && request_wdata[16];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      keep_error <= 1'b0;
+    end else begin
+      keep_error <= keep_error_set | (keep_error & !keep_error_clear);
+    end
+  end
+
   // request capture
   logic request_clk;
 
--- a/rtl/nfa_cluster.sv
+++ b/rtl/nfa_cluster.sv
@@ -112,6 +112,13 @@
     .scan_en            (scan_en)
   );
 
+  // keep mask error
+  logic keep_legal;
+  logic keep_error_set;
+
+  assign keep_legal = s_axis_tkeep inside {8'h01, 8'h03, 8'h07, 8'h0f, 8'h1f, 8'h3f, 8'h7f, 8'hff};
+  assign keep_error_set = s_axis_tvalid & s_axis_tready & !keep_legal;
+
   nfa_cfg_ctrl u_cfg_ctrl (
     .clk                (core_clk),
     .rst_n              (core_rst_sync_n),
@@ -128,6 +135,7 @@
     .tile_enable        (tile_enable),
     .tile_drained       (tile_drained),
     .tile_bound         (tile_bound),
+    .keep_error_set     (keep_error_set),
     .flow_reset_valid   (flow_reset_valid),
     .flow_reset_flow    (flow_reset_flow),
     .flow_reset_done    (flow_reset_done),
