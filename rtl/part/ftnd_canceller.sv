// ============================================================================
// ftnd_canceller.sv  Symmetric soft tail canceller shared by both engines
// ============================================================================

module ftnd_canceller
  import ftnd_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Grant from the scheduler
  input  logic                            start,
  input  logic                            start_owner,

  // Canceller taps g(4) .. g(3+K) of both engines
  input  logic [1:0][8*CANCEL_PAIRS-1:0]  taps,

  // Received samples of the engines
  input  logic [1:0]                      sample_valid,
  input  logic [1:0][8:0]                 sample,
  output logic [1:0]                      sample_ready,

  // Pass-1 LLR words
  output logic                            read_request,
  output logic [5:0]                      read_address,
  input  logic                            read_grant,
  input  logic [27:0]                     read_data,
  input  logic                            read_valid,

  // Cancelled samples
  output logic [1:0]                      cancelled_valid,
  output logic [8:0]                      cancelled
);

  localparam int K           = CANCEL_PAIRS;
  localparam int CENTER      = K + 3;
  localparam int SPAN        = 2 * K + 7;
  localparam int FILL_LAST   = (K + 3) / LLR1_LANES;
  localparam int STAGE_FIRST = (K + 4) / LLR1_LANES;
  localparam int STAGE_LANE  = (K + 4) % LLR1_LANES;
  localparam int GROUPS      = (K + 3) / 4;
  localparam int PADDED      = 4 * GROUPS;

  logic              active;
  logic              owner;
  logic [5:0]        request_word;
  logic [5:0]        arrival_word;
  logic [1:0]        staged_in_flight;
  logic              fill_done;
  logic [24:0]       mapped;
  logic [24:0]       staged [2];
  logic [1:0]        staged_count;
  logic [1:0]        staged_after_pop;
  logic [2:0]        lane;
  logic [7:0]        next_position;
  logic              beyond;
  logic              ready;
  logic              step;
  logic              push;
  logic              pop;
  logic [4:0]        insert;
  logic [4:0]        window [SPAN];

  // Grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (step && (next_position == 8'(WINDOW_SAMPLES - 1 + CENTER + 1))) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      owner <= start_owner;
    end
  end

  // ==========================================================================
  // Pass-1 LLR prefetch, one word ahead of use
  // ==========================================================================

  logic request_staged;
  logic arrival_staged;

  assign request_staged = (request_word >= 6'(STAGE_FIRST));
  assign arrival_staged = (arrival_word >= 6'(STAGE_FIRST));
  assign read_request   = active && (request_word < 6'(WINDOW_WORDS))
                          && (!request_staged || ((3'(staged_count) + 3'(staged_in_flight)) < 3'd2));
  assign read_address   = {owner, request_word[4:0]};
  assign push           = read_valid && arrival_staged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_in_flight <= '0;
    end else begin
      staged_in_flight <= staged_in_flight + 2'(read_request && read_grant && request_staged) - 2'(push);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      request_word <= '0;
      arrival_word <= '0;
      fill_done    <= 1'b0;
    end else begin
      if (read_request && read_grant) begin
        request_word <= request_word + 6'd1;
      end
      if (read_valid) begin
        arrival_word <= arrival_word + 6'd1;
        if (arrival_word == 6'(FILL_LAST)) begin
          fill_done <= 1'b1;
        end
      end
    end
  end

  for (genvar j = 0; j < LLR1_LANES; j++) begin : g_map
    ftnd_soft_map u_soft_map (
      .llr    (read_data[5*j +: 5]),
      .symbol (mapped[5*j +: 5])
    );
  end

  // Staged words
  assign beyond           = (next_position >= 8'(WINDOW_SAMPLES));
  assign ready            = active && fill_done && (beyond || (staged_count != 2'd0));
  assign step             = ready && sample_valid[owner];
  assign pop              = step && !beyond && (lane == 3'(LLR1_LANES - 1));
  assign staged_after_pop = staged_count - 2'(pop);

  always_comb begin
    case (lane)
      3'd0:    insert = staged[0][4:0];
      3'd1:    insert = staged[0][9:5];
      3'd2:    insert = staged[0][14:10];
      3'd3:    insert = staged[0][19:15];
      default: insert = staged[0][24:20];
    endcase
    if (beyond) begin
      insert = 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_count <= '0;
    end else if (start) begin
      staged_count <= '0;
    end else begin
      staged_count <= staged_after_pop + 2'(push);
    end
  end

  always_ff @(posedge clk) begin
    if (push && (staged_after_pop == 2'd0)) begin
      staged[0] <= mapped;
    end else if (pop) begin
      staged[0] <= staged[1];
    end
    if (push && (staged_after_pop == 2'd1)) begin
      staged[1] <= mapped;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lane          <= 3'(STAGE_LANE);
      next_position <= 8'(CENTER + 1);
    end else if (step) begin
      lane          <= (lane == 3'(LLR1_LANES - 1)) ? 3'd0 : lane + 3'd1;
      next_position <= next_position + 8'd1;
    end
  end

  assign sample_ready[0] = ready && !owner;
  assign sample_ready[1] = ready && owner;

  // ==========================================================================
  // Soft symbol window S(n-3-K) .. S(n+3+K)
  // ==========================================================================

  for (genvar i = 0; i < SPAN; i++) begin : g_window
    localparam int OFFSET = (i >= CENTER) ? i - CENTER : 0;

    logic fill;

    // Entries from the centre up are filled from the first words at the start
    assign fill = !fill_done && read_valid && (i >= CENTER)
                  && (arrival_word == 6'(OFFSET / LLR1_LANES));

    always_ff @(posedge clk) begin
      if (start) begin
        window[i] <= '0;
      end else if (step) begin
        window[i] <= (i == SPAN - 1) ? insert : window[(i == SPAN - 1) ? i : i + 1];
      end else if (fill) begin
        window[i] <= mapped[5*(OFFSET % LLR1_LANES) +: 5];
      end
    end
  end

  // ==========================================================================
  // Sum pipeline
  // ==========================================================================

  logic              pair_valid;
  logic [8:0]        pair_sample;
  logic signed [5:0] pair_sum [K];

  logic              product_valid;
  logic [8:0]        product_sample;
  logic signed [13:0] product [PADDED];

  logic              group_valid;
  logic [8:0]        group_sample;
  logic signed [15:0] group_sum [4];

  logic              total_valid;
  logic [8:0]        total_sample;
  logic signed [17:0] total;

  logic signed [17:0] rounded;
  logic signed [18:0] difference;
  logic              result_valid;

  // Symmetric pairs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= step;
    end
  end

  always_ff @(posedge clk) begin
    pair_sample <= sample[owner];
  end

  for (genvar m = 0; m < K; m++) begin : g_pair
    always_ff @(posedge clk) begin
      pair_sum[m] <= 6'(signed'(window[CENTER - 4 - m])) + 6'(signed'(window[CENTER + 4 + m]));
    end
  end

  // Products with the owner's taps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_sample <= pair_sample;
  end

  for (genvar m = 0; m < PADDED; m++) begin : g_product
    if (m < K) begin : g_used
      logic signed [7:0] tap;

      assign tap = signed'(taps[owner][8*m +: 8]);

      always_ff @(posedge clk) begin
        product[m] <= 14'(tap) * 14'(pair_sum[m]);
      end
    end else begin : g_unused
      assign product[m] = '0;
    end
  end

  // Sums of four
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_sample <= product_sample;
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    if (g < GROUPS) begin : g_used
      always_ff @(posedge clk) begin
        group_sum[g] <= (16'(product[4*g]) + 16'(product[4*g+1]))
                        + (16'(product[4*g+2]) + 16'(product[4*g+3]));
      end
    end else begin : g_unused
      assign group_sum[g] = '0;
    end
  end

  // Total
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    total_sample <= group_sample;
    total        <= (18'(group_sum[0]) + 18'(group_sum[1])) + (18'(group_sum[2]) + 18'(group_sum[3]));
  end

  // Rounded tail subtracted, then clamped
  assign rounded    = (total + 18'sd8) >>> 4;
  assign difference = 19'(signed'(total_sample)) - 19'(rounded);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (difference > 19'sd255) begin
      cancelled <= 9'h0ff;
    end else if (difference < -19'sd256) begin
      cancelled <= 9'h100;
    end else begin
      cancelled <= difference[8:0];
    end
  end

  assign cancelled_valid[0] = result_valid && !owner;
  assign cancelled_valid[1] = result_valid && owner;

  // ==========================================================================
  // One user per cycle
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
      assert (!(sample_valid[0] && sample_valid[1]));
      assert (!(start && active));
    end
  end

endmodule
