--- a/tb/ftnd_cluster_tb.sv
+++ b/tb/ftnd_cluster_tb.sv
@@ -31,7 +31,7 @@
   localparam int  MBIST_MARCH       = 2566;
   localparam int  MBIST_REQUEST     = 4;
   localparam int  MBIST_RETURN      = 3;
-  localparam int  DONE_SYNC_EDGES   = 2;
+  localparam int  DONE_SYNC_EDGES   = 4;
   localparam int  IR_SCAN_CYCLES    = 10;
   localparam int  STATUS_SCAN       = 15;
   localparam int  CAPTURE_EDGE      = 3;
@@ -1515,7 +1515,8 @@
   // Polled run length from the latencies of the status path. The request
   // reaches the partitions MBIST_REQUEST clk edges after the first one past
   // Update-DR, done is back MBIST_MARCH + MBIST_RETURN edges later, and a
-  // Capture-DR after the done synchronizer's second tck edge reads it. The
+  // Capture-DR after the fourth tck edge of the done synchronizer and the
+  // status registers behind it reads it. The
   // figure runs from the falling tck edge before Update-DR to the first poll
   // that reads done, and is 0 where the clk cycle of uncertainty spans a poll.
   function automatic int polled_cycles();
