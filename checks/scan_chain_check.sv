// ============================================================================
// scan_chain_check.sv  Flush and pattern check of one scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_chain_check #(
  parameter string NAME         = "chain",
  parameter int    FILL_BITS    = 768,
  parameter int    PATTERN_BITS = 768,
  parameter int    WINDOW_BITS  = 768
) (
  input  logic shift_clk,
  input  logic shift_enable,
  input  logic scan_out,
  output logic scan_in,
  output logic finished,
  output logic passed,
  output int   length
);

  localparam int TOTAL_BITS = FILL_BITS + 1 + PATTERN_BITS + WINDOW_BITS;

  // Stream: zeros that flush the chain, a single marker, a random pattern
  // and zeros again. observed[k] is scan_out after k shifts, and stream[k]
  // enters the chain with shift k + 1.
  logic stream   [TOTAL_BITS];
  logic observed [TOTAL_BITS];
  int   shifts;
  logic inversion;
  int   mismatches;

  initial begin
    for (int k = 0; k < TOTAL_BITS; k++) begin
      stream[k]   = 1'b0;
      observed[k] = 1'bx;
    end
    stream[FILL_BITS] = 1'b1;
    for (int k = FILL_BITS + 1; k <= FILL_BITS + PATTERN_BITS; k++) begin
      stream[k] = 1'($urandom);
    end
    shifts   = 0;
    finished = 1'b0;
    passed   = 1'b0;
    length   = -1;
    scan_in  = stream[0];
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // The chain shifts on the rising edge, so scan_out is read and scan_in
  // changed half a cycle later, on the falling edge of the chain's own clock.
  always @(negedge shift_clk) begin
    if (shift_enable === 1'b1 && !finished) begin
      shifts = shifts + 1;
      observed[shifts] = scan_out;
      if (shifts == TOTAL_BITS - 1) begin
        evaluate();
        finished = 1'b1;
      end else begin
        scan_in = stream[shifts];
      end
    end
  end

  // ==========================================================================
  // Evaluation
  // ==========================================================================

  // The flushed chain shows a constant, which is its inversion. The marker
  // comes out after as many shifts as the chain has flops, and every later
  // bit must then equal the stream delayed by that length.
  task automatic evaluate();
    inversion  = observed[FILL_BITS];
    mismatches = 0;
    if ($isunknown(inversion)) begin
      $error("%s: scan_out is %b after %0d flushing shifts", NAME, inversion, FILL_BITS);
      return;
    end

    for (int k = FILL_BITS + 1; k <= FILL_BITS + WINDOW_BITS; k++) begin
      if (observed[k] !== inversion) begin
        length = k - FILL_BITS;
        break;
      end
    end
    if (length < 0) begin
      $error("%s: the marker did not come out within %0d shifts", NAME, WINDOW_BITS);
      return;
    end
    if ($isunknown(observed[FILL_BITS + length])) begin
      $error("%s: scan_out is %b after %0d shifts", NAME, observed[FILL_BITS + length],
             FILL_BITS + length);
      return;
    end

    for (int k = FILL_BITS; k < TOTAL_BITS; k++) begin
      if (observed[k] !== (stream[k - length] ^ inversion)) begin
        if (mismatches < 4) begin
          $error("%s: shift %0d gave %b, expected %b", NAME, k, observed[k],
                 stream[k - length] ^ inversion);
        end
        mismatches++;
      end
    end
    passed = (mismatches == 0);
    $display("scan chain %s  length %0d  inversion %0d  bits compared %0d  mismatches %0d",
             NAME, length, inversion, TOTAL_BITS - FILL_BITS, mismatches);
  endtask

endmodule
