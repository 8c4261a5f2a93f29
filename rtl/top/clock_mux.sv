// ============================================================================
// clock_mux.sv  Test clock multiplexer of the AXI domain
// ============================================================================

module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic muxed_clk
);

  logic select_n;

  // Kit cells stand here because synthesis of a plain multiplexer adds the
  // consensus term, which passes both clocks whatever the select. The select
  // changes only while both inputs are gated off, so the AND-OR cannot glitch.
  INVx1_ASAP7_75t_R u_select_inverter (
    .Y (select_n),
    .A (select_test)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .Y  (muxed_clk),
    .A1 (select_test),
    .A2 (test_clk),
    .B1 (select_n),
    .B2 (functional_clk)
  );

endmodule
