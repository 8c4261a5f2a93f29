# ============================================================================
# portfix_final.tcl  Final database of the port fix
# ============================================================================

# The layer resistances of setRC.tcl are read in the units of the loaded
# Liberty, so the slow views are read first; without them the vias lose
# their resistance in the extraction.
source flow/platform.tcl
read_def $::env(IN_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl

write_db      $::env(OUT_DB)
write_def     $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
