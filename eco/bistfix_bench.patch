--- a/tb/ftnd_cluster_tb.sv
+++ b/tb/ftnd_cluster_tb.sv
@@ -1658,6 +1658,276 @@
     claim(words_checked - words_before == 20 * WINDOW_WORDS, "every word after BIST");
   endtask
 
+  // rst_n swept over the two tck cycles before a Capture-DR of MBIST_STATUS,
+  // after a run that failed in every partition. It follows run_mbist in the
+  // same run, with the cluster back in operation. MBIST_CTRL still holds 1,
+  // so the BIST starts again after each rst_n and is polled to done before
+  // the next trial.
+  localparam int          SWEEP_TRIALS       = 24;
+  localparam real         SWEEP_FIRST_NS     = 0.5;
+  localparam real         SWEEP_LAST_NS      = 38.8;
+  localparam real         SWEEP_CLEAR_NS     = 0.02;
+  localparam int          SWEEP_RESET_CYCLES = 20;
+  localparam int          STUCK_BIT          = 17;
+  localparam int          STUCK_ADDRESS      = 137;
+  localparam logic [9:0]  FAILED_STATUS      = {{PARTITIONS{1'b1}}, 1'b1, 1'b1};
+
+  int sweep_reads = 0;
+
+  // Every capture reads the failing run's status, or 000 while the BIST runs
+  task automatic judge_status(input string label, input logic [9:0] status);
+    sweep_reads++;
+    if (status !== FAILED_STATUS && status !== 10'h000)
+      fail($sformatf("%s: MBIST_STATUS %03h, expected %03h or 000", label, status,
+                     FAILED_STATUS));
+  endtask
+
+  task automatic poll_until_done(input string label, output logic [9:0] status,
+                                 output int running);
+    realtime    capture_time;
+    realtime    start;
+    start   = $realtime;
+    running = 0;
+    status  = '0;
+    while (status[0] !== 1'b1 && $realtime - start < MBIST_LIMIT * period_ns) begin
+      read_mbist_status(status, capture_time);
+      judge_status(label, status);
+      if (status[0] === 1'b0)
+        running++;
+    end
+    if (status[0] !== 1'b1)
+      fail($sformatf("%s: BIST not done within %0d cycles", label, MBIST_LIMIT));
+  endtask
+
+  // The fall is moved to SWEEP_CLEAR_NS ahead of a clk edge that it would
+  // meet, so that the edge which first samples rst_n low is known. rst_n is
+  // sampled low on length edges.
+  task automatic sweep_core_reset(input realtime fall_at, input int length, output realtime fell);
+    realtime rise;
+    real     offset;
+    @(posedge clk);
+    rise   = $realtime;
+    offset = (fall_at - rise) - $floor((fall_at - rise) / period_ns) * period_ns;
+    if (offset < SWEEP_CLEAR_NS)
+      fall_at = fall_at - offset - SWEEP_CLEAR_NS;
+    else if (offset > period_ns - SWEEP_CLEAR_NS)
+      fall_at = fall_at - (offset - (period_ns - SWEEP_CLEAR_NS));
+    #(fall_at - $realtime);
+    ready_due        = 0;
+    core_reset_first = cycle + 1;
+    core_reset_last  = cycle + length;
+    rst_n            = 1'b0;
+    fell             = $realtime;
+    repeat (length) @(posedge clk);
+    #(RESET_PHASE * period_ns);
+    rst_n = 1'b1;
+    expect_closed_after($realtime);
+  endtask
+
+  task automatic run_mbist_status_reset();
+    logic [9:0] status;
+    realtime    update_time;
+    realtime    capture_time;
+    realtime    capture_edge;
+    realtime    fell;
+    real        lead;
+    string      label;
+    int         running;
+    int         trials;
+    int         swept_failed;
+    int         swept_running;
+    watchdog = cycle + (SWEEP_TRIALS + 2) * 2 * MBIST_MARCH + 20000;
+    claim(in_ready === 1'b1, "in_ready high before the sweep");
+    tap_logic_reset();
+
+    // Failing run in all eight partitions
+    set_fault(FAULT_STUCK_AT, "u_fwd_ram.u_macro", STUCK_BIT, STUCK_ADDRESS, 0, 1'b1);
+    tap_instruction(IR_MBIST_CTRL);
+    write_mbist_ctrl(1'b1, update_time);
+    expect_closed_after(update_time);
+    tap_instruction(IR_MBIST_STATUS);
+    poll_until_done("first run", status, running);
+    if (status !== FAILED_STATUS)
+      fail($sformatf("first run: MBIST_STATUS %03h, expected %03h", status, FAILED_STATUS));
+    claim(running > 0, "first run: BIST observed running before done");
+    $display("mbist status reset first run: read %03h after %0d reads with done 0", status,
+             running);
+
+    // Sweep
+    trials        = 0;
+    swept_failed  = 0;
+    swept_running = 0;
+    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
+      lead = SWEEP_FIRST_NS + trial * (SWEEP_LAST_NS - SWEEP_FIRST_NS) / (SWEEP_TRIALS - 1);
+      fork
+        read_mbist_status(status, capture_time);
+        begin
+          @(negedge tck);
+          capture_edge = $realtime + 5.0 * TCK_HALF_NS;
+          sweep_core_reset(capture_edge - lead, SWEEP_RESET_CYCLES, fell);
+        end
+      join
+      label = $sformatf("trial %0d, rst_n fell %0.3f ns before Capture-DR", trial,
+                        capture_time - fell);
+      claim(capture_time == capture_edge, {label, ": captured on the planned tck edge"});
+      judge_status(label, status);
+      if (status === FAILED_STATUS)
+        swept_failed++;
+      if (status === 10'h000)
+        swept_running++;
+      $display("mbist status reset %s: read %03h", label, status);
+      poll_until_done(label, status, running);
+      claim(running > 0, {label, ": BIST observed running again after rst_n"});
+      trials++;
+    end
+    clear_fault();
+
+    $display("mbist status reset: %0d trials, %0d reads, swept captures %0d at %03h, %0d at 000",
+             trials, sweep_reads, swept_failed, FAILED_STATUS, swept_running);
+    claim(trials == SWEEP_TRIALS, $sformatf("%0d trials of the sweep", SWEEP_TRIALS));
+    claim(swept_failed + swept_running == SWEEP_TRIALS, "every swept capture judged");
+    claim(sweep_reads >= 3 * SWEEP_TRIALS + 2,
+          "a swept capture and a restarted run polled to done in every trial");
+  endtask
+
+  // rst_n in the first tck cycles after the sequencer's done rises. Each
+  // trial starts a new failing run and places the rise from its Update-DR by
+  // the specified latencies: the request synchronizer and spine, the March,
+  // and the return to the sequencer. The Capture-DR then comes on a tck edge
+  // counted from the rise, with rst_n falling at one of the sweep's leads
+  // before it.
+  localparam int  RISE_REQUEST     = 4;
+  localparam int  RISE_RETURN      = 3;
+  localparam int  RISE_WRITE_EDGES = 6;
+  localparam int  RISE_CAPTURE     = 3;
+  localparam int  RISE_FIRST_EDGE  = 2;
+  localparam int  RISE_LAST_EDGE   = 8;
+  localparam int  RISE_LEADS       = 10;
+  localparam real RISE_MARGIN      = 0.1;
+
+  // Done reads 0 up to edge RISE_HIDDEN_EDGE and the finished run's status
+  // from edge RISE_SHOWN_EDGE on, whatever rst_n does, because rst_n falls
+  // less than two tck cycles before the capture. Edge 5 may read either, as
+  // a done synchronizer that resolves late shows done on edge 6.
+  localparam int  RISE_HIDDEN_EDGE = 4;
+  localparam int  RISE_SHOWN_EDGE  = 6;
+
+  // Time past the last rising edge of a clock
+  function automatic real past_edge(input realtime at, input realtime reference, input real period);
+    return (at - reference) - $floor((at - reference) / period) * period;
+  endfunction
+
+  function automatic bit same_time(input realtime first, input realtime second);
+    return first - second < 0.001 && second - first < 0.001;
+  endfunction
+
+  task automatic run_mbist_status_after_done();
+    logic [9:0] status;
+    realtime    clk_edge;
+    realtime    update_at;
+    realtime    update_time;
+    realtime    rise;
+    realtime    first_edge;
+    realtime    capture_edge;
+    realtime    capture_time;
+    realtime    fell;
+    real        tck_ns;
+    real        offset;
+    real        since;
+    real        lead;
+    string      label;
+    string      summary;
+    int         idle;
+    int         trials;
+    int         planned;
+    int         failed_reads;
+    int         zero_reads;
+    int         first_shown;
+    tck_ns       = 2.0 * TCK_HALF_NS;
+    trials       = 0;
+    planned      = 0;
+    failed_reads = 0;
+    zero_reads   = 0;
+    first_shown  = RISE_LAST_EDGE + 1;
+    watchdog     = cycle + (RISE_LAST_EDGE - RISE_FIRST_EDGE + 1) * RISE_LEADS * 2 * MBIST_MARCH
+                   + 20000;
+    set_fault(FAULT_STUCK_AT, "u_fwd_ram.u_macro", STUCK_BIT, STUCK_ADDRESS, 0, 1'b1);
+    @(posedge clk);
+    clk_edge = $realtime;
+
+    for (int edge_index = RISE_FIRST_EDGE; edge_index <= RISE_LAST_EDGE; edge_index++) begin
+      for (int step = RISE_LEADS - 1; step >= 0; step--) begin
+        lead = SWEEP_FIRST_NS + step * (SWEEP_LAST_NS - SWEEP_FIRST_NS) / (RISE_LEADS - 1);
+
+        // Stop the last run
+        tap_instruction(IR_MBIST_CTRL);
+        write_mbist_ctrl(1'b0, update_time);
+
+        // The run starts on a tck rise clear of clk edges, and its done rise
+        // comes more than one clk cycle before a tck rise, so that a request
+        // synchronizer that resolves late leaves the edge count as it is.
+        idle = -1;
+        do begin
+          idle++;
+          update_at = $realtime + (idle + RISE_WRITE_EDGES) * tck_ns;
+          offset    = past_edge(update_at, clk_edge, period_ns);
+          rise      = update_at - offset
+                      + (1 + RISE_REQUEST + MBIST_MARCH + RISE_RETURN) * period_ns;
+          since     = past_edge(rise, update_at, tck_ns);
+        end while (offset < RISE_MARGIN * period_ns || offset > (1.0 - RISE_MARGIN) * period_ns
+                   || since < RISE_MARGIN * period_ns
+                   || since > tck_ns - (1.0 + RISE_MARGIN) * period_ns);
+        tap_idle(idle);
+        write_mbist_ctrl(1'b1, update_time);
+        claim(same_time(update_time + TCK_HALF_NS, update_at),
+              "run after the done rise started on the planned tck edge");
+
+        // Capture on the planned edge, rst_n at the lead before it
+        tap_instruction(IR_MBIST_STATUS);
+        first_edge   = rise - since + tck_ns;
+        capture_edge = first_edge + (edge_index - 1) * tck_ns;
+        idle         = int'((capture_edge - $realtime) / tck_ns) - RISE_CAPTURE;
+        claim(idle >= 0, "room for the idle cycles before the capture");
+        tap_idle(idle);
+        fork
+          read_mbist_status(status, capture_time);
+          sweep_core_reset(capture_edge - lead, SWEEP_RESET_CYCLES, fell);
+        join
+
+        label = $sformatf("tck edge %0d after done, rst_n fell %0.3f ns before Capture-DR",
+                          edge_index, capture_time - fell);
+        trials++;
+        judge_status(label, status);
+        if (same_time(capture_time, capture_edge))
+          planned++;
+        else
+          fail({label, ": not captured on the planned tck edge"});
+        if (edge_index <= RISE_HIDDEN_EDGE && status[0] !== 1'b0)
+          fail($sformatf("%s: MBIST_STATUS %03h, done before edge %0d", label, status,
+                         RISE_HIDDEN_EDGE + 1));
+        if (edge_index >= RISE_SHOWN_EDGE && status !== FAILED_STATUS)
+          fail($sformatf("%s: MBIST_STATUS %03h, expected %03h from edge %0d", label, status,
+                         FAILED_STATUS, RISE_SHOWN_EDGE));
+        if (status === FAILED_STATUS)
+          failed_reads++;
+        if (status === 10'h000)
+          zero_reads++;
+        if (status[0] === 1'b1 && edge_index < first_shown)
+          first_shown = edge_index;
+        $display("mbist status after done %s: read %03h", label, status);
+      end
+    end
+    clear_fault();
+
+    summary = $sformatf("mbist status after done: %0d trials on tck edges %0d to %0d,", trials,
+                        RISE_FIRST_EDGE, RISE_LAST_EDGE);
+    $display("%s %0d on the planned edge, %0d at %03h, %0d at 000, done first on edge %0d", summary,
+             planned, failed_reads, FAILED_STATUS, zero_reads, first_shown);
+    claim(trials == (RISE_LAST_EDGE - RISE_FIRST_EDGE + 1) * RISE_LEADS,
+          "every trial after the done rise");
+    claim(planned == trials, "every capture after the done rise on its planned tck edge");
+  endtask
+
   // Shift and capture at the ports, then every reset and set A again. Chain
   // data reaches the functional ports from test_mode rising until the core
   // reset that follows, so the egress is held and those ports go unjudged.
@@ -1758,7 +2028,11 @@
       "axi_reset":             run_axi_reset();
       "tap_reset":             run_tap_reset();
       "axi":                   run_axi();
-      "mbist":                 run_mbist();
+      "mbist": begin
+        run_mbist();
+        run_mbist_status_reset();
+        run_mbist_status_after_done();
+      end
       "test_mode":             run_test_mode();
       default:                 fail({"unknown test ", test_name});
     endcase
