--- a/rtl/nfa_dispatch.sv
+++ b/rtl/nfa_dispatch.sv
@@ -45,11 +45,15 @@
   input  logic                                 lookup_valid
 );
 
+  // Each beat carries the tile enables of the cycle in which it was
+  // accepted: a first beat may bind to a tile that was enabled then, and
+  // such a tile is not drained while the beat waits.
   typedef struct packed {
     logic [63:0]           data;
     logic [2:0]            size;
     logic                  last;
     logic [FLOW_WIDTH-1:0] flow;
+    logic [NUM_TILES-1:0]  enabled;
   } beat_t;
 
   typedef struct packed {
@@ -74,6 +78,7 @@
     arriving.data = s_axis_tdata;
     arriving.last = s_axis_tlast;
     arriving.flow = s_axis_tuser;
+    arriving.enabled = tile_enable;
     arriving.size = 3'd0;
     for (int lane = 1; lane < 8; lane++) begin
       if (s_axis_tkeep[lane]) begin
@@ -291,7 +296,7 @@
       match_save[tile] = save_valid[tile] & (saving_flow[tile] == head.flow);
       tail_match[tile] = next_valid[tile] ? match_next[tile] : match_live[tile];
       tail_open[tile] = next_valid[tile] ? next_open[tile] : live_valid[tile] & live_open[tile];
-      free_slot[tile] = tile_enable[tile] & ~next_valid[tile] & ~tail_open[tile];
+      free_slot[tile] = (tile_enable[tile] | head.enabled[tile]) & ~next_valid[tile] & ~tail_open[tile];
       free_empty[tile] = free_slot[tile] & ~live_valid[tile];
     end
   end
@@ -344,8 +349,11 @@
 
   // A first beat of the live flow in the input register wins over its save,
   // and a pending flow reset holds every live save to keep the paths apart.
+  // A beat in the input register that may still bind to the tile holds it
+  // too, so that a save never starts in the cycle of a new binding.
   assign live_save = ~tile_enable & live_valid & ~live_open & ~next_valid & ~save_valid & tile_idle & quiet
-    & ~(match_live & {NUM_TILES{head_valid}}) & {NUM_TILES{~flow_reset_valid}};
+    & ~(match_live & {NUM_TILES{head_valid}}) & ~(head.enabled & {NUM_TILES{head_valid}})
+    & {NUM_TILES{~flow_reset_valid}};
 
   // table update
   always_ff @(posedge clk) begin
@@ -492,13 +500,15 @@
     end
   end
 
-  // drain and binding status
+  // drain and binding status; a tile is not drained while a beat accepted
+  // under its enable waits in the input register or the skid entry
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       tile_drained <= '0;
       tile_bound <= '0;
     end else begin
-      tile_drained <= ~tile_enable & tile_idle & quiet & ~live_valid & ~next_valid & ~save_valid;
+      tile_drained <= ~tile_enable & tile_idle & quiet & ~live_valid & ~next_valid & ~save_valid
+        & ~(head.enabled & {NUM_TILES{head_valid}}) & ~(skid.enabled & {NUM_TILES{skid_valid}});
       tile_bound <= live_valid | next_valid | save_valid | ~tile_idle;
     end
   end
