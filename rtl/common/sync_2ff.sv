// ============================================================================
// sync_2ff.sv  Two-flop synchronizer with asynchronous clear
// ============================================================================

module sync_2ff (
  input  logic clk,
  input  logic clear_n,
  input  logic data,
  output logic synced
);

  logic first_stage;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
      synced      <= 1'b0;
    end else begin
      first_stage <= data;
      synced      <= first_stage;
    end
  end

endmodule
