// ============================================================================
// ftnd_pkg.sv  Shared sizes of the detector cluster
// ============================================================================

package ftnd_pkg;

  // Canceller and scan sizing
  localparam int CANCEL_PAIRS     = 12;
  localparam int PART_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS  = 6;
  localparam int CLUSTER_SCAN_CHAINS = 8 * PART_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Stream interfaces
  localparam int PARTITIONS     = 8;
  localparam int SMP_FIFO_BEATS = 16;
  localparam int LLR_CREDITS    = 12;
  localparam int WINDOW_SAMPLES = 160;
  localparam int WINDOW_BEATS   = 40;
  localparam int WINDOW_WORDS   = 32;

  // Arithmetic widths
  localparam int SAMPLE_BITS  = 9;
  localparam int TAP_BITS     = 8;
  localparam int METRIC_BITS  = 13;
  localparam int STORED_BITS  = 8;
  localparam int LLR1_BITS    = 5;
  localparam int LLR2_BITS    = 6;
  localparam int SOFT_BITS    = 5;

  // Window storage in the macros
  localparam int SMP_WORDS  = 54;
  localparam int LLR1_LANES = 5;
  localparam int OUT_LANES  = 4;
  localparam int OUT_FIRST  = 16;
  localparam int OUT_LAST   = 143;

  // Engine phases
  localparam logic [1:0] PHASE_P1F = 2'd0;
  localparam logic [1:0] PHASE_P1B = 2'd1;
  localparam logic [1:0] PHASE_P2F = 2'd2;
  localparam logic [1:0] PHASE_P2B = 2'd3;

endpackage
