# ============================================================================
# top_parasitics.tcl  Estimated parasitics of the placed cluster
# ============================================================================

read_db $::env(FLAT_TOP_DB)
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_TOP_LAYER) -clock M4-$::env(TOP_TOP_LAYER)

estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
