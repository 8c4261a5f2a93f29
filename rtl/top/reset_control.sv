// ============================================================================
// reset_control.sv  Reset synchronizers and core reset distribution
// ============================================================================

module reset_control (
  input  logic clk,
  input  logic top_clk,
  input  logic axi_domain_clk,
  input  logic tck,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic tap_trst_n,

  output logic core_reset_n,
  output logic west_reset_n,
  output logic middle_reset_n,
  output logic east_reset_n,
  output logic axi_reset_n,
  output logic tap_clear_n
);

  logic west_stage_n;
  logic east_stage_n;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  // The core synchronizer runs on the free-running clock, because the clock
  // generator that it resets closes the gated clocks.
  reset_sync u_core_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .async_clear_n (),
    .sync_reset_n  (core_reset_n)
  );

  reset_sync u_axi_reset (
    .clk           (axi_domain_clk),
    .async_reset_n (axi_rst_n),
    .async_clear_n (),
    .sync_reset_n  (axi_reset_n)
  );

  // The TAP flops clear directly from the asynchronous stages, so the TAP
  // resets without tck.
  reset_sync #(
    .PIPELINE_STAGES (0)
  ) u_tap_reset (
    .clk           (tck),
    .async_reset_n (tap_trst_n),
    .async_clear_n (tap_clear_n),
    .sync_reset_n  ()
  );

  // ==========================================================================
  // Core reset distribution
  // ==========================================================================

  // Two stages reach each end of the spine and one the units in its middle.
  always_ff @(posedge top_clk) begin
    middle_reset_n <= core_reset_n;
    west_stage_n   <= core_reset_n;
    west_reset_n   <= west_stage_n;
    east_stage_n   <= core_reset_n;
    east_reset_n   <= east_stage_n;
  end

endmodule
