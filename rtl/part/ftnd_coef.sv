// ============================================================================
// ftnd_coef.sv  Shadow and per-engine active tap sets
// ============================================================================

module ftnd_coef
  import ftnd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Coefficient bus, registered at the port
  input  logic                        coef_valid,
  input  logic [3:0]                  coef_index,
  input  logic [7:0]                  coef_data,
  output logic                        coef_busy,

  // Copy the shadow set into an engine's active set
  input  logic [1:0]                  take,

  // Active sets
  output logic [1:0][79:0]            interference,
  output logic [1:0][8*CANCEL_PAIRS-1:0] taps
);

  localparam int CANCEL_LAST = 3 + CANCEL_PAIRS;

  logic [7:0]  shadow [1:15];
  logic [79:0] shadow_interference;
  logic [1:0]  waiting;
  logic        commit;

  // Shadow set
  assign commit = coef_valid && (coef_index == 4'd0);

  for (genvar m = 1; m <= 15; m++) begin : g_shadow
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shadow[m] <= '0;
      end else if (coef_valid && (coef_index == 4'(m))) begin
        shadow[m] <= coef_data;
      end
    end
  end

  // I(s) of the shadow set, ready for a take
  for (genvar s = 0; s < 8; s++) begin : g_level
    logic signed [9:0] first;
    logic signed [9:0] second;
    logic signed [9:0] third;

    localparam bit NEWEST = ((s >> 2) & 1) != 0;
    localparam bit MIDDLE = ((s >> 1) & 1) != 0;
    localparam bit OLDEST = (s & 1) != 0;

    assign first  = NEWEST ? -10'(signed'(shadow[1])) : 10'(signed'(shadow[1]));
    assign second = MIDDLE ? -10'(signed'(shadow[2])) : 10'(signed'(shadow[2]));
    assign third  = OLDEST ? -10'(signed'(shadow[3])) : 10'(signed'(shadow[3]));

    always_ff @(posedge clk) begin
      shadow_interference[10*s +: 10] <= first + second + third;
    end
  end

  // Active sets
  for (genvar e = 0; e < 2; e++) begin : g_engine
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        interference[e] <= '0;
      end else if (take[e]) begin
        interference[e] <= shadow_interference;
      end
    end

    for (genvar m = 4; m <= CANCEL_LAST; m++) begin : g_tap
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          taps[e][8*(m-4) +: 8] <= '0;
        end else if (take[e]) begin
          taps[e][8*(m-4) +: 8] <= shadow[m];
        end
      end
    end
  end

  // Busy from a commit until both engines have taken the set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else if (commit) begin
      waiting <= 2'b11;
    end else begin
      waiting <= waiting & ~take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_busy <= 1'b0;
    end else begin
      coef_busy <= commit || |(waiting & ~take);
    end
  end

endmodule
