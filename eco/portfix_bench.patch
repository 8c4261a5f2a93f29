--- a/tb/ftnd_cluster_tb.sv
+++ b/tb/ftnd_cluster_tb.sv
@@ -242,6 +242,9 @@
   bit  check_out_valid_low = 1'b0;
   bit  ports_undefined     = 1'b0;
 
+  // Falls of rst_n under the port rule of release 1.3
+  int  port_resets         = 0;
+
   // First rise of in_ready after a core reset; ready_due 0 leaves it unjudged
   bit  ready_waiting       = 1'b0;
   int  ready_due           = 0;
@@ -309,6 +312,7 @@
     if (finished)
       return;
     finished = 1'b1;
+    $display("ports low from the first step after each fall of rst_n: %0d falls checked", port_resets);
     $display("[%0t] run %s case %s seed %0d: %0d words checked, %0d skipped, %0d errors, %0d cycles",
              $time, test_name, case_name, seed, words_checked, words_skipped, errors, cycle);
     if (errors == 0) begin
@@ -523,6 +527,40 @@
     end
   end
 
+  // ==========================================================================
+  // Ports in reset
+  // ==========================================================================
+
+  // Each port is ANDed with rst_n ahead of its port buffer, so both are low
+  // one simulation step after every fall of rst_n and stay low until it
+  // rises, in test mode and during BIST as well. Each port is reported once
+  // per reset.
+  localparam real PORT_STEP_NS = 0.001;
+
+  always @(negedge rst_n) begin
+    bit      in_ready_seen;
+    bit      out_valid_seen;
+    realtime fall_time;
+    port_resets++;
+    in_ready_seen  = 1'b0;
+    out_valid_seen = 1'b0;
+    fall_time      = $realtime;
+    #(PORT_STEP_NS);
+    while (rst_n === 1'b0) begin
+      if (in_ready !== 1'b0 && !in_ready_seen) begin
+        in_ready_seen = 1'b1;
+        fail($sformatf("in_ready %b while rst_n is low, %0.3f ns after its fall at %0.3f ns",
+                       in_ready, $realtime - fall_time, fall_time));
+      end
+      if (out_valid !== 1'b0 && !out_valid_seen) begin
+        out_valid_seen = 1'b1;
+        fail($sformatf("out_valid %b while rst_n is low, %0.3f ns after its fall at %0.3f ns",
+                       out_valid, $realtime - fall_time, fall_time));
+      end
+      @(rst_n or in_ready or out_valid);
+    end
+  end
+
   // ==========================================================================
   // Test process helpers (clk domain, falling edge)
   // ==========================================================================
