// ============================================================================
// macro_activity.sv  Access counter bound into each macro model
// ============================================================================

`timescale 1ns/1ps

module macro_activity #(
  parameter int WORDS        = 256,
  parameter int ADDRESS_BITS = 8
) (
  input logic                    clk,
  input logic                    ce_in,
  input logic                    we_in,
  input logic [ADDRESS_BITS-1:0] addr_in
);

  string name;
  bit    written [WORDS];
  bit    read    [WORDS];

  initial begin
    name = $sformatf("%m");
    macro_tally_pkg::names.push_back(name);
    macro_tally_pkg::words[name]      = WORDS;
    macro_tally_pkg::writes[name]     = 0;
    macro_tally_pkg::reads[name]      = 0;
    macro_tally_pkg::written[name]    = 0;
    macro_tally_pkg::read_words[name] = 0;
    macro_tally_pkg::unknown[name]    = 0;
  end

  // Accesses are counted on the macro's own clock while the bench counts;
  // an unknown enable or address on an edge is counted apart.
  always @(posedge clk) begin
    if (macro_tally_pkg::counting) begin
      if ($isunknown(ce_in) || (ce_in === 1'b1 && ($isunknown(we_in) || $isunknown(addr_in)))) begin
        macro_tally_pkg::unknown[name]++;
      end else if (ce_in === 1'b1 && we_in === 1'b1) begin
        macro_tally_pkg::writes[name]++;
        if (!written[addr_in]) begin
          written[addr_in] = 1'b1;
          macro_tally_pkg::written[name]++;
        end
      end else if (ce_in === 1'b1) begin
        macro_tally_pkg::reads[name]++;
        if (!read[addr_in]) begin
          read[addr_in] = 1'b1;
          macro_tally_pkg::read_words[name]++;
        end
      end
    end
  end

endmodule
