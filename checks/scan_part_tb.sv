// ============================================================================
// scan_part_tb.sv  Scan shift through every chain of the partition
// ============================================================================

`timescale 1ns/1ps

module scan_part_tb;

  import ftnd_pkg::*;

  localparam real SHIFT_PERIOD_NS = 4.0;
  localparam int  TIMEOUT_SHIFTS  = 4000;

  logic                        clk = 1'b0;
  logic [PART_SCAN_CHAINS-1:0] scan_in;
  logic [PART_SCAN_CHAINS-1:0] scan_out;
  logic [PART_SCAN_CHAINS-1:0] finished;
  logic [PART_SCAN_CHAINS-1:0] passed;
  int                          length [PART_SCAN_CHAINS];

  // ==========================================================================
  // Partition
  // ==========================================================================

  // Functional inputs are held at 0, since with scan_en high no flop takes
  // its functional input.
  ftnd_part dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .smp_valid  (1'b0),
    .smp_mark   (1'b0),
    .smp_data   (32'd0),
    .smp_credit (),
    .llr_valid  (),
    .llr_data   (),
    .llr_credit (1'b0),
    .coef_valid (1'b0),
    .coef_index (4'd0),
    .coef_data  (8'd0),
    .coef_busy  (),
    .mbist_run  (1'b0),
    .mbist_done (),
    .mbist_fail (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;

  // ==========================================================================
  // Chains
  // ==========================================================================

  for (genvar c = 0; c < PART_SCAN_CHAINS; c++) begin : g_chain
    scan_chain_check #(
      .NAME ($sformatf("part.%0d", c))
    ) u_check (
      .shift_clk    (clk),
      .shift_enable (1'b1),
      .scan_out     (scan_out[c]),
      .scan_in      (scan_in[c]),
      .finished     (finished[c]),
      .passed       (passed[c]),
      .length       (length[c])
    );
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  initial begin
    fork
      wait (&finished);
      begin
        repeat (TIMEOUT_SHIFTS) @(posedge clk);
        $error("timeout: chains finished %b", finished);
      end
    join_any
    disable fork;

    if (&finished && &passed) begin
      $display("CHECK PASS scan shift of %0d partition chains", PART_SCAN_CHAINS);
    end else begin
      $error("CHECK FAIL scan shift: chains passed %b", passed);
    end
    $finish;
  end

endmodule
