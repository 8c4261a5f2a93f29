--- a/rtl/top/tap_controller.sv
+++ b/rtl/top/tap_controller.sv
@@ -52,6 +52,10 @@
   logic [31:0] data_shifted;
   logic [31:0] capture_value;
   logic        done_synced;
+  logic        done_seen;
+  logic        done_steady;
+  logic        status_done;
+  logic [PARTITIONS:0] fail_held;
 
   // ==========================================================================
   // State machine
@@ -110,8 +114,6 @@
   // Data registers
   // ==========================================================================
 
-  // The fail bits change in the core clock domain and are taken only once the
-  // synchronized done flag shows them settled.
   sync_2ff u_done_sync (
     .clk     (tck),
     .clear_n (trst_n),
@@ -119,6 +121,27 @@
     .synced  (done_synced)
   );
 
+  // rst_n clears the fail bits and done on one clk edge, but done reaches tck
+  // two edges later. The bits are therefore sampled in tck until the
+  // synchronized done rises and held from then on, and the status shows done
+  // only after three high samples in a row. The held sample then lies between
+  // two high samples of done, so it is the finished run's.
+  always_ff @(posedge tck or negedge clear_n) begin
+    if (!clear_n) begin
+      done_seen   <= 1'b0;
+      done_steady <= 1'b0;
+      fail_held   <= '0;
+    end else begin
+      done_seen   <= done_synced;
+      done_steady <= done_seen;
+      if (!done_synced) begin
+        fail_held <= {mbist_fail, mbist_fail_any};
+      end
+    end
+  end
+
+  assign status_done = done_synced & done_seen & done_steady;
+
   always_comb begin
     capture_value = 32'd0;
     case (instruction)
@@ -129,10 +152,9 @@
         capture_value[0] = mbist_request;
       end
       MBIST_STATUS: begin
-        capture_value[0] = done_synced;
-        if (done_synced) begin
-          capture_value[1]   = mbist_fail_any;
-          capture_value[9:2] = mbist_fail;
+        capture_value[0] = status_done;
+        if (status_done) begin
+          capture_value[9:1] = fail_held;
         end
       end
       default: begin
