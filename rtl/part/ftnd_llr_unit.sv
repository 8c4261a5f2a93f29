// ============================================================================
// ftnd_llr_unit.sv  Pipelined max-log LLR of one trellis step
// ============================================================================

module ftnd_llr_unit (
  input  logic         clk,
  input  logic         rst_n,

  // Backward metrics B(n+1) and branch metrics g(s) of step n
  input  logic         in_valid,
  input  logic         in_pass2,
  input  logic [103:0] state_metric,
  input  logic [87:0]  metric,

  // Stored forward word F(n), one cycle after the step
  input  logic [63:0]  forward_metric,

  output logic         out_valid,
  output logic         out_pass2,
  output logic [5:0]   out_value
);

  logic               capture_valid;
  logic               capture_pass2;
  logic [103:0]       capture_state;
  logic [87:0]        capture_metric;

  logic               pair_valid;
  logic               pair_pass2;
  logic signed [12:0] relative [8];
  logic signed [11:0] zero_best [4];
  logic signed [11:0] one_best [4];

  logic               half_valid;
  logic               half_pass2;
  logic signed [13:0] zero_half [2];
  logic signed [13:0] one_half [2];

  logic               best_valid;
  logic               best_pass2;
  logic signed [13:0] zero_total;
  logic signed [13:0] one_total;

  logic signed [14:0] difference;
  logic signed [11:0] scaled;
  logic signed [5:0]  limit;

  // Step capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_pass2  <= in_pass2;
    capture_state  <= state_metric;
    capture_metric <= metric;
  end

  // Relative metrics, branch minus stored, best of pairs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_pass2 <= capture_pass2;
  end

  for (genvar s = 0; s < 8; s++) begin : g_relative
    if (s == 0) begin : g_reference
      assign relative[s] = '0;
    end else begin : g_state
      always_ff @(posedge clk) begin
        relative[s] <= signed'(capture_state[13*s +: 13] - capture_state[12:0]);
      end
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_pair
    logic signed [11:0] upper_metric;
    logic signed [11:0] lower_metric;
    logic signed [11:0] upper_stored;
    logic signed [11:0] lower_stored;
    logic signed [11:0] upper_zero;
    logic signed [11:0] lower_zero;
    logic signed [11:0] upper_one;
    logic signed [11:0] lower_one;

    assign upper_metric = 12'(signed'(capture_metric[11*(2*t) +: 11]));
    assign lower_metric = 12'(signed'(capture_metric[11*(2*t+1) +: 11]));
    assign upper_stored = signed'({4'd0, forward_metric[8*(2*t) +: 8]});
    assign lower_stored = signed'({4'd0, forward_metric[8*(2*t+1) +: 8]});

    assign upper_zero = upper_metric - upper_stored;
    assign lower_zero = lower_metric - lower_stored;
    assign upper_one  = -upper_metric - upper_stored;
    assign lower_one  = -lower_metric - lower_stored;

    always_ff @(posedge clk) begin
      zero_best[t] <= (upper_zero >= lower_zero) ? upper_zero : lower_zero;
      one_best[t]  <= (upper_one >= lower_one) ? upper_one : lower_one;
    end
  end

  // Next-state metrics added, best of each half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    half_pass2 <= pair_pass2;
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic signed [13:0] zero_first;
    logic signed [13:0] zero_second;
    logic signed [13:0] one_first;
    logic signed [13:0] one_second;

    assign zero_first  = 14'(relative[2*h]) + 14'(zero_best[2*h]);
    assign zero_second = 14'(relative[2*h+1]) + 14'(zero_best[2*h+1]);
    assign one_first   = 14'(relative[4+2*h]) + 14'(one_best[2*h]);
    assign one_second  = 14'(relative[4+2*h+1]) + 14'(one_best[2*h+1]);

    always_ff @(posedge clk) begin
      zero_half[h] <= (zero_first >= zero_second) ? zero_first : zero_second;
      one_half[h]  <= (one_first >= one_second) ? one_first : one_second;
    end
  end

  // Best for each symbol value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= half_valid;
    end
  end

  always_ff @(posedge clk) begin
    best_pass2 <= half_pass2;
    zero_total <= (zero_half[0] >= zero_half[1]) ? zero_half[0] : zero_half[1];
    one_total  <= (one_half[0] >= one_half[1]) ? one_half[0] : one_half[1];
  end

  // LLR scaled and clamped
  assign difference = 15'(zero_total) - 15'(one_total);
  assign scaled     = 12'(difference >>> 3);
  assign limit      = best_pass2 ? 6'sd31 : 6'sd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= best_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_pass2 <= best_pass2;
    if (scaled > 12'(limit)) begin
      out_value <= limit;
    end else if (scaled < -12'(limit)) begin
      out_value <= -limit;
    end else begin
      out_value <= scaled[5:0];
    end
  end

endmodule
