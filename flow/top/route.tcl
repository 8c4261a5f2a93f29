# ============================================================================
# route.tcl  Detailed routing of the cluster
# ============================================================================

source flow/top/corners.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt \
               -bottom_routing_layer M2 \
               -top_routing_layer $::env(TOP_LAYER) \
               -verbose 1

write_db $::env(OUT_DB)
