// ============================================================================
// powerup_tb.sv  Ingress and egress ports in the first reset
// ============================================================================

`timescale 1ns/1ps

`define DEPOSIT(target, value) \
  force target = value; \
  release target;

module powerup_tb;

  import ftnd_pkg::*;

  localparam int  CODES       = 8;
  localparam int  SHIFT_CODE  = 1;
  localparam int  RESET_EDGES = 16;
  localparam int  READY_EDGE  = 25;
  localparam int  TRIAL_EDGES = RESET_EDGES + READY_EDGE + 8;
  localparam int  VARIANTS    = 3;
  localparam int  COLUMNS     = PARTITIONS / 2;
  localparam real TIME_LIMIT  = 1.0e6;

  // Last clk edge of the first reset on which in_ready and out_valid can
  // still be high, for each power-up code of the clock generator's state.
  // Edge 1 is the first that samples rst_n low.
  localparam int PORT_LOW_EDGE [CODES] = '{5, 6, 6, 6, 6, 5, 5, 5};

  localparam string CODE_NAMES [CODES] = '{"OPEN", "SHIFT", "CLOSE", "SETTLE", "CAPTURE",
                                           "HOLD", "unused 6", "unused 7"};
  localparam string VARIANT_NAMES [VARIANTS] = '{"held", "random", "unknown"};

  // clk runs at 1.0 ns unless +period_ns gives a speed grade's period.
  function automatic real grade_period_ns();
    real period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  real clk_period_ns = grade_period_ns();

  // The fault run lowers the in_ready bound by one edge.
  int in_ready_shift = $test$plusargs("short_in_ready_bound") ? 1 : 0;

  // Ports gated by rst_n (release 1.3 and 2.3) take two rules in place of
  // the bound of each code: both ports low from the first step after rst_n
  // falls until it rises, and no port high on an edge after the
  // distributor, the collector or any partition has entered reset. The
  // fault runs switch either rule off.
  bit gated_ports    = $test$plusargs("gated_ports");
  bit rst_n_rule     = gated_ports && !$test$plusargs("no_rst_n_rule");
  bit partition_rule = gated_ports && !$test$plusargs("no_partition_rule");

  // Power-up codes to run, one bit each
  function automatic int code_mask();
    int mask = 8'hFF;
    void'($value$plusargs("codes=%h", mask));
    return mask;
  endfunction

  int codes_run = code_mask();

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
  logic                           tap_trst_n    = 1'b1;
  logic                           scan_en       = 1'b0;
  logic                           test_mode     = 1'b0;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in       = '0;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_out;

  ftnd_cluster dut (.*);

  // The netlist keeps the RTL's register names on its flops. Each flop
  // holds the inverse of its register in its state.
`ifdef NETLIST
  wire                  netlist_top_clk      = dut.\u_clock_generator.u_top_gate.u_cell .GCLK;
  wire                  netlist_west_reset_n = ~dut.\u_reset_control.west_reset_n$_DFF_P_ .QN;
  wire                  netlist_east_reset_n = ~dut.\u_reset_control.east_reset_n$_DFF_P_ .QN;
  wire [PARTITIONS-1:0] netlist_part_reset_n = ~{dut.u_part7.\reset_n$_DFF_P_ .QN,
                                                 dut.u_part6.\reset_n$_DFF_P_ .QN,
                                                 dut.u_part5.\reset_n$_DFF_P_ .QN,
                                                 dut.u_part4.\reset_n$_DFF_P_ .QN,
                                                 dut.u_part3.\reset_n$_DFF_P_ .QN,
                                                 dut.u_part2.\reset_n$_DFF_P_ .QN,
                                                 dut.u_part1.\reset_n$_DFF_P_ .QN,
                                                 dut.u_part0.\reset_n$_DFF_P_ .QN};
  `define TOP_CLK          netlist_top_clk
  `define WEST_RESET_N     netlist_west_reset_n
  `define EAST_RESET_N     netlist_east_reset_n
  `define PART_RESET_N(p)  netlist_part_reset_n[p]
`else
  `define TOP_CLK          dut.top_clk
  `define WEST_RESET_N     dut.west_reset_n
  `define EAST_RESET_N     dut.east_reset_n
  `define PART_RESET_N(p)  dut.u_part``p``.reset_n
