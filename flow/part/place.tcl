# ============================================================================
# place.tcl  Global placement of the partition
# ============================================================================

source flow/platform.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

global_placement -timing_driven -routability_driven -density $::env(DENSITY) \
                 -pad_left 1 -pad_right 1

write_db $::env(OUT_DB)
