// ============================================================================
// tap_controller.sv  IEEE 1149.1 test access port
// ============================================================================

module tap_controller
  import ftnd_pkg::*;
(
  input  logic                  tck,
  input  logic                  clear_n,
  input  logic                  trst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,

  // BIST sequencer, core clock
  output logic                  mbist_request,
  input  logic                  mbist_done,
  input  logic                  mbist_fail_any,
  input  logic [PARTITIONS-1:0] mbist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1F7D_0001;

  localparam logic [3:0] IDCODE       = 4'b0001;
  localparam logic [3:0] MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [31:0] data_shifted;
  logic [31:0] capture_value;
  logic        done_synced;

  // ==========================================================================
  // State machine
  // ==========================================================================

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  // Every TAP flop clears asynchronously, so the TAP resets with tck stopped.
  always_ff @(posedge tck or negedge clear_n) begin
    if (!clear_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  always_ff @(posedge tck or negedge clear_n) begin
    if (!clear_n) begin
      instruction_shift <= 4'd0;
      instruction       <= IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction       <= IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0001;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction       <= instruction_shift;
        default:          ;
      endcase
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // The fail bits change in the core clock domain and are taken only once the
  // synchronized done flag shows them settled.
  sync_2ff u_done_sync (
    .clk     (tck),
    .clear_n (trst_n),
    .data    (mbist_done),
    .synced  (done_synced)
  );

  always_comb begin
    capture_value = 32'd0;
    case (instruction)
      IDCODE: begin
        capture_value = IDCODE_VALUE;
      end
      MBIST_CTRL: begin
        capture_value[0] = mbist_request;
      end
      MBIST_STATUS: begin
        capture_value[0] = done_synced;
        if (done_synced) begin
          capture_value[1]   = mbist_fail_any;
          capture_value[9:2] = mbist_fail;
        end
      end
      default: begin
        capture_value = 32'd0;
      end
    endcase
  end

  // One shift register serves all data registers, and tdi enters at the top
  // bit of the selected one.
  always_comb begin
    data_shifted = {tdi, data_shift[31:1]};
    case (instruction)
      IDCODE:       data_shifted[31] = tdi;
      MBIST_STATUS: data_shifted[9]  = tdi;
      default:      data_shifted[0]  = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge clear_n) begin
    if (!clear_n) begin
      data_shift    <= 32'd0;
      mbist_request <= 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: mbist_request <= 1'b0;
        CAPTURE_DR:       data_shift    <= capture_value;
        SHIFT_DR:         data_shift    <= data_shifted;
        UPDATE_DR: begin
          if (instruction == MBIST_CTRL) begin
            mbist_request <= data_shift[0];
          end
        end
        default:          ;
      endcase
    end
  end

  // ==========================================================================
  // Test data out
  // ==========================================================================

  always_ff @(negedge tck or negedge clear_n) begin
    if (!clear_n) begin
      tdo <= 1'b0;
    end else begin
      case (state)
        SHIFT_IR: tdo <= instruction_shift[0];
        SHIFT_DR: tdo <= data_shift[0];
        default:  tdo <= 1'b0;
      endcase
    end
  end

endmodule
