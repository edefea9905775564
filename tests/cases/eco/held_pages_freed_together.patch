Bad ECO RTL for eco-bench-bad, a patch on the ECO RTL: the first upgrade's walk frees every held page of the run.

--- a/rtl/fbs_pt.sv
+++ b/rtl/fbs_pt.sv
@@ -593,7 +593,7 @@
   logic clear_frees;
 
   assign join_hold = (hit_state == STATE_IN_FLIGHT) & !hit_writable & join_write & slot_ready;
-  assign clear_hold = clear_hit & ((hit_state == STATE_UPGRADE) | ((hit_state == STATE_HELD) & upgrade_cleared) | join_hold);
+  assign clear_hold = clear_hit & ((hit_state == STATE_UPGRADE) | join_hold);
   assign clear_frees = clear_hit & !clear_hold;
   assign upgrade_reserve = (attach & needs_slot) | (clear_hit & join_hold);
 
