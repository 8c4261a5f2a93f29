// ============================================================================
// ftnd_acs_forward.sv  Forward add-compare-select array, one step a cycle
// ============================================================================

module ftnd_acs_forward (
  input  logic         clk,
  input  logic         init,
  input  logic         step,
  input  logic [87:0]  metric_plus,
  input  logic [87:0]  metric_minus,
  input  logic [10:0]  pair_difference,
  output logic [103:0] state_metric
);

  // The two predecessors 2t and 2t+1 differ only in the oldest symbol, so the
  // difference of their branch metrics is the constant I(1) - I(0) (negated for
  // u = 1). The compare then needs one three-input add instead of two adds and
  // a subtract in series.
  logic [12:0] difference_plus;
  logic [12:0] difference_minus;

  assign difference_plus  = 13'(signed'(pair_difference));
  assign difference_minus = -difference_plus;

  for (genvar t = 0; t < 4; t++) begin : g_pair
    logic [12:0] upper;
    logic [12:0] lower;
    logic [12:0] upper_plus;
    logic [12:0] upper_minus;
    logic [12:0] lower_plus;
    logic [12:0] lower_minus;
    logic [12:0] metric_difference;
    logic [12:0] decide_plus;
    logic [12:0] decide_minus;
    logic [12:0] next_plus;
    logic [12:0] next_minus;

    assign upper = state_metric[13*(2*t) +: 13];
    assign lower = state_metric[13*(2*t+1) +: 13];

    // Candidates
    assign upper_plus  = upper + 13'(signed'(metric_plus[11*(2*t) +: 11]));
    assign lower_plus  = lower + 13'(signed'(metric_plus[11*(2*t+1) +: 11]));
    assign upper_minus = upper + 13'(signed'(metric_minus[11*(2*t) +: 11]));
    assign lower_minus = lower + 13'(signed'(metric_minus[11*(2*t+1) +: 11]));

    // Modulo compare
    assign metric_difference = upper - lower;
    assign decide_plus       = metric_difference + difference_plus;
    assign decide_minus      = metric_difference + difference_minus;

    assign next_plus  = decide_plus[12]  ? lower_plus  : upper_plus;
    assign next_minus = decide_minus[12] ? lower_minus : upper_minus;

    always_ff @(posedge clk) begin
      if (init) begin
        state_metric[13*t +: 13]     <= '0;
        state_metric[13*(t+4) +: 13] <= '0;
      end else if (step) begin
        state_metric[13*t +: 13]     <= next_plus;
        state_metric[13*(t+4) +: 13] <= next_minus;
      end
    end
  end

endmodule
