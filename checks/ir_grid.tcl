# ============================================================================
# ir_grid.tcl  Static IR drop of one level in one mode
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_db $::env(IR_DB)
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(IR_SPEF)

set out $::env(IR_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
if {$::env(IR_VCD) ne ""} {
  read_vcd -nets -scope $::env(IR_SCOPE) $::env(IR_VCD)
} else {
  # Shift with random fill: every scan cell toggles in half the shifts of
  # its clock, and the logic behind the scan cells and inputs takes that on.
  set shift_clock $::env(IR_SHIFT_CLOCK)
  set scan_cells [get_cells -filter "ref_name=~$::env(IR_SCAN_CELL)*" *]
  set_power_activity -input -activity 0.5 -clock $shift_clock
  set_power_activity -pins [get_pins -of_objects $scan_cells -filter "direction==output"] \
    -activity 0.5 -clock $shift_clock
  puts "ir_grid: [llength $scan_cells] scan cells toggle in half the shifts of $shift_clock"
}
report_activity_annotation > $out/activity.txt

# ----------------------------------------------------------------------------
# Macro and block power
# ----------------------------------------------------------------------------
# Each line of the power file names a master and the watts of each of its
# instances, which replace what the libraries give.
set fixed_instances {}
set power_file [open $::env(IR_INST_POWER)]
set fixed_file [open $out/fixed.txt w]
foreach line [split [read $power_file] "\n"] {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line master watts
  foreach inst [get_cells -filter "ref_name==$master" *] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power $watts
    lappend fixed_instances $inst
    puts $fixed_file "[get_full_name $inst] $master $watts"
  }
}
close $power_file
close $fixed_file
if {[llength $fixed_instances] == 0} {
  error "ir_grid: no instance of the masters in $::env(IR_INST_POWER)"
}

report_power -digits 6 -format json > $out/power.json
report_power -digits 6 -format json -instances $fixed_instances > $out/fixed_power.json

# Power alone
if {$::env(IR_POWER_ONLY)} {
  puts "ir_grid: power only, no grid analysis"
  exit 0
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# A block is fed over all of its top-layer pins. A level with bumps is fed
# at each bump's points on the strap of its own net, read from the bump
# file.
proc feed_options {net} {
  global out
  if {$::env(IR_BUMPS) eq ""} {
    return {-source_type FULL}
  }
  set bumps [open $::env(IR_BUMPS)]
  set text [read $bumps]
  close $bumps
  if {![regexp "sources\\.$net = \\\[(.*?)\\\]\\n" $text all points]} {
    error "ir_grid: no bumps of $net in $::env(IR_BUMPS)"
  }
  set voltage [expr {$net eq "VDD" ? $::env(IR_SUPPLY) : 0.0}]
  set vsrc [open $out/$net.vsrc w]
  foreach {all layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $points] {
    puts $vsrc "$x,$y,$::env(IR_POINT_SIZE),$voltage"
  }
  close $vsrc
  return [list -vsrc $out/$net.vsrc]
}

# ----------------------------------------------------------------------------
# Drop of each rail
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
# The kit gives M8 and M9 no resistance, so they take the value that
# sign-off gives them.
set_layer_rc -layer M8 -resistance $::env(IR_UPPER_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(IR_UPPER_RESISTANCE)
foreach fault_file $::env(IR_FAULT) {
  puts "ir_grid: fault inserted from $fault_file"
  source $fault_file
}

set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net {*}[feed_options $net] -voltage_file $out/$net.csv
}
puts "ir_grid: [llength $fixed_instances] instances at fixed power"
