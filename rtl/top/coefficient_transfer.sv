// ============================================================================
// coefficient_transfer.sv  Sends committed tap sets to the partitions
// ============================================================================

module coefficient_transfer
  import ftnd_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  // Register file, on the synchronous AXI clock
  input  logic [15:1][TAP_BITS-1:0]  committed_taps,
  input  logic                       commit_waiting,
  input  logic                       commit_seen,
  input  logic                       axi_reset_n,
  output logic                       take_request,
  output logic                       transfer_active,

  // Partitions and distributor
  input  logic [PARTITIONS-1:0]      coef_busy,
  output logic                       coef_valid,
  output logic [3:0]                 coef_index,
  output logic [TAP_BITS-1:0]        coef_data,
  output logic                       core_start
);

  localparam int START_CYCLES = 16;
  localparam int GUARD_CYCLES = 16;

  typedef enum logic [2:0] {
    STARTUP,
    IDLE,
    TAKE,
    SEND,
    DECIDE,
    GUARD,
    DRAIN
  } state_t;

  state_t     state;
  logic [3:0] cycle_count;
  logic [3:0] tap_index;
  logic       resend_pending;
  logic       partitions_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partitions_busy <= 1'b0;
    end else begin
      partitions_busy <= |coef_busy;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // After a core reset the partitions hold zero taps. If a set has been
  // committed since the last AXI reset, it is sent and committed again
  // before the distributor starts, otherwise the distributor starts at once.
  //
  // take_request stays high for two clk cycles, which is exactly one edge of
  // the AXI clock, and clears the waiting commit there. A COMMIT on that
  // edge or later sets it again, and the set is then sent once more instead
  // of being committed with a mix of old and new words.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state          <= STARTUP;
      cycle_count    <= 4'd0;
      tap_index      <= 4'd1;
      resend_pending <= 1'b1;
      coef_valid     <= 1'b0;
      core_start     <= 1'b0;
    end else begin
      coef_valid <= 1'b0;
      case (state)
        STARTUP: begin
          cycle_count <= cycle_count + 4'd1;
          if (cycle_count == 4'(START_CYCLES - 1)) begin
            resend_pending <= commit_seen;
            core_start     <= ~commit_seen;
            state          <= IDLE;
          end
        end
        IDLE: begin
          cycle_count <= 4'd0;
          if (axi_reset_n && (resend_pending || commit_waiting)) begin
            state <= TAKE;
          end
        end
        TAKE: begin
          cycle_count <= cycle_count + 4'd1;
          tap_index   <= 4'd1;
          if (!axi_reset_n) begin
            state <= IDLE;
          end else if (cycle_count == 4'd1) begin
            state <= SEND;
          end
        end
        SEND: begin
          coef_valid <= axi_reset_n;
          tap_index  <= tap_index + 4'd1;
          if (!axi_reset_n) begin
            state <= IDLE;
          end else if (tap_index == 4'd15) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          cycle_count <= 4'd0;
          if (!axi_reset_n) begin
            state <= IDLE;
          end else if (commit_waiting) begin
            state <= TAKE;
          end else begin
            coef_valid     <= 1'b1;
            resend_pending <= 1'b0;
            core_start     <= 1'b1;
            state          <= GUARD;
          end
        end
        GUARD: begin
          cycle_count <= cycle_count + 4'd1;
          if (cycle_count == 4'(GUARD_CYCLES - 1)) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!partitions_busy) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign take_request    = (state == TAKE);
  assign transfer_active = (state != IDLE) | resend_pending;

  // ==========================================================================
  // Bus words
  // ==========================================================================

  logic [15:0][TAP_BITS-1:0] tap_table;

  // Entry 0 is padded, so every value of the 4-bit index reads a defined word
  assign tap_table = {committed_taps, TAP_BITS'(0)};

  always_ff @(posedge clk) begin
    if (state == SEND) begin
      coef_index <= tap_index;
      coef_data  <= tap_table[tap_index];
    end else if (state == DECIDE) begin
      coef_index <= 4'd0;
      coef_data  <= '0;
    end
  end

endmodule
