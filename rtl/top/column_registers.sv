// ============================================================================
// column_registers.sv  Spine registers below one partition column
// ============================================================================

module column_registers
  import ftnd_pkg::*;
(
  input  logic                     clk,

  // Broadcast from the spine
  input  logic [1:0]               smp_valid_in,
  input  logic                     smp_mark_in,
  input  logic [31:0]              smp_data_in,
  input  logic                     coef_valid_in,
  input  logic [3:0]               coef_index_in,
  input  logic [TAP_BITS-1:0]      coef_data_in,
  input  logic                     mbist_run_in,
  input  logic                     reset_n_in,
  input  logic [1:0]               llr_credit_in,

  // Returns toward the spine
  output logic [1:0]               smp_credit_out,
  output logic [1:0]               coef_busy_out,
  output logic [1:0]               mbist_done_out,
  output logic [1:0]               mbist_fail_out,
  output logic [1:0]               llr_valid_out,
  output logic [1:0][23:0]         llr_data_out,

  // Both partitions of the column (index 0 south, 1 north)
  output logic [1:0]               part_smp_valid,
  output logic                     part_smp_mark,
  output logic [31:0]              part_smp_data,
  output logic                     part_coef_valid,
  output logic [3:0]               part_coef_index,
  output logic [TAP_BITS-1:0]      part_coef_data,
  output logic                     part_mbist_run,
  output logic                     part_reset_n,
  output logic [1:0]               part_llr_credit,
  input  logic [1:0]               part_smp_credit,
  input  logic [1:0]               part_coef_busy,
  input  logic [1:0]               part_mbist_done,
  input  logic [1:0]               part_mbist_fail,
  input  logic [1:0]               part_llr_valid,
  input  logic [1:0][23:0]         part_llr_data
);

  // Toward the partitions
  always_ff @(posedge clk) begin
    part_smp_valid   <= smp_valid_in;
    part_smp_mark    <= smp_mark_in;
    part_smp_data    <= smp_data_in;
    part_coef_valid  <= coef_valid_in;
    part_coef_index  <= coef_index_in;
    part_coef_data   <= coef_data_in;
    part_mbist_run   <= mbist_run_in;
    part_reset_n     <= reset_n_in;
    part_llr_credit  <= llr_credit_in;
  end

  // From the partitions
  always_ff @(posedge clk) begin
    smp_credit_out <= part_smp_credit;
    coef_busy_out  <= part_coef_busy;
    mbist_done_out <= part_mbist_done;
    mbist_fail_out <= part_mbist_fail;
    llr_valid_out  <= part_llr_valid;
    llr_data_out   <= part_llr_data;
  end

endmodule
