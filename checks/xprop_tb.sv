// ============================================================================
// xprop_tb.sv  Known control outputs after reset from unknown state
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  import ftnd_pkg::*;

  localparam int          CORE_RESET_CYCLES = 16;
  localparam int          AXI_RESET_CYCLES  = 8;
  localparam real         TAP_RESET_NS      = 10.0;
  localparam int          TAP_RELEASE_EDGES = 2;
  localparam int          WATCH_CYCLES      = 1500;
  localparam int          STOPPED_CYCLES    = 200;
  localparam int          RELEASE_GAP       = 100;
  localparam logic [31:0] ID_VALUE          = 32'h46544E44;
  localparam logic [31:0] IDCODE_VALUE      = 32'h1F7D0001;
  localparam logic [3:0]  IR_MBIST_STATUS   = 4'b1001;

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

  // Data inputs are held at 0, the resets start unknown and every flop of
  // the design starts unknown.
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
  // Control outputs
  // ==========================================================================

  wire [PARTITIONS-1:0] part_smp_credit = {dut.u_part7.smp_credit, dut.u_part6.smp_credit,
                                           dut.u_part5.smp_credit, dut.u_part4.smp_credit,
                                           dut.u_part3.smp_credit, dut.u_part2.smp_credit,
                                           dut.u_part1.smp_credit, dut.u_part0.smp_credit};
  wire [PARTITIONS-1:0] part_llr_valid  = {dut.u_part7.llr_valid, dut.u_part6.llr_valid,
                                           dut.u_part5.llr_valid, dut.u_part4.llr_valid,
                                           dut.u_part3.llr_valid, dut.u_part2.llr_valid,
                                           dut.u_part1.llr_valid, dut.u_part0.llr_valid};
  wire [PARTITIONS-1:0] part_coef_busy  = {dut.u_part7.coef_busy, dut.u_part6.coef_busy,
                                           dut.u_part5.coef_busy, dut.u_part4.coef_busy,
                                           dut.u_part3.coef_busy, dut.u_part2.coef_busy,
                                           dut.u_part1.coef_busy, dut.u_part0.coef_busy};
  wire [PARTITIONS-1:0] part_mbist_done = {dut.u_part7.mbist_done, dut.u_part6.mbist_done,
                                           dut.u_part5.mbist_done, dut.u_part4.mbist_done,
                                           dut.u_part3.mbist_done, dut.u_part2.mbist_done,
                                           dut.u_part1.mbist_done, dut.u_part0.mbist_done};
  wire [PARTITIONS-1:0] part_mbist_fail = {dut.u_part7.mbist_fail, dut.u_part6.mbist_fail,
                                           dut.u_part5.mbist_fail, dut.u_part4.mbist_fail,
                                           dut.u_part3.mbist_fail, dut.u_part2.mbist_fail,
                                           dut.u_part1.mbist_fail, dut.u_part0.mbist_fail};

  // Each group is watched on every falling clk edge once its reset has
  // lasted its minimum length.
  bit core_watch = 1'b0;
  bit axi_watch  = 1'b0;
  bit tap_watch  = 1'b0;
  int errors     = 0;
  int reported   = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  task automatic expect_known(input string name, input logic [PARTITIONS-1:0] value);
    if ($isunknown(value) && reported < 20) begin
      reported++;
      fail($sformatf("%s is %b at %0.1f ns", name, value, $realtime));
    end
  endtask

  task automatic expect_bit(input string name, input logic value);
    if ($isunknown(value) && reported < 20) begin
      reported++;
      fail($sformatf("%s is %b at %0.1f ns", name, value, $realtime));
    end
  endtask

  always @(negedge clk) begin
    if (core_watch) begin
      expect_bit("in_ready", in_ready);
      expect_bit("out_valid", out_valid);
      expect_known("smp_credit of u_part7..0", part_smp_credit);
      expect_known("llr_valid of u_part7..0", part_llr_valid);
      expect_known("coef_busy of u_part7..0", part_coef_busy);
      expect_known("mbist_done of u_part7..0", part_mbist_done);
      expect_known("mbist_fail of u_part7..0", part_mbist_fail);
    end
    if (axi_watch) begin
      expect_bit("s_axi_awready", s_axi_awready);
      expect_bit("s_axi_wready", s_axi_wready);
      expect_bit("s_axi_arready", s_axi_arready);
      expect_bit("s_axi_bvalid", s_axi_bvalid);
      expect_bit("s_axi_rvalid", s_axi_rvalid);
    end
    if (tap_watch) begin
      expect_bit("tap_tdo", tap_tdo);
    end
  end

  // ==========================================================================
  // Register and TAP accesses
  // ==========================================================================

  task automatic axi_read_id();
    logic [31:0] data;

    @(posedge axi_clk);
    s_axi_araddr  <= 12'h000;
    s_axi_arvalid <= 1'b1;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    s_axi_arvalid <= 1'b0;
    while (s_axi_rvalid !== 1'b1) @(posedge axi_clk);
    data = s_axi_rdata;
    if (data !== ID_VALUE) begin
      fail($sformatf("ID read %h, expected %h", data, ID_VALUE));
    end
  endtask

  // With only the release edges and one move to Run-Test/Idle, the IDCODE
  // comes out only if tap_trst_n alone put the TAP into Test-Logic-Reset.
  task automatic tap_read_idcode_after_reset();
    logic [31:0] captured;
    realtime     update_time;
    logic        ignored;

    repeat (TAP_RELEASE_EDGES) u_tap.cycle(1'b1, 1'b0, ignored);
    u_tap.cycle(1'b0, 1'b0, ignored);
    u_tap.scan_data(32, 32'd0, captured, update_time);
    if (captured !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after tap_trst_n read %h, expected %h", captured, IDCODE_VALUE));
    end
  endtask

  task automatic tap_read_status();
    logic [31:0] captured;
    realtime     update_time;

    u_tap.load_instruction(IR_MBIST_STATUS);
    u_tap.scan_data(10, 32'd0, captured, update_time);
    if ($isunknown(captured[9:0]) || captured[9:0] !== 10'd0) begin
      fail($sformatf("MBIST_STATUS read %b, expected all 0 with no BIST run", captured[9:0]));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Release orders: 0 every reset at its minimum length, 1 rst_n held
  // longer, as in the integration notes, 2 axi_rst_n held longer.
  int order = 0;

  // Outputs are watched from the end of each reset's minimum length on,
  // through any longer hold and the release.
  task automatic release_core(input int cycles);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    core_watch = 1'b1;
    repeat (cycles - CORE_RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
  endtask

  task automatic release_axi(input int cycles);
    repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
    axi_watch = 1'b1;
    repeat (cycles - AXI_RESET_CYCLES) @(posedge axi_clk);
    axi_rst_n = 1'b1;
  endtask

  // The TAP must be known without a tck edge
  task automatic release_tap();
    #(TAP_RESET_NS);
    if ($isunknown(tap_tdo)) begin
      fail($sformatf("tap_tdo is %b in tap_trst_n with tck stopped", tap_tdo));
    end
    tap_trst_n = 1'b1;
    tap_watch  = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("order=%d", order));
    $display("release order %0d", order);

    // All resets asserted together, tck stopped
    #0.1;
    rst_n      = 1'b0;
    axi_rst_n  = 1'b0;
    tap_trst_n = 1'b0;
    fork
      release_tap();
      release_axi(order == 2 ? AXI_RESET_CYCLES + RELEASE_GAP : AXI_RESET_CYCLES);
      release_core(order == 1 ? CORE_RESET_CYCLES + RELEASE_GAP : CORE_RESET_CYCLES);
    join

    // Outputs watched with tck still stopped, then accesses
    repeat (STOPPED_CYCLES) @(posedge clk);
    tap_read_idcode_after_reset();
    axi_read_id();
    tap_read_status();
    repeat (WATCH_CYCLES) @(posedge clk);

    if (u_tap.unknown_tdo != 0) begin
      fail($sformatf("tap_tdo was unknown at %0d tck edges", u_tap.unknown_tdo));
    end
    if (errors == 0) begin
      $display("CHECK PASS control outputs known after reset, release order %0d", order);
    end else begin
      $error("CHECK FAIL control outputs: %0d unknown or wrong", errors);
    end
    $finish;
  end

  initial begin
    #(100_000.0);
    $error("CHECK FAIL timeout");
    $finish;
  end

endmodule
