// ============================================================================
// reset_sync.sv  Reset synchronizer and pipeline of one clock domain
// ============================================================================

module reset_sync #(
  parameter int PIPELINE_STAGES = 2
) (
  input  logic clk,
  input  logic async_reset_n,
  output logic async_clear_n,
  output logic sync_reset_n
);

  logic first_stage;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage   <= 1'b0;
      async_clear_n <= 1'b0;
    end else begin
      first_stage   <= 1'b1;
      async_clear_n <= first_stage;
    end
  end

  // The synchronizer output clears at any point in the cycle. Ordinary flops
  // clock the assertion as well, so every synchronously reset flop enters
  // reset on the same edge.
  if (PIPELINE_STAGES == 0) begin : g_direct
    assign sync_reset_n = async_clear_n;
  end else begin : g_pipeline
    logic [PIPELINE_STAGES-1:0] pipeline;

    always_ff @(posedge clk) begin
      pipeline[0] <= async_clear_n;
      for (int i = 1; i < PIPELINE_STAGES; i++) begin
        pipeline[i] <= pipeline[i-1];
      end
    end

    assign sync_reset_n = pipeline[PIPELINE_STAGES-1];
  end

endmodule
