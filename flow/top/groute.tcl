# ============================================================================
# groute.tcl  Global routing and timing repair of the cluster
# ============================================================================

source flow/top/corners.tcl
source flow/part/summary.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) $::env(GRT_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORT_DIR)/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
stage_summary global $::env(REPORT_DIR)/groute_before.txt

# ----------------------------------------------------------------------------
# Timing repair on the routes
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/groute_congestion_final.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
stage_summary groute $::env(REPORT_DIR)/groute.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout \
  > $::env(REPORT_DIR)/groute_electrical.txt

write_db $::env(OUT_DB)
