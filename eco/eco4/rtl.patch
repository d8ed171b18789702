--- a/rtl/nfa_dispatch.sv
+++ b/rtl/nfa_dispatch.sv
@@ -140,10 +140,17 @@
     .gated_clk   (written_clk)
   );
 
+  // A beat taken in the cycle in which a reset of its flow completes binds
+  // while the flow's valid bit is being cleared and still reads it set. It
+  // counts as after the reset and starts the flow afresh.
+  logic head_saved;
+
+  assign head_saved = lookup_valid & ~(valid_clear & (valid_clear_flow == head.flow));
+
   always_ff @(posedge written_clk) begin
     written_beat <= {head.data, head.size, head.last, push_swap};
     bind_flow <= head.flow;
-    bind_saved <= lookup_valid;
+    bind_saved <= head_saved;
   end
 
   assign bind_tile = write_next & {NUM_TILES{written_beat.swap}};
@@ -439,7 +446,7 @@
         if (new_binding) begin
           next_flow_q <= head.flow;
           next_open_q <= ~head.last;
-          next_saved_q <= lookup_valid;
+          next_saved_q <= head_saved;
         end else if (next_valid[tile] & ~exchange[tile]) begin
           next_open_q <= ~head.last;
         end else begin
@@ -457,8 +464,9 @@
     assign saving_live[tile] = saving_live_q;
   end
 
-  // A flow binds only while unbound, so no save of it is in flight and its
-  // valid bit holds until the restore; the bit is read here, a cycle early.
+  // A flow binds only while unbound, so no save of it is in flight, and only
+  // a flow reset can clear its valid bit before the restore (head_saved).
+  // The bit is read here, a cycle early.
   assign lookup_flow = head.flow;
   assign rest_req = rest_wait;
   assign rest_flow = next_flow;
@@ -466,7 +474,8 @@
   assign save_flow = saving_flow;
   assign save_live = saving_live;
 
-  // flow reset waits until the flow is unbound or resident, closed and idle
+  // flow reset waits until the flow is unbound or resident, closed and idle,
+  // and no beat of it waits in the input register or the skid entry
   logic                 reset_ready;
   logic [NUM_TILES-1:0] reset_live;
   logic [NUM_TILES-1:0] reset_busy;
@@ -481,7 +490,7 @@
   end
 
   assign reset_ready = flow_reset_valid & ~flow_reset_done & ~(|reset_busy)
-    & ~(head_valid & (head.flow == flow_reset_flow));
+    & ~(head_valid & (head.flow == flow_reset_flow)) & ~(skid_valid & (skid.flow == flow_reset_flow));
   assign reset_release = reset_live & {NUM_TILES{reset_ready}};
 
   always_ff @(posedge clk) begin
