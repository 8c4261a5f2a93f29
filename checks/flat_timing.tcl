# ============================================================================
# flat_timing.tcl  Flat setup and hold of one mode and corner
# ============================================================================

source checks/flat_design.tcl

set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set estimate [expr {$::env(FLAT_ESTIMATE) ? "estimate" : "extracted"}]
set reports  $::env(FLAT_REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Classes of paths
# ----------------------------------------------------------------------------
# Paths between registers of either level are judged here, those that
# cross the partitions' boundary among them. Paths from or to the cluster's
# ports are listed too, but their budgets are judged by the cluster's
# sign-off against its own registers' mean clock arrival.
set registers         [all_registers]
set into_partitions   [get_pins -of_objects $partitions -filter "direction==input"]
set out_of_partitions [get_pins -of_objects $partitions -filter "direction==output"]
set classes [list \
  registers         [list -from $registers -to $registers] \
  into_partitions   [list -from $registers -through $into_partitions -to $registers] \
  out_of_partitions [list -from $registers -through $out_of_partitions -to $registers] \
  from_ports        [list -from [all_inputs]] \
  to_ports          [list -to [all_outputs]]]
set judged_figures {registers {setup hold} into_partitions {setup hold} out_of_partitions {setup hold}}

# A release's own constraints bound rst_n to both handshake ports from pin
# to pin. That bound is judged on setup; its hold is a false path.
if {$::env(FLAT_EXTRA_SDC) ne ""} {
  foreach port {in_ready out_valid} {
    lappend classes reset_$port [list -from [get_ports rst_n] -to [get_ports $port]]
    dict set judged_figures reset_$port setup
  }
}

# Worst path of a class as {slack startpoint endpoint}, or {} without one.
proc worst_path {delay options} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$options] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
                             [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Figures by class
# ----------------------------------------------------------------------------
set summary [open $::env(FLAT_SUMMARY) w]
set verdict PASS
foreach {class options} $classes {
  foreach {figure delay} {setup max hold min} {
    set judged [expr {$class in [dict keys $judged_figures] && $figure in [dict get $judged_figures $class]}]
    set path [worst_path $delay $options]
    if {$path eq ""} {
      set path {none - -}
    }
    lassign $path slack startpoint endpoint
    if {$slack ne "none"} {
      set slack [format %.1f $slack]
      if {$judged && $slack < 0} {
        set verdict FAIL
      }
    } elseif {$judged} {
      # A class between registers without a path means the mode or the
      # link went wrong, not that timing is met.
      set verdict FAIL
    }
    puts $summary [format "%-8s %-5s %-17s %-5s %9s %-9s %s -> %s" \
                     $mode $corner $class $figure $slack $estimate $startpoint $endpoint]
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Drivers of nets without a load (spare full adder outputs) carry no
# extraction; any other unannotated driver fails the session.
report_parasitic_annotation -report_unannotated > $reports/parasitics.txt
set annotation [open $reports/parasitics.txt]
set loaded_unannotated {}
foreach line [split [read $annotation] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {$pins eq ""} {
    set pins [get_ports -quiet $name]
  }
  if {$pins eq ""} {
    error "flat_timing: unannotated driver $name not found"
  }
  # An output with no net at all, as on a spare cell, loads nothing.
  set net [get_nets -quiet -of_objects $pins]
  if {$net eq ""} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0 ||
      [llength [get_ports -quiet -of_objects $net -filter "direction==output"]] > 0} {
    lappend loaded_unannotated $name
  }
}
close $annotation
if {[llength $loaded_unannotated] > 0} {
  set verdict FAIL
}
puts $summary [format "%-8s %-5s %-17s %d loaded nets without parasitics %s" $mode $corner parasitics \
                 [llength $loaded_unannotated] [lrange $loaded_unannotated 0 2]]

puts $summary "$mode $corner verdict $verdict $estimate"
close $summary

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
foreach {class options} $classes {
  report_checks {*}$options -path_delay min_max -group_path_count 5 \
    -format full_clock_expanded -digits 1 > $reports/$class.txt
}

puts "flat_timing: $mode $corner $verdict ($estimate)"
