// ============================================================================
// ftnd_ingress.sv  Sample FIFO, window count and 4-to-3 repacking
// ============================================================================

module ftnd_ingress
  import ftnd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Sample beats, registered at the port
  input  logic             smp_valid,
  input  logic             smp_mark,
  input  logic [31:0]      smp_data,
  output logic             smp_credit,

  // Window load into the owner's sample RAM
  input  logic [1:0]       load_enable,
  output logic             load_start,
  output logic             load_engine,
  output logic             load_mark,
  output logic [1:0]       load_valid,
  output logic [5:0]       load_address,
  output logic [26:0]      load_data,
  input  logic [1:0]       load_ready
);

  localparam int DEPTH_BITS = (SMP_FIFO_BEATS <= 16) ? 4 : 5;

  // ==========================================================================
  // Beat FIFO
  // ==========================================================================

  logic [32:0]         entry [SMP_FIFO_BEATS];
  logic [DEPTH_BITS:0] write_pointer;
  logic [DEPTH_BITS:0] read_pointer;
  logic                fifo_empty;
  logic                fifo_full;
  logic [32:0]         head;
  logic                pop;

  assign fifo_empty = (write_pointer == read_pointer);
  assign fifo_full  = (write_pointer[DEPTH_BITS-1:0] == read_pointer[DEPTH_BITS-1:0])
                      && (write_pointer[DEPTH_BITS] != read_pointer[DEPTH_BITS]);
  assign head       = entry[read_pointer[DEPTH_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (smp_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      entry[write_pointer[DEPTH_BITS-1:0]] <= {smp_mark, smp_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_credit <= 1'b0;
    end else begin
      smp_credit <= pop;
    end
  end

  // ==========================================================================
  // Window load
  // ==========================================================================

  logic       loading;
  logic       owner;
  logic [5:0] beats;
  logic [5:0] words;
  logic [1:0] held;
  logic [7:0] hold [3];
  logic       emit;
  logic       emit_held;
  logic       emit_beat;
  logic       emit_flush;
  logic       window_end;
  logic [7:0] joined [7];

  assign load_start  = !loading && !fifo_empty && load_enable[owner];
  assign load_engine = owner;
  assign load_mark   = head[32];

  // Held samples first, then the beat at the FIFO head
  for (genvar i = 0; i < 7; i++) begin : g_joined
    logic [1:0] lane;

    assign lane = 2'(i) - held;

    always_comb begin
      if ((i < 3) && (2'(i) < held)) begin
        joined[i] = hold[(i < 3) ? i : 0];
      end else begin
        joined[i] = head[8*lane +: 8];
      end
    end
  end

  assign emit_held  = (held == 2'd3);
  assign emit_beat  = !emit_held && (beats != 6'(WINDOW_BEATS)) && !fifo_empty;
  assign emit_flush = !emit_held && (beats == 6'(WINDOW_BEATS)) && (held != 2'd0);
  assign emit       = loading && load_ready[owner] && (emit_held || emit_beat || emit_flush);
  assign pop        = emit && emit_beat;
  assign window_end = emit && (words == 6'(SMP_WORDS - 1));

  assign load_valid[0] = loading && !owner && (emit_held || emit_beat || emit_flush);
  assign load_valid[1] = loading && owner && (emit_held || emit_beat || emit_flush);
  assign load_address  = words;

  always_comb begin
    if (emit_held) begin
      load_data = {hold[2][7], hold[2], hold[1][7], hold[1], hold[0][7], hold[0]};
    end else if (emit_flush) begin
      load_data = {18'd0, hold[0][7], hold[0]};
    end else begin
      load_data = {joined[2][7], joined[2], joined[1][7], joined[1], joined[0][7], joined[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      owner   <= 1'b0;
      beats   <= '0;
      words   <= '0;
      held    <= '0;
    end else if (load_start) begin
      loading <= 1'b1;
    end else if (emit) begin
      if (window_end) begin
        loading <= 1'b0;
        owner   <= !owner;
        beats   <= '0;
        words   <= '0;
        held    <= '0;
      end else begin
        words <= words + 6'd1;
        if (emit_held) begin
          held <= 2'd0;
        end else if (emit_beat) begin
          beats <= beats + 6'd1;
          held  <= held + 2'd1;
        end else begin
          held <= 2'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit && emit_beat) begin
      hold[0] <= joined[3];
      hold[1] <= joined[4];
      hold[2] <= joined[5];
    end
  end

  // Armed by the first reset, so a random start state trips no check
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // In test mode the port carries scan data, so the sender's credit rule
  // is checked in functional operation only.
  always @(posedge clk) begin
    if (rst_n && checks_armed && !test_mode) begin
      assert (!(smp_valid && fifo_full));
    end
  end

endmodule
