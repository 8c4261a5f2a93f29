// ============================================================================
// ftnd_part.sv  Detector partition, two engines
// ============================================================================

module ftnd_part
  import ftnd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Sample broadcast
  input  logic                        smp_valid,
  input  logic                        smp_mark,
  input  logic [31:0]                 smp_data,
  output logic                        smp_credit,

  // LLR stream
  output logic                        llr_valid,
  output logic [23:0]                 llr_data,
  input  logic                        llr_credit,

  // Coefficient bus
  input  logic                        coef_valid,
  input  logic [3:0]                  coef_index,
  input  logic [7:0]                  coef_data,
  output logic                        coef_busy,

  // Memory BIST
  input  logic                        mbist_run,
  output logic                        mbist_done,
  output logic                        mbist_fail,

  // Scan
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic        reset_n;
  logic        smp_valid_q;
  logic        smp_mark_q;
  logic [31:0] smp_data_q;
  logic        llr_credit_q;
  logic        coef_valid_q;
  logic [3:0]  coef_index_q;
  logic [7:0]  coef_data_q;
  logic        bist_run;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The port registers take no reset. The logic behind them is reset one
  // cycle later, so a transfer in the first cycle after rst_n rises is kept
  // and one during reset is dropped.
  always_ff @(posedge clk) begin
    smp_valid_q  <= smp_valid;
    smp_mark_q   <= smp_mark;
    smp_data_q   <= smp_data;
    llr_credit_q <= llr_credit;
    coef_valid_q <= coef_valid;
    coef_index_q <= coef_index;
    coef_data_q  <= coef_data;
    bist_run     <= mbist_run;
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  logic [1:0]                     load_enable;
  logic                           load_start;
  logic                           load_engine;
  logic                           load_mark;
  logic [1:0]                     load_valid;
  logic [5:0]                     load_address;
  logic [26:0]                    load_data;
  logic [1:0]                     load_ready;
  logic [1:0]                     take;

  logic [1:0]                     phase_start;
  logic [1:0][1:0]                phase;
  logic [1:0]                     cancel_done;
  logic [1:0]                     llr1_done;
  logic [1:0]                     reader_done;
  logic [1:0]                     out_done;
  logic [1:0]                     half_free;

  logic [1:0][79:0]               interference;
  logic [1:0][8*CANCEL_PAIRS-1:0] taps;

  logic                           cancel_start;
  logic                           cancel_owner;
  logic [1:0]                     cancel_sample_valid;
  logic [1:0][8:0]                cancel_sample;
  logic [1:0]                     cancel_sample_ready;
  logic [1:0]                     cancelled_valid;
  logic [8:0]                     cancelled;

  logic [1:0]                     llr1_write_valid;
  logic [1:0][4:0]                llr1_write_address;
  logic [1:0][24:0]               llr1_write_data;
  logic [1:0]                     llr1_write_grant;
  logic                           llr1_read_request;
  logic [5:0]                     llr1_read_address;
  logic                           llr1_read_grant;

  logic [1:0]                     out_write_valid;
  logic [1:0][4:0]                out_write_address;
  logic [1:0][23:0]               out_write_data;
  logic [1:0]                     out_write_grant;

  // Functional macro ports
  logic [1:0]                     smp_enable;
  logic [1:0]                     smp_write;
  logic [1:0][5:0]                smp_address;
  logic [1:0][27:0]               smp_write_data;
  logic [1:0][27:0]               smp_read_data;
  logic [1:0]                     smp_read_valid;

  logic [1:0]                     fwd_enable;
  logic [1:0]                     fwd_write;
  logic [1:0][7:0]                fwd_address;
  logic [1:0][63:0]               fwd_write_data;
  logic [1:0][63:0]               fwd_read_data;
  logic [1:0]                     fwd_read_valid;

  logic                           llr1_enable;
  logic                           llr1_write;
  logic [5:0]                     llr1_address;
  logic [27:0]                    llr1_data;
  logic [27:0]                    llr1_read_data;
  logic                           llr1_read_valid;

  logic                           out_enable;
  logic                           out_write;
  logic [5:0]                     out_address;
  logic [27:0]                    out_data;
  logic [27:0]                    out_read_data;
  logic                           out_read_valid;

  // BIST requests
  logic                           bist_large_enable;
  logic                           bist_small_enable;
  logic                           bist_write;
  logic [7:0]                     bist_address;
  logic                           bist_pattern;

  // ==========================================================================
  // Units
  // ==========================================================================

  ftnd_ingress u_ingress (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .smp_valid    (smp_valid_q),
    .smp_mark     (smp_mark_q),
    .smp_data     (smp_data_q),
    .smp_credit   (smp_credit),
    .load_enable  (load_enable),
    .load_start   (load_start),
    .load_engine  (load_engine),
    .load_mark    (load_mark),
    .load_valid   (load_valid),
    .load_address (load_address),
    .load_data    (load_data),
    .load_ready   (load_ready)
  );

  ftnd_scheduler u_scheduler (
    .clk          (clk),
    .rst_n        (reset_n),
    .load_enable  (load_enable),
    .load_start   (load_start),
    .load_engine  (load_engine),
    .load_mark    (load_mark),
    .take         (take),
    .phase_start  (phase_start),
    .phase        (phase),
    .cancel_done  (cancel_done),
    .llr1_done    (llr1_done),
    .reader_done  (reader_done),
    .cancel_start (cancel_start),
    .cancel_owner (cancel_owner),
    .half_free    (half_free)
  );

  ftnd_coef u_coef (
    .clk          (clk),
    .rst_n        (reset_n),
    .coef_valid   (coef_valid_q),
    .coef_index   (coef_index_q),
    .coef_data    (coef_data_q),
    .coef_busy    (coef_busy),
    .take         (take),
    .interference (interference),
    .taps         (taps)
  );

  for (genvar e = 0; e < 2; e++) begin : g_engine
    ftnd_engine u_engine (
      .clk                 (clk),
      .rst_n               (reset_n),
      .phase_start         (phase_start[e]),
      .phase               (phase[e]),
      .cancel_done         (cancel_done[e]),
      .llr1_done           (llr1_done[e]),
      .reader_done         (reader_done[e]),
      .out_done            (out_done[e]),
      .interference        (interference[e]),
      .load_begin          (load_start && (load_engine == 1'(e))),
      .load_valid          (load_valid[e]),
      .load_address        (load_address),
      .load_data           (load_data),
      .load_ready          (load_ready[e]),
      .cancel_sample_valid (cancel_sample_valid[e]),
      .cancel_sample       (cancel_sample[e]),
      .cancel_sample_ready (cancel_sample_ready[e]),
      .cancelled_valid     (cancelled_valid[e]),
      .cancelled           (cancelled),
      .llr1_write_valid    (llr1_write_valid[e]),
      .llr1_write_address  (llr1_write_address[e]),
      .llr1_write_data     (llr1_write_data[e]),
      .llr1_write_grant    (llr1_write_grant[e]),
      .out_write_valid     (out_write_valid[e]),
      .out_write_address   (out_write_address[e]),
      .out_write_data      (out_write_data[e]),
      .out_write_grant     (out_write_grant[e]),
      .smp_enable          (smp_enable[e]),
      .smp_write           (smp_write[e]),
      .smp_address         (smp_address[e]),
      .smp_write_data      (smp_write_data[e]),
      .smp_read_data       (smp_read_data[e]),
      .smp_read_valid      (smp_read_valid[e] && !bist_run),
      .fwd_enable          (fwd_enable[e]),
      .fwd_write           (fwd_write[e]),
      .fwd_address         (fwd_address[e]),
      .fwd_write_data      (fwd_write_data[e]),
      .fwd_read_data       (fwd_read_data[e])
    );
  end

  ftnd_canceller u_canceller (
    .clk             (clk),
    .rst_n           (reset_n),
    .start           (cancel_start),
    .start_owner     (cancel_owner),
    .taps            (taps),
    .sample_valid    (cancel_sample_valid),
    .sample          (cancel_sample),
    .sample_ready    (cancel_sample_ready),
    .read_request    (llr1_read_request),
    .read_address    (llr1_read_address),
    .read_grant      (llr1_read_grant),
    .read_data       (llr1_read_data),
    .read_valid      (llr1_read_valid && !bist_run),
    .cancelled_valid (cancelled_valid),
    .cancelled       (cancelled)
  );

  ftnd_llr1_arbiter u_llr1_arbiter (
    .write_valid   (llr1_write_valid),
    .write_address (llr1_write_address),
    .write_data    (llr1_write_data),
    .write_grant   (llr1_write_grant),
    .read_request  (llr1_read_request),
    .read_address  (llr1_read_address),
    .read_grant    (llr1_read_grant),
    .enable        (llr1_enable),
    .write         (llr1_write),
    .address       (llr1_address),
    .data          (llr1_data)
  );

  ftnd_egress u_egress (
    .clk              (clk),
    .rst_n            (reset_n),
    .bist_run         (bist_run),
    .write_valid      (out_write_valid),
    .write_address    (out_write_address),
    .write_data       (out_write_data),
    .write_grant      (out_write_grant),
    .half_written     (out_done),
    .half_free        (half_free),
    .enable           (out_enable),
    .write            (out_write),
    .address          (out_address),
    .macro_write_data (out_data),
    .read_data        (out_read_data),
    .llr_credit       (llr_credit_q),
    .llr_valid        (llr_valid),
    .llr_data         (llr_data)
  );

  ftnd_mbist u_mbist (
    .clk          (clk),
    .rst_n        (reset_n),
    .run          (bist_run),
    .large_enable (bist_large_enable),
    .small_enable (bist_small_enable),
    .write        (bist_write),
    .address      (bist_address),
    .pattern      (bist_pattern),
    .large_data   (fwd_read_data),
    .large_valid  (fwd_read_valid),
    .small_data   ({out_read_data, llr1_read_data, smp_read_data[1], smp_read_data[0]}),
    .small_valid  ({out_read_valid, llr1_read_valid, smp_read_valid[1], smp_read_valid[0]}),
    .done         (mbist_done),
    .fail         (mbist_fail)
  );

  // ==========================================================================
  // Macros
  // ==========================================================================

  for (genvar e = 0; e < 2; e++) begin : g_memory
    sram_256x64 u_fwd_ram (
      .clk             (clk),
      .rst_n           (reset_n),
      .bist_run        (bist_run),
      .func_enable     (fwd_enable[e]),
      .func_write      (fwd_write[e]),
      .func_address    (fwd_address[e]),
      .func_write_data (fwd_write_data[e]),
      .bist_enable     (bist_large_enable),
      .bist_write      (bist_write),
      .bist_address    (bist_address),
      .bist_write_data ({64{bist_pattern}}),
      .read_data       (fwd_read_data[e]),
      .read_valid      (fwd_read_valid[e])
    );

    sram_64x28 u_smp_ram (
      .clk             (clk),
      .rst_n           (reset_n),
      .bist_run        (bist_run),
      .func_enable     (smp_enable[e]),
      .func_write      (smp_write[e]),
      .func_address    (smp_address[e]),
      .func_write_data (smp_write_data[e]),
      .bist_enable     (bist_small_enable),
      .bist_write      (bist_write),
      .bist_address    (bist_address[5:0]),
      .bist_write_data ({28{bist_pattern}}),
      .read_data       (smp_read_data[e]),
      .read_valid      (smp_read_valid[e])
    );
  end

  sram_64x28 u_llr1_ram (
    .clk             (clk),
    .rst_n           (reset_n),
    .bist_run        (bist_run),
    .func_enable     (llr1_enable),
    .func_write      (llr1_write),
    .func_address    (llr1_address),
    .func_write_data (llr1_data),
    .bist_enable     (bist_small_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address[5:0]),
    .bist_write_data ({28{bist_pattern}}),
    .read_data       (llr1_read_data),
    .read_valid      (llr1_read_valid)
  );

  sram_64x28 u_out_ram (
    .clk             (clk),
    .rst_n           (reset_n),
    .bist_run        (bist_run),
    .func_enable     (out_enable),
    .func_write      (out_write),
    .func_address    (out_address),
    .func_write_data (out_data),
    .bist_enable     (bist_small_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address[5:0]),
    .bist_write_data ({28{bist_pattern}}),
    .read_data       (out_read_data),
    .read_valid      (out_read_valid)
  );

  // ==========================================================================
  // One user per shared port
  // ==========================================================================

  // Armed by the first reset, so a random start state trips no check
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (32'(llr1_write_grant[0]) + 32'(llr1_write_grant[1]) + 32'(llr1_read_grant) <= 1);
      assert (!(cancel_sample_valid[0] && cancel_sample_valid[1]));
    end
  end

endmodule
