// ============================================================================
// ftnd_cluster.sv  Detector cluster of eight partitions
// ============================================================================

module ftnd_cluster
  import ftnd_pkg::*;
(
  // Clocks and resets
  input  logic                           clk,
  input  logic                           axi_clk,
  input  logic                           rst_n,
  input  logic                           axi_rst_n,

  // Ingress
  input  logic                           in_valid,
  output logic                           in_ready,
  input  logic [31:0]                    in_data,

  // Egress
  output logic                           out_valid,
  input  logic                           out_ready,
  output logic [23:0]                    out_llr,

  // AXI4-Lite
  input  logic                           s_axi_awvalid,
  output logic                           s_axi_awready,
  input  logic [11:0]                    s_axi_awaddr,
  input  logic [2:0]                     s_axi_awprot,
  input  logic                           s_axi_wvalid,
  output logic                           s_axi_wready,
  input  logic [31:0]                    s_axi_wdata,
  input  logic [3:0]                     s_axi_wstrb,
  output logic                           s_axi_bvalid,
  input  logic                           s_axi_bready,
  output logic [1:0]                     s_axi_bresp,
  input  logic                           s_axi_arvalid,
  output logic                           s_axi_arready,
  input  logic [11:0]                    s_axi_araddr,
  input  logic [2:0]                     s_axi_arprot,
  output logic                           s_axi_rvalid,
  input  logic                           s_axi_rready,
  output logic [31:0]                    s_axi_rdata,
  output logic [1:0]                     s_axi_rresp,

  // Test access port
  input  logic                           tck,
  input  logic                           tap_tms,
  input  logic                           tap_tdi,
  output logic                           tap_tdo,
  input  logic                           tap_trst_n,

  // Scan
  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in,
  output logic [CLUSTER_SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic [3:0]            pair_clk;
  logic                  top_clk;
  logic                  axi_domain_clk;
  logic                  scan_enable;
  logic [PARTITIONS-1:0] part_scan_enable;
  logic                  core_reset_n;
  logic                  west_reset_n;
  logic                  middle_reset_n;
  logic                  east_reset_n;
  logic                  axi_reset_n;
  logic                  tap_clear_n;

  clock_generator u_clock_generator (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .pair_clk         (pair_clk),
    .top_clk          (top_clk),
    .axi_domain_clk   (axi_domain_clk),
    .scan_enable      (scan_enable),
    .part_scan_enable (part_scan_enable)
  );

  reset_control u_reset_control (
    .clk            (clk),
    .top_clk        (top_clk),
    .axi_domain_clk (axi_domain_clk),
    .tck            (tck),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .tap_trst_n     (tap_trst_n),
    .core_reset_n   (core_reset_n),
    .west_reset_n   (west_reset_n),
    .middle_reset_n (middle_reset_n),
    .east_reset_n   (east_reset_n),
    .axi_reset_n    (axi_reset_n),
    .tap_clear_n    (tap_clear_n)
  );

  // ==========================================================================
  // Spine units
  // ==========================================================================

  logic                              transfer_coef_valid;
  logic [3:0]                        transfer_coef_index;
  logic [TAP_BITS-1:0]               transfer_coef_data;
  logic                              transfer_core_start;
  logic                              distributor_core_start;
  logic                              distributor_coef_valid;
  logic [3:0]                        distributor_coef_index;
  logic [TAP_BITS-1:0]               distributor_coef_data;
  logic [PARTITIONS-1:0]             smp_valid;
  logic                              smp_mark;
  logic [31:0]                       smp_data;
  logic                              coef_valid;
  logic [3:0]                        coef_index;
  logic [TAP_BITS-1:0]               coef_data;
  logic [PARTITIONS-1:0]             smp_credit_return;
  logic                              core_ready;
  logic [PARTITIONS-1:0]             gathered_coef_busy;
  logic [PARTITIONS-1:0]             gathered_mbist_done;
  logic [PARTITIONS-1:0]             gathered_mbist_fail;
  logic [PARTITIONS-1:0]             llr_valid;
  logic [PARTITIONS-1:0][23:0]       llr_data;
  logic [PARTITIONS-1:0]             llr_credit;
  logic [15:1][TAP_BITS-1:0]         committed_taps;
  logic                              commit_waiting;
  logic                              commit_seen;
  logic                              take_request;
  logic                              transfer_active;
  logic                              mbist_request;
  logic                              mbist_run;
  logic                              mbist_done;
  logic                              mbist_fail_any;
  logic [PARTITIONS-1:0]             mbist_fail;

  distributor u_distributor (
    .clk           (top_clk),
    .reset_n       (west_reset_n),
    .bist_active   (mbist_run),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .coef_valid_in (distributor_coef_valid),
    .coef_index_in (distributor_coef_index),
    .coef_data_in  (distributor_coef_data),
    .core_start    (distributor_core_start),
    .credit_return (smp_credit_return),
    .smp_valid     (smp_valid),
    .smp_mark      (smp_mark),
    .smp_data      (smp_data),
    .coef_valid    (coef_valid),
    .coef_index    (coef_index),
    .coef_data     (coef_data),
    .core_ready    (core_ready)
  );

  collector u_collector (
    .clk         (top_clk),
    .reset_n     (east_reset_n),
    .bist_active (mbist_run),
    .scan_enable (scan_enable),
    .llr_valid   (llr_valid),
    .llr_data    (llr_data),
    .llr_credit  (llr_credit),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_llr     (out_llr)
  );

  axi_registers u_axi_registers (
    .clk             (axi_domain_clk),
    .reset_n         (axi_reset_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .committed_taps  (committed_taps),
    .commit_waiting  (commit_waiting),
    .commit_seen     (commit_seen),
    .take_request    (take_request),
    .transfer_active (transfer_active),
    .core_ready      (core_ready)
  );

  coefficient_transfer u_coefficient_transfer (
    .clk             (top_clk),
    .reset_n         (middle_reset_n),
    .committed_taps  (committed_taps),
    .commit_waiting  (commit_waiting),
    .commit_seen     (commit_seen),
    .axi_reset_n     (axi_reset_n),
    .take_request    (take_request),
    .transfer_active (transfer_active),
    .coef_busy       (gathered_coef_busy),
    .coef_valid      (transfer_coef_valid),
    .coef_index      (transfer_coef_index),
    .coef_data       (transfer_coef_data),
    .core_start      (transfer_core_start)
  );

  tap_controller u_tap_controller (
    .tck            (tck),
    .clear_n        (tap_clear_n),
    .trst_n         (tap_trst_n),
    .tms            (tap_tms),
    .tdi            (tap_tdi),
    .tdo            (tap_tdo),
    .mbist_request  (mbist_request),
    .mbist_done     (mbist_done),
    .mbist_fail_any (mbist_fail_any),
    .mbist_fail     (mbist_fail)
  );

  bist_sequencer u_bist_sequencer (
    .clk             (top_clk),
    .reset_n         (middle_reset_n),
    .rst_n           (rst_n),
    .mbist_request   (mbist_request),
    .mbist_done      (mbist_done),
    .mbist_fail_any  (mbist_fail_any),
    .mbist_fail      (mbist_fail),
    .mbist_run       (mbist_run),
    .part_mbist_done (gathered_mbist_done),
    .part_mbist_fail (gathered_mbist_fail)
  );

  // ==========================================================================
  // Spine registers
  // ==========================================================================

  logic [PARTITIONS-1:0]                 part_reset_n;
  logic [PARTITIONS-1:0]                 part_smp_valid;
  logic [PARTITIONS-1:0]                 part_smp_mark;
  logic [PARTITIONS-1:0][31:0]           part_smp_data;
  logic [PARTITIONS-1:0]                 part_smp_credit;
  logic [PARTITIONS-1:0]                 part_llr_valid;
  logic [PARTITIONS-1:0][23:0]           part_llr_data;
  logic [PARTITIONS-1:0]                 part_llr_credit;
  logic [PARTITIONS-1:0]                 part_coef_valid;
  logic [PARTITIONS-1:0][3:0]            part_coef_index;
  logic [PARTITIONS-1:0][TAP_BITS-1:0]   part_coef_data;
  logic [PARTITIONS-1:0]                 part_coef_busy;
  logic [PARTITIONS-1:0]                 part_mbist_run;
  logic [PARTITIONS-1:0]                 part_mbist_done;
  logic [PARTITIONS-1:0]                 part_mbist_fail;
  logic [PARTITIONS-1:0][PART_SCAN_CHAINS-1:0] part_scan_out;

  spine u_spine (
    .clk                    (top_clk),
    .transfer_coef_valid    (transfer_coef_valid),
    .transfer_coef_index    (transfer_coef_index),
    .transfer_coef_data     (transfer_coef_data),
    .transfer_core_start    (transfer_core_start),
    .distributor_coef_valid (distributor_coef_valid),
    .distributor_coef_index (distributor_coef_index),
    .distributor_coef_data  (distributor_coef_data),
    .distributor_core_start (distributor_core_start),
    .smp_valid              (smp_valid),
    .smp_mark               (smp_mark),
    .smp_data               (smp_data),
    .coef_valid             (coef_valid),
    .coef_index             (coef_index),
    .coef_data              (coef_data),
    .smp_credit_return      (smp_credit_return),
    .partition_reset_n      (core_reset_n),
    .mbist_run              (mbist_run),
    .coef_busy              (gathered_coef_busy),
    .mbist_done             (gathered_mbist_done),
    .mbist_fail             (gathered_mbist_fail),
    .llr_valid              (llr_valid),
    .llr_data               (llr_data),
    .llr_credit             (llr_credit),
    .part_reset_n           (part_reset_n),
    .part_smp_valid         (part_smp_valid),
    .part_smp_mark          (part_smp_mark),
    .part_smp_data          (part_smp_data),
    .part_smp_credit        (part_smp_credit),
    .part_llr_valid         (part_llr_valid),
    .part_llr_data          (part_llr_data),
    .part_llr_credit        (part_llr_credit),
    .part_coef_valid        (part_coef_valid),
    .part_coef_index        (part_coef_index),
    .part_coef_data         (part_coef_data),
    .part_coef_busy         (part_coef_busy),
    .part_mbist_run         (part_mbist_run),
    .part_mbist_done        (part_mbist_done),
    .part_mbist_fail        (part_mbist_fail)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // Pair clock q drives column q, with u_part(2q) in the south row and
  // u_part(2q+1) in the north row.
  ftnd_part u_part0 (
    .clk        (pair_clk[0]),
    .rst_n      (part_reset_n[0]),
    .smp_valid  (part_smp_valid[0]),
    .smp_mark   (part_smp_mark[0]),
    .smp_data   (part_smp_data[0]),
    .smp_credit (part_smp_credit[0]),
    .llr_valid  (part_llr_valid[0]),
    .llr_data   (part_llr_data[0]),
    .llr_credit (part_llr_credit[0]),
    .coef_valid (part_coef_valid[0]),
    .coef_index (part_coef_index[0]),
    .coef_data  (part_coef_data[0]),
    .coef_busy  (part_coef_busy[0]),
    .mbist_run  (part_mbist_run[0]),
    .mbist_done (part_mbist_done[0]),
    .mbist_fail (part_mbist_fail[0]),
    .scan_en    (part_scan_enable[0]),
    .test_mode  (test_mode),
    .scan_in    (scan_in[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out   (part_scan_out[0])
  );

  ftnd_part u_part1 (
    .clk        (pair_clk[0]),
    .rst_n      (part_reset_n[1]),
    .smp_valid  (part_smp_valid[1]),
    .smp_mark   (part_smp_mark[1]),
    .smp_data   (part_smp_data[1]),
    .smp_credit (part_smp_credit[1]),
    .llr_valid  (part_llr_valid[1]),
    .llr_data   (part_llr_data[1]),
    .llr_credit (part_llr_credit[1]),
    .coef_valid (part_coef_valid[1]),
    .coef_index (part_coef_index[1]),
    .coef_data  (part_coef_data[1]),
    .coef_busy  (part_coef_busy[1]),
    .mbist_run  (part_mbist_run[1]),
    .mbist_done (part_mbist_done[1]),
    .mbist_fail (part_mbist_fail[1]),
    .scan_en    (part_scan_enable[1]),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out   (part_scan_out[1])
  );

  ftnd_part u_part2 (
    .clk        (pair_clk[1]),
    .rst_n      (part_reset_n[2]),
    .smp_valid  (part_smp_valid[2]),
    .smp_mark   (part_smp_mark[2]),
    .smp_data   (part_smp_data[2]),
    .smp_credit (part_smp_credit[2]),
    .llr_valid  (part_llr_valid[2]),
    .llr_data   (part_llr_data[2]),
    .llr_credit (part_llr_credit[2]),
    .coef_valid (part_coef_valid[2]),
    .coef_index (part_coef_index[2]),
    .coef_data  (part_coef_data[2]),
    .coef_busy  (part_coef_busy[2]),
    .mbist_run  (part_mbist_run[2]),
    .mbist_done (part_mbist_done[2]),
    .mbist_fail (part_mbist_fail[2]),
    .scan_en    (part_scan_enable[2]),
    .test_mode  (test_mode),
    .scan_in    (scan_in[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out   (part_scan_out[2])
  );

  ftnd_part u_part3 (
    .clk        (pair_clk[1]),
    .rst_n      (part_reset_n[3]),
    .smp_valid  (part_smp_valid[3]),
    .smp_mark   (part_smp_mark[3]),
    .smp_data   (part_smp_data[3]),
    .smp_credit (part_smp_credit[3]),
    .llr_valid  (part_llr_valid[3]),
    .llr_data   (part_llr_data[3]),
    .llr_credit (part_llr_credit[3]),
    .coef_valid (part_coef_valid[3]),
    .coef_index (part_coef_index[3]),
    .coef_data  (part_coef_data[3]),
    .coef_busy  (part_coef_busy[3]),
    .mbist_run  (part_mbist_run[3]),
    .mbist_done (part_mbist_done[3]),
    .mbist_fail (part_mbist_fail[3]),
    .scan_en    (part_scan_enable[3]),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out   (part_scan_out[3])
  );

  ftnd_part u_part4 (
    .clk        (pair_clk[2]),
    .rst_n      (part_reset_n[4]),
    .smp_valid  (part_smp_valid[4]),
    .smp_mark   (part_smp_mark[4]),
    .smp_data   (part_smp_data[4]),
    .smp_credit (part_smp_credit[4]),
    .llr_valid  (part_llr_valid[4]),
    .llr_data   (part_llr_data[4]),
    .llr_credit (part_llr_credit[4]),
    .coef_valid (part_coef_valid[4]),
    .coef_index (part_coef_index[4]),
    .coef_data  (part_coef_data[4]),
    .coef_busy  (part_coef_busy[4]),
    .mbist_run  (part_mbist_run[4]),
    .mbist_done (part_mbist_done[4]),
    .mbist_fail (part_mbist_fail[4]),
    .scan_en    (part_scan_enable[4]),
    .test_mode  (test_mode),
    .scan_in    (scan_in[4*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out   (part_scan_out[4])
  );

  ftnd_part u_part5 (
    .clk        (pair_clk[2]),
    .rst_n      (part_reset_n[5]),
    .smp_valid  (part_smp_valid[5]),
    .smp_mark   (part_smp_mark[5]),
    .smp_data   (part_smp_data[5]),
    .smp_credit (part_smp_credit[5]),
    .llr_valid  (part_llr_valid[5]),
    .llr_data   (part_llr_data[5]),
    .llr_credit (part_llr_credit[5]),
    .coef_valid (part_coef_valid[5]),
    .coef_index (part_coef_index[5]),
    .coef_data  (part_coef_data[5]),
    .coef_busy  (part_coef_busy[5]),
    .mbist_run  (part_mbist_run[5]),
    .mbist_done (part_mbist_done[5]),
    .mbist_fail (part_mbist_fail[5]),
    .scan_en    (part_scan_enable[5]),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out   (part_scan_out[5])
  );

  ftnd_part u_part6 (
    .clk        (pair_clk[3]),
    .rst_n      (part_reset_n[6]),
    .smp_valid  (part_smp_valid[6]),
    .smp_mark   (part_smp_mark[6]),
    .smp_data   (part_smp_data[6]),
    .smp_credit (part_smp_credit[6]),
    .llr_valid  (part_llr_valid[6]),
    .llr_data   (part_llr_data[6]),
    .llr_credit (part_llr_credit[6]),
    .coef_valid (part_coef_valid[6]),
    .coef_index (part_coef_index[6]),
    .coef_data  (part_coef_data[6]),
    .coef_busy  (part_coef_busy[6]),
    .mbist_run  (part_mbist_run[6]),
    .mbist_done (part_mbist_done[6]),
    .mbist_fail (part_mbist_fail[6]),
    .scan_en    (part_scan_enable[6]),
    .test_mode  (test_mode),
    .scan_in    (scan_in[6*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out   (part_scan_out[6])
  );

  ftnd_part u_part7 (
    .clk        (pair_clk[3]),
    .rst_n      (part_reset_n[7]),
    .smp_valid  (part_smp_valid[7]),
    .smp_mark   (part_smp_mark[7]),
    .smp_data   (part_smp_data[7]),
    .smp_credit (part_smp_credit[7]),
    .llr_valid  (part_llr_valid[7]),
    .llr_data   (part_llr_data[7]),
    .llr_credit (part_llr_credit[7]),
    .coef_valid (part_coef_valid[7]),
    .coef_index (part_coef_index[7]),
    .coef_data  (part_coef_data[7]),
    .coef_busy  (part_coef_busy[7]),
    .mbist_run  (part_mbist_run[7]),
    .mbist_done (part_mbist_done[7]),
    .mbist_fail (part_mbist_fail[7]),
    .scan_en    (part_scan_enable[7]),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out   (part_scan_out[7])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Partition chains go straight to their ports. The top's own chains are
  // stitched after placement, and their outputs stay low until then.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_scan_out
    assign scan_out[p*PART_SCAN_CHAINS +: PART_SCAN_CHAINS] = part_scan_out[p];
  end

  assign scan_out[PARTITIONS*PART_SCAN_CHAINS +: TOP_SCAN_CHAINS] = '0;

endmodule
