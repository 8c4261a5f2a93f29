// ============================================================================
// ftnd_acs_backward.sv  Backward add-compare-select array, one step a cycle
// ============================================================================

module ftnd_acs_backward (
  input  logic         clk,
  input  logic         init,
  input  logic         step,
  input  logic [87:0]  metric_plus,
  input  logic [87:0]  metric_minus,
  output logic [103:0] state_metric
);

  logic [103:0] next_metric;

  for (genvar s = 0; s < 8; s++) begin : g_state
    localparam int T = s / 2;

    logic [12:0] zero_next;
    logic [12:0] one_next;
    logic [12:0] zero_candidate;
    logic [12:0] one_candidate;
    logic [12:0] twice_metric;
    logic [12:0] decide;

    assign zero_next = state_metric[13*T +: 13];
    assign one_next  = state_metric[13*(T+4) +: 13];

    // Candidates
    assign zero_candidate = zero_next + 13'(signed'(metric_plus[11*s +: 11]));
    assign one_candidate  = one_next + 13'(signed'(metric_minus[11*s +: 11]));

    // Modulo compare
    assign twice_metric = {12'(signed'(metric_plus[11*s +: 11])), 1'b0};
    assign decide       = zero_next - one_next + twice_metric;

    assign next_metric[13*s +: 13] = decide[12] ? one_candidate : zero_candidate;
  end

  always_ff @(posedge clk) begin
    if (init) begin
      state_metric <= '0;
    end else if (step) begin
      state_metric <= next_metric;
    end
  end

endmodule
