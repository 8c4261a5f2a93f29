// ============================================================================
// mbist_flat_tb.sv  Memory BIST of all macros, started through the TAP
// ============================================================================

`timescale 1ns/1ps

module mbist_flat_tb;

  import ftnd_pkg::*;

  localparam int         CORE_RESET_CYCLES = 16;
  localparam int         AXI_RESET_CYCLES  = 8;
  localparam real        TAP_RESET_NS      = 10.0;
  localparam int         MACROS            = 6 * PARTITIONS;
  localparam int         MARCH_PASSES      = 5;
  localparam int         CYCLE_LIMIT       = 50000;
  localparam int         STOP_POLLS        = 8;
  localparam logic [3:0] IR_MBIST_CTRL     = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS   = 4'b1001;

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

  // axi_clk is clk divided by two with the same time origin. Both change in
  // one process, so that no flop sees one of the two edges a delta cycle
  // before the other.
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
  // Macro accesses
  // ==========================================================================

  bind fakeram_256x64 macro_activity #(
    .WORDS        (256),
    .ADDRESS_BITS (8)
  ) u_activity (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in)
  );

  bind fakeram7_64x28 macro_activity #(
    .WORDS        (64),
    .ADDRESS_BITS (6)
  ) u_activity (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in)
  );

  // A stuck read data bit in one macro of u_part5, on request, shows that a
  // fault reaches the status register.
  bit inject = 1'b0;

  initial begin
    if ($test$plusargs("inject_fault")) begin
      inject = 1'b1;
`ifdef NETLIST
      force dut.u_part5.\g_memory[0].u_fwd_ram.u_macro .rd_out[17] = 1'b0;
`else
      force dut.u_part5.g_memory[0].u_fwd_ram.u_macro.rd_out[17] = 1'b0;
`endif
      $display("read data bit 17 of u_part5 fwd_ram0 stuck at 0");
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  task automatic judge_macros();
    string name;
    int    exercised = 0;

    if (macro_tally_pkg::names.size() != MACROS) begin
      fail($sformatf("%0d macro models in the simulation, expected %0d",
                     macro_tally_pkg::names.size(), MACROS));
    end
    foreach (macro_tally_pkg::names[i]) begin
      name = macro_tally_pkg::names[i];
      if (macro_tally_pkg::written[name] != macro_tally_pkg::words[name] ||
          macro_tally_pkg::read_words[name] != macro_tally_pkg::words[name] ||
          macro_tally_pkg::writes[name] < MARCH_PASSES * macro_tally_pkg::words[name] ||
          macro_tally_pkg::reads[name] < MARCH_PASSES * macro_tally_pkg::words[name] ||
          macro_tally_pkg::unknown[name] != 0) begin
        fail($sformatf("%s: %0d of %0d words written, %0d read, %0d writes, %0d reads, %0d unknown",
                       name, macro_tally_pkg::written[name], macro_tally_pkg::words[name],
                       macro_tally_pkg::read_words[name], macro_tally_pkg::writes[name],
                       macro_tally_pkg::reads[name], macro_tally_pkg::unknown[name]));
      end else begin
        exercised++;
      end
    end
    $display("macros: %0d of %0d written and read at every word", exercised, MACROS);
  endtask

  initial begin
    logic [31:0] captured;
    realtime     start_time;
    realtime     done_time;
    realtime     ignored_time;
    int          cycles;
    bit          done;

    // Power-up resets, clocks running and tck stopped
    #0.1;
    rst_n      = 1'b0;
    axi_rst_n  = 1'b0;
    tap_trst_n = 1'b0;
    #(TAP_RESET_NS);
    tap_trst_n = 1'b1;
    repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
    axi_rst_n = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    repeat (100) @(posedge clk);

    // Start through MBIST_CTRL
    u_tap.reset_by_tms();
    u_tap.load_instruction(IR_MBIST_CTRL);
    macro_tally_pkg::counting = 1'b1;
    u_tap.scan_data(1, 32'd1, captured, start_time);

    // Poll MBIST_STATUS until done
    u_tap.load_instruction(IR_MBIST_STATUS);
    done = 1'b0;
    while (!done && $realtime - start_time < CYCLE_LIMIT * clk_period_ns) begin
      u_tap.scan_data(10, 32'd0, captured, ignored_time);
      done = (captured[0] === 1'b1);
    end
    done_time = $realtime;
    macro_tally_pkg::counting = 1'b0;
    cycles = int'((done_time - start_time) / clk_period_ns);

    if (!done) begin
      fail($sformatf("BIST not done %0d clk cycles after MBIST_CTRL", cycles));
    end else begin
      $display("mbist cycles %0d from MBIST_CTRL update to the status read with done", cycles);
      if (cycles >= CYCLE_LIMIT) begin
        fail($sformatf("BIST took %0d clk cycles, limit %0d", cycles, CYCLE_LIMIT));
      end
      if (captured[9:1] !== 9'd0) begin
        fail($sformatf("BIST status %b: fail %b, partitions %b", captured[9:0], captured[1],
                       captured[9:2]));
      end
    end
    judge_macros();

    // Stop, which clears done
    u_tap.load_instruction(IR_MBIST_CTRL);
    u_tap.scan_data(1, 32'd0, captured, ignored_time);
    u_tap.load_instruction(IR_MBIST_STATUS);
    for (int poll = 0; poll < STOP_POLLS && done; poll++) begin
      u_tap.scan_data(10, 32'd0, captured, ignored_time);
      done = (captured[0] !== 1'b0);
    end
    if (done) begin
      fail($sformatf("status %b still shows done after MBIST_CTRL = 0", captured[9:0]));
    end

    if (errors == 0) begin
      $display("CHECK PASS memory BIST of %0d macros in %0d clk cycles", MACROS, cycles);
    end else begin
      $error("CHECK FAIL memory BIST: %0d errors%s", errors, inject ? " (fault injected)" : "");
    end
    $finish;
  end

  initial begin
    #((CYCLE_LIMIT + 20000) * clk_period_ns);
    $error("CHECK FAIL timeout");
    $finish;
  end

endmodule
