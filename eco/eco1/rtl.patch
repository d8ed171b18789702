--- a/rtl/nfa_accept_reduce.sv
+++ b/rtl/nfa_accept_reduce.sv
@@ -61,7 +61,7 @@
       group_any[group] = hits[group] != '0;
       group_several[group] = (hits[group] & (hits[group] - 1'b1)) != '0;
       group_lowest[group] = '0;
-      for (int member = GROUP_SIZE - 1; member >= 0; member--) begin
+      for (int member = 0; member < GROUP_SIZE; member++) begin
         if (hits[group][member]) begin
           group_lowest[group] = MEMBER_WIDTH'(member);
         end
@@ -75,6 +75,8 @@
   logic [FLOW_WIDTH-1:0]               reduce_flow;
   logic [GROUPS-1:0]                   reduce_any;
   logic [GROUPS-1:0]                   reduce_several;
+  // since ECO 1 this holds the highest hit member of each group, and it keeps its release 1.2
+  // name so that registers and scan order map one to one
   logic [GROUPS-1:0][MEMBER_WIDTH-1:0] reduce_lowest;
 
   nfa_clock_gate u_reduce_gate (
@@ -92,7 +94,7 @@
     reduce_lowest <= group_lowest;
   end
 
-  // lowest group and result word
+  // highest group and result word
   logic [GROUP_WIDTH-1:0] first_group;
   logic                   several;
   logic                   result_valid;
@@ -100,7 +102,7 @@
 
   always_comb begin
     first_group = '0;
-    for (int group = GROUPS - 1; group >= 0; group--) begin
+    for (int group = 0; group < GROUPS; group++) begin
       if (reduce_any[group]) begin
         first_group = GROUP_WIDTH'(group);
       end
