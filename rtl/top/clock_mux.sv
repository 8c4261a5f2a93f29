// ============================================================================
// clock_mux.sv  Test clock multiplexer of the AXI domain
// ============================================================================

module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic muxed_clk
);

  // The select changes only while both inputs are gated off, so a plain
  // multiplexer cannot glitch.
  assign muxed_clk = select_test ? test_clk : functional_clk;

endmodule