`endif

  // ==========================================================================
  // Power-up values
  // ==========================================================================

  // A force takes no automatic variable, so the values wait here.
  logic [2:0]            generator_state;
  logic [2:0]            generator_count;
  logic [3:0]            generator_ring;
  logic                  generator_scan;
  logic [1:0]            core_pipeline;
  logic [PARTITIONS-1:0] scan_copies;
  logic [4:0]            distribution;
  logic [COLUMNS-1:0]    column_stage;
  logic [COLUMNS-1:0]    column_register;
  logic [PARTITIONS-1:0] partition_register;
  logic [2:0]            transfer_state;
  logic [3:0]            transfer_count;
  logic                  transfer_start;
  logic [1:0]            start_stages;
  logic                  run_request;
  logic [4:0]            ingress;
  logic [3:0]            egress;

  // Held: every port flop offers or accepts, and every stage of the reset
  // paths is released, so each port stays high until its reset arrives.
  function automatic logic draw(input int variant, input logic held);
    case (variant)
      0:       return held;
      1:       return 1'($urandom);
      default: return 1'bx;
    endcase
  endfunction

  task automatic choose(input int variant);
    for (int p = 0; p < PARTITIONS; p++) begin
      scan_copies[p]        = draw(variant, 1'b0);
      partition_register[p] = draw(variant, 1'b1);
    end
    for (int q = 0; q < COLUMNS; q++) begin
      column_stage[q]    = draw(variant, 1'b1);
      column_register[q] = draw(variant, 1'b1);
    end
    for (int i = 0; i < 5; i++) begin
      distribution[i] = draw(variant, 1'b1);
    end
    // Held, the transfer unit waits in IDLE (code 1) and keeps core_start.
    for (int i = 0; i < 3; i++) begin
      transfer_state[i] = draw(variant, i == 0);
    end
    for (int i = 0; i < 4; i++) begin
      transfer_count[i] = draw(variant, 1'b0);
    end
    transfer_start  = draw(variant, 1'b1);
    start_stages[0] = draw(variant, 1'b1);
    start_stages[1] = draw(variant, 1'b1);
    run_request     = draw(variant, 1'b0);

    // in_ready, skid entry, beat valid, core_ready, BIST hold
    ingress = {draw(variant, 1'b1), draw(variant, 1'b0), draw(variant, 1'b0),
               draw(variant, 1'b1), draw(variant, 1'b0)};

    // out_valid, skid entry, egress ready, BIST hold
    egress = {draw(variant, 1'b1), draw(variant, 1'b0), draw(variant, 1'b1),
              draw(variant, 1'b0)};
  endtask

`ifndef NETLIST
  task automatic deposit();

    // Clock generator
    `DEPOSIT(dut.u_clock_generator.state, {>>{generator_state}})
    `DEPOSIT(dut.u_clock_generator.cycle_count, generator_count)
    `DEPOSIT(dut.u_clock_generator.ring, generator_ring)
    `DEPOSIT(dut.u_clock_generator.scan_enable, generator_scan)
    `DEPOSIT(dut.u_clock_generator.part_scan_enable, scan_copies)

    // Core reset synchronizer and distribution
    `DEPOSIT(dut.u_reset_control.u_core_reset.g_pipeline.pipeline, core_pipeline)
    `DEPOSIT(dut.u_reset_control.middle_reset_n, distribution[0])
    `DEPOSIT(dut.u_reset_control.west_stage_n, distribution[1])
    `DEPOSIT(dut.u_reset_control.west_reset_n, distribution[2])
    `DEPOSIT(dut.u_reset_control.east_stage_n, distribution[3])
    `DEPOSIT(dut.u_reset_control.east_reset_n, distribution[4])

    // Partition reset path
    `DEPOSIT(dut.u_spine.column_reset_n[0], column_stage[0])
    `DEPOSIT(dut.u_spine.column_reset_n[1], column_stage[1])
    `DEPOSIT(dut.u_spine.column_reset_n[2], column_stage[2])
    `DEPOSIT(dut.u_spine.column_reset_n[3], column_stage[3])
    `DEPOSIT(dut.u_spine.g_column[0].u_column.part_reset_n, column_register[0])
    `DEPOSIT(dut.u_spine.g_column[1].u_column.part_reset_n, column_register[1])
    `DEPOSIT(dut.u_spine.g_column[2].u_column.part_reset_n, column_register[2])
    `DEPOSIT(dut.u_spine.g_column[3].u_column.part_reset_n, column_register[3])
    `DEPOSIT(dut.u_part0.reset_n, partition_register[0])
    `DEPOSIT(dut.u_part1.reset_n, partition_register[1])
    `DEPOSIT(dut.u_part2.reset_n, partition_register[2])
    `DEPOSIT(dut.u_part3.reset_n, partition_register[3])
    `DEPOSIT(dut.u_part4.reset_n, partition_register[4])
    `DEPOSIT(dut.u_part5.reset_n, partition_register[5])
    `DEPOSIT(dut.u_part6.reset_n, partition_register[6])
    `DEPOSIT(dut.u_part7.reset_n, partition_register[7])

    // Ingress enable: transfer unit, spine stages, BIST run
    `DEPOSIT(dut.u_coefficient_transfer.state, {>>{transfer_state}})
    `DEPOSIT(dut.u_coefficient_transfer.cycle_count, transfer_count)
    `DEPOSIT(dut.u_coefficient_transfer.core_start, transfer_start)
    `DEPOSIT(dut.u_spine.core_start_west, start_stages[0])
    `DEPOSIT(dut.u_spine.distributor_core_start, start_stages[1])
    `DEPOSIT(dut.u_bist_sequencer.mbist_run, run_request)

    // Ingress port
    `DEPOSIT(dut.u_distributor.u_ingress.in_ready, ingress[4])
    `DEPOSIT(dut.u_distributor.u_ingress.skid_valid, ingress[3])
    `DEPOSIT(dut.u_distributor.u_ingress.out_valid, ingress[2])
    `DEPOSIT(dut.u_distributor.core_ready, ingress[1])
    `DEPOSIT(dut.u_distributor.bist_hold, ingress[0])

    // Egress port
    `DEPOSIT(dut.u_collector.u_egress.out_valid, egress[3])
    `DEPOSIT(dut.u_collector.u_egress.skid_valid, egress[2])
    `DEPOSIT(dut.u_collector.u_egress.in_ready, egress[1])
    `DEPOSIT(dut.u_collector.bist_hold, egress[0])
  endtask
