Bad ECO RTL for eco-bench-bad, a patch on the ECO RTL: an upgrade descriptor issues on the round-robin port, not its run's.

--- a/rtl/fbs_ms.sv
+++ b/rtl/fbs_ms.sv
@@ -435,7 +435,7 @@
         next_port = 2'(last_port + 2'(k));
       end
     end
-    issue_port = head_upgrade ? head_port : next_port;
+    issue_port = next_port;
     select = '0;
     select[issue_port] = 1'b1;
   end
