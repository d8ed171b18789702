--- a/rtl/nfa_dispatch.sv
+++ b/rtl/nfa_dispatch.sv
@@ -466,7 +466,8 @@
   assign save_flow = saving_flow;
   assign save_live = saving_live;
 
-  // flow reset waits until the flow is unbound or resident, closed and idle
+  // flow reset waits until the flow is unbound or resident, closed and idle,
+  // and no beat of it waits in the input register or the skid entry
   logic                 reset_ready;
   logic [NUM_TILES-1:0] reset_live;
   logic [NUM_TILES-1:0] reset_busy;
@@ -481,7 +482,7 @@
   end
 
   assign reset_ready = flow_reset_valid & ~flow_reset_done & ~(|reset_busy)
-    & ~(head_valid & (head.flow == flow_reset_flow));
+    & ~(head_valid & (head.flow == flow_reset_flow)) & ~(skid_valid & (skid.flow == flow_reset_flow));
   assign reset_release = reset_live & {NUM_TILES{reset_ready}};
 
   always_ff @(posedge clk) begin
