# ============================================================================
# route.tcl  Detailed routing of the partition
# ============================================================================

source flow/part/corners.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)

set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt \
               -bottom_routing_layer M2 \
               -top_routing_layer M6 \
               -verbose 1

write_db $::env(OUT_DB)
