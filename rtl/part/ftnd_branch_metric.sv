// ============================================================================
// ftnd_branch_metric.sv  Branch metrics of the eight states
// ============================================================================

module ftnd_branch_metric (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_backward,
  input  logic         in_pass2,
  input  logic         in_keep,
  input  logic [7:0]   in_position,
  input  logic [8:0]   in_sample,
  input  logic [79:0]  interference,

  output logic         out_valid,
  output logic         out_backward,
  output logic         out_pass2,
  output logic         out_keep,
  output logic [7:0]   out_position,
  output logic [87:0]  metric_plus,
  output logic [87:0]  metric_minus
);

  logic        stage_valid;
  logic        stage_backward;
  logic        stage_pass2;
  logic        stage_keep;
  logic [7:0]  stage_position;
  logic [87:0] stage_metric;

  // Branch metric x - I(s)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_backward <= in_backward;
    stage_pass2    <= in_pass2;
    stage_keep     <= in_keep;
    stage_position <= in_position;
  end

  for (genvar s = 0; s < 8; s++) begin : g_stage1
    logic signed [10:0] sample;
    logic signed [10:0] level;

    assign sample = 11'(signed'(in_sample));
    assign level  = 11'(signed'(interference[10*s +: 10]));

    always_ff @(posedge clk) begin
      stage_metric[11*s +: 11] <= sample - level;
    end
  end

  // Both signs for the ACS arrays
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_backward <= stage_backward;
    out_pass2    <= stage_pass2;
    out_keep     <= stage_keep;
    out_position <= stage_position;
  end

  for (genvar s = 0; s < 8; s++) begin : g_stage2
    always_ff @(posedge clk) begin
      metric_plus[11*s +: 11]  <= stage_metric[11*s +: 11];
      metric_minus[11*s +: 11] <= -stage_metric[11*s +: 11];
    end
  end

endmodule
