--- a/rtl/top/tap_controller.sv
+++ b/rtl/top/tap_controller.sv
@@ -140,7 +140,7 @@
     end
   end
 
-  assign status_done = done_synced & done_seen & done_steady;
+  assign status_done = done_synced;
 
   always_comb begin
     capture_value = 32'd0;