`endif

  // ==========================================================================
  // Reset entry of the logic behind each port
  // ==========================================================================

  // A unit enters reset on a clk edge at which its clock pulses and its
  // reset input is low. The entry is the first edge of the run of such
  // edges that lasts to the end of the reset, so a unit that a power-up
  // value resets for a moment and then releases does not count.
  int  edge_number = 0;
  int  distributor_entry;
  int  collector_entry;
  int  partition_entry [PARTITIONS];

  function automatic int entry_after(input int entry, input logic reset_n);
    if (reset_n !== 1'b0) begin
      return 0;
    end
    return (entry == 0) ? edge_number : entry;
  endfunction

  always @(posedge `TOP_CLK) begin
    distributor_entry = entry_after(distributor_entry, `WEST_RESET_N);
    collector_entry   = entry_after(collector_entry, `EAST_RESET_N);
  end

  // Partition logic, behind its own input register
  always @(posedge dut.u_part0.clk) begin
    partition_entry[0] = entry_after(partition_entry[0], `PART_RESET_N(0));
  end

  always @(posedge dut.u_part1.clk) begin
    partition_entry[1] = entry_after(partition_entry[1], `PART_RESET_N(1));
  end

  always @(posedge dut.u_part2.clk) begin
    partition_entry[2] = entry_after(partition_entry[2], `PART_RESET_N(2));
  end

  always @(posedge dut.u_part3.clk) begin
    partition_entry[3] = entry_after(partition_entry[3], `PART_RESET_N(3));
  end

  always @(posedge dut.u_part4.clk) begin
    partition_entry[4] = entry_after(partition_entry[4], `PART_RESET_N(4));
  end

  always @(posedge dut.u_part5.clk) begin
    partition_entry[5] = entry_after(partition_entry[5], `PART_RESET_N(5));
  end

  always @(posedge dut.u_part6.clk) begin
    partition_entry[6] = entry_after(partition_entry[6], `PART_RESET_N(6));
  end

  always @(posedge dut.u_part7.clk) begin
    partition_entry[7] = entry_after(partition_entry[7], `PART_RESET_N(7));
  end

  // ==========================================================================
  // Figures
  // ==========================================================================

  int errors = 0;
  int trials = 0;

  // For each code: trials, last edge with each port not low, and the range
  // of entry edges of the units behind the ports
  int code_trials       [CODES];
  int in_ready_last     [CODES];
  int out_valid_last    [CODES];
  int distributor_first [CODES];
  int distributor_last  [CODES];
  int collector_first   [CODES];
  int collector_last    [CODES];
  int partition_first   [CODES];
  int partition_last    [CODES];

  // Trials in which in_ready was still high after a partition had entered
  // reset, and the last such edge
  int ahead_trials      [CODES];
  int ahead_last        [CODES];

  // Trials that failed each rule of the gated ports
  int rst_n_failed      [CODES];
  int partition_failed  [CODES];

  // The first errors of each code are printed, so that every code that
  // fails shows in the log.
  int code_errors [CODES];

  task automatic fail(input int code, input string message);
    errors++;
    code_errors[code]++;
    if (code_errors[code] <= 4) begin
      $error("%s", message);
    end
  endtask

  function automatic string trial_name(input int code, input int count, input int scan,
                                       input int ring, input int pipeline, input int variant);
    return $sformatf("state %s (%0d), cycle_count %0d, scan_enable %0d, ring %04b, core reset pipeline %02b, %s start",
                     CODE_NAMES[code], code, count, scan, ring, pipeline, VARIANT_NAMES[variant]);
  endfunction

  // ==========================================================================
  // Ports while rst_n is low
  // ==========================================================================

  localparam real STEP_NS = 0.001;

  // A netlist flop keeps its state in a primitive that a force cannot set,
  // so its state net is forced from the start of a trial to its first clock
  // edge, and released once the primitive has taken D.
