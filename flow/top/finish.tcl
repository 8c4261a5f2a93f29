# ============================================================================
# finish.tcl  Antenna check, fill and final views of the cluster
# ============================================================================

source flow/top/corners.tcl
source flow/part/summary.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit states no antenna rules and has no diode cell, so any violation
# found here stops the stage rather than going to a repair.
set antennas [check_antennas -report_file $::env(REPORT_DIR)/final_antennas.txt]
if {$antennas > 0} {
  error "finish: $antennas antenna violations"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fillers only: decaps placed after routing can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final database, before extraction drops the router's patches
# ----------------------------------------------------------------------------
write_db      $::env(OUT_DB)
write_def     $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
read_spef $::env(OUT_SPEF)
stage_summary final $::env(REPORT_DIR)/final.txt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 \
  > $::env(REPORT_DIR)/final_setup.txt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 \
  > $::env(REPORT_DIR)/final_hold.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout \
  > $::env(REPORT_DIR)/final_electrical.txt
report_clock_skew -digits 1 > $::env(REPORT_DIR)/final_skew.txt
report_design_area > $::env(REPORT_DIR)/final_area.txt
