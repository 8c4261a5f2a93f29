// ============================================================================
// ftnd_part_tb.sv  Self-checking testbench of the detector partition
// ============================================================================

`timescale 1ns/1ps

module ftnd_part_tb;

  import ftnd_pkg::*;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int MAX_BEATS     = 16384;
  localparam int MAX_WORDS     = 16384;
  localparam int MAX_WINDOWS   = 1024;
  localparam int MAX_COEF      = 64;
  localparam int RESET_CYCLES  = 16;
  localparam int RESET_SETTLE  = 3;
  localparam int BUSY_LATENCY  = 4;
  localparam int ERROR_LIMIT   = 10;
  localparam int MBIST_TIMEOUT = 40000;
  localparam int MBIST_DONE    = 2566;
  localparam int ENGINE_PERIOD = 664;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic                        clk        = 1'b0;
  logic                        rst_n      = 1'b0;
  logic                        smp_valid  = 1'b0;
  logic                        smp_mark   = 1'b0;
  logic [31:0]                 smp_data   = '0;
  logic                        smp_credit;
  logic                        llr_valid;
  logic [23:0]                 llr_data;
  logic                        llr_credit = 1'b0;
  logic                        coef_valid = 1'b0;
  logic [3:0]                  coef_index = '0;
  logic [7:0]                  coef_data  = '0;
  logic                        coef_busy;
  logic                        mbist_run  = 1'b0;
  logic                        mbist_done;
  logic                        mbist_fail;
  logic                        scan_en    = 1'b0;
  logic                        test_mode  = 1'b0;
  logic [PART_SCAN_CHAINS-1:0] scan_in    = '0;
  logic [PART_SCAN_CHAINS-1:0] scan_out;

  ftnd_part dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_mark   (smp_mark),
    .smp_data   (smp_data),
    .smp_credit (smp_credit),
    .llr_valid  (llr_valid),
    .llr_data   (llr_data),
    .llr_credit (llr_credit),
    .coef_valid (coef_valid),
    .coef_index (coef_index),
    .coef_data  (coef_data),
    .coef_busy  (coef_busy),
    .mbist_run  (mbist_run),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run selection and clock
  // ==========================================================================

  string test_name = "sustained";
  string case_name = "";
  int    seed      = 1;
  real   period_ns = 1.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Model vectors
  // ==========================================================================

  logic [31:0] info     [0:6];
  logic [31:0] stream   [0:MAX_BEATS-1];
  logic [23:0] expected [0:MAX_WORDS-1];
  logic [23:0] expected_alt [0:MAX_WORDS-1];
  logic [7:0]  taps_a   [1:15];
  logic [7:0]  taps_b   [1:15];
  int          case_windows;
  int          case_commit_window;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Errors and claims
  int          errors        = 0;
  int          words_checked = 0;
  int          cycle         = 0;
  int          watchdog      = 100000;
  bit          finished      = 1'b0;

  // Reset sequencing
  bit          reset_request = 1'b0;
  bit          in_reset      = 1'b1;
  int          reset_count   = 0;
  int          reset_length  = RESET_CYCLES;
  int          release_cycle = 0;

  // Windows to send, in arrival order
  int          window_list   [MAX_WINDOWS];
  bit          window_marked [MAX_WINDOWS];
  bit          window_alt    [MAX_WINDOWS];
  int          window_start  [MAX_WINDOWS];
  int          window_sent   [MAX_WINDOWS];
  int          window_done   [MAX_WINDOWS];
  int          windows_queued = 0;
  int          send_position  = 0;
  int          send_beat      = 0;
  int          recv_word      = 0;

  // Sample credits held by the bench
  int          smp_credits    = SMP_FIFO_BEATS;
  bit          feed_after_coef = 1'b1;
  int          feed_stall_pct = 0;
  bit          junk           = 1'b0;
  bit [31:0]   feed_random    = 32'h1;

  // LLR credits
  int          part_credits      = LLR_CREDITS;
  int          credit_owed       = 0;
  bit          credit_hold       = 1'b0;
  int          credit_stall_pct  = 0;
  int          credit_hold_until = 0;

  // Coefficient bus queue
  logic [3:0]  coef_queue_index [MAX_COEF];
  logic [7:0]  coef_queue_data  [MAX_COEF];
  int          coef_head        = 0;
  int          coef_tail        = 0;
  int          busy_deadline    = -1;
  int          commits_seen     = 0;

  // Test process draws
  bit [31:0]   test_random      = 32'h1;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic bit [31:0] xorshift(input bit [31:0] value);
    bit [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int unsigned feed_draw(input int unsigned range);
    feed_random = xorshift(feed_random);
    return feed_random % range;
  endfunction

  function automatic int unsigned test_draw(input int unsigned range);
    test_random = xorshift(test_random);
    return test_random % range;
  endfunction

  function automatic logic [31:0] beat_of(input int window, input int beat);
    int index;
    index = WINDOW_WORDS * window - 4 + beat;
    if (index < 0)
      return '0;
    return stream[index];
  endfunction

  function automatic logic [23:0] expected_word(input int word);
    int index;
    index = WINDOW_WORDS * window_list[word / WINDOW_WORDS] + word % WINDOW_WORDS;
    if (window_alt[word / WINDOW_WORDS])
      return expected_alt[index];
    return expected[index];
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("[%0t] run %s case %s seed %0d: %0d words checked, %0d errors, %0d cycles",
             $time, test_name, case_name, seed, words_checked, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("run %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("[%0t] cycle %0d ERROR %s", $time, cycle, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic claim(input bit condition, input string message);
    if (!condition)
      fail({"claim not met: ", message});
  endtask

  // ==========================================================================
  // Vector loading
  // ==========================================================================

  task automatic load_case(input string name);
    for (int i = 0; i < 7; i++)
      info[i] = 32'hDEADBEEF;
    case_name = name;
    $readmemh($sformatf("tests/cases/%s_info.hex", name), info);
    if (info[1] == 32'hDEADBEEF || info[3] == 32'hDEADBEEF) begin
      fail($sformatf("vectors of case %s are missing", name));
      finish_run();
    end
    $readmemh($sformatf("tests/cases/%s_stream.hex", name), stream);
    $readmemh($sformatf("tests/cases/%s_llr.hex", name), expected);
    $readmemh($sformatf("tests/cases/%s_taps_a.hex", name), taps_a);
    case_windows       = info[1];
    case_commit_window = (info[4] == 32'hFFFFFFFF) ? -1 : int'(info[4]);
    if (case_commit_window >= 0)
      $readmemh($sformatf("tests/cases/%s_taps_b.hex", name), taps_b);
    if (info[0] != CANCEL_PAIRS)
      fail($sformatf("case %s was made for CANCEL_PAIRS %0d, the design has %0d",
                     name, info[0], CANCEL_PAIRS));
    if (info[2] != WINDOW_WORDS * case_windows + 4 || info[3] != WINDOW_WORDS * case_windows)
      fail($sformatf("case %s: inconsistent sizes in its info file", name));
    if (info[2] > MAX_BEATS || info[3] > MAX_WORDS)
      fail($sformatf("case %s is larger than the bench's arrays", name));
    $display("case %s: %0d windows, commit window %0d", name, case_windows, case_commit_window);
  endtask

  // The zero-tap case decodes the same stream as the sustained case
  task automatic load_zero_taps();
    logic [31:0] zero_info [0:6];
    for (int i = 0; i < 7; i++)
      zero_info[i] = 32'hDEADBEEF;
    $readmemh("tests/cases/zero_info.hex", zero_info);
    if (zero_info[1] != case_windows || case_name != "sustained")
      fail("the zero-tap case does not match the sustained case");
    $readmemh("tests/cases/zero_llr.hex", expected_alt);
  endtask

  // ==========================================================================
  // Cycle process: reset, feeder, coefficient bus, credits, checks
  // ==========================================================================

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog) begin
      fail($sformatf("watchdog at cycle %0d: %0d of %0d windows sent, %0d words received",
                     cycle, send_position, windows_queued, recv_word));
      finish_run();
    end

    // Outputs in reset
    if (in_reset) begin
      reset_count++;
      if (reset_count > RESET_SETTLE) begin
        if (llr_valid !== 1'b0)
          fail("llr_valid not low in reset");
        if (smp_credit !== 1'b0)
          fail("smp_credit not low in reset");
        if (coef_busy !== 1'b0)
          fail("coef_busy not low in reset");
      end
    end else begin

      // Known control outputs
      if ($isunknown({smp_credit, llr_valid, coef_busy, mbist_done, mbist_fail}))
        fail("control output unknown");

      // Sample credits
      if (smp_credit === 1'b1) begin
        smp_credits++;
        if (smp_credits > SMP_FIFO_BEATS)
          fail("more sample credits returned than beats sent");
      end

      // LLR words
      if (llr_valid === 1'b1) begin
        if (part_credits == 0)
          fail("llr_valid without a credit");
        else
          part_credits--;
        credit_owed++;
        if (recv_word >= WINDOW_WORDS * windows_queued) begin
          fail($sformatf("unexpected word %06h after the last window", llr_data));
        end else begin
          if (llr_data !== expected_word(recv_word))
            fail($sformatf("window %0d (case window %0d) word %0d: expected %06h, got %06h",
                           recv_word / WINDOW_WORDS, window_list[recv_word / WINDOW_WORDS],
                           recv_word % WINDOW_WORDS, expected_word(recv_word), llr_data));
          else
            words_checked++;
          if (recv_word % WINDOW_WORDS == WINDOW_WORDS - 1)
            window_done[recv_word / WINDOW_WORDS] = cycle;
          recv_word++;
        end
      end
      if (llr_credit === 1'b1)
        part_credits++;

      // Commit acknowledge
      if (coef_busy === 1'b1)
        busy_deadline = -1;
      else if (busy_deadline >= 0 && cycle > busy_deadline) begin
        fail("coef_busy did not rise after a commit word");
        busy_deadline = -1;
      end
    end

    // Reset pulse
    if (reset_request && !in_reset) begin
      reset_request = 1'b0;
      in_reset      = 1'b1;
      reset_count   = 0;
      rst_n        <= 1'b0;
      windows_queued = 0;
      send_position  = 0;
      send_beat      = 0;
      recv_word      = 0;
      coef_head      = 0;
      coef_tail      = 0;
      busy_deadline  = -1;
    end else if (in_reset && reset_count >= reset_length) begin
      in_reset      = 1'b0;
      rst_n        <= 1'b1;
      smp_credits   = SMP_FIFO_BEATS;
      part_credits  = LLR_CREDITS;
      credit_owed   = 0;
      release_cycle = cycle;
    end

    if (in_reset) begin
      smp_valid  <= 1'b0;
      smp_mark   <= 1'b0;
      smp_data   <= '0;
      coef_valid <= 1'b0;
      llr_credit <= 1'b0;
    end else begin

      // Sample beats
      if (send_position < windows_queued && smp_credits > 0
          && cycle >= window_start[send_position]
          && !(feed_after_coef && coef_head != coef_tail)
          && (feed_stall_pct == 0 || feed_draw(100) >= feed_stall_pct)) begin
        smp_valid <= 1'b1;
        smp_data  <= beat_of(window_list[send_position], send_beat);
        if (send_beat == 0) begin
          smp_mark <= window_marked[send_position];
          window_sent[send_position] = cycle;
        end else begin
          smp_mark <= junk ? feed_draw(2) == 1 : 1'b0;
        end
        smp_credits--;
        send_beat++;
        if (send_beat == WINDOW_BEATS) begin
          send_beat = 0;
          send_position++;
        end
      end else begin
        smp_valid <= 1'b0;
        smp_mark  <= junk ? feed_draw(2) == 1 : 1'b0;
        smp_data  <= junk ? feed_draw(32'hFFFFFFFF) : '0;
      end

      // Coefficient words
      if (coef_head != coef_tail) begin
        coef_valid <= 1'b1;
        coef_index <= coef_queue_index[coef_head];
        coef_data  <= coef_queue_data[coef_head];
        if (coef_queue_index[coef_head] == 0) begin
          busy_deadline = cycle + BUSY_LATENCY;
          commits_seen++;
        end
        coef_head++;
      end else begin
        coef_valid <= 1'b0;
        coef_index <= junk ? 4'(feed_draw(16)) : '0;
        coef_data  <= junk ? 8'(feed_draw(256)) : '0;
      end

      // Credit return
      if (credit_owed > 0 && !credit_hold && cycle >= credit_hold_until
          && (credit_stall_pct == 0 || feed_draw(100) >= credit_stall_pct)) begin
        llr_credit <= 1'b1;
        credit_owed--;
      end else begin
        llr_credit <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Test process helpers (all act at the falling edge)
  // ==========================================================================

  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic push_window(input int window, input bit mark, input int earliest);
    window_list[windows_queued]   = window;
    window_marked[windows_queued] = mark;
    window_alt[windows_queued]    = 1'b0;
    window_start[windows_queued]  = earliest;
    window_sent[windows_queued]   = -1;
    window_done[windows_queued]   = -1;
    windows_queued++;
  endtask

  task automatic push_coef(input logic [3:0] index, input logic [7:0] data);
    coef_queue_index[coef_tail] = index;
    coef_queue_data[coef_tail]  = data;
    coef_tail++;
  endtask

  task automatic push_taps(input bit use_b);
    for (int m = 1; m <= 15; m++)
      push_coef(4'(m), use_b ? taps_b[m] : taps_a[m]);
    push_coef(4'd0, 8'h00);
  endtask

  // Starts a reset pulse, or sets the length of the power-up one, and returns
  // while the partition is held in reset
  task automatic start_reset(input int length);
    reset_length = length;
    if (!in_reset) begin
      reset_request = 1'b1;
      while (!in_reset)
        next_cycle();
    end
  endtask

  task automatic wait_released();
    while (in_reset)
      next_cycle();
  endtask

  task automatic wait_idle();
    while (send_position < windows_queued || recv_word < WINDOW_WORDS * windows_queued
           || smp_credits < SMP_FIFO_BEATS || coef_head != coef_tail || in_reset)
      next_cycle();
    wait_cycles(64);
    if (recv_word != WINDOW_WORDS * windows_queued)
      fail("words after the last window");
  endtask

  task automatic wait_sent(input int position);
    while (send_position <= position && !(send_position == position && send_beat > 0))
      next_cycle();
  endtask

  task automatic wait_received(input int words);
    while (recv_word < words)
      next_cycle();
  endtask

  // Marks the first two windows after a commit, so both engines take the set
  task automatic queue_windows(input int first, input int last, input int marked_first);
    for (int k = first; k <= last; k++)
      push_window(k, k == marked_first || k == marked_first + 1, 0);
  endtask

  // Engine takeover of a commit: busy until the second marked window arrives,
  // and low before that window's first output word.
  task automatic check_takeover(input int second_position);
    wait_sent(second_position);
    next_cycle();
    if (coef_busy !== 1'b1)
      fail($sformatf("coef_busy fell before window %0d, the second marked one, arrived",
                     second_position));
    wait_received(WINDOW_WORDS * second_position + 1);
    if (coef_busy !== 1'b0)
      fail($sformatf("coef_busy still high at the first word of window %0d", second_position));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Throughput over whole pairs of windows after the first 16
  task automatic report_throughput();
    int first;
    int last;
    int pairs;
    int total;
    int worst;
    first = 15;
    last  = windows_queued - 1;
    if ((last - first) % 2 != 0)
      last--;
    pairs = (last - first) / 2;
    claim(pairs >= 8, "at least 8 window pairs in steady state");
    if (pairs < 1)
      return;
    total = window_done[last] - window_done[first];
    worst = 0;
    for (int w = first; w + 2 <= last; w += 2)
      if (window_done[w + 2] - window_done[w] > worst)
        worst = window_done[w + 2] - window_done[w];
    $display("throughput: windows %0d to %0d, %0d cycles, worst pair %0d cycles",
             first, last, total, worst);
    $display("FIGURE cycles_per_256_llrs %0d", (total + pairs - 1) / pairs);

    // Each engine runs its windows back to back here, so a pair of windows
    // takes one engine period. A later first P1F step shows up as a longer pair.
    claim(worst <= ENGINE_PERIOD,
          $sformatf("every window pair in steady state within the engine period of %0d cycles",
                    ENGINE_PERIOD));
  endtask

  task automatic run_sustained();
    if (case_name == "")
      load_case("sustained");
    watchdog = 600 * case_windows + 20000;
    start_reset(RESET_CYCLES);
    push_taps(1'b0);
    queue_windows(0, case_windows - 1, 0);
    wait_released();
    check_takeover(1);
    wait_idle();
    report_throughput();
    claim(words_checked == WINDOW_WORDS * case_windows, "every word of every window compared");
  endtask

  task automatic run_stalls();
    if (case_name == "")
      load_case(seed % 2 == 1 ? "seed3" : "corner");
    watchdog = 4000 * case_windows + 20000;
    junk = 1'b1;
    start_reset(RESET_CYCLES);
    push_taps(1'b0);
    queue_windows(0, case_windows - 1, 0);
    wait_released();
    while (recv_word < WINDOW_WORDS * windows_queued) begin
      feed_stall_pct   = test_draw(4) * 30;
      credit_stall_pct = test_draw(5) * 20 + (test_draw(4) == 0 ? 15 : 0);
      if (test_draw(6) == 0)
        credit_hold_until = cycle + 50 + test_draw(300);
      wait_cycles(100 + test_draw(700));
    end
    feed_stall_pct   = 0;
    credit_stall_pct = 0;
    wait_idle();
    claim(words_checked == WINDOW_WORDS * case_windows, "every word of every window compared");
  endtask

  task automatic run_bursts();
    int gaps;
    if (case_name == "")
      load_case("sustained");
    watchdog = 1500 * case_windows + 20000;
    start_reset(RESET_CYCLES);
    push_taps(1'b0);
    queue_windows(0, case_windows - 1, 0);
    wait_released();
    gaps = 0;
    while (recv_word < WINDOW_WORDS * windows_queued) begin
      credit_hold = 1'b1;
      wait_cycles(400 + test_draw(2000));
      credit_hold = 1'b0;
      gaps++;
      wait_cycles(100 + test_draw(1100));
    end
    wait_idle();
    $display("bursts: %0d credit gaps", gaps);
    claim(gaps >= 4, "at least four credit gaps");
    claim(words_checked == WINDOW_WORDS * case_windows, "every word of every window compared");
  endtask

  task automatic run_commit();
    int split;
    if (case_name == "")
      load_case("commit");
    claim(case_commit_window > 2, "the case has a second tap set");
    split = case_commit_window;
    watchdog = 800 * case_windows + 20000;
    start_reset(RESET_CYCLES);
    push_taps(1'b0);
    queue_windows(0, split - 1, 0);
    wait_released();
    check_takeover(1);

    // Set B in mid-traffic, its words beside the beats of set A windows
    while (send_position < split / 2 || coef_busy !== 1'b0)
      next_cycle();
    claim(recv_word < WINDOW_WORDS * split, "set B written while set A windows are in flight");
    feed_after_coef = 1'b0;
    push_taps(1'b1);
    while (coef_head != coef_tail)
      next_cycle();
    feed_after_coef = 1'b1;
    for (int k = split; k < case_windows; k++)
      push_window(k, k == split || k == split + 1, 0);
    check_takeover(split + 1);
    wait_idle();
    claim(commits_seen == 2, "two commits sent");
    claim(words_checked == WINDOW_WORDS * case_windows, "every word of every window compared");
  endtask

  task automatic run_reset();
    int words_before;
    int at;
    if (case_name == "")
      load_case("sustained");
    watchdog = 800 * case_windows + 60000;
    start_reset(RESET_CYCLES);
    push_taps(1'b0);
    queue_windows(0, case_windows - 1, 0);
    wait_released();

    // Reset at a random point of the traffic
    at = 2500 + test_draw(4000);
    while (cycle < at)
      next_cycle();
    words_before = words_checked;
    $display("reset at cycle %0d after %0d words and %0d windows sent", cycle, recv_word,
             send_position);
    claim(send_beat > 0 || send_position < windows_queued, "reset in mid-traffic");

    // Taps first, then the first beat right after the commit word
    start_reset(RESET_CYCLES);
    push_taps(1'b0);
    queue_windows(0, case_windows - 1, 0);
    wait_released();
    check_takeover(1);
    wait_idle();
    claim(words_before >= 2 * WINDOW_WORDS, "two windows compared before the reset");
    claim(words_checked - words_before == WINDOW_WORDS * case_windows,
          "every word after the reset compared");

    // Beats in the first cycle and no tap set sent, so the cleared sets decode
    load_zero_taps();
    words_before = words_checked;
    wait_cycles(test_draw(400));
    start_reset(RESET_CYCLES);
    for (int k = 0; k < 16; k++) begin
      push_window(k, 1'b0, 0);
      window_alt[k] = 1'b1;
    end
    wait_released();
    next_cycle();
    claim(window_sent[0] == release_cycle, "first beat in the first cycle after the reset");
    wait_idle();
    claim(words_checked - words_before == 16 * WINDOW_WORDS,
          "every word with cleared tap sets compared");
  endtask

  task automatic run_mbist();
    int start;
    int took;
    if (case_name == "")
      load_case("sustained");
    watchdog = 2 * MBIST_TIMEOUT + 40000;
    start_reset(RESET_CYCLES);
    wait_released();
    wait_cycles(8);

    // Aborted run
    mbist_run = 1'b1;
    wait_cycles(300);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail("BIST done or fail after 300 cycles");
    mbist_run = 1'b0;
    wait_cycles(8);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail("BIST done or fail not cleared after mbist_run fell");

    // Full run
    mbist_run = 1'b1;
    start = cycle;
    while (mbist_done !== 1'b1 && cycle - start < MBIST_TIMEOUT)
      next_cycle();
    took = cycle - start;
    if (mbist_done !== 1'b1)
      fail("BIST did not finish");
    if (mbist_fail !== 1'b0)
      fail("BIST reports a fail on fault-free memories");
    repeat (100) begin
      next_cycle();
      if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
        fail("BIST done not held or fail raised after done");
    end
    mbist_run = 1'b0;
    wait_cycles(8);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail("BIST done or fail not cleared after mbist_run fell");
    $display("FIGURE mbist_cycles %0d", took);

    // Detection after BIST and a reset
    start_reset(RESET_CYCLES);
    push_taps(1'b0);
    queue_windows(0, 7, 0);
    wait_released();
    wait_idle();
    claim(took == MBIST_DONE, $sformatf("BIST done %0d cycles after mbist_run rose", MBIST_DONE));
    claim(words_checked == WINDOW_WORDS * 8, "eight windows compared after BIST");
  endtask

  // Two windows per episode, their first beats a set distance apart, with
  // some read-outs held back so that they meet the other engine's P2B. Every
  // third episode starves the input below one sample per cycle, so that P1F
  // catches up with the load and waits at its last loaded word.
  task automatic run_s1();
    int episodes;
    int distance;
    int next;
    int first_word;
    if (case_name == "")
      load_case("seed3");
    watchdog = 1500 * case_windows + 20000;
    start_reset(RESET_CYCLES);
    push_taps(1'b0);
    wait_released();
    episodes = 0;
    next = 0;
    while (next + 1 < case_windows) begin
      wait_idle();
      distance = (episodes == 0) ? 256 : 200 + test_draw(120);
      feed_stall_pct = (episodes % 3 == 2) ? 76 + test_draw(20) : 0;
      if (feed_stall_pct != 0)
        distance = 700 + test_draw(200);
      push_window(next, episodes == 0, cycle + 2);
      push_window(next + 1, episodes == 0, cycle + 2 + distance);
      first_word = WINDOW_WORDS * (windows_queued - 2);
      if (episodes % 2 == 1) begin
        credit_hold = 1'b1;
        wait_received(first_word + 1);
        wait_cycles(test_draw(300));
        credit_hold = 1'b0;
      end
      wait_sent(windows_queued - 1);
      if (feed_stall_pct == 0
          && window_sent[windows_queued - 1] - window_sent[windows_queued - 2] != distance)
        $display("episode %0d: starts %0d cycles apart, asked for %0d", episodes,
                 window_sent[windows_queued - 1] - window_sent[windows_queued - 2], distance);
      next += 2;
      episodes++;
    end
    wait_idle();
    feed_stall_pct = 0;
    claim(episodes >= 8, "at least eight episodes");
    claim(words_checked == WINDOW_WORDS * 2 * episodes, "every word of every episode compared");
  endtask

  initial begin
    @(negedge clk);
    test_random = 32'h9E3779B9 ^ 32'(seed);
    feed_random = 32'h7F4A7C15 ^ 32'(seed * 7919);
    if (case_name != "")
      load_case(case_name);
    case (test_name)
      "sustained", "workload": run_sustained();
      "stalls":                run_stalls();
      "bursts":                run_bursts();
      "commit":                run_commit();
      "reset":                 run_reset();
      "mbist":                 run_mbist();
      "s1":                    run_s1();
      default:                 fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
