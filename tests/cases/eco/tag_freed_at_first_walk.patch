Bad ECO RTL for eco-bench-bad, a patch on the ECO RTL: the first walk frees its tag although it holds a page.

--- a/rtl/fbs_ms.sv
+++ b/rtl/fbs_ms.sv
@@ -351,7 +351,7 @@
 
   // Walk record
   // A walk that held a page keeps its tag for the upgrade.
-  assign release_free = release_valid & !(pass_held | clear_hold);
+  assign release_free = release_valid;
   assign upgrade_now = clear_hold & !pass_held;
 
   always_ff @(posedge clk) begin
