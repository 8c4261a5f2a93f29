// ============================================================================
// scan_cluster_tb.sv  Shift clocks, handover and scan chains of the cluster
// ============================================================================

`timescale 1ns/1ps

module scan_cluster_tb;

  import ftnd_pkg::*;
  import scan_description_pkg::*;

  localparam int  COLUMNS           = PARTITIONS / 2;
  localparam real CLK_PERIOD_NS     = 1.0;
  localparam real SHIFT_PERIOD_NS   = 4.0;
  localparam real PAIR_STAGGER_NS   = 1.0;
  localparam int  SWITCH_MARGIN     = 8;
  localparam int  CAPTURE_PULSES    = 2;
  localparam int  CAPTURE_AXI       = 1;
  localparam int  FIRST_SHIFT_EDGE  = 20;
  localparam int  LOAD_OVERHEAD     = 16;
  localparam int  CAPTURE_EDGE      = 17;
  localparam int  SCAN_EN_LOW_MIN   = 24;
  localparam int  FUNCTIONAL_EDGE   = 4;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  AXI_RESET_CYCLES  = 8;
  localparam real TAP_RESET_NS      = 10.0;
  localparam int  RESET_SETTLE      = 40;
  localparam int  OPEN_CYCLES       = 20;
  localparam int  ROUNDS            = 12;
  localparam int  CAPTURE_WAIT      = 60;
  localparam real LAST_CAPTURE_NS   = 40.0;
  localparam int  SHORT_SHIFTS      = 17;
  localparam int  RTL_SHIFTS        = 64;
  localparam int  TIMEOUT_CYCLES    = 40000;
  localparam real TOLERANCE_NS      = 0.001;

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
  logic                           out_ready     = 1'b1;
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
  logic                           tck           = 1'b0;
  logic                           tap_tms       = 1'b1;
  logic                           tap_tdi       = 1'b0;
  logic                           tap_tdo;
  logic                           tap_trst_n;
  logic                           scan_en       = 1'b0;
  logic                           test_mode     = 1'b0;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_out;

  ftnd_cluster dut (.*);

  // axi_clk is clk divided by two with the same time origin. Both change in
  // one process, so that no flop sees one of the two edges a delta cycle
  // before the other.
  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(CLK_PERIOD_NS / 2);
      clk     = 1'b0;
    end
  end

  // ==========================================================================
  // Observed clocks and scan enables
  // ==========================================================================

  // The partitions' clk pins carry the pair clocks. The top's clock is the
  // output of its gate, and the AXI domain clock is read at the AXI reset
  // synchronizer, which is on no chain.
  wire [PARTITIONS-1:0] part_clk = {dut.u_part7.clk, dut.u_part6.clk, dut.u_part5.clk,
                                    dut.u_part4.clk, dut.u_part3.clk, dut.u_part2.clk,
                                    dut.u_part1.clk, dut.u_part0.clk};
  wire [PARTITIONS-1:0] part_enable = {dut.u_part7.scan_en, dut.u_part6.scan_en,
                                       dut.u_part5.scan_en, dut.u_part4.scan_en,
                                       dut.u_part3.scan_en, dut.u_part2.scan_en,
                                       dut.u_part1.scan_en, dut.u_part0.scan_en};
`ifdef NETLIST
  wire [COLUMNS-1:0] shift_clk = {dut.\u_clock_generator.g_pair[3].u_pair_gate.u_cell .GCLK,
                                  dut.\u_clock_generator.g_pair[2].u_pair_gate.u_cell .GCLK,
                                  dut.\u_clock_generator.g_pair[1].u_pair_gate.u_cell .GCLK,
                                  dut.\u_clock_generator.g_pair[0].u_pair_gate.u_cell .GCLK};
  wire top_clk        = dut.\u_clock_generator.u_top_gate.u_cell .GCLK;
  wire axi_domain_clk = dut.\u_reset_control.u_axi_reset.first_stage$_DFF_PN0_ .CLK;
  wire top_enable     = ~dut.\u_clock_generator.scan_enable$_DFFE_PP_ .QN;
