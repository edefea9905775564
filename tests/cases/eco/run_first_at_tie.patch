Bad ECO RTL for eco-bench-bad, a patch on the ECO RTL: a run cut in the cycle of the walk's first hold enters the queue ahead of the upgrade, which follows one edge later.

--- a/rtl/fbs_ms.sv
+++ b/rtl/fbs_ms.sv
@@ -115,6 +115,10 @@
   logic upgrade_now;
   logic release_free;
   logic deferred;
+  logic [7:0] late_tag;
+  logic [7:0] late_asid;
+  logic [35:0] late_vpn;
+  logic [1:0] late_port;
   logic track_read_late;
   logic [1:0] walk_port;
   logic [63:0] track_word;
@@ -213,23 +217,30 @@
   // before the next edge, so that run's row is copied again and written one edge later. The upgrade row's
   // engines, access and batch are left as the run's.
   always_ff @(posedge clk) begin
-    if (upgrade_now) begin
+    if (upgrade_now & !enqueue) begin
       entry_tag <= release_tag;
       entry_asid <= lookup_asid;
       entry_first_vpn <= lookup_vpn;
       entry_pages <= 6'd1;
       entry_writable <= 1'b1;
       entry_last <= 1'b0;
+    end else if (deferred) begin
+      entry_tag <= late_tag;
+      entry_asid <= late_asid;
+      entry_first_vpn <= late_vpn;
+      entry_pages <= 6'd1;
+      entry_writable <= 1'b1;
+      entry_last <= 1'b0;
     end else begin
       entry_tag <= run_tag;
       entry_asid <= run_asid;
       entry_first_vpn <= run_first_vpn;
       entry_pages <= run_pages;
       entry_writable <= run_writable;
-      entry_last <= run_ending | deferred;
+      entry_last <= run_ending;
     end
-    entry_upgrade <= upgrade_now;
-    entry_port <= walk_port;
+    entry_upgrade <= (upgrade_now & !enqueue) | deferred;
+    entry_port <= deferred ? late_port : walk_port;
     entry_engines <= run_engines;
     entry_access <= run_access;
     entry_batch <= run_batch;
@@ -366,6 +377,15 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (upgrade_now) begin
+      late_tag <= release_tag;
+      late_asid <= lookup_asid;
+      late_vpn <= lookup_vpn;
+      late_port <= walk_port;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (track_read_late) begin
       walk_port <= track_word[51:50];
