# ============================================================================
# synth.tcl  Synthesis script of one level
# ============================================================================

set top      $::env(DESIGN)
set out_dir  $::env(OUT_DIR)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Cells first, since the first library sets the time unit, and macros last.
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set blackboxes {}
foreach box $::env(BLACKBOXES) {
  lappend blackboxes -blackbox $box
}
read_rtl -top $top {*}$blackboxes {*}$::env(RTL_FILES)

# Registers keep their names and polarity, so that the sign-off proof and
# the scan swap find every flop of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results                    > $out_dir/results.txt
report_estimate -path_count 4     > $out_dir/estimate.txt
report_cell_usage -flat           > $out_dir/cells.txt
write_register_record -flat       $out_dir/registers.tsv
write_netlist -flat               $out_dir/synth.v
