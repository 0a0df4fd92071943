Deliberate test bug, never to be applied to a design: the DR-12 fault.
The partition best stores the base flag of every candidate taken, so a
quarter-pel winner writes bs 0. The seed_source run must fail on it.
Apply on top of the patched copy: patch -p1 -d build/seed/src < this file

diff -ruN a/rtl/fme_cost.sv b/rtl/fme_cost.sv
--- a/rtl/fme_cost.sv
+++ b/rtl/fme_cost.sv
@@ -631,9 +631,7 @@
       stored_best.mvy  <= event_vector.y;
       stored_best.cost <= candidate_cost;
       stored_qp        <= event_quarter;
-      if (!event_quarter) begin
-        stored_bs <= event_base;
-      end
+      stored_bs        <= event_base;
     end
 
     always_ff @(posedge clk or negedge rst_n) begin
