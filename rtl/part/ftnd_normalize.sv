// ============================================================================
// ftnd_normalize.sv  Forward metrics to stored distance below the best
// ============================================================================

module ftnd_normalize (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [7:0]   in_position,
  input  logic [103:0] state_metric,

  output logic         write_valid,
  output logic [7:0]   write_address,
  output logic [63:0]  write_data
);

  // The spread of the forward metrics stays below 2^12, so differences to
  // state 0 are exact in 13 bits and the rest of the unit compares plainly.
  logic signed [12:0] relative [8];
  logic signed [12:0] relative_delayed [8];
  logic signed [12:0] best_low;
  logic signed [12:0] best_high;
  logic signed [12:0] pair_best [4];
  logic signed [12:0] best;
  logic               relative_valid;
  logic [7:0]         relative_position;

  // Metrics relative to state 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relative_valid <= 1'b0;
    end else begin
      relative_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    relative_position <= in_position;
  end

  for (genvar s = 0; s < 8; s++) begin : g_relative
    if (s == 0) begin : g_reference
      assign relative[s]         = '0;
      assign relative_delayed[s] = '0;
    end else begin : g_state
      always_ff @(posedge clk) begin
        relative[s]         <= signed'(state_metric[13*s +: 13] - state_metric[12:0]);
        relative_delayed[s] <= relative[s];
      end
    end
  end

  // Best of each half
  for (genvar p = 0; p < 4; p++) begin : g_pair
    assign pair_best[p] = (relative[2*p] >= relative[2*p+1]) ? relative[2*p] : relative[2*p+1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= relative_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= relative_position;
    best_low      <= (pair_best[0] >= pair_best[1]) ? pair_best[0] : pair_best[1];
    best_high     <= (pair_best[2] >= pair_best[3]) ? pair_best[2] : pair_best[3];
  end

  // Saturated distance, straight into the macro input registers
  assign best = (best_low >= best_high) ? best_low : best_high;

  for (genvar s = 0; s < 8; s++) begin : g_distance
    logic signed [13:0] distance;

    assign distance = 14'(best) - 14'(relative_delayed[s]);
    assign write_data[8*s +: 8] = (distance > 14'sd255) ? 8'd255 : distance[7:0];
  end

endmodule
