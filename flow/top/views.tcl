# ============================================================================
# views.tcl  LEF and one corner's Liberty of the routed cluster
# ============================================================================

# Each corner is written in a session of its own, as for the partition.
source flow/platform.tcl
read_db $::env(IN_DB)

# The chip's own repeaters drive the ports, and a driving cell in the
# constraints would count into every arc of the view.
set abstract_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(IN_SPEF)

write_timing_model -library_name ftnd_cluster_$::env(CORNER) -cell_name ftnd_cluster $::env(OUT_LIB)
if {$::env(OUT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
