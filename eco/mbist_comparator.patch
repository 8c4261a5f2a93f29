--- a/rtl/part/ftnd_mbist.sv
+++ b/rtl/part/ftnd_mbist.sv
@@ -32,6 +32,7 @@
   logic [2:0] element;
   logic       second;
   logic [2:0] expect_delay;
+  logic [2:0] read_issued;
   logic [2:0] drain;
   logic       two_operations;
   logic       descending;
@@ -99,6 +100,17 @@
     expect_delay <= {expect_delay[1:0], pattern};
   end
 
+  // Own reads in flight, three cycles behind the request
+  // A functional read issued just before the start returns while run is
+  // high, so only data of the controller's own reads is compared.
+  always_ff @(posedge clk) begin
+    if (!rst_n || !run) begin
+      read_issued <= '0;
+    end else begin
+      read_issued <= {read_issued[1:0], marching && !write};
+    end
+  end
+
   // Compare
   logic mismatch;
 
@@ -119,7 +131,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n || !run) begin
       fail <= 1'b0;
-    end else if (mismatch) begin
+    end else if (mismatch && read_issued[2]) begin
       fail <= 1'b1;
     end
   end
