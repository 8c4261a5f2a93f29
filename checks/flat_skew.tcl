# ============================================================================
# flat_skew.tcl  Clock skew over the registers of both levels
# ============================================================================

source checks/flat_design.tcl

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set limit  $::env(FLAT_SKEW_LIMIT)

# Skew is the spread of nominal arrival times, so the OCV derates go.
unset_timing_derate

# ----------------------------------------------------------------------------
# Spread of each clock
# ----------------------------------------------------------------------------
# A clock's registers are the flip-flops that it triggers at both levels.
# SRAM clock pins are listed apart, because the trees place them on
# purpose, and held to the limit together with the flip-flops.
set summary [open $::env(FLAT_SUMMARY) w]
set verdict PASS
set expected [dict create \
  func  {clk axi_clk tck} \
  shift {clk tck shift_clk0 shift_clk1 shift_clk2 shift_clk3}]
if {![dict exists $expected $mode]} {
  error "flat_skew: no clocks listed for mode $mode"
}
set measured_clocks {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set entries {}
  foreach entry [register_latencies $clock] {
    set macro [string match fakeram* [get_property [get_property [lindex $entry 0] instance] ref_name]]
    lappend entries [linsert $entry end $macro]
  }
  foreach group {registers macros all} {
    set early {}
    set late {}
    set counts [dict create partition 0 cluster 0]
    foreach entry $entries {
      lassign $entry pin latency level macro
      if {$group ne "all" && ($group eq "macros") != $macro} {
        continue
      }
      dict incr counts $level
      if {$early eq "" || $latency < [lindex $early 0]} {
        set early [list $latency [get_full_name $pin]]
      }
      if {$late eq "" || $latency > [lindex $late 0]} {
        set late [list $latency [get_full_name $pin]]
      }
    }
    if {$early eq ""} {
      continue
    }
    set skew [expr {[lindex $late 0] - [lindex $early 0]}]
    set judged [expr {$group ne "macros" && [dict get $counts cluster] + [dict get $counts partition] > 1}]
    if {$judged && $group eq "registers"} {
      lappend measured_clocks $name
    }
    if {$judged && $skew > $limit} {
      set verdict FAIL
    }
    # Before the cluster's tree its registers carry a set latency, so only
    # the partitions' registers are measured.
    set measured [expr {$::env(FLAT_TOP_TREE) ? "both levels" : "partitions"}]
    puts $summary [format "%-5s %-5s %-11s %-9s %6d %6d %7.1f %7.1f %7.1f %-11s %s .. %s" \
                     $mode $corner $name $group [dict get $counts partition] \
                     [dict get $counts cluster] [lindex $early 0] [lindex $late 0] $skew \
                     [string map {" " _} $measured] [lindex $early 1] [lindex $late 1]]
  }
}
# Every clock and shift phase of the mode must have been measured.
foreach name [dict get $expected $mode] {
  if {$name ni $measured_clocks} {
    puts $summary [format "%-5s %-5s %-11s no registers measured" $mode $corner $name]
    set verdict FAIL
  }
}
if {$verdict eq "PASS" && !$::env(FLAT_TOP_TREE)} {
  set verdict OPEN
}
puts $summary "$mode $corner verdict $verdict"
close $summary

report_clock_skew -digits 1 > $::env(FLAT_REPORTS)/clock_skew.txt
puts "flat_skew: $mode $corner $verdict"
