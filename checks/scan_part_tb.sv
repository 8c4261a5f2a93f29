// ============================================================================
// scan_part_tb.sv  Scan shift through every chain of the partition
// ============================================================================

`timescale 1ns/1ps

module scan_part_tb;

  import ftnd_pkg::*;
  import scan_description_pkg::*;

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

  // Flop outputs in the order of the scan description. The partition's
  // chains can shift only on clk.
  scan_probes u_probes ();

  logic [PART_SCAN_CHAINS-1:0] on_clk = '0;
  logic [PART_SCAN_CHAINS-1:0] listed_clock;

  for (genvar c = 0; c < PART_SCAN_CHAINS; c++) begin : g_chain
    assign listed_clock[c] = on_clk[c] & clk;

    scan_chain_check #(
      .NAME  ($sformatf("part.%0d", c)),
      .INDEX (c)
    ) u_check (
      .shift_clk    (clk),
      .shift_enable (1'b1),
      .scan_out     (scan_out[c]),
      .listed_clock (listed_clock[c]),
      .flops        (u_probes.state[c]),
      .scan_in      (scan_in[c]),
      .finished     (finished[c]),
      .passed       (passed[c]),
      .length       (length[c])
    );
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  string description;
  int    description_faults = 0;

  initial begin
    if (!$value$plusargs("scan_description=%s", description)) begin
      $error("no scan description given (+scan_description=FILE)");
      description_faults++;
    end else begin
      description_faults += read_scan_description(description);
      if (listed_design != "ftnd_part" || listed_count != PART_SCAN_CHAINS) begin
        $error("scan description %s: %0d chains of %s, expected %0d of ftnd_part", description,
               listed_count, listed_design, PART_SCAN_CHAINS);
        description_faults++;
      end
      foreach (listed_chains[c]) begin
        if (c >= 0 && c < PART_SCAN_CHAINS) begin
          on_clk[c] = (listed_chains[c].clock == "clk");
        end
      end
    end

    fork
      wait (&finished);
      begin
        repeat (TIMEOUT_SHIFTS) @(posedge clk);
        $error("timeout: chains finished %b", finished);
      end
    join_any
    disable fork;

    if (&finished && &passed && description_faults == 0) begin
      $display("CHECK PASS scan shift of %0d partition chains, as listed in %s (%s, commit %s)",
               PART_SCAN_CHAINS, description, listed_source, listed_commit);
    end else begin
      $error("CHECK FAIL scan shift: chains passed %b, %0d faults in reading %s", passed,
             description_faults, description);
    end
    $finish;
  end

endmodule
