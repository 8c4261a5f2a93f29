// ============================================================================
// ftnd_cluster_gates_tb.sv  Closed clock gates at the cluster's ports in scan
// ============================================================================

`timescale 1ns/1ps

// The scan protocol of the Detector Cluster Integration Notes, section 6.2,
// at the ports of the cluster: set-up, loads whose falls of scan_en meet
// every ring position, captures, and the end of test with both resets.
//
// In test mode no clock reaches the partitions, the top level or the AXI
// domain from the 4th clk edge after scan_en rises from functional
// operation, or after the second capture pulse, which comes on the 24th clk
// edge after the fall of scan_en at the latest, until the first shift pulse
// on the 20th clk edge after scan_en rises. The outputs are driven from
// flops (Detector Cluster Interface, section 1), so in each such span every
// output but tap_tdo, which tck clocks, holds its value, whatever the chains
// hold. Inside each span the bench presents a read, a write and stream beats
// with out_ready high, and any change of an output in a span fails. The same
// requests in functional operation, before the test, must change outputs,
// and after the end of test a read of ID must return it.

module ftnd_cluster_gates_tb;

  import ftnd_pkg::*;

  localparam int          RESET_CYCLES      = 20;
  localparam real         TAP_RESET_NS      = 10.0;
  localparam int          READY_EDGE        = 25;
  localparam int          SETUP_CYCLES      = 5;
  localparam int          CLOSED_FIRST_EDGE = 3;
  localparam int          CAPTURE_LAST_EDGE = 24;
  localparam int          FIRST_SHIFT_EDGE  = 20;
  localparam int          END_LOW           = 40;
  localparam int          LOADS             = 5;
  localparam int          REQUEST_CYCLES    = 12;
  localparam int          AXI_LIMIT         = 40;
  localparam int          WATCHDOG          = 20000;
  localparam int          ERROR_LIMIT       = 10;
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_TAP           = 12'h040;
  localparam logic [31:0] ID_VALUE          = 32'h46544E44;
  localparam logic [1:0]  OKAY              = 2'b00;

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

  ftnd_cluster dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // axi_clk is clk divided by two with the same time origin, changed in the
  // same process as clk. tck stays stopped, as in scan test.
  real period_ns = 1.0;
  int  seed      = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk     = 1'b0;
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int cycle    = 0;
  int errors   = 0;
  bit finished = 1'b0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("[%0t] gates seed %0d: %0d errors, %0d cycles", $time, seed, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("gates seed %0d failed with %0d errors", seed, errors);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("[%0t] cycle %0d ERROR %s", $time, cycle, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > WATCHDOG) begin
      fail($sformatf("watchdog at cycle %0d", cycle));
      finish_run();
    end
  end

  bit [31:0] random_state = 32'h1;

  function automatic int unsigned draw(input int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % range;
  endfunction

  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  // ==========================================================================
  // Outputs that must hold while the gates are closed
  // ==========================================================================

  localparam int HELD_PORTS = 12;
  localparam int HELD_BITS  = 67 + CLUSTER_SCAN_CHAINS;

  wire [HELD_BITS-1:0] held_outputs = {in_ready, out_valid, out_llr, s_axi_awready, s_axi_wready,
                                       s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                                       s_axi_rresp, s_axi_rdata, scan_out};

  function automatic string held_names(input logic [HELD_BITS-1:0] held,
                                       input logic [HELD_BITS-1:0] seen);
    int    widths [HELD_PORTS] = '{1, 1, 24, 1, 1, 1, 2, 1, 1, 2, 32, CLUSTER_SCAN_CHAINS};
    string ports  [HELD_PORTS] = '{"in_ready", "out_valid", "out_llr", "s_axi_awready",
                                   "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready",
                                   "s_axi_rvalid", "s_axi_rresp", "s_axi_rdata", "scan_out"};
    string names;
    int    low;
    names = "";
    low   = HELD_BITS;
    for (int i = 0; i < HELD_PORTS; i++) begin
      low -= widths[i];
      for (int b = low; b < low + widths[i]; b++) begin
        if (held[b] !== seen[b]) begin
          names = {names, names == "" ? "" : ", ", ports[i]};
          break;
        end
      end
    end
    return names;
  endfunction

  // A span is open from a falling clk edge to a falling clk edge. The edge
  // count of scan_en's last change lets a change that a flop makes on edge N
  // after it be reported on edge N.
  bit                   closed_span    = 1'b0;
  string                closed_name    = "";
  int                   closed_spans   = 0;
  int                   closed_edges   = 0;
  int                   scan_change    = 0;
  logic [HELD_BITS-1:0] held_reference = '0;

  // Changes in functional operation, for the control
  bit                   watch_changes  = 1'b0;
  int                   changes_seen   = 0;
  logic [HELD_BITS-1:0] watch_last     = '0;
  string                changed_ports  = "";

  always @(held_outputs) begin
    if (closed_span) begin
      fail($sformatf("%s: %s changed on clk edge %0d after scan_en changed, with every clock gate closed",
                     closed_name, held_names(held_reference, held_outputs), cycle - scan_change));
      held_reference = held_outputs;
    end
    if (watch_changes && held_outputs !== watch_last) begin
      changes_seen++;
      if (changed_ports == "")
        changed_ports = held_names(watch_last, held_outputs);
      watch_last = held_outputs;
    end
  end

  always @(posedge clk) begin
    if (closed_span)
      closed_edges++;
  end

  task automatic closed_open(input string name);
    held_reference = held_outputs;
    closed_name    = name;
    closed_span    = 1'b1;
  endtask

  task automatic closed_close();
    closed_span = 1'b0;
    closed_spans++;
  endtask

  // A read of ID, a write of tap 1, stream beats with out_ready high and
  // new scan data, all held while on
  task automatic requests_set(input bit on);
    s_axi_arvalid = on;
    s_axi_araddr  = on ? REG_ID : '0;
    s_axi_rready  = on;
    s_axi_awvalid = on;
    s_axi_awaddr  = on ? REG_TAP + 12'h4 : '0;
    s_axi_wvalid  = on;
    s_axi_wdata   = on ? draw(32'hFFFFFFFF) : '0;
    s_axi_wstrb   = on ? 4'hF : 4'h0;
    s_axi_bready  = on;
    in_valid      = on;
    in_data       = on ? draw(32'hFFFFFFFF) : '0;
    out_ready     = on;
    if (on)
      scan_in = CLUSTER_SCAN_CHAINS'({draw(32'hFFFFFFFF), draw(32'hFFFFFFFF), draw(32'hFFFFFFFF)});
  endtask

  // ==========================================================================
  // Resets and a read of ID
  // ==========================================================================

  // Both resets rise together, so no set is resent, and in_ready rises on
  // the 25th rising clk edge after rst_n (Detector Cluster Interface,
  // section 7.3).
  task automatic release_resets(input string when);
    int rise_edge;
    #(0.3 * period_ns);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    rise_edge = 0;
    for (int edge_count = 1; edge_count <= READY_EDGE + 8; edge_count++) begin
      next_cycle();
      if (in_ready === 1'b1) begin
        rise_edge = edge_count;
        break;
      end
    end
    if (rise_edge != READY_EDGE)
      fail($sformatf("in_ready rose on clk edge %0d after rst_n %s, expected %0d", rise_edge, when,
                     READY_EDGE));
  endtask

  // The master acts a quarter cycle after each axi_clk edge, and judges a
  // handshake from the values that both sides held across the next edge.
  task automatic axi_tick();
    @(posedge axi_clk);
    #(0.25 * period_ns);
  endtask

  task automatic read_id(input string when);
    logic        address_ready;
    logic        data_valid;
    logic [31:0] data;
    logic [1:0]  response;
    axi_tick();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = REG_ID;
    s_axi_rready  = 1'b1;
    for (int waited = 0; waited < AXI_LIMIT; waited++) begin
      address_ready = s_axi_arready;
      data_valid    = s_axi_rvalid;
      data          = s_axi_rdata;
      response      = s_axi_rresp;
      axi_tick();
      if (s_axi_arvalid && address_ready === 1'b1)
        s_axi_arvalid = 1'b0;
      if (data_valid === 1'b1) begin
        s_axi_rready = 1'b0;
        if (data !== ID_VALUE || response !== OKAY)
          fail($sformatf("ID %08h response %0d %s", data, response, when));
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    fail({"no read data for ID ", when});
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  // Every reset falls at 0.1 ns, before the first clk edge, so that the
  // asynchronous-clear flops see an edge while tck is stopped.
  initial begin
    #(0.1);
    rst_n      = 1'b0;
    axi_rst_n  = 1'b0;
    tap_trst_n = 1'b0;
  end

  initial begin
    int high_cycles;
    int low_cycles;
    int expected_edges;
    @(negedge clk);
    random_state = 32'h9E3779B9 ^ 32'(seed);
    if (random_state == 0)
      random_state = 32'h1;

    // Power-up with every reset low, then functional operation
    #(TAP_RESET_NS);
    tap_trst_n = 1'b1;
    wait_cycles(RESET_CYCLES);
    release_resets("at power-up");
    read_id("before test");

    // Control: the requests change outputs while the clocks run
    next_cycle();
    watch_last    = held_outputs;
    watch_changes = 1'b1;
    requests_set(1'b1);
    wait_cycles(REQUEST_CYCLES);
    requests_set(1'b0);
    watch_changes = 1'b0;
    if (changes_seen == 0)
      fail("the requests changed no output in functional operation");
    else
      $display("control: %0d output changes in functional operation, first %s", changes_seen,
               changed_ports);
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    wait_cycles(8);
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    wait_cycles(8);

    // Set-up
    #(0.37 * period_ns);
    test_mode = 1'b1;
    wait_cycles(SETUP_CYCLES);

    expected_edges = 0;
    for (int load = 0; load < LOADS; load++) begin
      // Load: from functional operation the span opens on the 3rd edge; after
      // a capture it is open already. It ends before the first shift pulse.
      #(0.41 * period_ns);
      scan_en     = 1'b1;
      scan_change = cycle;
      for (int edge_count = 1; edge_count < FIRST_SHIFT_EDGE; edge_count++) begin
        next_cycle();
        if (load == 0 && edge_count == CLOSED_FIRST_EDGE) begin
          closed_open("load from functional operation");
          expected_edges += FIRST_SHIFT_EDGE - 1 - CLOSED_FIRST_EDGE;
        end
        if (load == 0 && edge_count == CLOSED_FIRST_EDGE + 2)
          requests_set(1'b1);
        if (edge_count == FIRST_SHIFT_EDGE - 3)
          requests_set(1'b0);
      end
      closed_close();
      if (load > 0)
        expected_edges += FIRST_SHIFT_EDGE - 1;

      // Shift: 4L + 13 to 4L + 16 cycles of scan_en high, each load ending
      // on another, with scan data that nothing judges
      high_cycles = 4 * (2 + draw(6)) + 13 + (load + seed) % 4;
      for (int edge_count = FIRST_SHIFT_EDGE; edge_count <= high_cycles; edge_count++) begin
        scan_in = CLUSTER_SCAN_CHAINS'({draw(32'hFFFFFFFF), draw(32'hFFFFFFFF), draw(32'hFFFFFFFF)});
        next_cycle();
      end

      // Capture: the span opens after the second capture pulse and lasts
      // into the next load, or to the end of test
      #(0.23 * period_ns);
      scan_en     = 1'b0;
      scan_change = cycle;
      low_cycles  = load == LOADS - 1 ? END_LOW : CAPTURE_LAST_EDGE + 6 + draw(20);
      for (int edge_count = 1; edge_count <= low_cycles; edge_count++) begin
        next_cycle();
        if (edge_count == CAPTURE_LAST_EDGE)
          closed_open(load == LOADS - 1 ? "capture, then end of test" : "capture, then load");
        if (edge_count == CAPTURE_LAST_EDGE + 2)
          requests_set(1'b1);
        if (load == LOADS - 1 && edge_count == low_cycles - 2)
          requests_set(1'b0);
      end
      expected_edges += low_cycles - CAPTURE_LAST_EDGE;
    end
    closed_close();

    $display("gates: %0d spans of closed clock gates, %0d clk edges, outputs held", closed_spans,
             closed_edges);
    if (closed_spans != LOADS + 1 || closed_edges != expected_edges)
      fail($sformatf("%0d spans over %0d clk edges judged, expected %0d over %0d", closed_spans,
                     closed_edges, LOADS + 1, expected_edges));

    // End of test: both resets, test_mode low, release, and a read of ID
    #(0.3 * period_ns);
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    test_mode = 1'b0;
    wait_cycles(4);
    release_resets("after test");
    read_id("after test");
    wait_cycles(10);
    finish_run();
  end

endmodule
