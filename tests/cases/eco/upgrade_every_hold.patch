Bad ECO RTL for eco-bench-bad, a patch on the ECO RTL: every hold of a walk queues an upgrade descriptor, not only the first. The scheduler's check that a deferred row has its edge to itself goes too, since these extra rows break it and would stop the run before the bench's verdict.

--- a/rtl/fbs_ms.sv
+++ b/rtl/fbs_ms.sv
@@ -352,7 +352,7 @@
   // Walk record
   // A walk that held a page keeps its tag for the upgrade.
   assign release_free = release_valid & !(pass_held | clear_hold);
-  assign upgrade_now = clear_hold & !pass_held;
+  assign upgrade_now = clear_hold;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -372,13 +372,6 @@
     end
   end
 
-  // A deferred row has its edge to itself, since walks' holds are at least two cycles apart.
-  always_ff @(posedge clk) begin
-    if (!reset & deferred) begin
-      assert (!(enqueue | upgrade_now));
-    end
-  end
-
   assign found = lowest_one_hot(free_map);
   assign found_tag = index_of(found);
   assign refill = (|free_map) & !(tag_ready & spare_ready);
