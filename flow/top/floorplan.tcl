# ============================================================================
# floorplan.tcl  Die, rows and tracks of the cluster
# ============================================================================

source flow/platform.tcl
read_verilog $::env(NETLIST)
link_design ftnd_cluster

initialize_floorplan -die_area $::env(DIE) -core_area $::env(CORE) -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

report_design_area
write_def $::env(OUT_DEF)
