// ============================================================================
// collector.sv  In-order merge of the partitions' LLR words
// ============================================================================

module collector
  import ftnd_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        bist_active,
  input  logic                        scan_enable,

  // LLR lanes from the spine
  input  logic [PARTITIONS-1:0]       llr_valid,
  input  logic [PARTITIONS-1:0][23:0] llr_data,
  output logic [PARTITIONS-1:0]       llr_credit,

  // Egress port
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [23:0]                 out_llr
);

  localparam int COUNT_BITS = $clog2(LLR_CREDITS + 1);

  logic                  bist_hold;
  logic [2:0]            read_partition;
  logic [4:0]            word_count;
  logic [PARTITIONS-1:0] buffer_filled;
  logic [PARTITIONS-1:0][LLR_CREDITS-1:0][23:0] entry_masked;
  logic [23:0]           head_data;
  logic                  pop;
  logic                  egress_ready;

  // The egress stays idle from the start of a BIST run until the next core
  // reset, because the partitions' words are not valid after the March.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_hold <= 1'b0;
    end else begin
      bist_hold <= bist_hold | bist_active;
    end
  end

  // ==========================================================================
  // Partition buffers
  // ==========================================================================

  // Each buffer holds the LLR_CREDITS words that its partition may send
  // ahead. Every entry has its own clock gate instead of a load multiplexer
  // per bit, and the pointers are one-hot so that the read is an AND-OR.
  logic [PARTITIONS-1:0][LLR_CREDITS-1:0] read_select;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_buffer
    logic [LLR_CREDITS-1:0] write_onehot;
    logic [LLR_CREDITS-1:0] read_onehot;
    logic [COUNT_BITS-1:0]  count;
    logic                   popped;

    assign popped           = pop & (read_partition == 3'(p));
    assign buffer_filled[p] = (count != '0);
    assign read_select[p]   = (read_partition == 3'(p)) ? read_onehot : '0;

    for (genvar e = 0; e < LLR_CREDITS; e++) begin : g_entry
      logic        entry_clk;
      logic [23:0] word;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (llr_valid[p] & write_onehot[e]),
        .test_enable (scan_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= llr_data[p];
      end

      assign entry_masked[p][e] = word & {24{read_select[p][e]}};
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_onehot <= LLR_CREDITS'(1);
        read_onehot  <= LLR_CREDITS'(1);
        count        <= '0;
      end else begin
        if (llr_valid[p]) begin
          write_onehot <= {write_onehot[LLR_CREDITS-2:0], write_onehot[LLR_CREDITS-1]};
        end
        if (popped) begin
          read_onehot <= {read_onehot[LLR_CREDITS-2:0], read_onehot[LLR_CREDITS-1]};
        end
        if (llr_valid[p] && !popped) begin
          count <= count + 1'b1;
        end else if (popped && !llr_valid[p]) begin
          count <= count - 1'b1;
        end
      end
    end
  end

  // Head word of the partition being read
  always_comb begin
    head_data = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int e = 0; e < LLR_CREDITS; e++) begin
        head_data = head_data | entry_masked[p][e];
      end
    end
  end

  // ==========================================================================
  // In-order read-out
  // ==========================================================================

  // Window k comes from partition k mod 8 and is 32 words long.
  assign pop = buffer_filled[read_partition] & egress_ready & ~bist_hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_partition <= 3'd0;
      word_count     <= 5'd0;
    end else if (pop) begin
      word_count <= word_count + 5'd1;
      if (word_count == 5'(WINDOW_WORDS - 1)) begin
        read_partition <= read_partition + 3'd1;
      end
    end
  end

  // Credit pulses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      llr_credit <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        llr_credit[p] <= pop & (read_partition == 3'(p));
      end
    end
  end

  // ==========================================================================
  // Egress skid buffer
  // ==========================================================================

  skid_buffer #(
    .WIDTH (24)
  ) u_egress (
    .clk           (clk),
    .reset_n       (reset_n),
    .flush         (bist_hold),
    .accept_enable (1'b1),
    .in_valid      (pop),
    .in_ready      (egress_ready),
    .in_data       (head_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_llr)
  );

endmodule
