// ============================================================================
// ftnd_scheduler.sv  Phase sequencing of both engines
// ============================================================================

module ftnd_scheduler
  import ftnd_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // Ingress
  output logic [1:0]      load_enable,
  input  logic            load_start,
  input  logic            load_engine,
  input  logic            load_mark,
  output logic [1:0]      take,

  // Engines
  output logic [1:0]      phase_start,
  output logic [1:0][1:0] phase,
  input  logic [1:0]      cancel_done,
  input  logic [1:0]      llr1_done,
  input  logic [1:0]      reader_done,

  // Canceller
  output logic            cancel_start,
  output logic            cancel_owner,

  // Output RAM halves read out
  input  logic [1:0]      half_free
);

  typedef enum logic [2:0] {
    IDLE,
    PASS1_FORWARD,
    PASS1_BACKWARD,
    WAIT_CANCEL,
    PASS2_FORWARD,
    WAIT_OUTPUT,
    PASS2_BACKWARD
  } state_t;

  state_t     state [2];
  logic       cancel_busy;
  logic       last_owner;
  logic [1:0] cancel_grant;

  // Canceller interlock. When both engines wait, the one that did not use it
  // last goes first.
  always_comb begin
    cancel_grant = '0;
    if (!cancel_busy) begin
      if ((state[0] == WAIT_CANCEL) && ((state[1] != WAIT_CANCEL) || last_owner)) begin
        cancel_grant[0] = 1'b1;
      end else if (state[1] == WAIT_CANCEL) begin
        cancel_grant[1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_busy  <= 1'b0;
      last_owner   <= 1'b1;
      cancel_start <= 1'b0;
    end else begin
      cancel_start <= |cancel_grant;
      if (|cancel_grant) begin
        cancel_busy <= 1'b1;
        last_owner  <= cancel_grant[1];
      end else if (((state[0] == PASS2_FORWARD) && cancel_done[0])
                   || ((state[1] == PASS2_FORWARD) && cancel_done[1])) begin
        cancel_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|cancel_grant) begin
      cancel_owner <= cancel_grant[1];
    end
  end

  // Phases of each engine
  for (genvar e = 0; e < 2; e++) begin : g_engine
    assign load_enable[e] = (state[e] == IDLE);
    assign take[e]        = load_start && (load_engine == 1'(e)) && load_mark;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[e]       <= IDLE;
        phase_start[e] <= 1'b0;
        phase[e]       <= PHASE_P1F;
      end else begin
        phase_start[e] <= 1'b0;
        case (state[e])
          IDLE: begin
            if (load_start && (load_engine == 1'(e))) begin
              state[e]       <= PASS1_FORWARD;
              phase_start[e] <= 1'b1;
              phase[e]       <= PHASE_P1F;
            end
          end
          PASS1_FORWARD: begin
            if (reader_done[e]) begin
              state[e]       <= PASS1_BACKWARD;
              phase_start[e] <= 1'b1;
              phase[e]       <= PHASE_P1B;
            end
          end
          PASS1_BACKWARD: begin
            if (llr1_done[e]) begin
              state[e] <= WAIT_CANCEL;
            end
          end
          WAIT_CANCEL: begin
            if (cancel_grant[e]) begin
              state[e]       <= PASS2_FORWARD;
              phase_start[e] <= 1'b1;
              phase[e]       <= PHASE_P2F;
            end
          end
          PASS2_FORWARD: begin
            if (cancel_done[e]) begin
              state[e] <= WAIT_OUTPUT;
            end
          end
          WAIT_OUTPUT: begin
            if (half_free[e]) begin
              state[e]       <= PASS2_BACKWARD;
              phase_start[e] <= 1'b1;
              phase[e]       <= PHASE_P2B;
            end
          end
          PASS2_BACKWARD: begin
            if (reader_done[e]) begin
              state[e] <= IDLE;
            end
          end
          default: begin
            state[e] <= IDLE;
          end
        endcase
      end
    end
  end

  // Armed by the first reset, so a random start state trips no check
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!((state[0] == PASS2_FORWARD) && (state[1] == PASS2_FORWARD)));
    end
  end

endmodule
