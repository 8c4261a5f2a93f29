// ============================================================================
// bist_egress_tb.sv  LLR words around a BIST run in mid-traffic
// ============================================================================

`timescale 1ns/1ps

module bist_egress_tb;

  import ftnd_pkg::*;

  localparam int         CORE_RESET_CYCLES = 16;
  localparam int         AXI_RESET_CYCLES  = 8;
  localparam real        TAP_RESET_NS      = 10.0;
  localparam int         MAX_BEATS         = 4096;
  localparam int         MAX_WORDS         = 4096;
  localparam int         SESSION_WINDOWS   = 24;
  localparam int         OUT_STALL_PCT     = 20;
  localparam int         STALE_CYCLES      = 300;
  localparam int         IDLE_CYCLES       = 600;
  localparam int         POLL_LIMIT        = 40;
  localparam int         CYCLE_LIMIT       = 200000;
  localparam logic [3:0] IR_MBIST_CTRL     = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS   = 4'b1001;

  // Bounds that the release 1.1 benches assert: the partition bench takes
  // llr_valid up to MBIST_DRAIN cycles after mbist_run rises, and the
  // cluster bench out_valid up to MBIST_CLOSE cycles after the Update-DR of
  // MBIST_CTRL = 1.
  localparam int         DRAIN_LIMIT       = 4;
  localparam int         CLOSE_LIMIT       = 16;

  // BIST starts, in words received in the session, one run each
  localparam int         RUNS              = 5;
  localparam int         START_WORDS [RUNS] = '{150, 263, 377, 430, 518};

  // clk runs at 1.0 ns unless +period_ns gives a speed grade's period.
  function automatic real grade_period_ns();
    real period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  real clk_period_ns = grade_period_ns();

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic                           clk           = 1'b0;
  logic                           axi_clk       = 1'b0;
  logic                           rst_n;
  logic                           axi_rst_n;
  logic                           in_valid      = 1'b0;
  logic                           in_ready;
  logic [31:0]                    in_data       = '0;
  logic                           out_valid;
  logic                           out_ready     = 1'b0;
  logic [23:0]                    out_llr;
  logic                           s_axi_awvalid = 1'b0;
  logic                           s_axi_awready;
  logic [11:0]                    s_axi_awaddr  = '0;
  logic [2:0]                     s_axi_awprot  = '0;
  logic                           s_axi_wvalid  = 1'b0;
  logic                           s_axi_wready;
  logic [31:0]                    s_axi_wdata   = '0;
  logic [3:0]                     s_axi_wstrb   = '0;
  logic                           s_axi_bvalid;
  logic                           s_axi_bready  = 1'b1;
  logic [1:0]                     s_axi_bresp;
  logic                           s_axi_arvalid = 1'b0;
  logic                           s_axi_arready;
  logic [11:0]                    s_axi_araddr  = '0;
  logic [2:0]                     s_axi_arprot  = '0;
  logic                           s_axi_rvalid;
  logic                           s_axi_rready  = 1'b1;
  logic [31:0]                    s_axi_rdata;
  logic [1:0]                     s_axi_rresp;
  logic                           tck;
  logic                           tap_tms;
  logic                           tap_tdi;
  logic                           tap_tdo;
  logic                           tap_trst_n;
  logic                           scan_en       = 1'b0;
  logic                           test_mode     = 1'b0;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in       = '0;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_out;

  ftnd_cluster dut (.*);

  tap_master u_tap (
    .tck (tck),
    .tms (tap_tms),
    .tdi (tap_tdi),
    .tdo (tap_tdo)
  );

  // axi_clk is clk divided by two with the same time origin, from one
  // process, so that no flop sees one edge a delta cycle before the other.
  initial begin
    forever begin
      #(clk_period_ns / 2);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(clk_period_ns / 2);
      clk     = 1'b0;
    end
  end

  // ==========================================================================
  // Model vectors
  // ==========================================================================

  // The zero-tap case: without a COMMIT since axi_rst_n the partitions
  // decode with the zero set after every rst_n.
  logic [31:0] info     [0:6];
  logic [31:0] stream   [0:MAX_BEATS-1];
  logic [23:0] expected [0:MAX_WORDS-1];

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int errors        = 0;
  int edge_count    = 0;
  int words_checked = 0;

  // Session: the stream from beat 0 after rst_n
  bit feeding       = 1'b0;
  bit in_reset      = 1'b1;
  int beats_limit   = 0;
  int sent_beats    = 0;
  int session_words = 0;
  int received      = 0;
  int part_sent [PARTITIONS];

  // Run: from the Update-DR of MBIST_CTRL = 1 to the next rst_n
  bit          bist_started = 1'b0;
  bit          egress_shut  = 1'b0;
  int          update_edge  = 0;
  realtime     update_time  = 0.0;
  int          last_open    = -1;
  logic [23:0] held_word    = '0;
  logic [23:0] last_offered = '0;
  int          held_offered = 0;
  int          held_next    = 0;

  // Partition ports during a run
  bit part_running [PARTITIONS];
  bit part_stopped [PARTITIONS];
  int rise_edge    [PARTITIONS];
  int fall_edge    [PARTITIONS];
  int drain_words  [PARTITIONS];
  int drain_last   [PARTITIONS];
  int stale_words  [PARTITIONS];
  int stale_first  [PARTITIONS];

  // Figures over all runs
  int worst_drain      = 0;
  int worst_open       = -1;
  int total_drain      = 0;
  int total_stale      = 0;
  int worst_stale      = 0;
  int words_after_bist = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  function automatic bit any_running();
    foreach (part_running[p]) begin
      if (part_running[p]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit any_stopped();
    foreach (part_stopped[p]) begin
      if (part_stopped[p]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A partition has seen mbist_run rise, or it has fallen again
  function automatic bit any_seen();
    foreach (part_running[p]) begin
      if ((part_running[p] && edge_count > rise_edge[p]) || part_stopped[p]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Window k comes from partition k mod 8, so a partition's words follow
  // each other window by window.
  function automatic int partition_word_index(input int p, input int count);
    return WINDOW_WORDS * (PARTITIONS * (count / WINDOW_WORDS) + p) + count % WINDOW_WORDS;
  endfunction

  // ==========================================================================
  // Edge count and Update-DR
  // ==========================================================================

  always @(posedge clk) begin
    edge_count++;
  end

  // MBIST_CTRL is written on the rising tck edge in Update-DR, which the
  // bench keeps away from clk edges. The run lasts until rst_n.
  always @(posedge dut.mbist_request) begin
    update_edge  = edge_count;
    update_time  = $realtime;
    bist_started = 1'b1;
  end

  // ==========================================================================
  // Cluster ports, sampled after each rising clk edge
  // ==========================================================================

  always @(negedge clk) begin
    int since;

    // Ingress: a beat presented now is taken on the next edge when in_ready
    // is high, and stays until then.
    if (!in_reset && $isunknown(in_ready)) begin
      fail("in_ready unknown");
    end
    if (feeding && sent_beats < beats_limit) begin
      in_valid = 1'b1;
      in_data  = stream[sent_beats];
      if (in_ready === 1'b1) begin
        sent_beats++;
      end
    end else begin
      in_valid = 1'b0;
      in_data  = '0;
    end

    // Egress: one word on every edge with out_valid and out_ready high
    if (!in_reset && $isunknown(out_valid)) begin
      fail("out_valid unknown");
    end
    out_ready = ($urandom_range(99) >= OUT_STALL_PCT);
    if (out_valid === 1'b1) begin
      last_offered = out_llr;
    end

    // Egress closed by the run: out_valid low once the partitions have seen
    // mbist_run, and CLOSE_LIMIT edges after Update-DR at the latest, until
    // the first word after rst_n. out_llr keeps the last word offered.
    if (bist_started) begin
      since = edge_count - update_edge;
      if (out_valid !== 1'b0) begin
        last_open = since;
        if (any_stopped()) begin
          fail($sformatf("out_valid high on clk edge %0d after Update-DR, after mbist_run fell",
                         since));
        end else if (any_seen()) begin
          fail($sformatf("out_valid high on clk edge %0d after Update-DR, after the partitions saw mbist_run",
                         since));
        end else if (since >= CLOSE_LIMIT) begin
          fail($sformatf("out_valid high on clk edge %0d after Update-DR", since));
        end
      end else if (!egress_shut && (any_seen() || since >= CLOSE_LIMIT)) begin
        egress_shut = 1'b1;
        held_word   = out_llr;
        if (out_llr === last_offered) begin
          held_offered++;
        end else if (received < session_words && out_llr === expected[received]) begin
          held_next++;
        end else begin
          fail($sformatf("out_llr %06h when the egress closed, neither the last word offered %06h nor the next word of the stream",
                         out_llr, last_offered));
        end
      end
    end else if (egress_shut && in_reset && out_valid !== 1'b0) begin
      fail("out_valid high in rst_n after a BIST run");
    end
    if (egress_shut && !bist_started && out_valid === 1'b1) begin
      egress_shut = 1'b0;
    end
    if (egress_shut && out_llr !== held_word) begin
      fail($sformatf("out_llr changed from %06h to %06h while the egress is closed", held_word,
                     out_llr));
      held_word = out_llr;
    end

    if (out_valid === 1'b1 && out_ready && !egress_shut) begin
      if (received >= session_words) begin
        fail($sformatf("word %06h after the last word of the session", out_llr));
      end else if (out_llr !== expected[received]) begin
        fail($sformatf("word %0d of the session: expected %06h, got %06h", received,
                       expected[received], out_llr));
      end else begin
        words_checked++;
        if (!bist_started && update_time > 0.0) begin
          words_after_bist++;
        end
      end
      received++;
    end
  end

  // ==========================================================================
  // Partition ports, sampled after each rising clk edge
  // ==========================================================================

  // A word whose out_ram read was issued before the partition saw mbist_run
  // is a word of the stream and is compared. Words after mbist_run falls are
  // read from the RAM that the March overwrote, and are only counted.
  always @(negedge clk) begin
    int since;
    int index;

    for (int p = 0; p < PARTITIONS; p++) begin
      if (dut.part_mbist_run[p] === 1'b1 && !part_running[p]) begin
        part_running[p] = 1'b1;
        rise_edge[p]    = edge_count;
      end else if (dut.part_mbist_run[p] === 1'b0 && part_running[p]) begin
        part_running[p] = 1'b0;
        part_stopped[p] = 1'b1;
        fall_edge[p]    = edge_count;
      end

      if (dut.part_llr_valid[p] === 1'b1) begin
        if (part_stopped[p]) begin
          since = edge_count - fall_edge[p];
          if (stale_words[p] == 0) begin
            stale_first[p] = since;
          end
          stale_words[p]++;
          if (since <= DRAIN_LIMIT) begin
            fail($sformatf("u_part%0d: llr_valid on clk edge %0d after mbist_run fell", p, since));
          end
        end else begin
          if (part_running[p] && edge_count > rise_edge[p]) begin
            since = edge_count - rise_edge[p];
            drain_words[p]++;
            if (since > drain_last[p]) begin
              drain_last[p] = since;
            end
            if (since > DRAIN_LIMIT) begin
              fail($sformatf("u_part%0d: llr_valid on clk edge %0d after mbist_run rose", p,
                             since));
            end
          end
          index = partition_word_index(p, part_sent[p]);
          if (index >= session_words) begin
            fail($sformatf("u_part%0d: word %0d beyond the session", p, index));
          end else if (dut.part_llr_data[p] !== expected[index]) begin
            fail($sformatf("u_part%0d: word %0d of the session: expected %06h, got %06h", p,
                           index, expected[index], dut.part_llr_data[p]));
          end
          part_sent[p]++;
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic start_session(input int windows);
    beats_limit   = WINDOW_WORDS * windows + 4;
    session_words = WINDOW_WORDS * windows;
    feeding       = 1'b1;
  endtask

  // rst_n low for its minimum length. The session and the run end at its
  // fall, the counts of the partitions' stale words at its release.
  task automatic pulse_core_reset();
    @(negedge clk);
    rst_n        = 1'b0;
    in_reset     = 1'b1;
    feeding      = 1'b0;
    bist_started = 1'b0;
    sent_beats   = 0;
    received     = 0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n    = 1'b1;
    in_reset = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      part_sent[p]    = 0;
      part_stopped[p] = 1'b0;
    end
  endtask

  task automatic clear_run();
    last_open = -1;
    for (int p = 0; p < PARTITIONS; p++) begin
      drain_words[p] = 0;
      drain_last[p]  = 0;
      stale_words[p] = 0;
      stale_first[p] = -1;
    end
  endtask

  task automatic bist_run(input int run);
    logic [31:0] captured;
    realtime     task_update;
    realtime     ignored_time;
    int          polls;
    int          drained;
    int          stale;
    string       drain_list;
    string       stale_list;

    clear_run();

    // Start, with tck edges a quarter cycle off the clk edges
    @(negedge clk);
    #(clk_period_ns / 4);
    u_tap.load_instruction(IR_MBIST_CTRL);
    u_tap.scan_data(1, 32'd1, captured, task_update);
    if (!bist_started || update_time != task_update) begin
      fail($sformatf("MBIST_CTRL written at %0.2f ns, Update-DR at %0.2f ns", update_time,
                     task_update));
    end

    // Poll until done
    u_tap.load_instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      u_tap.scan_data(10, 32'd0, captured, ignored_time);
      polls++;
    end while (captured[0] !== 1'b1 && polls < POLL_LIMIT);
    if (captured[0] !== 1'b1) begin
      fail($sformatf("run %0d: BIST not done after %0d status reads", run, polls));
    end

    // Stop, then wait for the words that the partitions send afterwards
    u_tap.load_instruction(IR_MBIST_CTRL);
    u_tap.scan_data(1, 32'd0, captured, ignored_time);
    @(negedge clk);
    while (any_running()) begin
      @(negedge clk);
    end
    repeat (STALE_CYCLES) @(negedge clk);

    // Run figures
    drained    = 0;
    stale      = 0;
    drain_list = "";
    stale_list = "";
    for (int p = 0; p < PARTITIONS; p++) begin
      drained += drain_words[p];
      stale   += stale_words[p];
      if (drain_words[p] > 0) begin
        drain_list = {drain_list, $sformatf(" u_part%0d:%0d@%0d", p, drain_words[p], drain_last[p])};
      end
      if (stale_words[p] > 0) begin
        stale_list = {stale_list, $sformatf(" u_part%0d:%0d@%0d", p, stale_words[p], stale_first[p])};
      end
      if (drain_last[p] > worst_drain) begin
        worst_drain = drain_last[p];
      end
      if (stale_words[p] > worst_stale) begin
        worst_stale = stale_words[p];
      end
      if (stale_words[p] > LLR_CREDITS) begin
        fail($sformatf("run %0d: u_part%0d sent %0d words after mbist_run fell, more than its %0d credits",
                       run, p, stale_words[p], LLR_CREDITS));
      end
    end
    total_drain += drained;
    total_stale += stale;
    if (last_open > worst_open) begin
      worst_open = last_open;
    end
    $display("egress run %0d: start after %0d words, MBIST_STATUS %03h after %0d reads", run,
             START_WORDS[run], captured[9:0], polls);
    if (last_open < 0) begin
      $display("egress run %0d: out_valid low from Update-DR on, partitions see mbist_run on edge %0d",
               run, rise_edge[0] - update_edge);
    end else begin
      $display("egress run %0d: out_valid last high on edge %0d after Update-DR, partitions see mbist_run on edge %0d",
               run, last_open, rise_edge[0] - update_edge);
    end
    $display("egress run %0d: %0d words after mbist_run rose (words@last edge)%s", run, drained,
             drain_list);
    $display("egress run %0d: %0d words after mbist_run fell (words@first edge)%s", run, stale,
             stale_list);
    $display("egress run %0d: out_llr held at %06h, the last word offered %06h", run, held_word,
             last_offered);
  endtask

  initial begin
    for (int i = 0; i < 7; i++) begin
      info[i] = 32'hDEADBEEF;
    end
    $readmemh("tests/cases/zero_info.hex", info);
    $readmemh("tests/cases/zero_stream.hex", stream);
    $readmemh("tests/cases/zero_llr.hex", expected);
    if (info[0] != CANCEL_PAIRS || info[1] < SESSION_WINDOWS
        || info[2] != WINDOW_WORDS * info[1] + 4 || info[3] != WINDOW_WORDS * info[1]) begin
      fail("vectors of the zero-tap case missing or made for another design");
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      part_sent[p]    = 0;
      part_running[p] = 1'b0;
      part_stopped[p] = 1'b0;
    end

    // Power-up resets, with tck stopped
    #0.1;
    rst_n      = 1'b0;
    axi_rst_n  = 1'b0;
    tap_trst_n = 1'b0;
    #(TAP_RESET_NS);
    tap_trst_n = 1'b1;
    repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
    axi_rst_n = 1'b1;
    pulse_core_reset();
    u_tap.reset_by_tms();

    // Runs, each started in mid-traffic and ended by rst_n
    for (int run = 0; run < RUNS; run++) begin
      start_session(SESSION_WINDOWS);
      while (received < START_WORDS[run]) begin
        @(negedge clk);
      end
      bist_run(run);
      pulse_core_reset();
    end

    // Last session whole, and nothing after it
    start_session(SESSION_WINDOWS);
    while (received < session_words) begin
      @(negedge clk);
    end
    repeat (IDLE_CYCLES) @(negedge clk);
    if (sent_beats != beats_limit) begin
      fail($sformatf("last session: %0d of %0d beats taken", sent_beats, beats_limit));
    end

    // Verdict
    if (total_drain == 0) begin
      fail("no partition sent a word after mbist_run rose, so the drain bound went untested");
    end
    if (total_stale == 0) begin
      fail("no partition sent a word after mbist_run fell, so the closed egress went untested");
    end
    $display("egress: %0d words compared at out_llr, %0d of them after rst_n ended a run",
             words_checked, words_after_bist);
    $display("egress: out_llr held the last word offered in %0d runs and the next word of the stream, never offered, in %0d",
             held_offered, held_next);
    if (errors == 0) begin
      $display("CHECK PASS egress around %0d BIST runs: llr_valid at most %0d edges after mbist_run rose (bound %0d), out_valid at most %0d edges after Update-DR (bound %0d), %0d words after mbist_run fell held in the cluster (at most %0d a partition)",
               RUNS, worst_drain, DRAIN_LIMIT, worst_open, CLOSE_LIMIT, total_stale, worst_stale);
    end else begin
      $error("CHECK FAIL egress around BIST runs: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(CYCLE_LIMIT * clk_period_ns);
    $error("CHECK FAIL timeout");
    $finish;
  end

endmodule
