// ============================================================================
// activity_window.sv  Switching activity of a bench's design in a window
// ============================================================================

`timescale 1ns/1ps

// BENCH names the bench module and DUMP_DEPTH the levels to dump below its
// design (0 for all).
module activity_window;

  `BENCH bench ();

  string dump_file;
  real   from_ns;
  real   length_ns;

  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file))
      $fatal(1, "activity_window: +dump_file is missing");
    if (!$value$plusargs("from_ns=%f", from_ns))
      $fatal(1, "activity_window: +from_ns is missing");
    if (!$value$plusargs("length_ns=%f", length_ns))
      $fatal(1, "activity_window: +length_ns is missing");

    // The dump starts at the window, so that the file spans the window alone.
    #(from_ns);
    $dumpfile(dump_file);
    $dumpvars(`DUMP_DEPTH, bench.dut);
    #(length_ns);
    $dumpflush;
    $display("ACTIVITY window %0.1f ns to %0.1f ns of %m.bench.dut", from_ns, from_ns + length_ns);
    $finish;
  end

endmodule
