// ============================================================================
// spine.sv  Pipeline registers between spine units and partitions
// ============================================================================

module spine
  import ftnd_pkg::*;
(
  input  logic                                  clk,

  // Coefficient words from the transfer unit, and on to the distributor
  input  logic                                  transfer_coef_valid,
  input  logic [3:0]                            transfer_coef_index,
  input  logic [TAP_BITS-1:0]                   transfer_coef_data,
  input  logic                                  transfer_core_start,
  output logic                                  distributor_coef_valid,
  output logic [3:0]                            distributor_coef_index,
  output logic [TAP_BITS-1:0]                   distributor_coef_data,
  output logic                                  distributor_core_start,

  // Broadcast bundle from the distributor
  input  logic [PARTITIONS-1:0]                 smp_valid,
  input  logic                                  smp_mark,
  input  logic [31:0]                           smp_data,
  input  logic                                  coef_valid,
  input  logic [3:0]                            coef_index,
  input  logic [TAP_BITS-1:0]                   coef_data,
  output logic [PARTITIONS-1:0]                 smp_credit_return,

  // Middle of the spine
  input  logic                                  partition_reset_n,
  input  logic                                  mbist_run,
  output logic [PARTITIONS-1:0]                 coef_busy,
  output logic [PARTITIONS-1:0]                 mbist_done,
  output logic [PARTITIONS-1:0]                 mbist_fail,

  // Collector
  output logic [PARTITIONS-1:0]                 llr_valid,
  output logic [PARTITIONS-1:0][23:0]           llr_data,
  input  logic [PARTITIONS-1:0]                 llr_credit,

  // Partition ports
  output logic [PARTITIONS-1:0]                 part_reset_n,
  output logic [PARTITIONS-1:0]                 part_smp_valid,
  output logic [PARTITIONS-1:0]                 part_smp_mark,
  output logic [PARTITIONS-1:0][31:0]           part_smp_data,
  input  logic [PARTITIONS-1:0]                 part_smp_credit,
  input  logic [PARTITIONS-1:0]                 part_llr_valid,
  input  logic [PARTITIONS-1:0][23:0]           part_llr_data,
  output logic [PARTITIONS-1:0]                 part_llr_credit,
  output logic [PARTITIONS-1:0]                 part_coef_valid,
  output logic [PARTITIONS-1:0][3:0]            part_coef_index,
  output logic [PARTITIONS-1:0][TAP_BITS-1:0]   part_coef_data,
  input  logic [PARTITIONS-1:0]                 part_coef_busy,
  output logic [PARTITIONS-1:0]                 part_mbist_run,
  input  logic [PARTITIONS-1:0]                 part_mbist_done,
  input  logic [PARTITIONS-1:0]                 part_mbist_fail
);

  localparam int COLUMNS = PARTITIONS / 2;

  // ==========================================================================
  // Coefficient path to the distributor
  // ==========================================================================

  // Two stages cover the run from the middle of the spine to its west end.
  logic                coef_west_valid;
  logic [3:0]          coef_west_index;
  logic [TAP_BITS-1:0] coef_west_data;
  logic                core_start_west;

  always_ff @(posedge clk) begin
    coef_west_valid        <= transfer_coef_valid;
    coef_west_index        <= transfer_coef_index;
    coef_west_data         <= transfer_coef_data;
    core_start_west        <= transfer_core_start;
    distributor_coef_valid <= coef_west_valid;
    distributor_coef_index <= coef_west_index;
    distributor_coef_data  <= coef_west_data;
    distributor_core_start <= core_start_west;
  end

  // ==========================================================================
  // Broadcast chain, west to east
  // ==========================================================================

  // Column q takes stage q, the distributor's own output registers for
  // column 0. Valid bits of columns already passed are dropped by synthesis.
  logic [PARTITIONS-1:0] stage_smp_valid  [COLUMNS];
  logic                  stage_smp_mark   [COLUMNS];
  logic [31:0]           stage_smp_data   [COLUMNS];
  logic                  stage_coef_valid [COLUMNS];
  logic [3:0]            stage_coef_index [COLUMNS];
  logic [TAP_BITS-1:0]   stage_coef_data  [COLUMNS];

  always_comb begin
    stage_smp_valid[0]  = smp_valid;
    stage_smp_mark[0]   = smp_mark;
    stage_smp_data[0]   = smp_data;
    stage_coef_valid[0] = coef_valid;
    stage_coef_index[0] = coef_index;
    stage_coef_data[0]  = coef_data;
  end

  for (genvar q = 1; q < COLUMNS; q++) begin : g_broadcast
    always_ff @(posedge clk) begin
      stage_smp_valid[q]  <= stage_smp_valid[q-1];
      stage_smp_mark[q]   <= stage_smp_mark[q-1];
      stage_smp_data[q]   <= stage_smp_data[q-1];
      stage_coef_valid[q] <= stage_coef_valid[q-1];
      stage_coef_index[q] <= stage_coef_index[q-1];
      stage_coef_data[q]  <= stage_coef_data[q-1];
    end
  end

  // ==========================================================================
  // Column registers
  // ==========================================================================

  logic [1:0]       column_smp_credit [COLUMNS];
  logic [1:0]       column_coef_busy  [COLUMNS];
  logic [1:0]       column_mbist_done [COLUMNS];
  logic [1:0]       column_mbist_fail [COLUMNS];
  logic [1:0]       column_llr_valid  [COLUMNS];
  logic [1:0][23:0] column_llr_data   [COLUMNS];
  logic [1:0]       column_llr_credit [COLUMNS];
  logic             column_reset_n    [COLUMNS];
  logic             column_mbist_run  [COLUMNS];

  for (genvar q = 0; q < COLUMNS; q++) begin : g_column
    logic                column_smp_mark;
    logic [31:0]         column_smp_data;
    logic                column_coef_valid;
    logic [3:0]          column_coef_index;
    logic [TAP_BITS-1:0] column_coef_data;
    logic                column_part_mbist_run;
    logic                column_part_reset_n;

    // Reset and BIST enable leave the middle of the spine through one stage
    // per column, and the partitions' status returns the same way.
    always_ff @(posedge clk) begin
      column_reset_n[q]   <= partition_reset_n;
      column_mbist_run[q] <= mbist_run;
    end

    always_ff @(posedge clk) begin
      coef_busy[2*q +: 2]  <= column_coef_busy[q];
      mbist_done[2*q +: 2] <= column_mbist_done[q];
      mbist_fail[2*q +: 2] <= column_mbist_fail[q];
    end

    column_registers u_column (
      .clk             (clk),
      .smp_valid_in    (stage_smp_valid[q][2*q +: 2]),
      .smp_mark_in     (stage_smp_mark[q]),
      .smp_data_in     (stage_smp_data[q]),
      .coef_valid_in   (stage_coef_valid[q]),
      .coef_index_in   (stage_coef_index[q]),
      .coef_data_in    (stage_coef_data[q]),
      .mbist_run_in    (column_mbist_run[q]),
      .reset_n_in      (column_reset_n[q]),
      .llr_credit_in   (column_llr_credit[q]),
      .smp_credit_out  (column_smp_credit[q]),
      .coef_busy_out   (column_coef_busy[q]),
      .mbist_done_out  (column_mbist_done[q]),
      .mbist_fail_out  (column_mbist_fail[q]),
      .llr_valid_out   (column_llr_valid[q]),
      .llr_data_out    (column_llr_data[q]),
      .part_smp_valid  (part_smp_valid[2*q +: 2]),
      .part_smp_mark   (column_smp_mark),
      .part_smp_data   (column_smp_data),
      .part_coef_valid (column_coef_valid),
      .part_coef_index (column_coef_index),
      .part_coef_data  (column_coef_data),
      .part_mbist_run  (column_part_mbist_run),
      .part_reset_n    (column_part_reset_n),
      .part_llr_credit (part_llr_credit[2*q +: 2]),
      .part_smp_credit (part_smp_credit[2*q +: 2]),
      .part_coef_busy  (part_coef_busy[2*q +: 2]),
      .part_mbist_done (part_mbist_done[2*q +: 2]),
      .part_mbist_fail (part_mbist_fail[2*q +: 2]),
      .part_llr_valid  (part_llr_valid[2*q +: 2]),
      .part_llr_data   (part_llr_data[2*q +: 2])
    );

    // South and north partition share the column registers
    for (genvar side = 0; side < 2; side++) begin : g_side
      assign part_smp_mark[2*q+side]   = column_smp_mark;
      assign part_smp_data[2*q+side]   = column_smp_data;
      assign part_coef_valid[2*q+side] = column_coef_valid;
      assign part_coef_index[2*q+side] = column_coef_index;
      assign part_coef_data[2*q+side]  = column_coef_data;
      assign part_mbist_run[2*q+side]  = column_part_mbist_run;
      assign part_reset_n[2*q+side]    = column_part_reset_n;
    end
  end

  // ==========================================================================
  // Sample credit chain, east to west
  // ==========================================================================

  // return_stage[q] carries the credits of columns q+1 and east of them.
  logic [PARTITIONS-1:0] column_credit_bits [COLUMNS];
  logic [PARTITIONS-1:0] return_stage       [COLUMNS-1];

  for (genvar q = 0; q < COLUMNS; q++) begin : g_credit_bits
    always_comb begin
      column_credit_bits[q]           = '0;
      column_credit_bits[q][2*q +: 2] = column_smp_credit[q];
    end
  end

  always_ff @(posedge clk) begin
    return_stage[COLUMNS-2] <= column_credit_bits[COLUMNS-1];
  end

  for (genvar q = 0; q < COLUMNS - 2; q++) begin : g_return
    always_ff @(posedge clk) begin
      return_stage[q] <= return_stage[q+1] | column_credit_bits[q+1];
    end
  end

  assign smp_credit_return = return_stage[0] | column_credit_bits[0];

  // ==========================================================================
  // LLR chain, west to east
  // ==========================================================================

  // llr_stage[q] carries the lanes of column q and west of it.
  logic [PARTITIONS-1:0]       llr_stage_valid [COLUMNS-1];
  logic [PARTITIONS-1:0][23:0] llr_stage_data  [COLUMNS-1];
  logic [PARTITIONS-1:0]       llr_merge_valid [COLUMNS];
  logic [PARTITIONS-1:0][23:0] llr_merge_data  [COLUMNS];

  // Merge of column q onto the lanes from the west
  for (genvar q = 0; q < COLUMNS; q++) begin : g_llr_merge
    logic [PARTITIONS-1:0]       from_west_valid;
    logic [PARTITIONS-1:0][23:0] from_west_data;

    if (q == 0) begin : g_first
      assign from_west_valid = '0;
      assign from_west_data  = '0;
    end else begin : g_next
      assign from_west_valid = llr_stage_valid[q-1];
      assign from_west_data  = llr_stage_data[q-1];
    end

    always_comb begin
      llr_merge_valid[q]           = from_west_valid;
      llr_merge_data[q]            = from_west_data;
      llr_merge_valid[q][2*q +: 2] = column_llr_valid[q];
      llr_merge_data[q][2*q +: 2]  = column_llr_data[q];
    end
  end

  for (genvar q = 0; q < COLUMNS - 1; q++) begin : g_llr_stage
    always_ff @(posedge clk) begin
      llr_stage_valid[q] <= llr_merge_valid[q];
      llr_stage_data[q]  <= llr_merge_data[q];
    end
  end

  assign llr_valid = llr_merge_valid[COLUMNS-1];
  assign llr_data  = llr_merge_data[COLUMNS-1];

  // ==========================================================================
  // LLR credit chain, east to west
  // ==========================================================================

  // Column 3 takes the collector's credit flops, the others one stage more
  // per column to the west.
  logic [PARTITIONS-1:0] llr_credit_stage [COLUMNS-1];

  always_ff @(posedge clk) begin
    llr_credit_stage[COLUMNS-2] <= llr_credit;
  end

  for (genvar q = 0; q < COLUMNS - 2; q++) begin : g_llr_credit
    always_ff @(posedge clk) begin
      llr_credit_stage[q] <= llr_credit_stage[q+1];
    end
  end

  for (genvar q = 0; q < COLUMNS - 1; q++) begin : g_llr_credit_column
    assign column_llr_credit[q] = llr_credit_stage[q][2*q +: 2];
  end

  assign column_llr_credit[COLUMNS-1] = llr_credit[2*(COLUMNS-1) +: 2];

endmodule
