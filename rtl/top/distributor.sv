// ============================================================================
// distributor.sv  Window cutter and sample broadcast source
// ============================================================================

module distributor
  import ftnd_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  bist_active,

  // Ingress port
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [31:0]           in_data,

  // Coefficient words from the transfer unit
  input  logic                  coef_valid_in,
  input  logic [3:0]            coef_index_in,
  input  logic [TAP_BITS-1:0]   coef_data_in,
  input  logic                  core_start,

  // Sample credits returned by the partitions
  input  logic [PARTITIONS-1:0] credit_return,

  // Broadcast bundle toward the spine
  output logic [PARTITIONS-1:0] smp_valid,
  output logic                  smp_mark,
  output logic [31:0]           smp_data,
  output logic                  coef_valid,
  output logic [3:0]            coef_index,
  output logic [TAP_BITS-1:0]   coef_data,

  output logic                  core_ready
);

  localparam int CREDIT_BITS    = $clog2(SMP_FIFO_BEATS + 1);
  localparam int PERIOD_BEATS   = WINDOW_WORDS;
  localparam int OVERLAP_BEATS  = WINDOW_BEATS - PERIOD_BEATS;
  localparam int LEAD_BEATS     = OVERLAP_BEATS / 2;
  localparam int MARKED_WINDOWS = 2 * PARTITIONS;

  // ==========================================================================
  // Ingress skid buffer
  // ==========================================================================

  logic        bist_hold;
  logic        beat_valid;
  logic        beat_ready;
  logic [31:0] beat_data;

  skid_buffer #(
    .WIDTH (32)
  ) u_ingress (
    .clk           (clk),
    .reset_n       (reset_n),
    .flush         (1'b0),
    .accept_enable (core_ready),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .out_valid     (beat_valid),
    .out_ready     (beat_ready),
    .out_data      (beat_data)
  );

  // A BIST run leaves the partitions' state and memories invalid, so the
  // ingress stays closed from its start until the next core reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_hold <= 1'b0;
    end else begin
      bist_hold <= bist_hold | bist_active;
    end
  end

  // ==========================================================================
  // Window cutter
  // ==========================================================================

  // Window k holds stream beats 32k-4 .. 32k+35. position counts the beats of
  // the current window's 32-beat period, and the first eight beats of each
  // period also close the previous window.
  logic [2:0]                  lead_beats_left;
  logic [4:0]                  position;
  logic [2:0]                  window_partition;
  logic                        first_window;
  logic                        current_valid;
  logic [31:0]                 current_data;
  logic                        overlap;
  logic [PARTITIONS-1:0]       target_mask;
  logic [PARTITIONS-1:0]       primary_mask;
  logic [PARTITIONS-1:0]       previous_mask;
  logic [PARTITIONS-1:0]       credit_available;
  logic                        send;
  logic [4:0]                  marks_left;
  logic                        mark_window;
  logic                        commit_word;

  // The four zero beats that open window 0 wait for the first ingress beat,
  // so a commit made before traffic starts covers window 0.
  assign current_valid = core_ready & beat_valid;
  assign current_data  = (lead_beats_left != 3'd0) ? 32'd0 : beat_data;
  assign overlap       = (position < 5'(OVERLAP_BEATS)) & ~first_window;

  always_comb begin
    primary_mask  = '0;
    previous_mask = '0;
    primary_mask[window_partition]         = 1'b1;
    previous_mask[window_partition - 3'd1] = overlap;
  end

  assign target_mask = primary_mask | previous_mask;
  assign send        = current_valid & ((target_mask & ~credit_available) == '0);
  assign beat_ready  = send & (lead_beats_left == 3'd0);
  assign mark_window = (position == 5'd0) & (marks_left != 5'd0);
  assign commit_word = coef_valid_in & (coef_index_in == 4'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lead_beats_left  <= 3'(LEAD_BEATS);
      position         <= 5'd0;
      window_partition <= 3'd0;
      first_window     <= 1'b1;
    end else if (send) begin
      if (lead_beats_left != 3'd0) begin
        lead_beats_left <= lead_beats_left - 3'd1;
      end
      position <= position + 5'd1;
      if (position == 5'(PERIOD_BEATS - 1)) begin
        window_partition <= window_partition + 3'd1;
        first_window     <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Window marks and start-up
  // ==========================================================================

  // A commit word sets the marks in the cycle it enters the broadcast, so
  // only windows whose first beat enters later are marked. The coefficient
  // words share every register of the sample broadcast from here on, which
  // gives each partition the commit before the first marked beat.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marks_left <= 5'd0;
      core_ready <= 1'b0;
    end else begin
      core_ready <= core_start & ~bist_active & ~bist_hold;
      if (commit_word) begin
        marks_left <= 5'(MARKED_WINDOWS);
      end else if (send && mark_window) begin
        marks_left <= marks_left - 5'd1;
      end
    end
  end

  // ==========================================================================
  // Sample credits
  // ==========================================================================

  logic [PARTITIONS-1:0]  credit_return_q;
  logic [CREDIT_BITS-1:0] credit_count [PARTITIONS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return_q <= '0;
    end else begin
      credit_return_q <= credit_return;
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_credit
    logic taken;

    assign taken               = send & target_mask[p];
    assign credit_available[p] = (credit_count[p] != '0);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit_count[p] <= CREDIT_BITS'(SMP_FIFO_BEATS);
      end else if (credit_return_q[p] && !taken) begin
        credit_count[p] <= credit_count[p] + 1'b1;
      end else if (taken && !credit_return_q[p]) begin
        credit_count[p] <= credit_count[p] - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Broadcast output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      smp_valid  <= '0;
      coef_valid <= 1'b0;
    end else begin
      smp_valid  <= send ? target_mask : '0;
      coef_valid <= coef_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      smp_data <= current_data;
      smp_mark <= mark_window;
    end
    if (coef_valid_in) begin
      coef_index <= coef_index_in;
      coef_data  <= coef_data_in;
    end
  end

endmodule
