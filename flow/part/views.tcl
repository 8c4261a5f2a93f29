# ============================================================================
# views.tcl  LEF and one corner's Liberty of the routed partition
# ============================================================================

# Each corner is written in a session of its own: with several corners
# loaded, the fast view takes the slow clock-to-output and hides hold at the
# cluster.
source flow/platform.tcl
read_db $::env(IN_DB)

# The cluster's own repeaters drive these pins, and a driving cell in the
# constraints would count into every arc of the view.
set abstract_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(IN_SPEF)

write_timing_model -library_name ftnd_part_$::env(CORNER) -cell_name ftnd_part $::env(OUT_LIB)
if {$::env(OUT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
