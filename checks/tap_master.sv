// ============================================================================
// tap_master.sv  IEEE 1149.1 master for the check benches
// ============================================================================

`timescale 1ns/1ps

module tap_master #(
  parameter real HALF_PERIOD_NS = 10.0
) (
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  // tck rests low between operations, so the TAP sees no edge unless a task
  // runs.
  int unknown_tdo;

  initial begin
    tck         = 1'b0;
    tms         = 1'b1;
    tdi         = 1'b0;
    unknown_tdo = 0;
  end

  // One tck cycle. tdo is read just before the rising edge, where it holds
  // the bit driven on the previous falling edge.
  task automatic cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(HALF_PERIOD_NS);
    tdo_value = tdo;
    if ($isunknown(tdo)) begin
      unknown_tdo++;
    end
    tck = 1'b1;
    #(HALF_PERIOD_NS);
    tck = 1'b0;
  endtask

  task automatic idle(input int cycles);
    logic ignored;

    repeat (cycles) cycle(1'b0, 1'b0, ignored);
  endtask

  // Test-Logic-Reset by five cycles with tms high, then Run-Test/Idle
  task automatic reset_by_tms();
    logic ignored;

    repeat (5) cycle(1'b1, 1'b0, ignored);
    cycle(1'b0, 1'b0, ignored);
  endtask

  // From Run-Test/Idle through Shift-IR and back
  task automatic load_instruction(input logic [3:0] instruction);
    logic ignored;

    cycle(1'b1, 1'b0, ignored);
    cycle(1'b1, 1'b0, ignored);
    cycle(1'b0, 1'b0, ignored);
    cycle(1'b0, 1'b0, ignored);
    for (int i = 0; i < 4; i++) begin
      cycle(i == 3, instruction[i], ignored);
    end
    cycle(1'b1, 1'b0, ignored);
    cycle(1'b0, 1'b0, ignored);
  endtask

  // From Run-Test/Idle through Capture-DR and Shift-DR, LSB first, then
  // Update-DR and back. update_time is the edge at which Update-DR acts.
  task automatic scan_data(input int bits, input logic [31:0] shifted_in,
                           output logic [31:0] captured, output realtime update_time);
    logic bit_out;

    captured = '0;
    cycle(1'b1, 1'b0, bit_out);
    cycle(1'b0, 1'b0, bit_out);
    cycle(1'b0, 1'b0, bit_out);
    for (int i = 0; i < bits; i++) begin
      cycle(i == bits - 1, shifted_in[i], bit_out);
      captured[i] = bit_out;
    end
    cycle(1'b1, 1'b0, bit_out);
    update_time = $realtime + HALF_PERIOD_NS;
    cycle(1'b0, 1'b0, bit_out);
  endtask

endmodule
