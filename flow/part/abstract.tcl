# ============================================================================
# abstract.tcl  LEF and one corner's Liberty of the placed partition
# ============================================================================

# Each corner is written in a session of its own, because a view written
# beside other corners takes the slow corner's clock-to-output.
source flow/platform.tcl
read_db $::env(IN_DB)

# The cluster's own cells drive these pins, so the view is written without
# the constraints' driving cell, which would count into every arc.
set abstract_view 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ftnd_part_$::env(CORNER) -cell_name ftnd_part $::env(OUT_LIB)
if {$::env(OUT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
