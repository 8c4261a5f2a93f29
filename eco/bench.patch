--- a/tb/macros/ftnd_memory_test_pkg.sv
+++ b/tb/macros/ftnd_memory_test_pkg.sv
@@ -0,0 +1,121 @@
+// ============================================================================
+// ftnd_memory_test_pkg.sv  Macro fault settings and BIST start records
+// ============================================================================
+
+// The macro models include this file ahead of their own code, and the
+// benches list it as well, so the guard keeps one copy.
+`ifndef FTND_MEMORY_TEST_PKG_SV
+`define FTND_MEMORY_TEST_PKG_SV
+
+package ftnd_memory_test_pkg;
+
+  // ==========================================================================
+  // Fault of one macro
+  // ==========================================================================
+
+  typedef enum int {
+    FAULT_NONE,
+    FAULT_STUCK_AT,
+    FAULT_TRANSITION,
+    FAULT_COUPLING
+  } fault_kind_t;
+
+  // The cell is bit fault_bit of word fault_address. A stuck-at cell holds
+  // fault_value, a transition fault keeps the cell from changing to
+  // fault_value, and in the coupling fault a rising write of the same bit at
+  // fault_aggressor sets the cell to fault_value.
+  fault_kind_t fault_kind      = FAULT_NONE;
+  string       fault_place     = "";
+  int          fault_bit       = 0;
+  int          fault_address   = 0;
+  int          fault_aggressor = 0;
+  bit          fault_value     = 1'b0;
+  int          fault_serial    = 0;
+
+  // Instance names lose the escapes that a netlist gives them
+  function automatic string plain_place(input string path);
+    string plain;
+    plain = "";
+    for (int i = 0; i < path.len(); i++)
+      if (path[i] != "\\" && path[i] != " ")
+        plain = {plain, string'(path[i])};
+    return plain;
+  endfunction
+
+  // A flattened netlist gives the instances longer names, so a fault's place
+  // is matched against the end of a model's hierarchical name.
+  function automatic bit targets(input string place);
+    if (fault_kind == FAULT_NONE || fault_place.len() == 0 || fault_place.len() > place.len())
+      return 1'b0;
+    return place.substr(place.len() - fault_place.len(), place.len() - 1) == fault_place;
+  endfunction
+
+  function automatic void set_fault(input fault_kind_t kind, input string place, input int bit_index,
+                                    input int address, input int aggressor, input bit value);
+    fault_kind      = kind;
+    fault_place     = plain_place(place);
+    fault_bit       = bit_index;
+    fault_address   = address;
+    fault_aggressor = aggressor;
+    fault_value     = value;
+    fault_serial++;
+  endfunction
+
+  function automatic void clear_fault();
+    fault_kind  = FAULT_NONE;
+    fault_place = "";
+    fault_serial++;
+  endfunction
+
+  // Word stored by a write to a faulty macro
+  function automatic logic [63:0] stored_word(input int address, input logic [63:0] old_word,
+                                              input logic [63:0] new_word);
+    logic [63:0] word;
+    word = new_word;
+    if (address == fault_address) begin
+      if (fault_kind == FAULT_STUCK_AT)
+        word[fault_bit] = fault_value;
+      if (fault_kind == FAULT_TRANSITION && old_word[fault_bit] === !fault_value)
+        word[fault_bit] = old_word[fault_bit];
+    end
+    return word;
+  endfunction
+
+  // Word returned by a read of a faulty macro
+  function automatic logic [63:0] read_word(input int address, input logic [63:0] word);
+    logic [63:0] result;
+    result = word;
+    if (fault_kind == FAULT_STUCK_AT && address == fault_address)
+      result[fault_bit] = fault_value;
+    return result;
+  endfunction
+
+  // A write that makes the aggressor cell rise
+  function automatic bit couples(input int address, input logic [63:0] old_word,
+                                 input logic [63:0] new_word);
+    return fault_kind == FAULT_COUPLING && address == fault_aggressor
+           && old_word[fault_bit] === 1'b0 && new_word[fault_bit] === 1'b1;
+  endfunction
+
+  // ==========================================================================
+  // BIST starts seen at the macros
+  // ==========================================================================
+
+  // Functional reads that reached a macro on the three edges before the idle
+  // edge that precedes the March's first write, by model
+  int      start_reads [string];
+  realtime start_time  [string];
+
+  function automatic void clear_starts();
+    start_reads.delete();
+    start_time.delete();
+  endfunction
+
+  function automatic void record_start(input string place, input int reads, input realtime at);
+    start_reads[place] = reads;
+    start_time[place]  = at;
+  endfunction
+
+endpackage
+
+`endif
--- a/tb/ftnd_part_tb.sv
+++ b/tb/ftnd_part_tb.sv
@@ -7,6 +7,7 @@
 module ftnd_part_tb;
 
   import ftnd_pkg::*;
+  import ftnd_memory_test_pkg::*;
 
   // ==========================================================================
   // Sizes and limits
@@ -22,6 +23,12 @@
   localparam int ERROR_LIMIT   = 10;
   localparam int MBIST_TIMEOUT = 40000;
   localparam int MBIST_DONE    = 2566;
+  localparam int MBIST_COMPARE = 6;
+  localparam int MBIST_DRAIN   = 4;
+
+  // A miscompare in operation k of the March is seen on mbist_fail in cycle
+  // k + MBIST_COMPARE after mbist_run rises: the port register, the first
+  // request, the wrapper's three cycles and the fail register.
   localparam int ENGINE_PERIOD = 664;
 
   // ==========================================================================
@@ -138,6 +145,8 @@
   // Sample credits held by the bench
   int          smp_credits    = SMP_FIFO_BEATS;
   bit          feed_after_coef = 1'b1;
+  bit          feed_hold      = 1'b0;
+  bit          words_invalid  = 1'b0;
   int          feed_stall_pct = 0;
   bit          junk           = 1'b0;
   bit [31:0]   feed_random    = 32'h1;
@@ -304,7 +313,7 @@
       end
 
       // LLR words
-      if (llr_valid === 1'b1) begin
+      if (llr_valid === 1'b1 && !words_invalid) begin
         if (part_credits == 0)
           fail("llr_valid without a credit");
         else
@@ -342,6 +351,7 @@
       in_reset      = 1'b1;
       reset_count   = 0;
       rst_n        <= 1'b0;
+      words_invalid  = 1'b0;
       windows_queued = 0;
       send_position  = 0;
       send_beat      = 0;
@@ -367,7 +377,7 @@
     end else begin
 
       // Sample beats
-      if (send_position < windows_queued && smp_credits > 0
+      if (send_position < windows_queued && smp_credits > 0 && !feed_hold
           && cycle >= window_start[send_position]
           && !(feed_after_coef && coef_head != coef_tail)
           && (feed_stall_pct == 0 || feed_draw(100) >= feed_stall_pct)) begin
@@ -775,6 +785,205 @@
     claim(words_checked == WINDOW_WORDS * 2 * episodes, "every word of every episode compared");
   endtask
 
+  // ==========================================================================
+  // Memory BIST with traffic and with macro faults
+  // ==========================================================================
+
+  localparam int MACRO_KINDS = 4;
+
+  realtime bist_sampled = 0.0;
+
+  string macro_kind_name     [MACRO_KINDS] = '{"forward metric", "sample", "pass-1 LLR", "output"};
+  string macro_kind_instance [MACRO_KINDS] = '{"u_fwd_ram", "u_smp_ram", "u_llr1_ram", "u_out_ram"};
+
+  function automatic bit contains(input string text, input string part);
+    for (int i = 0; i + part.len() <= text.len(); i++)
+      if (text.substr(i, i + part.len() - 1) == part)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // One run from the rise of mbist_run to its clear, with the exact length.
+  // Returns the cycle of the run in which mbist_fail was first high, or -1.
+  // A word whose out_ram read was issued before mbist_run passed the port
+  // register still leaves, up to MBIST_DRAIN cycles after the rise. After the
+  // run the partition's state is invalid until rst_n, so its words are not
+  // judged.
+  task automatic bist_session(input string label, input bit expect_fail, output int fail_at);
+    int start;
+    int took;
+    int held;
+    clear_starts();
+    mbist_run    = 1'b1;
+    start        = cycle;
+    bist_sampled = $realtime + period_ns / 2.0;
+    fail_at      = -1;
+    while (mbist_done !== 1'b1 && cycle - start < MBIST_TIMEOUT) begin
+      next_cycle();
+      if (fail_at < 0 && mbist_fail === 1'b1)
+        fail_at = cycle - start;
+      if (llr_valid !== 1'b0 && cycle - start > MBIST_DRAIN)
+        fail($sformatf("%s: llr_valid in cycle %0d of the BIST run", label, cycle - start));
+    end
+    took = cycle - start;
+    $display("mbist %s: done after %0d cycles, fail %b, first seen in cycle %0d", label, took,
+             mbist_fail, fail_at);
+    $display("FIGURE mbist_cycles %0d", took);
+    if (mbist_done !== 1'b1)
+      fail($sformatf("%s: BIST did not finish", label));
+    claim(took == MBIST_DONE,
+          $sformatf("%s: BIST done %0d cycles after mbist_run rose", label, MBIST_DONE));
+    if (mbist_fail !== expect_fail)
+      fail($sformatf("%s: mbist_fail %b at done, expected %b", label, mbist_fail, expect_fail));
+    held = 0;
+    repeat (20) begin
+      next_cycle();
+      if (mbist_done === 1'b1 && mbist_fail === expect_fail)
+        held++;
+    end
+    claim(held == 20, $sformatf("%s: BIST done and fail held after done", label));
+    mbist_run     = 1'b0;
+    words_invalid = 1'b1;
+    wait_cycles(8);
+    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
+      fail($sformatf("%s: BIST done or fail not cleared after mbist_run fell", label));
+  endtask
+
+  // The March's first write reaches every macro on the third edge after the
+  // one that samples mbist_run. The models count the reads on the edge before
+  // that sample, on the sample and on the edge after it, whose data returns
+  // while the controller runs. An idle partition reads no macro.
+  task automatic check_start_reads(input string label, input realtime sampled, input bit busy);
+    int reads [MACRO_KINDS];
+    int seen;
+    reads = '{default: 0};
+    seen  = 0;
+    foreach (start_reads[place]) begin
+      seen++;
+      if (start_time[place] < sampled + 2.99 * period_ns
+          || start_time[place] > sampled + 3.01 * period_ns)
+        fail($sformatf("%s: first March write at %s %0.1f ns after the start", label, place,
+                       start_time[place] - sampled));
+      for (int k = 0; k < MACRO_KINDS; k++)
+        if (contains(place, macro_kind_instance[k]))
+          reads[k] += start_reads[place];
+    end
+    claim(seen == 6, $sformatf("%s: the March seen starting at all six macros, not %0d", label,
+                               seen));
+    for (int k = 0; k < MACRO_KINDS; k++) begin
+      $display("mbist %s: %0d %s RAM reads in flight at the start", label, reads[k],
+               macro_kind_name[k]);
+      if (busy)
+        claim(reads[k] > 0, $sformatf("%s: a %s RAM read in flight at the start", label,
+                                      macro_kind_name[k]));
+      else
+        claim(reads[k] == 0, $sformatf("%s: no %s RAM read at an idle start", label,
+                                       macro_kind_name[k]));
+    end
+  endtask
+
+  // Engine 1 starts its window TRAFFIC_DISTANCE cycles after engine 0, so
+  // that engine 0's second window runs P1B while engine 1 runs P2F. Engine 0's
+  // first window waits in out_ram for credits, which come back just before the
+  // start, so the read-out runs too. A pass-1 LLR word holds five steps, so
+  // P2F reads one every fifth cycle, and the start is one at which such a read
+  // is in flight.
+  localparam int TRAFFIC_DISTANCE = 500;
+  localparam int TRAFFIC_START    = 940;
+  localparam int TRAFFIC_CREDITS  = 12;
+
+  task automatic run_mbist_traffic();
+    int at;
+    int fail_at;
+    int words_before;
+    if (case_name == "")
+      load_case("sustained");
+    watchdog = MBIST_TIMEOUT + 40000;
+    start_reset(RESET_CYCLES);
+    push_taps(1'b0);
+    wait_released();
+    credit_hold = 1'b1;
+    push_window(0, 1'b1, cycle + 2);
+    push_window(1, 1'b1, cycle + 2 + TRAFFIC_DISTANCE);
+    push_window(2, 1'b0, cycle + 2 + TRAFFIC_DISTANCE);
+    push_window(3, 1'b0, cycle + 2 + TRAFFIC_DISTANCE);
+    wait_sent(0);
+    at = window_sent[0] + TRAFFIC_START;
+    while (cycle < at - TRAFFIC_CREDITS)
+      next_cycle();
+    credit_hold = 1'b0;
+    while (cycle < at)
+      next_cycle();
+    feed_hold   = 1'b1;
+    credit_hold = 1'b1;
+    bist_session("with traffic", 1'b0, fail_at);
+    check_start_reads("with traffic", bist_sampled, 1'b1);
+    words_before = words_checked;
+
+    // Detection after BIST and a reset
+    start_reset(RESET_CYCLES);
+    feed_hold   = 1'b0;
+    credit_hold = 1'b0;
+    push_taps(1'b0);
+    queue_windows(0, 7, 0);
+    wait_released();
+    wait_idle();
+    claim(words_checked - words_before == WINDOW_WORDS * 8, "eight windows compared after BIST");
+  endtask
+
+  // One fault at a time, each with its own reset. The first miscompare comes
+  // from the read that March C- makes of the faulty cell in the element named.
+  task automatic fault_session(input string label, input fault_kind_t kind, input string place,
+                               input int bit_index, input int address, input int aggressor,
+                               input bit value, input int operation);
+    int fail_at;
+    start_reset(RESET_CYCLES);
+    wait_released();
+    wait_cycles(8);
+    set_fault(kind, place, bit_index, address, aggressor, value);
+    bist_session(label, 1'b1, fail_at);
+    check_start_reads(label, bist_sampled, 1'b0);
+    clear_fault();
+    claim(fail_at == operation + MBIST_COMPARE,
+          $sformatf("%s: first miscompare from operation %0d, seen in cycle %0d, expected %0d",
+                    label, operation, fail_at, operation + MBIST_COMPARE));
+  endtask
+
+  task automatic run_mbist_faults();
+    int fail_at;
+    if (case_name == "")
+      load_case("sustained");
+    watchdog = 4 * MBIST_TIMEOUT + 40000;
+
+    // Stuck-at 1, found by r0 of up(r0,w1)
+    fault_session("stuck-at 1 in fwd_ram1", FAULT_STUCK_AT, "g_memory[1].u_fwd_ram.u_macro",
+                  37, 200, 0, 1'b1, 256 + 2 * 200);
+
+    // Cell that cannot rise, found by r1 of up(r1,w0)
+    fault_session("transition in llr1_ram", FAULT_TRANSITION, "u_llr1_ram.u_macro",
+                  19, 45, 0, 1'b1, 768 + 2 * 45);
+
+    // A rise at word 50 sets word 12. Only down(r0,w1) raises the aggressor
+    // after the victim's last w0 and then reads the victim.
+    fault_session("coupling in smp_ram0", FAULT_COUPLING, "g_memory[0].u_smp_ram.u_macro",
+                  6, 12, 50, 1'b1, 1280 + 2 * (255 - 12));
+
+    // Hook cleared
+    start_reset(RESET_CYCLES);
+    wait_released();
+    wait_cycles(8);
+    bist_session("fault-free", 1'b0, fail_at);
+    check_start_reads("fault-free", bist_sampled, 1'b0);
+
+    // Detection after the faults and a reset
+    start_reset(RESET_CYCLES);
+    push_taps(1'b0);
+    queue_windows(0, 7, 0);
+    wait_released();
+    wait_idle();
+    claim(words_checked == WINDOW_WORDS * 8, "eight windows compared after the faults");
+  endtask
+
   initial begin
     @(negedge clk);
     test_random = 32'h9E3779B9 ^ 32'(seed);
@@ -788,6 +997,8 @@
       "commit":                run_commit();
       "reset":                 run_reset();
       "mbist":                 run_mbist();
+      "mbist_traffic":         run_mbist_traffic();
+      "mbist_faults":          run_mbist_faults();
       "s1":                    run_s1();
       default:                 fail({"unknown test ", test_name});
     endcase
--- a/tb/ftnd_cluster_tb.sv
+++ b/tb/ftnd_cluster_tb.sv
@@ -7,6 +7,7 @@
 module ftnd_cluster_tb;
 
   import ftnd_pkg::*;
+  import ftnd_memory_test_pkg::*;
 
   // ==========================================================================
   // Sizes and limits
@@ -28,6 +29,7 @@
   localparam int  MBIST_LIMIT       = 50000;
   localparam int  MBIST_CLOSE       = 16;
   localparam int  MBIST_MARCH       = 2566;
+  localparam int  MBIST_POLLED      = 2670;
   localparam int  ROUND_WINDOWS     = 2 * PARTITIONS;
 
   // Reset timing at the ports, in edges of the reset's own clock
@@ -1449,35 +1451,36 @@
     claim(words_checked == 20 * WINDOW_WORDS, "every word after the register tests");
   endtask
 
-  // BIST of all 48 macros through the TAP
-  task automatic run_mbist();
+  // ==========================================================================
+  // Memory BIST
+  // ==========================================================================
+
+  localparam int MACRO_KINDS = 4;
+
+  string macro_kind_name     [MACRO_KINDS] = '{"forward metric", "sample", "pass-1 LLR", "output"};
+  string macro_kind_instance [MACRO_KINDS] = '{"u_fwd_ram", "u_smp_ram", "u_llr1_ram", "u_out_ram"};
+
+  function automatic bit contains(input string text, input string part);
+    for (int i = 0; i + part.len() <= text.len(); i++)
+      if (text.substr(i, i + part.len() - 1) == part)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // One run through the TAP: start, poll until done, status and run length,
+  // then stop and clear. The polls come at fixed tck edges after the command,
+  // so the figure is the same in every run.
+  task automatic bist_session(input string label, input logic [PARTITIONS-1:0] failing);
     logic [31:0] data;
-    logic [63:0] data_out;
     logic [9:0]  status;
+    logic [9:0]  expected;
     realtime     command_time;
     realtime     capture_time;
     realtime     update_time;
     int          polls;
     int          took;
-    if (case_name == "")
-      load_case("sustained");
-    watchdog = 2 * MBIST_LIMIT + 60000;
-    bring_up(12);
-    tap_logic_reset();
-    check_idcode();
-
-    // Unknown instruction codes select BYPASS
-    for (int code = 0; code < 2; code++) begin
-      tap_instruction(code == 0 ? IR_BYPASS : 4'b0101);
-      tap_shift_dr(8, 64'hB5, data_out, capture_time, update_time);
-      if (data_out[7:0] !== 8'h6A)
-        fail($sformatf("BYPASS with code %0d shifted out %02h, expected 6A", code,
-                       data_out[7:0]));
-    end
-    wait_session_done();
-    claim(words_checked == 12 * WINDOW_WORDS, "every word before BIST");
-
-    // Start, poll, stop; ingress and egress stay closed until rst_n
+    expected = {failing, |failing, 1'b1};
+    clear_starts();
     tap_instruction(IR_MBIST_CTRL);
     write_mbist_ctrl(1'b1, command_time);
     expect_closed_after(command_time);
@@ -1488,37 +1491,133 @@
       read_mbist_status(status, capture_time);
       polls++;
       if (status[0] !== 1'b1 && status[9:1] !== 9'h0)
-        fail($sformatf("MBIST_STATUS %03h before done", status));
+        fail($sformatf("%s: MBIST_STATUS %03h before done", label, status));
     end
     took = int'((capture_time - command_time) / period_ns);
     if (status[0] !== 1'b1)
-      fail("BIST not done");
-    if (status[9:1] !== 9'h0)
-      fail($sformatf("BIST fail bits %03h on fault-free memories", status[9:1]));
-    $display("mbist: done after %0d status reads", polls);
+      fail($sformatf("%s: BIST not done", label));
+    if (status[9:1] !== expected[9:1])
+      fail($sformatf("%s: MBIST_STATUS %03h, expected %03h", label, status, expected));
+    $display("mbist %s: done after %0d status reads, MBIST_STATUS %03h", label, polls, status);
     $display("FIGURE mbist_cycles %0d", took);
-    claim(polls >= 2, "BIST observed running before done");
-    claim(took >= MBIST_MARCH, "done no sooner than a partition's March after the command");
+    claim(polls >= 2, $sformatf("%s: BIST observed running before done", label));
+    claim(took >= MBIST_MARCH,
+          $sformatf("%s: done no sooner than a partition's March after the command", label));
+    claim(took == MBIST_POLLED,
+          $sformatf("%s: done seen %0d cycles after the command", label, MBIST_POLLED));
     read_status(data);
     if (data[1] !== 1'b0)
-      fail("STATUS core_ready high during a BIST run");
+      fail($sformatf("%s: STATUS core_ready high during a BIST run", label));
     tap_instruction(IR_MBIST_CTRL);
     write_mbist_ctrl(1'b0, update_time);
     tap_instruction(IR_MBIST_STATUS);
     wait_cycles(50);
     read_mbist_status(status, capture_time);
     if (status !== 10'h0)
-      fail($sformatf("MBIST_STATUS %03h after MBIST_CTRL cleared", status));
+      fail($sformatf("%s: MBIST_STATUS %03h after MBIST_CTRL cleared", label, status));
     read_status(data);
     if (data[1] !== 1'b0)
-      fail("STATUS core_ready high after MBIST_CTRL cleared, before rst_n");
+      fail($sformatf("%s: STATUS core_ready high after MBIST_CTRL cleared, before rst_n", label));
+  endtask
+
+  // Every macro reports the March's first write, and the functional reads
+  // whose data returned while its controller ran. An idle cluster reads no
+  // macro.
+  task automatic check_start_reads(input string label, input bit busy);
+    int    reads [MACRO_KINDS];
+    string where [MACRO_KINDS];
+    int    seen;
+    reads = '{default: 0};
+    where = '{default: ""};
+    seen  = 0;
+    foreach (start_reads[place]) begin
+      seen++;
+      for (int k = 0; k < MACRO_KINDS; k++)
+        if (contains(place, macro_kind_instance[k]) && start_reads[place] > 0) begin
+          reads[k] += start_reads[place];
+          for (int p = 0; p < PARTITIONS; p++)
+            if (contains(place, $sformatf("u_part%0d.", p))
+                && !contains({where[k], " "}, $sformatf(" %0d ", p)))
+              where[k] = {where[k], $sformatf(" %0d", p)};
+        end
+    end
+    claim(seen == 6 * PARTITIONS,
+          $sformatf("%s: the March seen starting at all %0d macros, not %0d", label,
+                    6 * PARTITIONS, seen));
+    for (int k = 0; k < MACRO_KINDS; k++) begin
+      $display("mbist %s: %0d %s RAM reads in flight at the start, partitions%s", label,
+               reads[k], macro_kind_name[k], where[k]);
+      if (busy)
+        claim(reads[k] > 0, $sformatf("%s: a %s RAM read in flight at the start", label,
+                                      macro_kind_name[k]));
+      else
+        claim(reads[k] == 0, $sformatf("%s: no %s RAM read at an idle start", label,
+                                       macro_kind_name[k]));
+    end
+  endtask
+
+  task automatic fault_session(input string label, input fault_kind_t kind, input int part,
+                               input string macro, input int bit_index, input int address,
+                               input int aggressor, input bit value);
+    set_fault(kind, $sformatf("u_part%0d.%s.u_macro", part, macro), bit_index, address,
+              aggressor, value);
+    bist_session(label, PARTITIONS'(1) << part);
+    check_start_reads(label, 1'b0);
+    clear_fault();
+  endtask
+
+  // BIST of all 48 macros through the TAP: fault-free, with one faulty macro
+  // at a time, and started in mid-traffic
+  task automatic run_mbist();
+    logic [63:0] data_out;
+    realtime     capture_time;
+    realtime     update_time;
+    int          words_before;
+    if (case_name == "")
+      load_case("sustained");
+    watchdog = 2 * MBIST_LIMIT + 60000;
+    bring_up(12);
+    tap_logic_reset();
+    check_idcode();
+
+    // Unknown instruction codes select BYPASS
+    for (int code = 0; code < 2; code++) begin
+      tap_instruction(code == 0 ? IR_BYPASS : 4'b0101);
+      tap_shift_dr(8, 64'hB5, data_out, capture_time, update_time);
+      if (data_out[7:0] !== 8'h6A)
+        fail($sformatf("BYPASS with code %0d shifted out %02h, expected 6A", code,
+                       data_out[7:0]));
+    end
+    wait_session_done();
+    claim(words_checked == 12 * WINDOW_WORDS, "every word before BIST");
+
+    // Start, poll, stop; ingress and egress stay closed until rst_n
+    bist_session("fault-free", '0);
+    check_start_reads("fault-free", 1'b0);
+
+    // One faulty cell at a time, each in its own partition and macro kind.
+    // The coupling fault is found only by down(r0,w1).
+    fault_session("stuck-at 0 in u_part1 out_ram", FAULT_STUCK_AT, 1, "u_out_ram",
+                  22, 41, 0, 1'b0);
+    fault_session("transition in u_part6 smp_ram1", FAULT_TRANSITION, 6, "g_memory[1].u_smp_ram",
+                  11, 27, 0, 1'b0);
+    fault_session("coupling in u_part3 fwd_ram1", FAULT_COUPLING, 3, "g_memory[1].u_fwd_ram",
+                  45, 90, 180, 1'b1);
+    wait_cycles(200);
+
+    // Start in mid-traffic
+    pulse_core_reset(CORE_RESET_CYCLES, 40, 1'b0, 1'b0);
+    wait_words(8 * WINDOW_WORDS);
+    bist_session("with traffic", '0);
+    check_start_reads("with traffic", 1'b1);
     wait_cycles(200);
 
     // Detection after BIST
+    words_before = words_checked;
     pulse_core_reset(CORE_RESET_CYCLES, 20, 1'b0, 1'b0);
     wait_session_done();
     wait_commit_taken(3000);
-    claim(words_checked == 32 * WINDOW_WORDS, "every word after BIST");
+    claim(words_checked - words_before == 20 * WINDOW_WORDS, "every word after BIST");
   endtask
 
   // Shift and capture at the ports, then every reset and set A again. Chain
--- a/tb/macros/fakeram_256x64.sv
+++ b/tb/macros/fakeram_256x64.sv
@@ -2,6 +2,10 @@
 // fakeram_256x64.sv  Simulation model of the 256x64 kit macro
 // ============================================================================
 
+`ifndef FTND_MEMORY_TEST_PKG_SV
+`include "ftnd_memory_test_pkg.sv"
+`endif
+
 module fakeram_256x64 (
   output logic [63:0] rd_out,
   input  logic [7:0]  addr_in,
@@ -11,18 +15,71 @@
   input  logic        ce_in
 );
 
+  import ftnd_memory_test_pkg::*;
+
+  localparam int WORDS = 256;
+
   logic [63:0] memory [256];
 
+  // Fault hook
+  string place;
+  bit    targeted    = 1'b0;
+  int    serial_seen = 0;
+
+  initial place = plain_place($sformatf("%m"));
+
   // Read returns the old word, a write replaces it
   always @(posedge clk) begin
+    if (serial_seen != fault_serial) begin
+      serial_seen = fault_serial;
+      targeted    = targets(place);
+    end
     if (ce_in) begin
-      if (we_in) begin
+      if (we_in && !targeted) begin
         memory[addr_in] <= wd_in;
+      end else if (we_in) begin
+        memory[addr_in] <= 64'(stored_word(int'(addr_in), memory[addr_in], wd_in));
+        if (couples(int'(addr_in), memory[addr_in], wd_in))
+          memory[fault_address][fault_bit] <= fault_value;
       end
-      rd_out <= memory[addr_in];
+      rd_out <= targeted ? 64'(read_word(int'(addr_in), memory[addr_in])) : memory[addr_in];
     end else begin
       rd_out <= 'x;
     end
   end
 
