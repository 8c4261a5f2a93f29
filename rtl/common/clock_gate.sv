// ============================================================================
// clock_gate.sv  Integrated clock gate of the kit
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit cell is instantiated rather than a latch and an AND gate, so
  // synthesis, the clock tree and the netlist simulation all see one cell.
  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
