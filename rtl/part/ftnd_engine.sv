// ============================================================================
// ftnd_engine.sv  Max-log-MAP engine of one partition
// ============================================================================

module ftnd_engine
  import ftnd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Phase control
  input  logic         phase_start,
  input  logic [1:0]   phase,
  output logic         cancel_done,
  output logic         llr1_done,
  output logic         reader_done,
  output logic         out_done,

  // Active interference values I(s)
  input  logic [79:0]  interference,

  // Window load
  input  logic         load_begin,
  input  logic         load_valid,
  input  logic [5:0]   load_address,
  input  logic [26:0]  load_data,
  output logic         load_ready,

  // Canceller
  output logic         cancel_sample_valid,
  output logic [8:0]   cancel_sample,
  input  logic         cancel_sample_ready,
  input  logic         cancelled_valid,
  input  logic [8:0]   cancelled,

  // Pass-1 LLR words
  output logic         llr1_write_valid,
  output logic [4:0]   llr1_write_address,
  output logic [24:0]  llr1_write_data,
  input  logic         llr1_write_grant,

  // Output words
  output logic         out_write_valid,
  output logic [4:0]   out_write_address,
  output logic [23:0]  out_write_data,
  input  logic         out_write_grant,

  // Sample RAM
  output logic         smp_enable,
  output logic         smp_write,
  output logic [5:0]   smp_address,
  output logic [27:0]  smp_write_data,
  input  logic [27:0]  smp_read_data,
  input  logic         smp_read_valid,

  // Forward metric RAM
  output logic         fwd_enable,
  output logic         fwd_write,
  output logic [7:0]   fwd_address,
  output logic [63:0]  fwd_write_data,
  input  logic [63:0]  fwd_read_data
);

  logic [1:0]   current_phase;
  logic         pass2_forward;
  logic         phase_backward;

  logic         read_request;
  logic [5:0]   read_address;
  logic         read_grant;
  logic         sample_valid;
  logic [8:0]   sample;
  logic [7:0]   position;
  logic         sample_last;
  logic         sample_ready;
  logic         sample_take;
  logic [5:0]   loaded_words;

  logic [7:0]   cancel_position;
  logic         metric_in_valid;
  logic [8:0]   metric_in_sample;
  logic [7:0]   metric_in_position;
  logic         metric_in_keep;

  logic         step_valid;
  logic         step_backward;
  logic         step_pass2;
  logic         step_keep;
  logic [7:0]   step_position;
  logic [87:0]  metric_plus;
  logic [87:0]  metric_minus;
  logic [10:0]  pair_difference;
  logic [103:0] forward_state;
  logic [103:0] backward_state;

  logic         store_valid;
  logic [7:0]   store_address;
  logic [63:0]  store_data;
  logic         forward_read;
  logic         forward_done;

  logic         llr_valid;
  logic         llr_pass2;
  logic [5:0]   llr_value;

  // Phase register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_phase <= PHASE_P1F;
    end else if (phase_start) begin
      current_phase <= phase;
    end
  end

  assign pass2_forward  = (current_phase == PHASE_P2F);
  assign phase_backward = current_phase[0];

  // A backward phase starts reading samples while the forward phase before
  // it drains. Its first step waits until the last forward word is written.
  logic forward_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_pending <= 1'b0;
    end else if (phase_start && !phase[0]) begin
      forward_pending <= 1'b1;
    end else if (forward_done) begin
      forward_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Sample reader
  // ==========================================================================

  logic [7:0] start_last_position;
  logic [5:0] start_last_word;

  always_comb begin
    case (phase)
      PHASE_P1B: begin
        start_last_position = 8'd0;
        start_last_word     = 6'd0;
      end
      PHASE_P2B: begin
        start_last_position = 8'(OUT_FIRST);
        start_last_word     = 6'(OUT_FIRST / 3);
      end
      default: begin
        start_last_position = 8'(WINDOW_SAMPLES - 1);
        start_last_word     = 6'(SMP_WORDS - 1);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_words <= '0;
    end else if (load_begin) begin
      loaded_words <= '0;
    end else if (load_valid && load_ready) begin
      loaded_words <= loaded_words + 6'd1;
    end
  end

  ftnd_sample_reader u_reader (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (phase_start),
    .backward      (phase[0]),
    .last_position (start_last_position),
    .last_word     (start_last_word),
    .limit_enable  (current_phase == PHASE_P1F),
    .word_limit    (loaded_words),
    .issue_enable  (!(phase_backward && forward_pending)),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_grant    (read_grant),
    .read_data     (smp_read_data[26:0]),
    .read_valid    (smp_read_valid),
    .sample_valid  (sample_valid),
    .sample        (sample),
    .position      (position),
    .sample_last   (sample_last),
    .sample_ready  (sample_ready)
  );

  assign sample_ready        = pass2_forward ? cancel_sample_ready : 1'b1;
  assign sample_take         = sample_valid && sample_ready;
  assign cancel_sample_valid = sample_valid && pass2_forward;
  assign cancel_sample       = sample;
  assign reader_done         = sample_take && sample_last;

  // ==========================================================================
  // Cancelled sample count and write-back words
  // ==========================================================================

  logic        cancel_write_valid;
  logic [5:0]  cancel_write_address;
  logic [26:0] cancel_write_data;
  logic [17:0] cancel_pack;
  logic [1:0]  cancel_lane;
  logic        cancel_last;

  assign cancel_last = (cancel_position == 8'(WINDOW_SAMPLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_write_valid <= 1'b0;
    end else begin
      cancel_write_valid <= cancelled_valid && ((cancel_lane == 2'd2) || cancel_last);
    end
  end

  always_ff @(posedge clk) begin
    if (phase_start && (phase == PHASE_P2F)) begin
      cancel_position      <= '0;
      cancel_lane          <= '0;
      cancel_write_address <= '0;
    end else begin
      if (cancelled_valid) begin
        cancel_position <= cancel_position + 8'd1;
        cancel_lane     <= (cancel_lane == 2'd2) ? 2'd0 : cancel_lane + 2'd1;
        cancel_pack     <= {cancelled, cancel_pack[17:9]};
        if (cancel_last) begin
          cancel_write_data <= {18'd0, cancelled};
        end else if (cancel_lane == 2'd2) begin
          cancel_write_data <= {cancelled, cancel_pack};
        end
      end
      if (cancel_write_valid) begin
        cancel_write_address <= cancel_write_address + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Sample RAM port, write-back ahead of reader ahead of window load
  // ==========================================================================

  assign cancel_done = cancel_write_valid && (cancel_write_address == 6'(SMP_WORDS - 1));

  assign read_grant = read_request && !cancel_write_valid;
  assign load_ready = !cancel_write_valid && !read_request;

  always_comb begin
    smp_enable     = cancel_write_valid || read_request || load_valid;
    smp_write      = cancel_write_valid || !read_request;
    smp_address    = load_address;
    smp_write_data = {1'b0, load_data};
    if (cancel_write_valid) begin
      smp_address    = cancel_write_address;
      smp_write_data = {1'b0, cancel_write_data};
    end else if (read_request) begin
      smp_address = read_address;
    end
  end

  // ==========================================================================
  // Branch metrics
  // ==========================================================================

  assign metric_in_valid    = pass2_forward ? cancelled_valid : sample_take;
  assign metric_in_sample   = pass2_forward ? cancelled : sample;
  assign metric_in_position = pass2_forward ? cancel_position : position;
  assign metric_in_keep     = !current_phase[1] || (position <= 8'(OUT_LAST));

  ftnd_branch_metric u_branch_metric (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (metric_in_valid),
    .in_backward  (phase_backward),
    .in_pass2     (current_phase[1]),
    .in_keep      (metric_in_keep),
    .in_position  (metric_in_position),
    .in_sample    (metric_in_sample),
    .interference (interference),
    .out_valid    (step_valid),
    .out_backward (step_backward),
    .out_pass2    (step_pass2),
    .out_keep     (step_keep),
    .out_position (step_position),
    .metric_plus  (metric_plus),
    .metric_minus (metric_minus)
  );

  always_ff @(posedge clk) begin
    pair_difference <= 11'(signed'(interference[19:10])) - 11'(signed'(interference[9:0]));
  end

  // ==========================================================================
  // Recursions
  // ==========================================================================

  ftnd_acs_forward u_acs_forward (
    .clk             (clk),
    .init            (phase_start && !phase[0]),
    .step            (step_valid && !step_backward),
    .metric_plus     (metric_plus),
    .metric_minus    (metric_minus),
    .pair_difference (pair_difference),
    .state_metric    (forward_state)
  );

  ftnd_acs_backward u_acs_backward (
    .clk          (clk),
    .init         (phase_start && phase[0]),
    .step         (step_valid && step_backward),
    .metric_plus  (metric_plus),
    .metric_minus (metric_minus),
    .state_metric (backward_state)
  );

  ftnd_normalize u_normalize (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (step_valid && !step_backward),
    .in_position   (step_position),
    .state_metric  (forward_state),
    .write_valid   (store_valid),
    .write_address (store_address),
    .write_data    (store_data)
  );

  ftnd_llr_unit u_llr_unit (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (step_valid && step_backward && step_keep),
    .in_pass2       (step_pass2),
    .state_metric   (backward_state),
    .metric         (metric_plus),
    .forward_metric (fwd_read_data),
    .out_valid      (llr_valid),
    .out_pass2      (llr_pass2),
    .out_value      (llr_value)
  );

  // ==========================================================================
  // Forward metric RAM port
  // ==========================================================================

  assign forward_read = sample_take && phase_backward;
  assign forward_done = store_valid && (store_address == 8'(WINDOW_SAMPLES - 1));

  assign fwd_enable     = store_valid || forward_read;
  assign fwd_write      = store_valid;
  assign fwd_address    = store_valid ? store_address : position;
  assign fwd_write_data = store_data;

  // ==========================================================================
  // Pass-1 LLR words, five to a word, highest position first
  // ==========================================================================

  logic [19:0] llr1_pack;
  logic [2:0]  llr1_lane;
  logic [4:0]  llr1_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr1_write_valid <= 1'b0;
    end else if (llr_valid && !llr_pass2 && (llr1_lane == 3'd4)) begin
      llr1_write_valid <= 1'b1;
    end else if (llr1_write_grant) begin
      llr1_write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_start && (phase == PHASE_P1B)) begin
      llr1_lane <= '0;
      llr1_word <= 5'(WINDOW_WORDS - 1);
    end else if (llr_valid && !llr_pass2) begin
      llr1_pack <= {llr1_pack[14:0], llr_value[4:0]};
      if (llr1_lane == 3'd4) begin
        llr1_lane          <= '0;
        llr1_word          <= llr1_word - 5'd1;
        llr1_write_address <= llr1_word;
        llr1_write_data    <= {llr1_pack, llr_value[4:0]};
      end else begin
        llr1_lane <= llr1_lane + 3'd1;
      end
    end
  end

  assign llr1_done = llr1_write_valid && llr1_write_grant && (llr1_write_address == 5'd0);

  // ==========================================================================
  // Output words, four to a word, highest position first
  // ==========================================================================

  logic [17:0] out_pack;
  logic [1:0]  out_lane;
  logic [4:0]  out_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write_valid <= 1'b0;
    end else if (llr_valid && llr_pass2 && (out_lane == 2'd3)) begin
      out_write_valid <= 1'b1;
    end else if (out_write_grant) begin
      out_write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_start && (phase == PHASE_P2B)) begin
      out_lane <= '0;
      out_word <= 5'(WINDOW_WORDS - 1);
    end else if (llr_valid && llr_pass2) begin
      out_pack <= {out_pack[11:0], llr_value};
      out_lane <= out_lane + 2'd1;
      if (out_lane == 2'd3) begin
        out_word          <= out_word - 5'd1;
        out_write_address <= out_word;
        out_write_data    <= {out_pack, llr_value};
      end
    end
  end

  assign out_done = out_write_valid && out_write_grant && (out_write_address == 5'd0);

  // ==========================================================================
  // Port checks
  // ==========================================================================

  // Armed by the first reset, so a random start state trips no check
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (32'(cancel_write_valid) + 32'(read_grant) + 32'(load_valid && load_ready) <= 1);
      assert (!(store_valid && forward_read));
      assert (!(llr_valid && !llr_pass2 && (llr1_lane == 3'd4) && llr1_write_valid && !llr1_write_grant));
      assert (!(llr_valid && llr_pass2 && (out_lane == 2'd3) && out_write_valid && !out_write_grant));
    end
  end

endmodule
