--- a/rtl/top/tap_controller.sv
+++ b/rtl/top/tap_controller.sv
@@ -134,7 +134,7 @@
     end else begin
       done_seen   <= done_synced;
       done_steady <= done_seen;
-      if (!done_synced) begin
+      if (!status_done) begin
         fail_held <= {mbist_fail, mbist_fail_any};
       end
     end
