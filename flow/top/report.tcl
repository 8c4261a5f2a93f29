# ============================================================================
# report.tcl  Timing by path class and area of the cluster
# ============================================================================

set reports $::env(REPORT_DIR)
file mkdir $reports

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------
# Each class is the worst setup path between the named cells, pins or ports.
proc class_slack {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return [format "%-18s %10s" $label "no path"]
  }
  set path [lindex $paths 0]
  return [format "%-18s %10.1f  %s -> %s" $label [sta::time_sta_ui [$path slack]] \
            [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

set part_inputs  [get_pins -filter "direction == input" u_part*/*]
set part_outputs [get_pins -filter "direction == output" u_part*/*]
set bus_ports    [get_ports s_axi_*]

set classes {}
lappend classes [class_slack "all"]
lappend classes [class_slack "to partitions"   -to $part_inputs]
lappend classes [class_slack "from partitions" -from $part_outputs]
lappend classes [class_slack "ingress"         -from [get_ports {in_valid in_data[*]}]]
lappend classes [class_slack "egress"          -to [get_ports {out_valid out_llr[*]}]]
lappend classes [class_slack "axi ports"       -through $bus_ports]
lappend classes [class_slack "tap ports"       -through [get_ports {tap_tms tap_tdi tap_tdo}]]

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
# Area
# ----------------------------------------------------------------------------
report_design_area > $reports/area.txt
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match "TAPCELL*" [$master getName]]} {
    incr cells
  }
}
set out [open $reports/cells.txt w]
puts $out [format "%-6s %8d" cells $cells]
close $out
