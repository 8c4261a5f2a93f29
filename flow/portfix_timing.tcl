# ============================================================================
# portfix_timing.tcl  Slack of the port gates in one mode and corner
# ============================================================================

source flow/platform.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
read_spef $::env(IN_SPEF)

set out [open $::env(OUT_REPORT) w]
set tag [format "%-8s %-5s" $::env(MODE) $::env(CORNER)]

proc path_line {label paths} {
  global out tag
  if {[llength $paths] == 0} {
    puts $out [format "%s %-34s %9s %9s  %s" $tag $label - - "no timed path"]
    return
  }
  set path [lindex $paths 0]
  set arrival ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
  }
  puts $out [format "%s %-34s %9.1f %9.1f  %s" $tag $label [get_property $path slack] $arrival \
               [get_full_name [get_property $path startpoint]]]
}

# Bound D from rst_n and the clk paths through each gate
set gates [dict create {*}$::env(GATES)]
foreach port [dict keys $gates] {
  if {$port ni $::env(PORTS)} {
    error "portfix_timing: $port has a gate but is not in PORTS"
  }
}

foreach port $::env(PORTS) {
  if {[dict exists $gates $port]} {
    set gate [dict get $gates $port]
    path_line "rst_n to $port, max" \
      [find_timing_paths -from [get_ports rst_n] -to [get_ports $port] -path_delay max]
    path_line "clk to $port via $gate, max" \
      [find_timing_paths -through [get_pins $gate/A] -to [get_ports $port] -path_delay max]
    path_line "clk to $port via $gate, min" \
      [find_timing_paths -through [get_pins $gate/A] -to [get_ports $port] -path_delay min]
  }

  # Port register paths, as in a release without the gates
  path_line "clk to $port, max" \
    [find_timing_paths -from [all_registers -clock_pins] -to [get_ports $port] -path_delay max]
  path_line "clk to $port, min" \
    [find_timing_paths -from [all_registers -clock_pins] -to [get_ports $port] -path_delay min]
}
close $out