+  // BIST start monitor
+  int      edge_count    = 0;
+  int      last_read [3] = '{-8, -8, -8};
+  int      sweep_next    = 0;
+  int      sweep_edge    = 0;
+  realtime sweep_time    = 0.0;
+
+  // The March opens with zeros written to every word in address order, which
+  // no functional phase does. Its first write follows an idle edge, and reads
+  // on the three edges before that one return their data while the controller
+  // runs.
+  always @(posedge clk) begin
+    edge_count++;
+    if (ce_in && !we_in)
+      last_read = '{last_read[1], last_read[2], edge_count};
+    if (ce_in && we_in && wd_in == '0 && (addr_in == '0 || int'(addr_in) == sweep_next)) begin
+      if (addr_in == '0) begin
+        sweep_edge = edge_count;
+        sweep_time = $realtime;
+      end
+      sweep_next = int'(addr_in) + 1;
+      if (sweep_next == WORDS) begin
+        int reads;
+        reads = 0;
+        foreach (last_read[i])
+          if (last_read[i] >= sweep_edge - 4 && last_read[i] <= sweep_edge - 2)
+            reads++;
+        record_start(place, reads, sweep_time);
+      end
+    end else begin
+      sweep_next = 0;
+    end
+  end
+
 endmodule
--- a/tb/macros/fakeram7_64x28.sv
+++ b/tb/macros/fakeram7_64x28.sv
@@ -2,6 +2,10 @@
 // fakeram7_64x28.sv  Simulation model of the 64x28 kit macro
 // ============================================================================
 
+`ifndef FTND_MEMORY_TEST_PKG_SV
+`include "ftnd_memory_test_pkg.sv"
+`endif
+
 module fakeram7_64x28 (
   output logic [27:0] rd_out,
   input  logic [5:0]  addr_in,
@@ -11,18 +15,71 @@
   input  logic        ce_in
 );
 
+  import ftnd_memory_test_pkg::*;
+
+  localparam int WORDS = 64;
+
   logic [27:0] memory [64];
 
+  // Fault hook
+  string place;
+  bit    targeted    = 1'b0;
+  int    serial_seen = 0;
+
+  initial place = plain_place($sformatf("%m"));
+
   // Read returns the old word, a write replaces it
   always @(posedge clk) begin
+    if (serial_seen != fault_serial) begin
+      serial_seen = fault_serial;
+      targeted    = targets(place);
+    end
     if (ce_in) begin
-      if (we_in) begin
+      if (we_in && !targeted) begin
         memory[addr_in] <= wd_in;
+      end else if (we_in) begin
+        memory[addr_in] <= 28'(stored_word(int'(addr_in), memory[addr_in], wd_in));
+        if (couples(int'(addr_in), memory[addr_in], wd_in))
+          memory[fault_address][fault_bit] <= fault_value;
       end
-      rd_out <= memory[addr_in];
+      rd_out <= targeted ? 28'(read_word(int'(addr_in), memory[addr_in])) : memory[addr_in];
     end else begin
       rd_out <= 'x;
     end
   end
 
+  // BIST start monitor
+  int      edge_count    = 0;
+  int      last_read [3] = '{-8, -8, -8};
+  int      sweep_next    = 0;
+  int      sweep_edge    = 0;
+  realtime sweep_time    = 0.0;
+
+  // The March opens with zeros written to every word in address order, which
+  // no functional phase does. Its first write follows an idle edge, and reads
+  // on the three edges before that one return their data while the controller
+  // runs.
+  always @(posedge clk) begin
+    edge_count++;
+    if (ce_in && !we_in)
+      last_read = '{last_read[1], last_read[2], edge_count};
+    if (ce_in && we_in && wd_in == '0 && (addr_in == '0 || int'(addr_in) == sweep_next)) begin
+      if (addr_in == '0) begin
+        sweep_edge = edge_count;
+        sweep_time = $realtime;
+      end
+      sweep_next = int'(addr_in) + 1;
+      if (sweep_next == WORDS) begin
+        int reads;
+        reads = 0;
+        foreach (last_read[i])
+          if (last_read[i] >= sweep_edge - 4 && last_read[i] <= sweep_edge - 2)
+            reads++;
+        record_start(place, reads, sweep_time);
+      end
+    end else begin
+      sweep_next = 0;
+    end
+  end
+
 endmodule