`ifdef NETLIST
  bit trial_end = 1'b0;
  `include "powerup_cells.svh"
`endif

  // The watch opens one step after rst_n falls and closes as it rises. The
  // first value and time of each port that is not low are kept for the
  // trial's verdict.
  bit      rst_n_watch     = 1'b0;
  realtime rst_n_fall      = 0.0;
  bit      in_ready_miss   = 1'b0;
  bit      out_valid_miss  = 1'b0;
  logic    in_ready_value;
  logic    out_valid_value;
  realtime in_ready_after;
  realtime out_valid_after;

  // ==========================================================================
  // Trial
  // ==========================================================================

  // The clocks stand low while the power-up values are placed, rst_n falls
  // a tenth of a period later, and the first rising clk edge samples it
  // low. axi_clk rises with clk edges 1, 3, 5 and so on. rst_n rises after
  // the falling clk edge that follows edge RESET_EDGES, while axi_rst_n
  // stays low, so no tap set is sent.
  task automatic trial(input int code, input int count, input int scan, input int ring,
                       input int pipeline, input int variant);
    logic  in_ready_seen  [1:TRIAL_EDGES];
    logic  out_valid_seen [1:TRIAL_EDGES];
    int    in_ready_bound;
    int    out_valid_bound;
    int    in_ready_high;
    int    out_valid_high;
    int    distributor_held;
    int    collector_held;
    int    partitions_held [PARTITIONS];
    int    partitions_first;
    int    partitions_last;
    int    first_entry;
    string first_unit;
    int    rise_edge;
    bit    rst_n_missed;
    bit    partition_missed;
    string name;

    clk        = 1'b0;
    axi_clk    = 1'b0;
    rst_n      = 1'b1;
    axi_rst_n  = 1'b1;
    tap_trst_n = 1'b1;
    in_valid   = 1'b0;
    out_ready  = 1'b0;
    #(clk_period_ns / 2);

    generator_state = 3'(code);
    generator_count = 3'(count);
    generator_ring  = 4'(ring);
    generator_scan  = 1'(scan);
    core_pipeline   = 2'(pipeline);
    choose(variant);

    // The design's own checks are armed by the first reset. Each trial is a
    // new power-up, so they stay off until every unit is in reset.
    $assertoff(0, dut);
`ifdef NETLIST
    trial_end = 1'b0;
    deposit_cells();
