# ============================================================================
# grade_repair.tcl  Speed grade repair of a routed database
# ============================================================================

source $::env(CORNERS_SCRIPT)
source flow/part/summary.tcl
source flow/grade_classes.tcl
read_db $::env(IN_DB)

# The database holds only the LVT and RVT cells, and reading it marks
# every SLVT cell of the libraries unusable, so their LEF comes after it.
read_lef -library $::env(GRADE_LEF)
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set rules    $::env(PLATFORM_DIR)/rcx_patterns.rules
set level    $::env(LEVEL)
set reports  $::env(REPORT_DIR)

proc grade_step {stage} {
  global rules level reports
  extract_parasitics -for_timing -ext_model_file $rules
  stage_summary $stage $reports/grade_$stage.txt
  class_table $level $stage $reports/grade_${stage}_classes.txt
  report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 \
    > $reports/grade_${stage}_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 \
    > $reports/grade_${stage}_hold.txt
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

grade_step start
remove_fillers

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------
# Cells of the same footprint only, so placement and wiring stay. Hold is
# kept at the ECO margin on the cells that repair adds, and narrow ends
# that still meet it get no padding.
set extract_args [list -ext_model_file $rules]
repair_routed_timing -rounds $::env(ROUNDS) -setup_margin $::env(SETUP_MARGIN) \
  -hold_margin $::env(HOLD_MARGIN) -extract_args $extract_args \
  -repair_args {-sequence vt_swap -match_cell_footprint} \
  -hold_args {-hold_missed_only} -skip_layers
set slack [grade_step swap]

# ----------------------------------------------------------------------------
# Sizing and buffering
# ----------------------------------------------------------------------------
# Only where swaps leave a miss. Cells stay where they are.
if {$slack < $::env(SETUP_MARGIN)} {
  repair_routed_timing -rounds $::env(ROUNDS) -setup_margin $::env(SETUP_MARGIN) \
    -hold_margin $::env(HOLD_MARGIN) -extract_args $extract_args \
    -repair_args {-skip_cell_moves} -hold_args {-hold_missed_only} -skip_layers
  grade_step size
}

# ----------------------------------------------------------------------------
# Antennas, fill and final database
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $reports/grade_antennas.txt]
if {$antennas > 0} {
  error "grade: $antennas antenna violations"
}
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db      $::env(OUT_DB)
write_def     $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)

extract_parasitics -ext_model_file $rules
write_spef $::env(OUT_SPEF)
read_spef $::env(OUT_SPEF)
stage_summary final $reports/grade_final.txt
class_table $level final $reports/grade_final_classes.txt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 \
  > $reports/grade_final_setup.txt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 \
  > $reports/grade_final_hold.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout \
  > $reports/grade_final_electrical.txt
