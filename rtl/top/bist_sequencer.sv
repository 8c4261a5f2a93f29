// ============================================================================
// bist_sequencer.sv  Memory BIST start and result gathering
// ============================================================================

module bist_sequencer
  import ftnd_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  rst_n,

  // TAP
  input  logic                  mbist_request,
  output logic                  mbist_done,
  output logic                  mbist_fail_any,
  output logic [PARTITIONS-1:0] mbist_fail,

  // Partitions, through the spine
  output logic                  mbist_run,
  input  logic [PARTITIONS-1:0] part_mbist_done,
  input  logic [PARTITIONS-1:0] part_mbist_fail
);

  logic request_synced;

  sync_2ff u_request_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .data    (mbist_request),
    .synced  (request_synced)
  );

  // Results are held while the run lasts and cleared with it, so the TAP reads
  // them as static data once it sees done.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mbist_run      <= 1'b0;
      mbist_done     <= 1'b0;
      mbist_fail_any <= 1'b0;
      mbist_fail     <= '0;
    end else begin
      mbist_run      <= request_synced;
      mbist_done     <= mbist_run & (&part_mbist_done);
      mbist_fail_any <= mbist_run & (|part_mbist_fail);
      mbist_fail     <= mbist_run ? part_mbist_fail : '0;
    end
  end

endmodule