`else
    deposit();
`endif

    #(0.1 * clk_period_ns);
    name = trial_name(code, count, scan, ring, pipeline, variant);

    // A held start offers a transfer on both ports until rst_n falls.
    if (variant == 0 && (in_ready !== 1'b1 || out_valid !== 1'b1)) begin
      fail(code, $sformatf("%s: in_ready %b, out_valid %b before rst_n fell, both expected high",
                           name, in_ready, out_valid));
    end

    rst_n      = 1'b0;
    axi_rst_n  = 1'b0;
    tap_trst_n = 1'b0;
    rst_n_fall     = $realtime;
    in_ready_miss  = 1'b0;
    out_valid_miss = 1'b0;
    distributor_entry = 0;
    collector_entry   = 0;
    foreach (partition_entry[p]) begin
      partition_entry[p] = 0;
    end
    #(STEP_NS);
    rst_n_watch = 1'b1;
    #(0.4 * clk_period_ns - STEP_NS);

    // Each port is read just before the edge that would take a transfer.
    for (int edge_index = 1; edge_index <= TRIAL_EDGES; edge_index++) begin
      if (variant == 1) begin
        in_valid  = 1'($urandom);
        out_ready = 1'($urandom);
      end
      in_ready_seen[edge_index]  = in_ready;
      out_valid_seen[edge_index] = out_valid;
      edge_number = edge_index;
      clk         = 1'b1;
      axi_clk     = ~axi_clk;
      #(clk_period_ns / 2);
      clk = 1'b0;
      if (edge_index == RESET_EDGES) begin
        $asserton(0, dut);
        distributor_held = distributor_entry;
        collector_held   = collector_entry;
        partitions_held  = partition_entry;
        rst_n_watch      = 1'b0;
        rst_n            = 1'b1;
      end
      #(clk_period_ns / 2);
    end
