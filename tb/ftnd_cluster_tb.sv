// ============================================================================
// ftnd_cluster_tb.sv  Self-checking testbench of the detector cluster
// ============================================================================

`timescale 1ns/1ps

module ftnd_cluster_tb;

  import ftnd_pkg::*;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int  MAX_BEATS         = 16384;
  localparam int  MAX_WORDS         = 16384;
  localparam int  MAX_WINDOWS       = 4096;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  AXI_RESET_CYCLES  = 8;
  localparam real TAP_RESET_NS      = 10.0;
  localparam int  TAP_RELEASE_EDGES = 2;
  localparam real TCK_HALF_NS       = 10.0;
  localparam real TCK_PHASE_NS      = 3.37;
  localparam real RESET_PHASE       = 0.3;
  localparam int  ERROR_LIMIT       = 10;
  localparam int  AXI_TIMEOUT       = 200;
  localparam int  WRITE_LATENCY     = 8;
  localparam int  MBIST_LIMIT       = 50000;
  localparam int  MBIST_CLOSE       = 16;
  localparam int  MBIST_MARCH       = 2566;
  localparam int  ROUND_WINDOWS     = 2 * PARTITIONS;

  // Reset timing at the ports, in edges of the reset's own clock
  localparam int  CORE_RESET_ENTRY  = 5;
  localparam int  READY_PLAIN       = 25;
  localparam int  READY_RESEND      = 44;
  localparam int  AXI_RESET_ENTRY   = 3;
  localparam int  AXI_RELEASE_EDGES = 5;

  // Registers
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_STATUS    = 12'h004;
  localparam logic [11:0] REG_COMMIT    = 12'h008;
  localparam logic [11:0] REG_TAP       = 12'h040;
  localparam logic [11:0] REG_COMMITTED = 12'h0C0;
  localparam logic [31:0] ID_VALUE      = 32'h46544E44;
  localparam logic [1:0]  OKAY          = 2'b00;
  localparam logic [1:0]  SLVERR        = 2'b10;

  // TAP instructions
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1F7D0001;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic                           clk           = 1'b0;
  logic                           axi_clk       = 1'b0;
  logic                           rst_n         = 1'b1;
  logic                           axi_rst_n     = 1'b1;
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
  logic                           s_axi_bready  = 1'b0;
  logic [1:0]                     s_axi_bresp;
  logic                           s_axi_arvalid = 1'b0;
  logic                           s_axi_arready;
  logic [11:0]                    s_axi_araddr  = '0;
  logic [2:0]                     s_axi_arprot  = '0;
  logic                           s_axi_rvalid;
  logic                           s_axi_rready  = 1'b0;
  logic [31:0]                    s_axi_rdata;
  logic [1:0]                     s_axi_rresp;
  logic                           tck           = 1'b0;
  logic                           tap_tms       = 1'b1;
  logic                           tap_tdi       = 1'b0;
  logic                           tap_tdo;
  logic                           tap_trst_n    = 1'b1;
  logic                           scan_en       = 1'b0;
  logic                           test_mode     = 1'b0;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in       = '0;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_out;

  ftnd_cluster dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_llr       (out_llr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .tck           (tck),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .tap_trst_n    (tap_trst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run selection and clocks
  // ==========================================================================

  string test_name = "sustained";
  string case_name = "";
  int    seed      = 1;
  real   period_ns = 1.0;
  bit    tck_run   = 1'b1;

  // axi_clk rises with every second clk edge, and tck runs on its own phase
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(period_ns / 2.0);
        axi_clk = 1'b1;
        forever begin
          #(period_ns);
          axi_clk = ~axi_clk;
        end
      end
      begin
        #(TCK_PHASE_NS);
        forever begin
          if (tck_run)
            tck = ~tck;
          else
            tck = 1'b0;
          #(TCK_HALF_NS);
        end
      end
    join_none
  end

  // ==========================================================================
  // Model vectors
  // ==========================================================================

  logic [31:0] info         [0:6];
  logic [31:0] stream       [0:MAX_BEATS-1];
  logic [23:0] expected     [0:MAX_WORDS-1];
  logic [23:0] expected_alt [0:MAX_WORDS-1];
  logic [7:0]  taps_a       [1:15];
  logic [7:0]  taps_b       [1:15];
  int          case_windows = 0;
  int          case_commit_window = -1;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Errors and claims
  int  errors        = 0;
  int  words_checked = 0;
  int  words_skipped = 0;
  int  cycle         = 0;
  int  watchdog      = 100000;
  bit  finished      = 1'b0;

  // Core reset, in clk edges at which the design samples rst_n low
  int  core_reset_first = 1;
  int  core_reset_last  = 1000000000;
  bit  core_in_reset    = 1'b1;

  // Session: the stream from beat 0 after a core reset
  int  beats_limit    = 0;
  int  beat_hold_at   = -1;
  int  sent_beats     = 0;
  int  recv_word      = 0;
  int  alt_first      = 0;
  int  alt_last       = -1;
  int  either_window  = -1;
  bit  either_main    = 1'b1;
  bit  either_alt     = 1'b1;
  int  window_done    [MAX_WINDOWS];
  int  session_words  = 0;

  // Stream policies
  int        in_stall_pct  = 0;
  int        out_stall_pct = 0;
  bit        out_hold      = 1'b0;
  bit        junk          = 1'b0;
  bit [31:0] stream_random = 32'h1;
  bit [31:0] test_random   = 32'h1;

  // Egress handshake rule
  bit          out_pending      = 1'b0;
  logic [23:0] out_pending_word = '0;

  // Checks gated by the test
  bit  check_in_ready_low  = 1'b0;
  bit  check_out_valid_low = 1'b0;
  bit  ports_undefined     = 1'b0;

  // First rise of in_ready after a core reset; ready_due 0 leaves it unjudged
  bit  ready_waiting       = 1'b0;
  int  ready_due           = 0;
  bit  committed           = 1'b0;

  // AXI reset window and handshake times, in ns
  realtime axi_reset_check_from = 0.0;
  realtime axi_reset_check_to   = -1.0;
  realtime axi_release_time     = 0.0;
  bit      axi_abort            = 1'b0;
  realtime write_time           = 0.0;
  realtime tap_fall_time        = 0.0;
  realtime read_time            = 0.0;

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

  function automatic int unsigned stream_draw(input int unsigned range);
    stream_random = xorshift(stream_random);
    return stream_random % range;
  endfunction

  function automatic int unsigned test_draw(input int unsigned range);
    test_random = xorshift(test_random);
    return test_random % range;
  endfunction

  // Beats past the case repeat it from beat 4, so window k + N decodes as
  // window k for k >= 1 and every window N*q is left unchecked.
  function automatic logic [31:0] source_beat(input int position);
    int beats;
    beats = WINDOW_WORDS * case_windows + 4;
    if (position < beats)
      return stream[position];
    return stream[4 + (position - beats) % (beats - 4)];
  endfunction

  function automatic bit word_known(input int word);
    int window;
    window = word / WINDOW_WORDS;
    return window < case_windows || window % case_windows != 0;
  endfunction

  function automatic logic [23:0] expected_word(input int word);
    int window;
    int index;
    window = word / WINDOW_WORDS;
    index  = WINDOW_WORDS * (window % case_windows) + word % WINDOW_WORDS;
    if (window >= alt_first && window <= alt_last)
      return expected_alt[index];
    return expected[index];
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("[%0t] run %s case %s seed %0d: %0d words checked, %0d skipped, %0d errors, %0d cycles",
             $time, test_name, case_name, seed, words_checked, words_skipped, errors, cycle);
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
  // Stream process: core reset, ingress, egress, checks
  // ==========================================================================

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog) begin
      fail($sformatf("watchdog at cycle %0d: %0d beats sent, %0d words received",
                     cycle, sent_beats, recv_word));
      finish_run();
    end

    // Session restart at the first edge of a core reset
    if (cycle == core_reset_first) begin
      core_in_reset = 1'b1;
      beats_limit   = 0;
      beat_hold_at  = -1;
      sent_beats    = 0;
      recv_word     = 0;
      alt_first     = 0;
      alt_last      = -1;
      either_window = -1;
      session_words = 0;
      out_pending   = 1'b0;

      // Test mode and a BIST run end here
      ports_undefined     = 1'b0;
      check_in_ready_low  = 1'b0;
      check_out_valid_low = 1'b0;
      ready_waiting       = 1'b1;
    end

    // The bench samples before the edge's updates, so an output that falls on
    // edge N after the fall of rst_n is seen low from edge N + 1 on.
    if (core_in_reset) begin
      if (cycle >= core_reset_first + CORE_RESET_ENTRY) begin
        if (in_ready !== 1'b0)
          fail("in_ready not low in core reset");
        if (out_valid !== 1'b0)
          fail("out_valid not low in core reset");
      end
    end else if (ports_undefined) begin
      out_pending = 1'b0;
    end else begin
      if ($isunknown({in_ready, out_valid}))
        fail("in_ready or out_valid unknown");
      if (check_in_ready_low && in_ready !== 1'b0)
        fail("in_ready high while the ingress must be closed");
      if (check_out_valid_low && out_valid !== 1'b0)
        fail("out_valid high while the egress must be idle");

      // First rise of in_ready after the release, on a fixed edge
      if (ready_waiting && in_ready === 1'b1) begin
        ready_waiting = 1'b0;
        if (ready_due > 0 && cycle != ready_due)
          fail($sformatf("in_ready rose on edge %0d after rst_n rose, expected edge %0d",
                         cycle - core_reset_last - 1, ready_due - core_reset_last - 1));
      end else if (ready_waiting && ready_due > 0 && cycle > ready_due) begin
        ready_waiting = 1'b0;
        fail($sformatf("in_ready still low on edge %0d after rst_n rose",
                       ready_due - core_reset_last - 1));
      end

      // Ingress transfer at this edge
      if (in_valid && in_ready === 1'b1)
        sent_beats++;

      // Egress handshake rule and words
      if (out_pending && (out_valid !== 1'b1 || out_llr !== out_pending_word))
        fail("out_valid dropped or out_llr changed before out_ready");
      if (out_valid === 1'b1 && out_ready) begin
        if (recv_word >= session_words) begin
          fail($sformatf("unexpected word %06h after the last complete window", out_llr));
        end else if (!word_known(recv_word)) begin
          words_skipped++;
        end else if (recv_word / WINDOW_WORDS == either_window) begin
          if (recv_word % WINDOW_WORDS == 0) begin
            either_main = 1'b1;
            either_alt  = 1'b1;
          end
          either_main = either_main && out_llr === expected[recv_word];
          either_alt  = either_alt && out_llr === expected_alt[recv_word];
          if (recv_word % WINDOW_WORDS == WINDOW_WORDS - 1) begin
            if (either_main || either_alt)
              words_checked += WINDOW_WORDS;
            else
              fail($sformatf("window %0d decoded with neither tap set", either_window));
          end
        end else if (out_llr !== expected_word(recv_word)) begin
          fail($sformatf("window %0d word %0d: expected %06h, got %06h%s",
                         recv_word / WINDOW_WORDS, recv_word % WINDOW_WORDS,
                         expected_word(recv_word), out_llr,
                         (recv_word / WINDOW_WORDS >= alt_first
                          && recv_word / WINDOW_WORDS <= alt_last) ? " (zero taps)" : ""));
        end else begin
          words_checked++;
        end
        if (recv_word % WINDOW_WORDS == WINDOW_WORDS - 1 && recv_word / WINDOW_WORDS < MAX_WINDOWS)
          window_done[recv_word / WINDOW_WORDS] = cycle;
        recv_word++;
      end
      out_pending      = out_valid === 1'b1 && !out_ready;
      out_pending_word = out_llr;
    end

    // Release at the last edge of a core reset: the first beat goes out now
    if (core_in_reset && cycle == core_reset_last)
      core_in_reset = 1'b0;

    if (core_in_reset || ports_undefined) begin
      in_valid  <= 1'b0;
      in_data   <= '0;
      out_ready <= 1'b0;
    end else begin

      // Ingress: a presented beat stays until taken
      if (in_valid && in_ready !== 1'b1) begin
        in_valid <= 1'b1;
      end else if (sent_beats < beats_limit && sent_beats != beat_hold_at
                   && (in_stall_pct == 0 || stream_draw(100) >= in_stall_pct)) begin
        in_valid <= 1'b1;
        in_data  <= source_beat(sent_beats);
      end else begin
        in_valid <= 1'b0;
        in_data  <= junk ? stream_draw(32'hFFFFFFFF) : '0;
      end

      // Egress
      out_ready <= !out_hold && (out_stall_pct == 0 || stream_draw(100) >= out_stall_pct);
    end
  end

  // ==========================================================================
  // AXI domain checks
  // ==========================================================================

  // The window ends after the fifth edge that follows the release, because no
  // handshake may take place on those edges either.
  always @(posedge axi_clk) begin
    if (!ports_undefined) begin
      if ($realtime > axi_reset_check_from && $realtime < axi_reset_check_to) begin
        if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== '0)
          fail("AXI ready or valid not low in AXI reset or its release");
      end else if (axi_rst_n && $realtime > axi_reset_check_to + 1.0) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
          fail("AXI handshake output unknown");
      end
    end
  end

  // ==========================================================================
  // Test process helpers (clk domain, falling edge)
  // ==========================================================================

  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_words(input int words);
    while (recv_word < words)
      next_cycle();
  endtask

  task automatic wait_beats(input int beats);
    while (sent_beats < beats)
      next_cycle();
  endtask

  task automatic wait_session_done();
    while (sent_beats < beats_limit || recv_word < session_words)
      next_cycle();
    wait_cycles(200);
  endtask

  // Beats for windows 0 .. windows-1 of the session
  task automatic set_session(input int windows);
    beats_limit   = WINDOW_WORDS * windows + 4;
    session_words = WINDOW_WORDS * windows;
  endtask

  // rst_n falls off the clock edge and is sampled low at exactly length edges;
  // with_axi pulses axi_rst_n over the same time, starting on an axi_clk edge.
  // Returns at the release, so that the caller's next access is in the first
  // cycle after it.
  task automatic pulse_core_reset(input int length, input int windows, input bit with_axi,
                                  input bit zero_taps);
    pulse_core_reset_at(0, length, windows, with_axi, zero_taps);
  endtask

  // Same, asserted after clk edge number after_edge (or the next edge, if later)
  task automatic pulse_core_reset_at(input int after_edge, input int length, input int windows,
                                     input bit with_axi, input bit zero_taps);
    int assert_edge;
    next_cycle();
    assert_edge = cycle + 1;
    if (after_edge > assert_edge)
      assert_edge = after_edge;
    if (with_axi && assert_edge % 2 == 0)
      assert_edge++;
    core_reset_first = assert_edge + 1;
    core_reset_last  = assert_edge + length;
    ready_waiting    = 1'b0;
    if (with_axi)
      ready_due = 0;
    else
      ready_due = core_reset_last + 1 + (committed ? READY_RESEND : READY_PLAIN);
    repeat (assert_edge - cycle) @(posedge clk);
    #(RESET_PHASE * period_ns);
    rst_n = 1'b0;
    if (with_axi) begin
      axi_rst_n            = 1'b0;
      axi_abort            = 1'b1;
      axi_reset_check_from = $realtime + 2.0 * period_ns * AXI_RESET_ENTRY;
      axi_reset_check_to   = 1.0e12;
    end
    @(posedge clk);
    @(negedge clk);
    if (cycle != core_reset_first)
      fail("core reset asserted at the wrong edge");
    set_session(windows);
    if (zero_taps) begin
      alt_first = 0;
      alt_last  = MAX_WINDOWS;
    end
    repeat (length - 1) @(posedge clk);
    #(RESET_PHASE * period_ns);
    rst_n = 1'b1;
    if (with_axi)
      release_axi_reset();
  endtask

  // ==========================================================================
  // AXI master
  // ==========================================================================

  // The master acts a quarter cycle after each axi_clk edge. Outputs sampled
  // there hold through the next edge, so a handshake is judged one tick later
  // from the values that both sides held across that edge.
  task automatic axi_tick();
    @(posedge axi_clk);
    #(0.25 * period_ns);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response,
                           output int latency);
    bit         address_done;
    bit         data_done;
    logic       address_ready;
    logic       data_ready;
    logic       response_valid;
    logic [1:0] response_code;
    address_done = 1'b0;
    data_done    = 1'b0;
    latency      = 0;
    response     = 2'bxx;
    axi_tick();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_bready  = 1'b1;
    forever begin
      address_ready  = s_axi_awready;
      data_ready     = s_axi_wready;
      response_valid = s_axi_bvalid;
      response_code  = s_axi_bresp;
      axi_tick();
      latency++;
      if (axi_abort) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b0;
        return;
      end
      if (response_valid === 1'b1 && !(address_done && data_done))
        fail("write response before the address and data were taken");
      if (s_axi_awvalid && address_ready === 1'b1) begin
        address_done  = 1'b1;
        write_time    = $realtime - 0.25 * period_ns;
        s_axi_awvalid = 1'b0;
        if (address == REG_COMMIT && data[0] && strobe[0]) begin
          committed = 1'b1;
          if (core_in_reset || ready_waiting)
            ready_due = 0;
        end
      end
      if (s_axi_wvalid && data_ready === 1'b1) begin
        data_done    = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (response_valid === 1'b1 && s_axi_bready) begin
        response     = response_code;
        s_axi_bready = 1'b0;
        return;
      end
      if (latency > AXI_TIMEOUT) begin
        fail($sformatf("write of %03h got no response", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b0;
        return;
      end
    end
  endtask

  // now = 1 presents the address at once, off the clock edge
  task automatic axi_read(input logic [11:0] address, input bit now, output logic [31:0] data,
                          output logic [1:0] response, output int latency);
    logic        address_ready;
    logic        data_valid;
    logic [31:0] read_data;
    logic [1:0]  response_code;
    latency  = 0;
    data     = 'x;
    response = 2'bxx;
    if (!now)
      axi_tick();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    s_axi_rready  = 1'b1;
    forever begin
      address_ready = s_axi_arready;
      data_valid    = s_axi_rvalid;
      read_data     = s_axi_rdata;
      response_code = s_axi_rresp;
      axi_tick();
      latency++;
      if (axi_abort) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
        return;
      end
      if (s_axi_arvalid && address_ready === 1'b1) begin
        read_time     = $realtime - 0.25 * period_ns;
        s_axi_arvalid = 1'b0;
      end
      if (data_valid === 1'b1 && s_axi_rready) begin
        data         = read_data;
        response     = response_code;
        s_axi_rready = 1'b0;
        return;
      end
      if (latency > AXI_TIMEOUT) begin
        fail($sformatf("read of %03h got no data", address));
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
        return;
      end
    end
  endtask

  task automatic write_check(input logic [11:0] address, input logic [31:0] data,
                             input logic [1:0] expected_response, input int max_latency);
    logic [1:0] response;
    int         latency;
    axi_write(address, data, 4'hF, response, latency);
    if (response !== expected_response)
      fail($sformatf("write %03h: response %0d, expected %0d", address, response,
                     expected_response));
    if (max_latency > 0 && latency > max_latency)
      fail($sformatf("write %03h took %0d axi_clk cycles, more than %0d", address, latency,
                     max_latency));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected_data,
                            input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    int          latency;
    axi_read(address, 1'b0, data, response, latency);
    if (response !== expected_response || data !== expected_data)
      fail($sformatf("read %03h: %08h response %0d, expected %08h response %0d", address,
                     data, response, expected_data, expected_response));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;
    int         latency;
    axi_read(REG_STATUS, 1'b0, status, response, latency);
    if (response !== OKAY)
      fail("STATUS read not OKAY");
  endtask

  task automatic write_taps(input bit use_b, input int max_latency);
    for (int m = 1; m <= 15; m++)
      write_check(REG_TAP + 12'(4 * m), {24'h0, use_b ? taps_b[m] : taps_a[m]}, OKAY,
                  max_latency);
  endtask

  task automatic check_taps(input logic [11:0] base, input bit use_b, input bit zero);
    for (int m = 1; m <= 15; m++)
      read_check(base + 12'(4 * m), zero ? 32'h0 : {24'h0, use_b ? taps_b[m] : taps_a[m]}, OKAY);
  endtask

  task automatic commit(input int max_latency);
    write_check(REG_COMMIT, 32'h1, OKAY, max_latency);
  endtask

  // Polls STATUS until commit_pending falls
  task automatic wait_commit_taken(input int limit);
    logic [31:0] status;
    int          start;
    start = cycle;
    status = 32'h1;
    while (status[0] !== 1'b0 && cycle - start < limit)
      read_status(status);
    if (status[0] !== 1'b0)
      fail($sformatf("commit still pending after %0d cycles", limit));
    if (status[1] !== 1'b1)
      fail("STATUS core_ready low in operation");
  endtask

  task automatic release_axi_reset();
    axi_rst_n          = 1'b1;
    axi_abort          = 1'b0;
    s_axi_awvalid      = 1'b0;
    s_axi_wvalid       = 1'b0;
    s_axi_bready       = 1'b0;
    s_axi_arvalid      = 1'b0;
    s_axi_rready       = 1'b0;
    axi_release_time   = $realtime;
    axi_reset_check_to = $realtime + 2.0 * period_ns * AXI_RELEASE_EDGES;
  endtask

  // An access presented in the first cycle after the release must be taken on
  // the sixth or seventh axi_clk edge.
  task automatic check_release_handshake(input realtime handshake, input string access);
    int edge_count;
    edge_count = int'($ceil((handshake - axi_release_time) / (2.0 * period_ns)));
    if (edge_count < AXI_RELEASE_EDGES + 1 || edge_count > AXI_RELEASE_EDGES + 2)
      fail($sformatf("%s taken on axi_clk edge %0d after axi_rst_n rose, expected %0d or %0d",
                     access, edge_count, AXI_RELEASE_EDGES + 1, AXI_RELEASE_EDGES + 2));
  endtask

  // A COMMIT since the last axi_rst_n decides whether rst_n resends a set
  always @(negedge axi_rst_n)
    committed = 1'b0;

  // axi_rst_n falls off the clock edge after the given number of axi_clk edges
  // and is sampled low at length edges. Returns at the release.
  task automatic pulse_axi_reset(input int edges, input int length);
    repeat (edges) @(posedge axi_clk);
    #(RESET_PHASE * period_ns);
    axi_rst_n            = 1'b0;
    axi_abort            = 1'b1;
    axi_reset_check_from = $realtime + 2.0 * period_ns * AXI_RESET_ENTRY;
    axi_reset_check_to   = 1.0e12;
    repeat (length) @(posedge axi_clk);
    #(RESET_PHASE * period_ns);
    release_axi_reset();
  endtask

  // ==========================================================================
  // TAP master (TMS and TDI change on the falling edge of tck)
  // ==========================================================================

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    tap_fall_time = $realtime;
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_idle(input int count);
    bit tdo;
    repeat (count) tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_logic_reset();
    bit tdo;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("IR capture %b, its two low bits must be 01", captured));
  endtask

  // Capture and update edges are returned as times, in ns
  task automatic tap_shift_dr(input int length, input logic [63:0] data_in,
                              output logic [63:0] data_out, output realtime capture_time,
                              output realtime update_time);
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    capture_time = $realtime;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    update_time = tap_fall_time;
  endtask

  task automatic check_idcode();
    logic [63:0] data_out;
    realtime     capture_time;
    realtime     update_time;
    tap_shift_dr(32, 64'h0, data_out, capture_time, update_time);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %08h, expected %08h", data_out[31:0], IDCODE_VALUE));
  endtask

  task automatic read_mbist_status(output logic [9:0] status, output realtime capture_time);
    logic [63:0] data_out;
    realtime     update_time;
    tap_shift_dr(10, 64'h0, data_out, capture_time, update_time);
    status = data_out[9:0];
  endtask

  task automatic write_mbist_ctrl(input bit run, output realtime update_time);
    logic [63:0] data_out;
    realtime     capture_time;
    tap_shift_dr(1, {63'h0, run}, data_out, capture_time, update_time);
  endtask

  // The start of a BIST run closes the ingress and the egress until the next
  // rst_n. MBIST_CLOSE bounds the two-flop synchronizer and the sequencer's
  // registers between Update-DR and the distributor and collector.
  task automatic expect_closed_after(input realtime update_time);
    while ($realtime < update_time + MBIST_CLOSE * period_ns)
      next_cycle();
    check_in_ready_low  = 1'b1;
    check_out_valid_low = 1'b1;
  endtask

  // tck stopped low and tap_trst_n low for its minimum. TMS stays high over
  // the release and the synchronizer's edges, and goes low in the first cycle
  // after them, so the TAP must leave Test-Logic-Reset on that edge.
  task automatic pulse_tap_reset_stopped();
    bit tdo;
    @(negedge tck);
    tck_run = 1'b0;
    #(3.0 * TCK_HALF_NS + 0.7);
    tap_trst_n = 1'b0;
    tap_tms    = 1'b1;
    tap_tdi    = 1'b0;
    #(TAP_RESET_NS);
    tap_trst_n = 1'b1;
    #(2.0);
    tck_run = 1'b1;
    repeat (TAP_RELEASE_EDGES) @(posedge tck);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // ==========================================================================
  // Bring-up: power-up reset, set A committed, then rst_n alone resends it
  // ==========================================================================

  // All resets low from the start, tap_trst_n released with tck stopped
  task automatic power_up();
    logic [31:0] data;
    logic [1:0]  response;
    int          latency;
    core_reset_first     = 1;
    core_reset_last      = 4 * CORE_RESET_CYCLES;
    ready_due            = core_reset_last + 1 + READY_PLAIN;

    // Until the clock generator's own reset has acted, its gate and test
    // multiplexer hold their power-up states, so the AXI domain may get its
    // first clock two axi_clk edges later than after axi_rst_n alone.
    axi_reset_check_from = 2.0 * period_ns * (AXI_RESET_ENTRY + 2);
    axi_reset_check_to   = 1.0e12;
    tck_run = 1'b0;
    #(3.0 * TCK_HALF_NS);
    tap_trst_n = 1'b1;
    #(2.0);
    tck_run = 1'b1;
    while (cycle < 2 * CORE_RESET_CYCLES)
      next_cycle();
    @(posedge axi_clk);
    #(RESET_PHASE * period_ns);
    release_axi_reset();
    while (cycle < core_reset_last - 1)
      next_cycle();
    @(posedge clk);
    #(RESET_PHASE * period_ns);
    rst_n = 1'b1;
    axi_read(REG_ID, 1'b0, data, response, latency);
    if (data !== ID_VALUE || response !== OKAY)
      fail($sformatf("ID %08h response %0d after power-up", data, response));
  endtask

  task automatic bring_up(input int windows);
    power_up();
    write_taps(1'b0, 0);
    commit(0);
    pulse_core_reset(CORE_RESET_CYCLES, windows, 1'b0, 1'b0);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // LLRs per 1000 cycles over whole rounds of 16 windows after the first round
  task automatic report_rate(input int first_window, input int last_window);
    int rounds;
    int cycles;
    int rate;
    rounds = (last_window - first_window) / ROUND_WINDOWS;
    claim(rounds >= 2, "at least two rounds in steady state");
    if (rounds < 1)
      return;
    for (int r = 0; r < rounds; r++)
      $display("round %0d: windows %0d to %0d in %0d cycles", r,
               first_window + ROUND_WINDOWS * r + 1, first_window + ROUND_WINDOWS * (r + 1),
               window_done[first_window + ROUND_WINDOWS * (r + 1)]
               - window_done[first_window + ROUND_WINDOWS * r]);
    cycles = window_done[first_window + ROUND_WINDOWS * rounds] - window_done[first_window];
    rate   = (4 * WINDOW_WORDS * ROUND_WINDOWS * rounds * 1000) / cycles;
    $display("FIGURE llrs_per_kcycle %0d", rate);
  endtask

  task automatic run_sustained();
    if (case_name == "")
      load_case("sustained");
    watchdog = 80 * case_windows + 20000;
    bring_up(case_windows);
    wait_session_done();
    report_rate(ROUND_WINDOWS - 1, case_windows - 1);
    claim(words_checked == WINDOW_WORDS * case_windows, "every word of every window compared");
  endtask

  task automatic run_stalls();
    if (case_name == "")
      load_case(seed % 2 == 1 ? "seed3" : "corner");
    watchdog = 400 * case_windows + 20000;
    junk = 1'b1;
    bring_up(case_windows);
    while (recv_word < session_words) begin
      in_stall_pct  = test_draw(4) * 30;
      out_stall_pct = test_draw(5) * 20;
      out_hold      = test_draw(8) == 0;
      wait_cycles(50 + test_draw(600));
    end
    in_stall_pct  = 0;
    out_stall_pct = 0;
    out_hold      = 1'b0;
    wait_session_done();
    claim(words_checked == WINDOW_WORDS * case_windows, "every word of every window compared");
  endtask

  task automatic run_bursts();
    int gaps;
    if (case_name == "")
      load_case("sustained");
    watchdog = 500 * case_windows + 20000;
    bring_up(case_windows);
    gaps = 0;
    while (recv_word < session_words) begin
      out_hold = 1'b1;
      wait_cycles(500 + test_draw(2500));
      out_hold = 1'b0;
      gaps++;
      wait_cycles(150 + test_draw(1200));
    end
    wait_session_done();
    $display("bursts: %0d egress gaps", gaps);
    claim(gaps >= 4, "at least four egress gaps");
    claim(words_checked == WINDOW_WORDS * case_windows, "every word of every window compared");
  endtask

  // Ingress paused before the first beat of window K, set B committed, resumed
  task automatic run_commit();
    int          split;
    logic [31:0] status;
    if (case_name == "")
      load_case("commit");
    claim(case_commit_window > ROUND_WINDOWS, "the case commits after the first round");
    split    = case_commit_window;
    watchdog = 200 * case_windows + 40000;
    bring_up(case_windows);
    beat_hold_at = WINDOW_WORDS * split - 4;
    wait_beats(beat_hold_at);
    wait_words(WINDOW_WORDS * (split - 1));
    claim(recv_word < session_words, "set B written in mid-traffic");
    write_taps(1'b1, WRITE_LATENCY);
    commit(WRITE_LATENCY);
    check_taps(REG_COMMITTED, 1'b1, 1'b0);
    read_status(status);
    if (status[0] !== 1'b1)
      fail("STATUS commit_pending low right after COMMIT");
    wait_cycles(300);
    if (sent_beats != beat_hold_at)
      fail("ingress moved during the pause");
    beat_hold_at = -1;
    wait_session_done();
    wait_commit_taken(4000);
    claim(words_checked == WINDOW_WORDS * case_windows, "every word of every window compared");
  endtask

  // Tap writes and commits with no sample traffic complete at once. After
  // power-up a zero set is committed and taken by windows 0 .. 15. Set A is
  // written and committed while that commit is pending, and ingress pauses
  // before window 17, so that set A is sent in the pause and 17 on use it.
  task automatic run_idle_commit();
    logic [31:0] status;
    int          pause;
    if (case_name == "")
      load_case("sustained");
    load_zero_taps();
    watchdog = 200 * case_windows + 40000;
    power_up();
    wait_cycles(200);
    for (int m = 1; m <= 15; m++)
      write_check(REG_TAP + 12'(4 * m), 32'h0, OKAY, WRITE_LATENCY);
    commit(WRITE_LATENCY);
    wait_cycles(100);
    read_status(status);
    if (status[1:0] !== 2'b11)
      fail($sformatf("STATUS %08h after the first commit, expected commit_pending and core_ready",
                     status));
    write_check(REG_TAP + 12'h8, {24'h0, taps_a[2] ^ 8'h21}, OKAY, WRITE_LATENCY);
    commit(WRITE_LATENCY);
    write_taps(1'b0, WRITE_LATENCY);
    commit(WRITE_LATENCY);
    check_taps(REG_TAP, 1'b0, 1'b0);
    check_taps(REG_COMMITTED, 1'b0, 1'b0);
    read_status(status);
    if (status[1:0] !== 2'b11)
      fail($sformatf("STATUS %08h before traffic, expected commit_pending and core_ready", status));

    // Window 16 leaves before or after set A is sent, so either set is right
    pause         = ROUND_WINDOWS + 1;
    alt_first     = 0;
    alt_last      = ROUND_WINDOWS - 1;
    either_window = ROUND_WINDOWS;
    set_session(case_windows);
    beat_hold_at = WINDOW_WORDS * pause - 4;
    wait_beats(beat_hold_at);
    wait_words(WINDOW_WORDS * ROUND_WINDOWS);
    wait_cycles(300);
    beat_hold_at = -1;
    wait_session_done();
    wait_commit_taken(4000);
    claim(words_checked == WINDOW_WORDS * case_windows, "every word of every window compared");
  endtask

  // rst_n alone resends the committed set, never the uncommitted shadow, and
  // rst_n with axi_rst_n clears every tap.
  task automatic run_reset();
    int words_before;
    int at;
    logic [31:0] data;
    logic [1:0]  response;
    int          latency;
    if (case_name == "")
      load_case("sustained");
    load_zero_taps();
    watchdog = 300 * case_windows + 100000;
    bring_up(case_windows);
    at = 1500 + test_draw(1500);
    while (cycle < at)
      next_cycle();
    write_check(REG_TAP + 12'h4, {24'h0, taps_a[1] ^ 8'h35}, OKAY, WRITE_LATENCY);
    write_check(REG_TAP + 12'h8, {24'h0, taps_a[2] ^ 8'h5A}, OKAY, WRITE_LATENCY);
    words_before = words_checked;
    claim(recv_word > 2 * WINDOW_WORDS && recv_word < session_words, "rst_n in mid-traffic");
    $display("rst_n alone at cycle %0d after %0d words", cycle, recv_word);
    pulse_core_reset(CORE_RESET_CYCLES, 40, 1'b0, 1'b0);
    axi_read(REG_STATUS, 1'b1, data, response, latency);
    if (data !== 32'h1 || response !== OKAY)
      fail($sformatf("STATUS %08h response %0d in the first cycle after rst_n, expected 1",
                     data, response));
    wait_words(8 * WINDOW_WORDS);
    read_check(REG_TAP + 12'h4, {24'h0, taps_a[1] ^ 8'h35}, OKAY);
    read_check(REG_TAP + 12'h8, {24'h0, taps_a[2] ^ 8'h5A}, OKAY);
    check_taps(REG_COMMITTED, 1'b0, 1'b0);
    wait_words(26 * WINDOW_WORDS);
    claim(words_checked - words_before >= 26 * WINDOW_WORDS, "words after rst_n alone");

    // Both resets together, with an access on each port in the first cycle
    words_before = words_checked;
    $display("rst_n with axi_rst_n at cycle %0d after %0d words", cycle, recv_word);
    pulse_core_reset(CORE_RESET_CYCLES, 24, 1'b1, 1'b1);
    axi_read(REG_ID, 1'b1, data, response, latency);
    if (data !== ID_VALUE || response !== OKAY)
      fail($sformatf("ID %08h response %0d in the first access after axi_rst_n", data, response));
    check_release_handshake(read_time, "ID read");
    check_taps(REG_TAP, 1'b0, 1'b1);
    check_taps(REG_COMMITTED, 1'b0, 1'b1);
    wait_session_done();
    claim(words_checked - words_before == 24 * WINDOW_WORDS, "every word after both resets");

    // rst_n in each clk cycle of a commit transfer, with an uncommitted tap
    // write close behind; every session after it decodes with set A.
    for (int offset = 2; offset < 26; offset++) begin
      realtime handshake;
      words_before = words_checked;
      write_taps(1'b0, WRITE_LATENCY);
      handshake = write_time;
      fork
        begin
          commit(WRITE_LATENCY);
          write_check(REG_TAP + 12'h4, {24'h0, taps_a[1] ^ 8'h35}, OKAY, WRITE_LATENCY);
        end
        begin
          while (write_time == handshake)
            @(negedge clk);
          pulse_core_reset_at(cycle + offset, CORE_RESET_CYCLES, ROUND_WINDOWS, 1'b0, 1'b0);
        end
      join
      wait_session_done();
      read_check(REG_TAP + 12'h4, {24'h0, taps_a[1] ^ 8'h35}, OKAY);
      check_taps(REG_COMMITTED, 1'b0, 1'b0);
      wait_commit_taken(3000);
      claim(words_checked - words_before == ROUND_WINDOWS * WINDOW_WORDS,
            $sformatf("every word after rst_n at offset %0d", offset));
    end
  endtask

  // axi_rst_n alone: registers cleared, detection goes on. Then axi_rst_n in
  // each clk cycle of a commit transfer. The set is rewritten with its own
  // values, so a transfer that is dropped or completed leaves set A, and any
  // corrupted word or false commit shows in the LLRs.
  task automatic run_axi_reset();
    logic [31:0] data;
    logic [1:0]  response;
    int          latency;
    int          offsets;
    int          windows;
    realtime     handshake;
    if (case_name == "")
      load_case("sustained");
    offsets  = 24;
    windows  = 30 * (offsets + 2);
    watchdog = 60 * windows + 60000;
    bring_up(windows);
    wait_words((ROUND_WINDOWS + 2) * WINDOW_WORDS);

    // A write in flight when axi_rst_n falls
    fork
      axi_write(REG_TAP + 12'h14, 32'h0000_0077, 4'hF, response, latency);
      pulse_axi_reset(1, AXI_RESET_CYCLES);
    join
    axi_read(REG_TAP + 12'h4, 1'b1, data, response, latency);
    if (data !== 32'h0 || response !== OKAY)
      fail($sformatf("TAP_1 %08h response %0d in the first access after axi_rst_n", data,
                     response));
    check_release_handshake(read_time, "TAP_1 read");
    check_taps(REG_TAP, 1'b0, 1'b1);
    check_taps(REG_COMMITTED, 1'b0, 1'b1);
    read_status(data);
    if (data !== 32'h2)
      fail($sformatf("STATUS %08h after axi_rst_n, expected core_ready alone", data));
    read_check(REG_ID, ID_VALUE, OKAY);

    // Sweep over the transfer; STATUS shows each commit taken by all 16
    // engines before the next, so every COMMIT starts a transfer at once.
    for (int offset = 0; offset < offsets; offset++) begin
      wait_commit_taken(3000);
      write_taps(1'b0, WRITE_LATENCY);
      handshake = write_time;
      fork
        axi_write(REG_COMMIT, 32'h1, 4'hF, response, latency);
        begin
          while (write_time == handshake)
            @(negedge clk);
          handshake = write_time;
          #(handshake + (offset + 0.7) * period_ns - $realtime);
          axi_rst_n            = 1'b0;
          axi_abort            = 1'b1;
          axi_reset_check_from = $realtime + 2.0 * period_ns * AXI_RESET_ENTRY;
          axi_reset_check_to   = 1.0e12;
          repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
          #(RESET_PHASE * period_ns);
          release_axi_reset();
        end
      join
      check_taps(REG_COMMITTED, 1'b0, 1'b1);
    end
    wait_commit_taken(3000);
    claim(recv_word < session_words, "traffic ran through the whole sweep");
    wait_session_done();
    claim(words_checked + words_skipped == session_words, "every word of the session seen");
    claim(words_checked >= 20 * ROUND_WINDOWS * WINDOW_WORDS, "twenty rounds compared");
  endtask

  // tap_trst_n with tck stopped in the middle of a scan; detection goes on.
  // Then a BIST run ended by tap_trst_n, and rst_n before traffic resumes.
  task automatic run_tap_reset();
    logic [31:0] data;
    logic [63:0] data_out;
    logic [9:0]  status;
    realtime     capture_time;
    realtime     update_time;
    bit          tdo;
    int          words_before;
    if (case_name == "")
      load_case("sustained");
    watchdog = 200 * case_windows + 80000;
    bring_up(case_windows);
    tap_logic_reset();
    check_idcode();
    tap_instruction(IR_MBIST_STATUS);
    wait_words(6 * WINDOW_WORDS);

    // Stopped in Shift-DR of MBIST_STATUS
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    repeat (3) tap_step(1'b0, 1'b1, tdo);
    pulse_tap_reset_stopped();

    // IDCODE without an IR scan
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %08h in the first scan after tap_trst_n, expected %08h",
                     data_out[31:0], IDCODE_VALUE));
    wait_session_done();
    claim(words_checked == WINDOW_WORDS * case_windows, "every word across tap_trst_n");

    // BIST ended by tap_trst_n; ingress and egress stay closed until rst_n
    tap_instruction(IR_MBIST_CTRL);
    write_mbist_ctrl(1'b1, update_time);
    expect_closed_after(update_time);
    wait_cycles(1000);
    pulse_tap_reset_stopped();
    tap_instruction(IR_MBIST_STATUS);
    read_mbist_status(status, capture_time);
    if (status !== 10'h0)
      fail($sformatf("MBIST_STATUS %03h after tap_trst_n ended the run", status));
    read_status(data);
    if (data[1] !== 1'b0)
      fail("STATUS core_ready high after a BIST run before rst_n");
    wait_cycles(200);
    words_before = words_checked;
    pulse_core_reset(CORE_RESET_CYCLES, 20, 1'b0, 1'b0);
    wait_session_done();
    wait_commit_taken(3000);
    claim(words_checked - words_before == 20 * WINDOW_WORDS, "every word after BIST and rst_n");
  endtask

  // Register map, responses and same-cycle write and read of one register
  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    int          write_latency;
    int          read_latency;
    int          collisions;
    int          orders;
    logic [11:0] unmapped [8];
    if (case_name == "")
      load_case("sustained");
    watchdog = 60000;
    power_up();
    read_check(REG_ID, ID_VALUE, OKAY);
    read_check(REG_COMMIT, 32'h0, OKAY);

    // Taps: low byte only, strobe of byte 0 required
    for (int m = 1; m <= 15; m++)
      write_check(REG_TAP + 12'(4 * m), 32'hA5C3_0000 | 32'(m * 17), OKAY, WRITE_LATENCY);
    for (int m = 1; m <= 15; m++)
      read_check(REG_TAP + 12'(4 * m), {24'h0, 8'(m * 17)}, OKAY);
    axi_write(REG_TAP + 12'h4, 32'h0000_00EE, 4'hE, write_response, write_latency);
    if (write_response !== OKAY)
      fail("write without byte 0 strobe not OKAY");
    read_check(REG_TAP + 12'h4, 32'd17, OKAY);

    // Read-only registers ignore writes
    write_check(REG_ID, 32'h1234_5678, OKAY, WRITE_LATENCY);
    write_check(REG_STATUS, 32'hFFFF_FFFF, OKAY, WRITE_LATENCY);
    write_check(REG_COMMITTED + 12'h4, 32'h0000_0055, OKAY, WRITE_LATENCY);
    read_check(REG_ID, ID_VALUE, OKAY);
    read_check(REG_COMMITTED + 12'h4, 32'h0, OKAY);

    // Unmapped addresses
    unmapped = '{12'h00C, 12'h03C, 12'h040, 12'h080, 12'h0C0, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      read_check(unmapped[i], 32'h0, SLVERR);
      write_check(unmapped[i], 32'h0000_0011, SLVERR, WRITE_LATENCY);
    end
    read_check(REG_TAP + 12'h4, 32'd17, OKAY);

    // COMMIT copies the shadow set
    commit(WRITE_LATENCY);
    for (int m = 1; m <= 15; m++)
      read_check(REG_COMMITTED + 12'(4 * m), {24'h0, 8'(m * 17)}, OKAY);

    // Write and read of one register presented -3 .. 3 cycles apart: TAP_2
    // written, then COMMITTED_TAP_2 changed by a COMMIT
    collisions = 0;
    orders     = 0;
    for (int round = 0; round < 2; round++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        logic [11:0] address;
        address = round == 0 ? REG_TAP + 12'h8 : REG_COMMITTED + 12'h8;
        axi_read(address, 1'b0, old_value, read_response, read_latency);
        new_value = {24'h0, old_value[7:0] + 8'd29 + 8'(offset)};
        if (round == 1)
          write_check(REG_TAP + 12'h8, new_value, OKAY, WRITE_LATENCY);
        fork
          begin
            if (offset > 0)
              repeat (offset) @(posedge axi_clk);
            if (round == 1)
              axi_write(REG_COMMIT, 32'h1, 4'hF, write_response, write_latency);
            else
              axi_write(address, new_value, 4'hF, write_response, write_latency);
          end
          begin
            if (offset < 0)
              repeat (-offset) @(posedge axi_clk);
            axi_read(address, 1'b0, data, read_response, read_latency);
          end
        join
        if (write_response !== OKAY || read_response !== OKAY)
          fail("colliding write and read not OKAY");
        if (write_time == read_time) begin
          collisions++;
          if (data !== old_value)
            fail($sformatf("same-cycle read of %03h gave %08h, expected the old %08h", address,
                           data, old_value));
        end else if (read_time < write_time) begin
          orders++;
          if (data !== old_value)
            fail($sformatf("read of %03h before the write gave %08h, expected %08h", address,
                           data, old_value));
        end else begin
          orders++;
          if (data !== new_value)
            fail($sformatf("read of %03h after the write gave %08h, expected %08h", address,
                           data, new_value));
        end
        read_check(address, new_value, OKAY);
      end
    end
    $display("AXI: %0d same-cycle pairs, %0d ordered pairs", collisions, orders);
    claim(collisions >= 2, "write and read handshakes met in one cycle on both registers");

    // Detection with set A afterwards
    write_taps(1'b0, WRITE_LATENCY);
    commit(WRITE_LATENCY);
    pulse_core_reset(CORE_RESET_CYCLES, 20, 1'b0, 1'b0);
    wait_session_done();
    claim(words_checked == 20 * WINDOW_WORDS, "every word after the register tests");
  endtask

  // BIST of all 48 macros through the TAP
  task automatic run_mbist();
    logic [31:0] data;
    logic [63:0] data_out;
    logic [9:0]  status;
    realtime     command_time;
    realtime     capture_time;
    realtime     update_time;
    int          polls;
    int          took;
    if (case_name == "")
      load_case("sustained");
    watchdog = 2 * MBIST_LIMIT + 60000;
    bring_up(12);
    tap_logic_reset();
    check_idcode();

    // Unknown instruction codes select BYPASS
    for (int code = 0; code < 2; code++) begin
      tap_instruction(code == 0 ? IR_BYPASS : 4'b0101);
      tap_shift_dr(8, 64'hB5, data_out, capture_time, update_time);
      if (data_out[7:0] !== 8'h6A)
        fail($sformatf("BYPASS with code %0d shifted out %02h, expected 6A", code,
                       data_out[7:0]));
    end
    wait_session_done();
    claim(words_checked == 12 * WINDOW_WORDS, "every word before BIST");

    // Start, poll, stop; ingress and egress stay closed until rst_n
    tap_instruction(IR_MBIST_CTRL);
    write_mbist_ctrl(1'b1, command_time);
    expect_closed_after(command_time);
    tap_instruction(IR_MBIST_STATUS);
    polls  = 0;
    status = '0;
    while (status[0] !== 1'b1 && $realtime - command_time < 2.0 * MBIST_LIMIT * period_ns) begin
      read_mbist_status(status, capture_time);
      polls++;
      if (status[0] !== 1'b1 && status[9:1] !== 9'h0)
        fail($sformatf("MBIST_STATUS %03h before done", status));
    end
    took = int'((capture_time - command_time) / period_ns);
    if (status[0] !== 1'b1)
      fail("BIST not done");
    if (status[9:1] !== 9'h0)
      fail($sformatf("BIST fail bits %03h on fault-free memories", status[9:1]));
    $display("mbist: done after %0d status reads", polls);
    $display("FIGURE mbist_cycles %0d", took);
    claim(polls >= 2, "BIST observed running before done");
    claim(took >= MBIST_MARCH, "done no sooner than a partition's March after the command");
    read_status(data);
    if (data[1] !== 1'b0)
      fail("STATUS core_ready high during a BIST run");
    tap_instruction(IR_MBIST_CTRL);
    write_mbist_ctrl(1'b0, update_time);
    tap_instruction(IR_MBIST_STATUS);
    wait_cycles(50);
    read_mbist_status(status, capture_time);
    if (status !== 10'h0)
      fail($sformatf("MBIST_STATUS %03h after MBIST_CTRL cleared", status));
    read_status(data);
    if (data[1] !== 1'b0)
      fail("STATUS core_ready high after MBIST_CTRL cleared, before rst_n");
    wait_cycles(200);

    // Detection after BIST
    pulse_core_reset(CORE_RESET_CYCLES, 20, 1'b0, 1'b0);
    wait_session_done();
    wait_commit_taken(3000);
    claim(words_checked == 32 * WINDOW_WORDS, "every word after BIST");
  endtask

  // Shift and capture at the ports, then every reset and set A again. Chain
  // data reaches the functional ports from test_mode rising until the core
  // reset that follows, so the egress is held and those ports go unjudged.
  // Pulses at the partitions are not visible here and are left to the scan
  // simulation.
  task automatic run_test_mode();
    logic [31:0] data;
    logic [1:0]  response;
    int          latency;
    int          words_before;
    if (case_name == "")
      load_case("sustained");
    watchdog = 200 * case_windows + 60000;
    bring_up(8);
    wait_session_done();
    words_before = words_checked;
    claim(words_before == 8 * WINDOW_WORDS, "every word before test mode");

    // Egress held before test mode
    out_hold = 1'b1;
    wait_cycles(4);

    // Shift, capture, shift
    #(0.37 * period_ns);
    test_mode       = 1'b1;
    ports_undefined = 1'b1;
    wait_cycles(20);
    #(0.41 * period_ns);
    scan_en = 1'b1;
    for (int i = 0; i < 400; i++) begin
      next_cycle();
      scan_in = CLUSTER_SCAN_CHAINS'({test_draw(32'hFFFFFFFF), test_draw(32'hFFFFFFFF)});
    end
    tap_logic_reset();
    check_idcode();
    #(0.23 * period_ns);
    scan_en = 1'b0;
    wait_cycles(60);
    #(0.29 * period_ns);
    scan_en = 1'b1;
    wait_cycles(200);
    #(0.31 * period_ns);
    scan_en = 1'b0;
    wait_cycles(40);
    test_mode = 1'b0;
    scan_in   = '0;
    wait_cycles(40);
    out_hold = 1'b0;

    // rst_n with axi_rst_n, because the register file also holds chain data
    pulse_core_reset(CORE_RESET_CYCLES, 0, 1'b1, 1'b0);
    axi_read(REG_ID, 1'b1, data, response, latency);
    if (data !== ID_VALUE || response !== OKAY)
      fail($sformatf("ID %08h response %0d in the first access after test mode", data,
                     response));
    check_release_handshake(read_time, "ID read");
    check_taps(REG_TAP, 1'b0, 1'b1);
    check_taps(REG_COMMITTED, 1'b0, 1'b1);
    read_status(data);
    if (data !== 32'h2)
      fail($sformatf("STATUS %08h after test mode and both resets, expected core_ready alone",
                     data));

    // TAP reset, set A, traffic
    pulse_tap_reset_stopped();
    tap_logic_reset();
    check_idcode();
    write_taps(1'b0, WRITE_LATENCY);
    commit(WRITE_LATENCY);
    pulse_core_reset(CORE_RESET_CYCLES, 24, 1'b0, 1'b0);
    wait_session_done();
    wait_commit_taken(3000);
    claim(words_checked - words_before == 24 * WINDOW_WORDS, "every word after test mode");
  endtask

  // Every reset falls at 0.1 ns: the asynchronous-clear flops see an edge
  // while tck is stopped, as a level does in the silicon.
  initial begin
    #(0.1);
    rst_n      = 1'b0;
    axi_rst_n  = 1'b0;
    tap_trst_n = 1'b0;
  end

  initial begin
    @(negedge clk);
    test_random   = 32'h9E3779B9 ^ 32'(seed);
    stream_random = 32'h7F4A7C15 ^ 32'(seed * 7919);
    if (case_name != "")
      load_case(case_name);
    case (test_name)
      "sustained", "workload": run_sustained();
      "stalls":                run_stalls();
      "bursts":                run_bursts();
      "commit":                run_commit();
      "idle_commit":           run_idle_commit();
      "reset":                 run_reset();
      "axi_reset":             run_axi_reset();
      "tap_reset":             run_tap_reset();
      "axi":                   run_axi();
      "mbist":                 run_mbist();
      "test_mode":             run_test_mode();
      default:                 fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
