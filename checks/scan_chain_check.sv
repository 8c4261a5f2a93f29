// ============================================================================
// scan_chain_check.sv  Flush, pattern and description of one scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_chain_check
  import scan_description_pkg::*;
#(
  parameter string NAME         = "chain",
  parameter int    INDEX        = 0,
  parameter int    FILL_BITS    = 768,
  parameter int    PATTERN_BITS = 768,
  parameter int    WINDOW_BITS  = 768,
  parameter int    FLOP_BITS    = 768,
  parameter int    ORDER_SHIFTS = 64
) (
  input  logic                 shift_clk,
  input  logic                 shift_enable,
  input  logic                 scan_out,
  input  logic                 listed_clock,
  input  logic [FLOP_BITS-1:0] flops,
  output logic                 scan_in,
  output logic                 finished,
  output logic                 passed,
  output int                   length
);

  localparam int  TOTAL_BITS     = FILL_BITS + 1 + PATTERN_BITS + WINDOW_BITS;
  localparam int  ORDER_LAST     = FILL_BITS + PATTERN_BITS + 1;
  localparam int  ORDER_FIRST    = ORDER_LAST - ORDER_SHIFTS + 1;
  localparam real EDGE_TOLERANCE = 0.001;

  // Stream: zeros that flush the chain, a single marker, a random pattern
  // and zeros again. observed[k] is scan_out after k shifts, and stream[k]
  // enters the chain with shift k + 1.
  logic stream   [TOTAL_BITS];
  logic observed [TOTAL_BITS];
  int   shifts;
  logic inversion;
  int   mismatches;
  int   disagreements;

  initial begin
    for (int k = 0; k < TOTAL_BITS; k++) begin
      stream[k]   = 1'b0;
      observed[k] = 1'bx;
    end
    stream[FILL_BITS] = 1'b1;
    for (int k = FILL_BITS + 1; k <= FILL_BITS + PATTERN_BITS; k++) begin
      stream[k] = 1'($urandom);
    end
    shifts        = 0;
    disagreements = 0;
    finished      = 1'b0;
    passed        = 1'b0;
    length        = -1;
    scan_in       = stream[0];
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
      if (shifts >= ORDER_FIRST && shifts <= ORDER_LAST) begin
        compare_flops();
      end
      if (shifts == TOTAL_BITS - 1) begin
        evaluate();
        finished = 1'b1;
      end else begin
        scan_in = stream[shifts];
      end
    end
  end

  // ==========================================================================
  // Scan description
  // ==========================================================================

  // After the marker has passed, the chain holds random bits, so each flop
  // of the description must hold the bit that its position gives, inverted
  // as listed. The flop outputs are QN, which is the complement of the state.
  task automatic disagree(input string message);
    disagreements++;
    if (disagreements <= 4) begin
      $error("%s: %s", NAME, message);
    end
  endtask

  task automatic compare_flops();
    scan_chain_listing chain;
    logic              expected;

    if (!listed_chains.exists(INDEX)) begin
      return;
    end
    chain = listed_chains[INDEX];
    if (chain.flops.size() > FLOP_BITS) begin
      return;
    end
    foreach (chain.flops[i]) begin
      expected = stream[shifts - 1 - i] ^ chain.inverted[i];
      if (~flops[i] !== expected) begin
        disagree($sformatf("listed flop %0d, %s, holds %b after %0d shifts, expected %b", i,
                           chain.flops[i], ~flops[i], shifts, expected));
      end
    end
  endtask

  // The chain's output must change only on the edges of its listed clock.
  realtime listed_rise = -1.0;
  realtime changed_at;

  always @(posedge listed_clock) begin
    listed_rise = $realtime;
  end

  always @(scan_out) begin
    if (shift_enable === 1'b1 && !finished && shifts > 0) begin
      changed_at = $realtime;
      #(EDGE_TOLERANCE);
      if (changed_at - listed_rise > EDGE_TOLERANCE) begin
        disagree($sformatf("scan_out changed at %0.3f ns, off the edges of the listed clock %s",
                           changed_at, listed_chains.exists(INDEX) ?
                           listed_chains[INDEX].clock : "(none)"));
      end
    end
  end

  // Ports, length and inversion against the flush
  task automatic compare_listing();
    scan_chain_listing chain;

    if (!listed_chains.exists(INDEX)) begin
      disagree($sformatf("chain %0d is not in the scan description", INDEX));
      return;
    end
    chain = listed_chains[INDEX];
    if (chain.scan_in != $sformatf("scan_in[%0d]", INDEX) ||
        chain.scan_out != $sformatf("scan_out[%0d]", INDEX)) begin
      disagree($sformatf("the description gives ports %s and %s, the flush used scan_in[%0d]",
                         chain.scan_in, chain.scan_out, INDEX));
    end
    if (chain.flops.size() > FLOP_BITS) begin
      disagree($sformatf("the description lists %0d flops, more than the bench probes",
                         chain.flops.size()));
    end
    if (chain.length != length) begin
      disagree($sformatf("the description lists %0d flops, the flush measured %0d",
                         chain.length, length));
    end
    if (chain.inversion != int'(inversion)) begin
      disagree($sformatf("the description gives inversion %0d, the flush measured %0d",
                         chain.inversion, inversion));
    end
  endtask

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
    compare_listing();
    passed = (mismatches == 0) && (disagreements == 0);
    $display("scan chain %s  length %0d  inversion %0d  bits compared %0d  mismatches %0d  %s %0d",
             NAME, length, inversion, TOTAL_BITS - FILL_BITS, mismatches,
             "disagreements with the description", disagreements);
  endtask

endmodule
