# ============================================================================
# report.tcl  Timing by path class, area and flavours of the partition
# ============================================================================

set reports $::env(REPORT_DIR)
file mkdir $reports

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------
# Each class is the worst setup path between the named cells or ports.
proc class_slack {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return [format "%-18s %10s" $label "no path"]
  }
  set path [lindex $paths 0]
  return [format "%-18s %10.1f  %s -> %s" $label [sta::time_sta_ui [$path slack]] \
            [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

set acs        [get_cells -quiet {*u_acs_forward* *u_acs_backward*}]
set canceller  [get_cells -quiet {*u_canceller*}]
set srams      [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set inputs     [delete_from_list [all_inputs] [get_ports clk]]

set classes {}
lappend classes [class_slack "all"]
lappend classes [class_slack "acs loop"       -from $acs -to $acs]
lappend classes [class_slack "canceller sum"  -to $canceller]
lappend classes [class_slack "sram read"      -from $srams]
lappend classes [class_slack "sram write"     -to $srams]
lappend classes [class_slack "input ports"    -from $inputs]
lappend classes [class_slack "output ports"   -to [all_outputs]]

set out [open $reports/classes.txt w]
puts $out [format "%-18s %10s  %s" "class" "slack ps" "worst path"]
foreach line $classes {
  puts $out $line
}
close $out

report_worst_slack -max -digits 1  > $reports/setup.txt
report_tns -digits 1              >> $reports/setup.txt
report_worst_slack -min -digits 1 >> $reports/setup.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/setup_ends.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $reports/setup_worst.txt
check_setup -verbose > $reports/check_setup.txt

# ----------------------------------------------------------------------------
# Area and flavours
# ----------------------------------------------------------------------------
report_design_area > $reports/area.txt

set flavours [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "TAPCELL*" [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set out [open $reports/flavours.txt w]
puts $out [format "%-6s %8d" cells $cells]
dict for {flavour count} $flavours {
  puts $out [format "%-6s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $out
