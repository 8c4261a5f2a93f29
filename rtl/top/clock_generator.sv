// ============================================================================
// clock_generator.sv  Pair clock gates and staggered shift clocks
// ============================================================================

module clock_generator
  import ftnd_pkg::*;
(
  input  logic                  clk,
  input  logic                  axi_clk,
  input  logic                  rst_n,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  test_mode,

  output logic [3:0]            pair_clk,
  output logic                  top_clk,
  output logic                  axi_domain_clk,
  output logic                  scan_enable,
  output logic [PARTITIONS-1:0] part_scan_enable
);

  localparam int COLUMNS = PARTITIONS / 2;

  typedef enum logic [2:0] {
    OPEN,
    SHIFT,
    CLOSE,
    SETTLE,
    CAPTURE,
    HOLD
  } clock_state_t;

  clock_state_t state;
  logic [2:0]   cycle_count;
  logic [3:0]   ring;
  logic         scan_requested;
  logic         test_requested;
  logic [3:0]   pair_enable;
  logic         top_enable;
  logic         axi_enable;
  logic         axi_gated_clk;

  // ==========================================================================
  // Mode inputs
  // ==========================================================================

  sync_2ff u_scan_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .data    (scan_en),
    .synced  (scan_requested)
  );

  sync_2ff u_test_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .data    (test_mode),
    .synced  (test_requested)
  );

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // A change of scan_en finishes the ring round, closes every gate for eight
  // cycles on each side of the switch of the internal scan enable, and then
  // either restarts the ring at pair 0 or passes a burst of two capture
  // pulses. The ring runs on the free-running clock and is not scanned.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state       <= OPEN;
      cycle_count <= 3'd0;
      ring        <= 4'b0001;
      scan_enable <= 1'b0;
    end else begin
      case (state)
        OPEN: begin
          cycle_count <= 3'd0;
          if (scan_requested) begin
            state <= CLOSE;
          end
        end
        SHIFT: begin
          cycle_count <= 3'd0;
          ring        <= {ring[2:0], ring[3]};
          if (!scan_requested && ring[3]) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          cycle_count <= cycle_count + 3'd1;
          if (cycle_count == 3'd7) begin
            scan_enable <= scan_requested;
            state       <= SETTLE;
          end
        end
        SETTLE: begin
          cycle_count <= cycle_count + 3'd1;
          ring        <= 4'b0001;
          if (cycle_count == 3'd7) begin
            if (scan_enable) begin
              state <= SHIFT;
            end else if (test_requested) begin
              state <= CAPTURE;
            end else begin
              state <= OPEN;
            end
          end
        end
        CAPTURE: begin
          cycle_count <= cycle_count + 3'd1;
          if (cycle_count == 3'd1) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          cycle_count <= 3'd0;
          if (scan_requested) begin
            state <= CLOSE;
          end else if (!test_requested) begin
            state <= OPEN;
          end
        end
        default: begin
          state <= OPEN;
        end
      endcase
    end
  end

  // ==========================================================================
  // Gate enables
  // ==========================================================================

  // Two cycles of axi_enable span exactly one rising edge of axi_clk.
  always_comb begin
    pair_enable = 4'b0000;
    axi_enable  = 1'b0;
    case (state)
      OPEN: begin
        pair_enable = 4'b1111;
        axi_enable  = 1'b1;
      end
      SHIFT: begin
        pair_enable = ring;
      end
      CAPTURE: begin
        pair_enable = 4'b1111;
        axi_enable  = 1'b1;
      end
      default: begin
        pair_enable = 4'b0000;
      end
    endcase
  end

  assign top_enable = pair_enable[0];

  // ==========================================================================
  // Gates
  // ==========================================================================

  // These gates make the shift clocks, so their test enable is tied low.
  for (genvar q = 0; q < COLUMNS; q++) begin : g_pair
    clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (pair_enable[q]),
      .test_enable (1'b0),
      .gated_clk   (pair_clk[q])
    );
  end

  clock_gate u_top_gate (
    .clk         (clk),
    .enable      (top_enable),
    .test_enable (1'b0),
    .gated_clk   (top_clk)
  );

  clock_gate u_axi_gate (
    .clk         (axi_clk),
    .enable      (axi_enable),
    .test_enable (1'b0),
    .gated_clk   (axi_gated_clk)
  );

  clock_mux u_axi_test_mux (
    .functional_clk (axi_gated_clk),
    .test_clk       (top_clk),
    .select_test    (scan_enable),
    .muxed_clk      (axi_domain_clk)
  );

  // ==========================================================================
  // Scan enable copies
  // ==========================================================================

  // One copy per partition keeps the fan-out tree of each partition local.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      part_scan_enable <= '0;
    end else begin
      part_scan_enable <= {PARTITIONS{scan_enable}};
    end
  end

endmodule
