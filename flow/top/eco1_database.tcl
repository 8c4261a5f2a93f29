# ============================================================================
# eco1_database.tcl  Cluster database of release 1.1
# ============================================================================

# The cluster's 1.0 layout is taken whole, read with the 1.1 partition's
# views, and written as the database that release 1.1 signs off.
source flow/platform.tcl
read_db $::env(IN_DB)

write_db      $::env(OUT_DB)
write_def     $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
