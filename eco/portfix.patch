--- a/rtl/top/ftnd_cluster.sv
+++ b/rtl/top/ftnd_cluster.sv
@@ -133,6 +133,8 @@
   logic                              commit_seen;
   logic                              take_request;
   logic                              transfer_active;
+  logic                              ingress_ready;
+  logic                              egress_valid;
   logic                              mbist_request;
   logic                              mbist_run;
   logic                              mbist_done;
@@ -144,7 +146,7 @@
     .reset_n       (west_reset_n),
     .bist_active   (mbist_run),
     .in_valid      (in_valid),
-    .in_ready      (in_ready),
+    .in_ready      (ingress_ready),
     .in_data       (in_data),
     .coef_valid_in (distributor_coef_valid),
     .coef_index_in (distributor_coef_index),
@@ -168,11 +170,18 @@
     .llr_valid   (llr_valid),
     .llr_data    (llr_data),
     .llr_credit  (llr_credit),
-    .out_valid   (out_valid),
+    .out_valid   (egress_valid),
     .out_ready   (out_ready),
     .out_llr     (out_llr)
   );
 
+  // Ports in reset (release 1.3): each handshake port is its skid buffer's
+  // port register ANDed with rst_n, so it falls within one clk period of
+  // rst_n at the pins from any power-up state. On release the skid buffers
+  // are still in reset, so the gate never opens onto a set register.
+  assign in_ready  = ingress_ready & rst_n;
+  assign out_valid = egress_valid & rst_n;
+
   axi_registers u_axi_registers (
     .clk             (axi_domain_clk),
     .reset_n         (axi_reset_n),