`ifdef NETLIST
    trial_end = 1'b1;
`endif

    // Last edges in reset with each port not low
    in_ready_bound  = PORT_LOW_EDGE[code] - in_ready_shift;
    out_valid_bound = PORT_LOW_EDGE[code];
    in_ready_high   = 0;
    out_valid_high  = 0;
    for (int edge_index = 1; edge_index <= RESET_EDGES; edge_index++) begin
      if (in_ready_seen[edge_index] !== 1'b0) begin
        in_ready_high = edge_index;
      end
      if (out_valid_seen[edge_index] !== 1'b0) begin
        out_valid_high = edge_index;
      end
    end

    // Bounds of the code
    if (distributor_held == 0 || collector_held == 0) begin
      fail(code, $sformatf("%s: distributor or collector not in reset on clk edge %0d of the first reset",
                           name, RESET_EDGES));
    end
    if (!gated_ports && in_ready_high > in_ready_bound) begin
      fail(code, $sformatf("%s: in_ready %b on clk edge %0d of the first reset, bound edge %0d",
                           name, in_ready_seen[in_ready_high], in_ready_high, in_ready_bound));
    end
    if (!gated_ports && out_valid_high > out_valid_bound) begin
      fail(code, $sformatf("%s: out_valid %b on clk edge %0d of the first reset, bound edge %0d",
                           name, out_valid_seen[out_valid_high], out_valid_high, out_valid_bound));
    end

    // rst_n rule
    rst_n_missed = 1'b0;
    if (rst_n_rule && in_ready_miss) begin
      rst_n_missed = 1'b1;
      fail(code, $sformatf("%s: in_ready %b while rst_n is low, %0.3f ns after its fall",
                           name, in_ready_value, in_ready_after));
    end
    if (rst_n_rule && out_valid_miss) begin
      rst_n_missed = 1'b1;
      fail(code, $sformatf("%s: out_valid %b while rst_n is low, %0.3f ns after its fall",
                           name, out_valid_value, out_valid_after));
    end
    rst_n_failed[code] += rst_n_missed;

    // The port is low on every edge after the unit behind it has entered
    // reset. A transfer on the entry edge itself is lost with the stream
    // that rst_n ends.
    if (distributor_held > 0 && in_ready_high > distributor_held) begin
      fail(code, $sformatf("%s: in_ready %b on clk edge %0d, after the distributor entered reset on edge %0d",
                           name, in_ready_seen[in_ready_high], in_ready_high, distributor_held));
    end
    if (collector_held > 0 && out_valid_high > collector_held) begin
      fail(code, $sformatf("%s: out_valid %b on clk edge %0d, after the collector entered reset on edge %0d",
                           name, out_valid_seen[out_valid_high], out_valid_high, collector_held));
    end

    // After the release as after any rst_n: no word, and in_ready low up to
    // its rise on edge READY_EDGE
    rise_edge = 0;
    for (int edge_index = RESET_EDGES + 1; edge_index <= TRIAL_EDGES; edge_index++) begin
      if (out_valid_seen[edge_index] !== 1'b0) begin
        fail(code, $sformatf("%s: out_valid %b on clk edge %0d after rst_n rose", name,
                             out_valid_seen[edge_index], edge_index - RESET_EDGES));
        break;
      end
    end
    for (int edge_index = RESET_EDGES + 1; edge_index <= TRIAL_EDGES; edge_index++) begin
      if (in_ready_seen[edge_index] !== 1'b0) begin
        rise_edge = edge_index - RESET_EDGES - 1;
        if (in_ready_seen[edge_index] !== 1'b1) begin
          fail(code, $sformatf("%s: in_ready %b on clk edge %0d after rst_n rose", name,
                               in_ready_seen[edge_index], edge_index - RESET_EDGES));
        end
        break;
      end
    end
    if (rise_edge != READY_EDGE) begin
      fail(code, $sformatf("%s: in_ready rose on clk edge %0d after rst_n rose, expected edge %0d (0: not within %0d edges)",
                           name, rise_edge, READY_EDGE, TRIAL_EDGES - RESET_EDGES));
    end

    // Figures of the code
    partitions_first = RESET_EDGES + 1;
    partitions_last  = 0;
    foreach (partitions_held[p]) begin
      if (partitions_held[p] == 0) begin
        fail(code, $sformatf("%s: u_part%0d not in reset on clk edge %0d of the first reset", name, p,
                             RESET_EDGES));
      end
      partitions_first = (partitions_held[p] < partitions_first) ? partitions_held[p] : partitions_first;
      partitions_last  = (partitions_held[p] > partitions_last) ? partitions_held[p] : partitions_last;
    end
    if (partitions_first <= RESET_EDGES && in_ready_high > partitions_first) begin
      ahead_trials[code]++;
      ahead_last[code] = (in_ready_high > ahead_last[code]) ? in_ready_high : ahead_last[code];
    end

    // Partition rule: the first entry of any unit behind the ports. A
    // transfer on the entry edge itself is lost with the stream, as above.
    first_entry = RESET_EDGES + 1;
    first_unit  = "";
    if (distributor_held > 0 && distributor_held < first_entry) begin
      first_entry = distributor_held;
      first_unit  = "the distributor";
    end
    if (collector_held > 0 && collector_held < first_entry) begin
      first_entry = collector_held;
      first_unit  = "the collector";
    end
    foreach (partitions_held[p]) begin
      if (partitions_held[p] > 0 && partitions_held[p] < first_entry) begin
        first_entry = partitions_held[p];
        first_unit  = $sformatf("u_part%0d", p);
      end
    end
    partition_missed = 1'b0;
    if (partition_rule && first_entry <= RESET_EDGES && in_ready_high > first_entry) begin
      partition_missed = 1'b1;
      fail(code, $sformatf("%s: in_ready %b on clk edge %0d, after %s entered reset on edge %0d (partition rule)",
                           name, in_ready_seen[in_ready_high], in_ready_high, first_unit, first_entry));
    end
    if (partition_rule && first_entry <= RESET_EDGES && out_valid_high > first_entry) begin
      partition_missed = 1'b1;
      fail(code, $sformatf("%s: out_valid %b on clk edge %0d, after %s entered reset on edge %0d (partition rule)",
                           name, out_valid_seen[out_valid_high], out_valid_high, first_unit, first_entry));
    end
    partition_failed[code] += partition_missed;

    if (code_trials[code] == 0) begin
      distributor_first[code] = distributor_held;
      collector_first[code]   = collector_held;
      partition_first[code]   = partitions_first;
    end
    code_trials[code]++;
    trials++;
    in_ready_last[code]     = (in_ready_high > in_ready_last[code]) ? in_ready_high : in_ready_last[code];
    out_valid_last[code]    = (out_valid_high > out_valid_last[code]) ? out_valid_high : out_valid_last[code];
    distributor_first[code] = (distributor_held < distributor_first[code]) ? distributor_held : distributor_first[code];
    distributor_last[code]  = (distributor_held > distributor_last[code]) ? distributor_held : distributor_last[code];
    collector_first[code]   = (collector_held < collector_first[code]) ? collector_held : collector_first[code];
    collector_last[code]    = (collector_held > collector_last[code]) ? collector_held : collector_last[code];
    partition_first[code]   = (partitions_first < partition_first[code]) ? partitions_first : partition_first[code];
    partition_last[code]    = (partitions_last > partition_last[code]) ? partitions_last : partition_last[code];
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Every code with every cycle count and scan_enable, every ring value in
  // SHIFT, every power-up pair of the core synchronizer's two ordinary
  // flops, and three starts for the rest. The ring is read only in SHIFT,
  // so other codes take one random ring.
  initial begin
    int rings;

    foreach (code_trials[code]) begin
      code_trials[code]      = 0;
      code_errors[code]      = 0;
      in_ready_last[code]    = 0;
      out_valid_last[code]   = 0;
      ahead_trials[code]     = 0;
      ahead_last[code]       = 0;
      rst_n_failed[code]     = 0;
      partition_failed[code] = 0;
    end

    for (int code = 0; code < CODES; code++) begin
      if (!codes_run[code]) begin
        continue;
      end
      rings = (code == SHIFT_CODE) ? 16 : 1;
      for (int count = 0; count < 8; count++) begin
        for (int scan = 0; scan < 2; scan++) begin
          for (int ring_index = 0; ring_index < rings; ring_index++) begin
            for (int pipeline = 0; pipeline < 4; pipeline++) begin
              for (int variant = 0; variant < VARIANTS; variant++) begin
                trial(code, count, scan,
                      (code == SHIFT_CODE) ? ring_index : int'($urandom_range(15)),
                      pipeline, variant);
              end
            end
          end
        end
      end
    end

    // Figures and reached bounds
    for (int code = 0; code < CODES; code++) begin
      if (!codes_run[code]) begin
        continue;
      end
      $display("powerup %s (%0d): %0d trials, in_ready last high on edge %0d (bound %0d), out_valid on edge %0d (bound %0d), reset entry on edges %0d to %0d (distributor), %0d to %0d (collector), %0d to %0d (partitions), in_ready high after a partition's entry in %0d trials, up to edge %0d",
               CODE_NAMES[code], code, code_trials[code], in_ready_last[code],
               gated_ports ? 0 : PORT_LOW_EDGE[code] - in_ready_shift, out_valid_last[code],
               gated_ports ? 0 : PORT_LOW_EDGE[code],
               distributor_first[code], distributor_last[code], collector_first[code],
               collector_last[code], partition_first[code], partition_last[code],
               ahead_trials[code], ahead_last[code]);
      if (gated_ports) begin
        $display("powerup %s (%0d): rst_n rule %s, failed in %0d trials; partition rule %s, failed in %0d trials",
                 CODE_NAMES[code], code, rst_n_rule ? "on" : "off", rst_n_failed[code],
                 partition_rule ? "on" : "off", partition_failed[code]);
      end else if (in_ready_last[code] < PORT_LOW_EDGE[code] - in_ready_shift
                   || out_valid_last[code] < PORT_LOW_EDGE[code]) begin
        fail(code, $sformatf("state %s (%0d): bound edge %0d not reached, in_ready last high on edge %0d, out_valid on edge %0d",
                             CODE_NAMES[code], code, PORT_LOW_EDGE[code], in_ready_last[code],
                             out_valid_last[code]));
      end
    end

    // Verdict
    if (errors == 0 && gated_ports) begin
      $display("CHECK PASS ports in the first reset: %0d trials over codes %02h of the clock generator, in_ready and out_valid high before rst_n fell in every held start, %s, %s, low from the reset entry of the distributor and collector, in_ready rising on edge %0d after rst_n rose and out_valid low up to edge %0d",
               trials, codes_run,
               rst_n_rule ? "low from the first step after rst_n fell until it rose" : "rst_n rule off",
               partition_rule ? "low on every edge after the distributor, the collector or a partition entered reset"
                              : "partition rule off",
               READY_EDGE, TRIAL_EDGES - RESET_EDGES);
    end else if (errors == 0) begin
      $display("CHECK PASS ports in the first reset: %0d trials over 8 clock generator codes, in_ready and out_valid low from the bound edge of each code and from the reset entry of the distributor and collector, in_ready rising on edge %0d after rst_n rose and out_valid low up to edge %0d",
               trials, READY_EDGE, TRIAL_EDGES - RESET_EDGES);
    end else begin
      $error("CHECK FAIL ports in the first reset: %0d errors in %0d trials", errors, trials);
    end
    $finish;
  end

  initial begin
    #(TIME_LIMIT * clk_period_ns);
    $error("CHECK FAIL timeout");
    $finish;
  end

  // Ports while rst_n is low. This process must stay last, because the
  // random starts of each process are seeded in order, and the starts of
  // record PU1 depend on that order.
  always @(rst_n_watch or in_ready or out_valid) begin
    if (rst_n_watch) begin
      if (in_ready !== 1'b0 && !in_ready_miss) begin
        in_ready_miss  = 1'b1;
        in_ready_value = in_ready;
        in_ready_after = $realtime - rst_n_fall;
      end
      if (out_valid !== 1'b0 && !out_valid_miss) begin
        out_valid_miss  = 1'b1;
        out_valid_value = out_valid;
        out_valid_after = $realtime - rst_n_fall;
      end
    end
  end

endmodule
