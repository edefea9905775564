Bad ECO RTL for eco-bench-bad, a patch on the ECO RTL: the upgrade descriptor of the walk's first held page enters the queue at the walk's last clear, not at the next edge after the hold.

--- a/rtl/fbs_ms.sv
+++ b/rtl/fbs_ms.sv
@@ -215,8 +215,8 @@
   always_ff @(posedge clk) begin
     if (upgrade_now) begin
       entry_tag <= release_tag;
-      entry_asid <= lookup_asid;
-      entry_first_vpn <= lookup_vpn;
+      entry_asid <= pass_held ? first_held_asid : lookup_asid;
+      entry_first_vpn <= pass_held ? first_held_vpn : lookup_vpn;
       entry_pages <= 6'd1;
       entry_writable <= 1'b1;
       entry_last <= 1'b0;
@@ -352,7 +352,17 @@
   // Walk record
   // A walk that held a page keeps its tag for the upgrade.
   assign release_free = release_valid & !(pass_held | clear_hold);
-  assign upgrade_now = clear_hold & !pass_held;
+  assign upgrade_now = release_valid & (pass_held | clear_hold);
+
+  logic [7:0] first_held_asid;
+  logic [35:0] first_held_vpn;
+
+  always_ff @(posedge clk) begin
+    if (clear_hold & !pass_held) begin
+      first_held_asid <= lookup_asid;
+      first_held_vpn <= lookup_vpn;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (reset) begin