`else
  wire top_clk        = dut.u_clock_generator.top_clk;
  wire axi_domain_clk = dut.u_clock_generator.axi_domain_clk;
  wire top_enable     = dut.u_clock_generator.scan_enable;
`endif

  // ==========================================================================
  // Edge records
  // ==========================================================================

  // Every rising edge and every change of a scan enable is recorded with its
  // time, and the records are judged after the run.
  realtime part_edges          [PARTITIONS][$];
  realtime top_edges           [$];
  realtime axi_edges           [$];
  realtime enable_rises        [$];
  realtime enable_falls        [$];
  realtime part_enable_changes [$];
  realtime port_rises          [$];
  realtime port_falls          [$];
  realtime axi_port_edges      [$];
  bit      recording = 1'b0;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_record
    always @(posedge part_clk[p]) begin
      if (recording) begin
        part_edges[p].push_back($realtime);
      end
    end

    always @(part_enable[p]) begin
      if (recording) begin
        part_enable_changes.push_back($realtime);
      end
    end
  end

  always @(posedge top_clk) begin
    if (recording) begin
      top_edges.push_back($realtime);
    end
  end

  always @(posedge axi_domain_clk) begin
    if (recording) begin
      axi_edges.push_back($realtime);
    end
  end

  always @(posedge axi_clk) begin
    if (recording) begin
      axi_port_edges.push_back($realtime);
    end
  end

  always @(top_enable) begin
    if (recording) begin
      if (top_enable === 1'b1) begin
        enable_rises.push_back($realtime);
      end else begin
        enable_falls.push_back($realtime);
      end
    end
  end

  // ==========================================================================
  // Scan chains
  // ==========================================================================

  logic [CLUSTER_SCAN_CHAINS-1:0] chain_finished;
  logic [CLUSTER_SCAN_CHAINS-1:0] chain_passed;
  int                             chain_length [CLUSTER_SCAN_CHAINS];

`ifdef NETLIST
  // The flops of each chain in the order of the scan description, and the
  // shift clock that it names for the chain
  scan_probes u_probes ();

  int                             clock_index [CLUSTER_SCAN_CHAINS] = '{default: -1};
  logic [CLUSTER_SCAN_CHAINS-1:0] listed_clock;

  // Chain 8P+c belongs to u_partP, the last ones to the top and its clock.
  for (genvar c = 0; c < CLUSTER_SCAN_CHAINS; c++) begin : g_chain
    localparam int OWNER = c / PART_SCAN_CHAINS;

    assign listed_clock[c] = clock_index[c] >= 0 ? shift_clk[clock_index[c]] : 1'b0;

    if (OWNER < PARTITIONS) begin : g_part
      scan_chain_check #(
        .NAME  ($sformatf("part%0d.%0d", OWNER, c % PART_SCAN_CHAINS)),
        .INDEX (c)
      ) u_check (
        .shift_clk    (part_clk[OWNER]),
        .shift_enable (part_enable[OWNER]),
        .scan_out     (scan_out[c]),
        .listed_clock (listed_clock[c]),
        .flops        (u_probes.state[c]),
        .scan_in      (scan_in[c]),
        .finished     (chain_finished[c]),
        .passed       (chain_passed[c]),
        .length       (chain_length[c])
      );
    end else begin : g_top
      scan_chain_check #(
        .NAME  ($sformatf("top.%0d", c - PARTITIONS * PART_SCAN_CHAINS)),
        .INDEX (c)
      ) u_check (
        .shift_clk    (top_clk),
        .shift_enable (top_enable),
        .scan_out     (scan_out[c]),
        .listed_clock (listed_clock[c]),
        .flops        (u_probes.state[c]),
        .scan_in      (scan_in[c]),
        .finished     (chain_finished[c]),
        .passed       (chain_passed[c]),
        .length       (chain_length[c])
      );
    end
  end

  string description;
  int    description_faults = 0;

  // The description is read before the first shift, and each chain's clock
  // name is turned into the index of its pair gate.
  initial begin
    int column;

    if (!$value$plusargs("scan_description=%s", description)) begin
      $error("no scan description given (+scan_description=FILE)");
      description_faults++;
    end else begin
      description_faults += read_scan_description(description);
      if (listed_design != "ftnd_cluster" || listed_count != CLUSTER_SCAN_CHAINS) begin
        $error("scan description %s: %0d chains of %s, expected %0d of ftnd_cluster",
               description, listed_count, listed_design, CLUSTER_SCAN_CHAINS);
        description_faults++;
      end
      foreach (listed_chains[c]) begin
        if (c < 0 || c >= CLUSTER_SCAN_CHAINS) begin
          continue;
        end
        if ($sscanf(listed_chains[c].clock, "shift_clk%d", column) == 1 && column >= 0 &&
            column < COLUMNS && listed_chains[c].clock == $sformatf("shift_clk%0d", column)) begin
          clock_index[c] = column;
        end else begin
          $error("scan description %s: chain %0d shifts on %s, which is no shift clock",
                 description, c, listed_chains[c].clock);
          description_faults++;
        end
      end
    end
  end
`else
  // The RTL has no chains yet, so only the clocks are judged.
  assign scan_in        = '0;
  assign chain_finished = '1;
  assign chain_passed   = '1;
`endif

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int      errors = 0;
  realtime open_from;
  realtime open_to;
  realtime test_mode_fall;
  realtime recording_end;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  task automatic wait_shifts(input int count);
    repeat (count) @(posedge part_clk[0]);
  endtask

  task automatic drive_scan_en(input logic value);
    scan_en = value;
    if (value) begin
      port_rises.push_back($realtime);
    end else begin
      port_falls.push_back($realtime);
    end
  endtask

  // scan_en falls at a chosen ring position and offset within the cycle, so
  // that every phase of the ring meets the handover.
  task automatic handover(input int round);
    realtime offset;

    offset = 0.13 + 0.37 * (round / COLUMNS);
    @(posedge part_clk[0]);
    #((round % COLUMNS) * PAIR_STAGGER_NS + offset);
    drive_scan_en(1'b0);

    repeat (CAPTURE_WAIT) @(posedge clk);
    #(0.29 * (round % 3));
    drive_scan_en(1'b1);
    wait (top_enable === 1'b1);
    wait_shifts(SHORT_SHIFTS + round);
  endtask

  // The resets start unknown, so that their assertion is an edge for the
  // asynchronous clears. Each is released after its minimum length, with
  // tck stopped.
  initial begin
    #0.1;
    rst_n      = 1'b0;
    axi_rst_n  = 1'b0;
    tap_trst_n = 1'b0;
    fork
      #(TAP_RESET_NS) tap_trst_n = 1'b1;
      repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
      repeat (CORE_RESET_CYCLES) @(posedge clk);
    join
    axi_rst_n = 1'b1;
    rst_n     = 1'b1;
    repeat (RESET_SETTLE) @(posedge clk);

    // Functional clocks
    recording = 1'b1;
    open_from = $realtime;
    repeat (OPEN_CYCLES) @(posedge clk);
    open_to = $realtime;

    // Shift with every chain flushed and loaded
    test_mode = 1'b1;
    repeat (5) @(posedge clk);
    #0.41;
    drive_scan_en(1'b1);
    wait (top_enable === 1'b1);
`ifdef NETLIST
    wait (&chain_finished);
`else
    wait_shifts(RTL_SHIFTS);
`endif

    // Handovers at every ring position, each followed by a short shift
    for (int round = 0; round < ROUNDS; round++) begin
      handover(round);
    end

    // Back to functional clocks
    @(posedge part_clk[0]);
    #0.5;
    drive_scan_en(1'b0);
    repeat (CAPTURE_WAIT) @(posedge clk);
    #0.3;
    test_mode      = 1'b0;
    test_mode_fall = $realtime;
    repeat (OPEN_CYCLES) @(posedge clk);
    #0.3;
    recording_end = $realtime;
    recording     = 1'b0;

    judge();
    $finish;
  end

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $error("CHECK FAIL timeout, chains finished %b", chain_finished);
    $finish;
  end

  // ==========================================================================
  // Judgement
  // ==========================================================================

  function automatic bit near(input realtime a, input realtime b);
    return (a - b < TOLERANCE_NS) && (b - a < TOLERANCE_NS);
  endfunction

  // Edges of a record inside the interval from first to last
  function automatic void take(ref realtime record [$], input realtime first,
                               input realtime last, ref realtime taken [$]);
    taken.delete();
    foreach (record[i]) begin
      if (record[i] > first && record[i] < last) begin
        taken.push_back(record[i]);
      end
    end
  endfunction

  // The nearest edge of any gated clock to a change of a scan enable
  function automatic realtime nearest_edge(input realtime moment, output string clock);
    realtime best = 1.0e9;
    realtime distance;

    for (int p = 0; p <= PARTITIONS + 1; p++) begin
      realtime edges [$];

      if (p < PARTITIONS) begin
        edges = part_edges[p];
      end else if (p == PARTITIONS) begin
        edges = top_edges;
      end else begin
        edges = axi_edges;
      end
      foreach (edges[i]) begin
        distance = edges[i] > moment ? edges[i] - moment : moment - edges[i];
        if (distance < best) begin
          best  = distance;
          clock = $sformatf("%s at %0.3f ns", p < PARTITIONS ? $sformatf("u_part%0d.clk", p) :
                            p == PARTITIONS ? "the top clock" : "the AXI domain clock", edges[i]);
        end
      end
    end
    return best;
  endfunction

  // A shift interval: each pair every 4 ns, pair q 1 ns after pair q-1,
  // both partitions of a column together, the top and the AXI domain with
  // pair 0, and the same count everywhere.
  task automatic judge_shift(input int index, input realtime first, input realtime last);
    realtime pair_zero [$];
    realtime edges     [$];
    realtime top       [$];
    realtime axi       [$];

    take(part_edges[0], first, last, pair_zero);
    take(top_edges, first, last, top);
    take(axi_edges, first, last, axi);
    if (pair_zero.size() == 0) begin
      fail($sformatf("shift %0d: no shift pulse", index));
      return;
    end
    for (int i = 1; i < pair_zero.size(); i++) begin
      if (!near(pair_zero[i] - pair_zero[i-1], SHIFT_PERIOD_NS)) begin
        fail($sformatf("shift %0d: pair 0 pulses %0.3f ns apart at %0.3f ns", index,
                       pair_zero[i] - pair_zero[i-1], pair_zero[i]));
        break;
      end
    end

    for (int p = 1; p < PARTITIONS; p++) begin
      take(part_edges[p], first, last, edges);
      if (edges.size() != pair_zero.size()) begin
        fail($sformatf("shift %0d: u_part%0d has %0d shift pulses, u_part0 %0d", index, p,
                       edges.size(), pair_zero.size()));
        continue;
      end
      foreach (edges[i]) begin
        if (!near(edges[i] - pair_zero[i], (p / 2) * PAIR_STAGGER_NS)) begin
          fail($sformatf("shift %0d: u_part%0d pulse %0d at %0.3f ns, %0.3f ns after pair 0",
                         index, p, i, edges[i], edges[i] - pair_zero[i]));
          break;
        end
      end
    end

    if (top.size() != pair_zero.size() || axi.size() != pair_zero.size()) begin
      fail($sformatf("shift %0d: %0d top and %0d AXI domain pulses against %0d of pair 0",
                     index, top.size(), axi.size(), pair_zero.size()));
    end else begin
      foreach (top[i]) begin
        if (!near(top[i], pair_zero[i]) || !near(axi[i], pair_zero[i])) begin
          fail($sformatf("shift %0d: top or AXI domain pulse %0d off pair 0 at %0.3f ns",
                         index, i, pair_zero[i]));
          break;
        end
      end
    end
    $display("shift %2d: %4d pulses on every pair, every %0.1f ns, pairs %0.1f ns apart",
             index, pair_zero.size(), SHIFT_PERIOD_NS, PAIR_STAGGER_NS);
  endtask

  // A capture interval: two pulses to every partition and the top at the
  // same edges, one to the AXI domain, and nothing more until shift.
  task automatic judge_capture(input int index, input realtime first, input realtime last);
    realtime pair_zero [$];
    realtime edges     [$];
    realtime axi       [$];

    take(part_edges[0], first, last, pair_zero);
    take(axi_edges, first, last, axi);
    if (pair_zero.size() != CAPTURE_PULSES) begin
      fail($sformatf("capture %0d: %0d pulses on u_part0, expected %0d", index,
                     pair_zero.size(), CAPTURE_PULSES));
      return;
    end
    if (!near(pair_zero[1] - pair_zero[0], CLK_PERIOD_NS)) begin
      fail($sformatf("capture %0d: pulses %0.3f ns apart", index, pair_zero[1] - pair_zero[0]));
    end
    for (int p = 1; p <= PARTITIONS; p++) begin
      if (p < PARTITIONS) begin
        take(part_edges[p], first, last, edges);
      end else begin
        take(top_edges, first, last, edges);
      end
      if (edges.size() != CAPTURE_PULSES || !near(edges[0], pair_zero[0]) ||
          !near(edges[CAPTURE_PULSES-1], pair_zero[CAPTURE_PULSES-1])) begin
        fail($sformatf("capture %0d: %s has %0d pulses not with u_part0's", index,
                       p < PARTITIONS ? $sformatf("u_part%0d", p) : "the top", edges.size()));
      end
    end
    if (axi.size() != CAPTURE_AXI) begin
      fail($sformatf("capture %0d: %0d AXI domain pulses, expected %0d", index, axi.size(),
                     CAPTURE_AXI));
    end
    $display("capture %2d: %0d pulses on every pair and the top, %0d on the AXI domain", index,
             pair_zero.size(), axi.size());
  endtask

  // clk rises at half a period and then once a period.
  function automatic int clk_edges_until(input realtime moment);
    return $rtoi(moment / CLK_PERIOD_NS + 0.5 + TOLERANCE_NS);
  endfunction

  // The protocol at the ports for one load and its capture: the first shift
  // pulse on a fixed clk edge after scan_en rises, L pulses on every clock
  // for scan_en high 4L + 13 to 4L + 16 clk cycles, the capture pulses on
  // fixed edges after the last shift pulse, within SCAN_EN_LOW_MIN cycles of
  // the fall of scan_en, and the AXI domain's pulse with the first of them
  // exactly when shift_clk0 pulsed on rising edges of axi_clk.
  int first_edges   [$];
  int capture_edges [$];
  int low_edges     [$];

  task automatic judge_protocol(input int index, input realtime last);
    realtime leftover  [$];
    realtime pair_zero [$];
    realtime pair_last [$];
    realtime capture   [$];
    realtime axi       [$];
    int      rise_edge;
    int      fall_edge;
    int      rounds;
    int      shift_end;
    int      axi_pulse = 0;
    int      axi_expected = CAPTURE_PULSES;

    rise_edge = clk_edges_until(port_rises[index]);
    fall_edge = clk_edges_until(port_falls[index]);
    take(part_edges[0], port_rises[index], enable_rises[index], leftover);
    take(part_edges[0], enable_rises[index], enable_falls[index], pair_zero);
    take(part_edges[PARTITIONS-1], enable_rises[index], enable_falls[index], pair_last);
    take(part_edges[0], enable_falls[index], last, capture);
    take(axi_edges, enable_falls[index], last, axi);
    if (pair_zero.size() == 0 || pair_last.size() == 0 || capture.size() != CAPTURE_PULSES) begin
      fail($sformatf("load %0d: %0d shift and %0d capture pulses", index, pair_zero.size(),
                     capture.size()));
      return;
    end

    first_edges.push_back(clk_edges_until(pair_zero[0]) - rise_edge);
    if (first_edges[$] != FIRST_SHIFT_EDGE) begin
      fail($sformatf("load %0d: first shift pulse on clk edge %0d after scan_en rose, expected %0d",
                     index, first_edges[$], FIRST_SHIFT_EDGE));
    end
    rounds = (fall_edge - rise_edge - LOAD_OVERHEAD + 3) / COLUMNS;
    if (pair_zero.size() != rounds) begin
      fail($sformatf("load %0d: %0d shift pulses with scan_en high %0d clk cycles, expected %0d",
                     index, pair_zero.size(), fall_edge - rise_edge, rounds));
    end

    shift_end = clk_edges_until(pair_last[$]);
    capture_edges.push_back(clk_edges_until(capture[0]) - shift_end);
    low_edges.push_back(clk_edges_until(capture[CAPTURE_PULSES-1]) - fall_edge);
    if (capture_edges[$] != CAPTURE_EDGE) begin
      fail($sformatf("load %0d: capture on clk edge %0d after the last shift pulse, expected %0d",
                     index, capture_edges[$], CAPTURE_EDGE));
    end
    if (low_edges[$] > SCAN_EN_LOW_MIN) begin
      fail($sformatf("load %0d: capture ends on clk edge %0d after scan_en fell, over %0d", index,
                     low_edges[$], SCAN_EN_LOW_MIN));
    end
    foreach (capture[i]) begin
      if (axi.size() == CAPTURE_AXI && near(axi[0], capture[i])) begin
        axi_pulse = i + 1;
      end
    end
    foreach (axi_port_edges[i]) begin
      if (near(axi_port_edges[i], pair_zero[0])) begin
        axi_expected = 1;
      end
    end
    if (axi_pulse != axi_expected) begin
      fail($sformatf("load %0d: the AXI domain takes capture pulse %0d, expected %0d", index,
                     axi_pulse, axi_expected));
    end
    $write("protocol %2d: scan_en high %4d cycles, %0d open pulses, %4d shift pulses from ",
           index, fall_edge - rise_edge, leftover.size(), pair_zero.size());
    $write("edge %0d, ", first_edges[$]);
    $display("capture on edges %0d and %0d after the last, %0d and %0d after the fall, AXI on %0d",
             capture_edges[$], capture_edges[$] + 1, low_edges[$] - 1, low_edges[$], axi_pulse);
  endtask

  task automatic judge();
    realtime edges [$];
    realtime margin;
    realtime worst = 1.0e9;
    string   clock;
    string   where;
    int      passed;

    // Functional clocks before test mode
    for (int p = 0; p < PARTITIONS; p++) begin
      take(part_edges[p], open_from - TOLERANCE_NS, open_to - TOLERANCE_NS, edges);
      if (edges.size() != OPEN_CYCLES) begin
        fail($sformatf("functional: u_part%0d has %0d pulses in %0d clk cycles", p,
                       edges.size(), OPEN_CYCLES));
      end
    end

    // Functional clocks again, on every edge from a fixed one after test_mode
    // falls
    for (int p = 0; p < PARTITIONS; p++) begin
      take(part_edges[p], test_mode_fall, recording_end, edges);
      if (edges.size() == 0 || clk_edges_until(edges[0]) - clk_edges_until(test_mode_fall) !=
          FUNCTIONAL_EDGE || clk_edges_until(edges[$]) - clk_edges_until(edges[0]) + 1 !=
          edges.size()) begin
        fail($sformatf("functional: u_part%0d is not clocked on every edge from edge %0d %s", p,
                       FUNCTIONAL_EDGE, "after test_mode fell"));
      end
    end
    if (edges.size() != 0) begin
      $display("protocol: clk reaches the partitions again on edge %0d after test_mode fell",
               clk_edges_until(edges[0]) - clk_edges_until(test_mode_fall));
    end

    // Intervals between the switches of the internal scan enable
    if (enable_rises.size() != ROUNDS + 1 || enable_falls.size() != ROUNDS + 1) begin
      fail($sformatf("the internal scan enable rose %0d and fell %0d times, expected %0d",
                     enable_rises.size(), enable_falls.size(), ROUNDS + 1));
    end else begin
      for (int i = 0; i <= ROUNDS; i++) begin
        judge_shift(i, enable_rises[i], enable_falls[i]);
        judge_capture(i, enable_falls[i],
                      i < ROUNDS ? enable_rises[i+1] : enable_falls[i] + LAST_CAPTURE_NS);
      end
    end

    // Protocol at the ports
    if (port_rises.size() != ROUNDS + 1 || port_falls.size() != ROUNDS + 1 ||
        enable_rises.size() != ROUNDS + 1 || enable_falls.size() != ROUNDS + 1) begin
      fail($sformatf("scan_en rose %0d and fell %0d times, expected %0d", port_rises.size(),
                     port_falls.size(), ROUNDS + 1));
    end else begin
      for (int i = 0; i <= ROUNDS; i++) begin
        judge_protocol(i, i < ROUNDS ? port_rises[i+1] : enable_falls[i] + LAST_CAPTURE_NS);
      end
      first_edges.sort();
      capture_edges.sort();
      low_edges.sort();
      $write("protocol: first shift pulse on clk edge %0d to %0d after the rise of scan_en, ",
             first_edges[0], first_edges[$]);
      $display("first capture pulse on edge %0d to %0d after the last shift pulse, %s %0d to %0d",
               capture_edges[0], capture_edges[$], "last one after the fall on edge", low_edges[0],
               low_edges[$]);
    end

    // No gated clock near any switch of the scan enable, at the top or at a
    // partition's pin
    foreach (enable_rises[i]) begin
      margin = nearest_edge(enable_rises[i], clock);
      if (margin < worst) begin
        worst = margin;
        where = $sformatf("the top's scan enable rising at %0.3f ns, %s", enable_rises[i], clock);
      end
    end
    foreach (enable_falls[i]) begin
      margin = nearest_edge(enable_falls[i], clock);
      if (margin < worst) begin
        worst = margin;
        where = $sformatf("the top's scan enable falling at %0.3f ns, %s", enable_falls[i], clock);
      end
    end
    foreach (part_enable_changes[i]) begin
      margin = nearest_edge(part_enable_changes[i], clock);
      if (margin < worst) begin
        worst = margin;
        where = $sformatf("a partition's scan_en at %0.3f ns, %s", part_enable_changes[i], clock);
      end
    end
    $display("switches: %0d of the top, %0d at partition pins, nearest clock %0.3f ns away",
             enable_rises.size() + enable_falls.size(), part_enable_changes.size(), worst);
    $display("switches: nearest at %s", where);
    if (worst < SWITCH_MARGIN * CLK_PERIOD_NS - TOLERANCE_NS) begin
      fail($sformatf("a gated clock pulses %0.3f ns from a switch of a scan enable", worst));
    end

    // Chains
    passed = 0;
    for (int c = 0; c < CLUSTER_SCAN_CHAINS; c++) begin
      if (chain_passed[c] === 1'b1) begin
        passed++;
      end
    end
    if (passed != CLUSTER_SCAN_CHAINS) begin
      fail($sformatf("%0d of %0d scan chains pass the flush and agree with the description",
                     passed, CLUSTER_SCAN_CHAINS));
    end

`ifdef NETLIST
    if (description_faults != 0) begin
      fail($sformatf("%0d faults in reading the scan description %s", description_faults,
                     description));
    end
`endif

    if (errors == 0) begin
`ifdef NETLIST
      $write("CHECK PASS shift clocks, %0d handovers and %0d scan chains ", ROUNDS + 1, passed);
      $display("as listed in %s (%s, commit %s)", description, listed_source, listed_commit);
`else
      $display("CHECK PASS shift clocks and %0d handovers (RTL, no chains)", ROUNDS + 1);
`endif
    end else begin
      $error("CHECK FAIL shift clocks, handovers and chains: %0d errors", errors);
    end
  endtask

endmodule
