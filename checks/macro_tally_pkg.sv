// ============================================================================
// macro_tally_pkg.sv  Access counts of every macro in a BIST run
// ============================================================================

package macro_tally_pkg;

  bit    counting = 1'b0;
  string names [$];
  int    words [string];
  int    writes [string];
  int    reads [string];
  int    written [string];
  int    read_words [string];
  int    unknown [string];

endpackage
