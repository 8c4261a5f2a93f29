# ============================================================================
# flat_design.tcl  Cluster and partitions linked flat for timing
# ============================================================================

# ----------------------------------------------------------------------------
# Views of one corner
# ----------------------------------------------------------------------------
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier ftnd_cluster

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(FLAT_TOP_SPEF)

# The partitions are the only hierarchical instances of the cluster's netlist.
set partitions [get_cells -filter "is_hierarchical==1" *]
set partition_names {}
foreach partition $partitions {
  lappend partition_names [get_full_name $partition]
  read_spef -path [get_full_name $partition] $::env(FLAT_PART_SPEF)
}
if {[llength $partitions] != 8} {
  error "flat: [llength $partitions] partitions linked, 8 expected"
}
set inside_partition "^([join $partition_names |])/"

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers once
# the cluster's tree is built, and from the ideal edge before.
set ::clock_tree_built $::env(FLAT_TOP_TREE)
read_sdc $::env(FLAT_SDC)
foreach sdc_file $::env(FLAT_EXTRA_SDC) {
  read_sdc $sdc_file
}

# The partition's constraints give its typical-only SRAM views twice the
# cell derate. Only the cluster's constraints are read here, so the same
# derate is set again.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

foreach fault_file $::env(FLAT_FAULT) {
  puts "flat: fault inserted from $fault_file"
  source $fault_file
}

# ----------------------------------------------------------------------------
# Clock latency of the registers
# ----------------------------------------------------------------------------
# Latency of each register clock pin on a clock, from the clock's rising
# edge; each element is {pin latency level}. all_registers also returns
# registers behind a clock multiplexer that case analysis turns away, so a
# pin counts only where the clock arrives under the mode. A pin that a
# generated clock also reaches counts for that clock alone, because its
# master passes the same gate. Registers on the falling edge (the TAP's TDO
# flop) are left out, since their edge is another clock event.
proc register_latencies {clock} {
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set name [get_full_name $clock]
  set generated [get_property $clock is_generated]
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set arriving [get_property $pin clocks]
    if {$name ni [lmap other $arriving {get_full_name $other}]} {
      continue
    }
    if {!$generated && 1 in [lmap other $arriving {get_property $other is_generated}]} {
      continue
    }
    set level [expr {[regexp $::inside_partition [get_full_name $pin]] ? "partition" : "cluster"}]
    set latency [expr {[get_property $pin arrival_max_rise] - $rise}]
    lappend latencies [list $pin $latency $level]
  }
  return $latencies
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$::env(FLAT_TOP_TREE)} {
  set_propagated_clock [all_clocks]
} else {
  # The cluster has no clock tree before its clock tree stage, and its clock
  # nets carry every sink unbuffered. Its clocks are therefore ideal, and
  # only the partitions' own trees are propagated, from the pins that their
  # clock port drives. Every clock then gets the mean latency of the
  # partitions' registers on it, or of all of them where it has none, as a
  # tree balanced to the partitions would give the cluster's registers.
  foreach partition $partitions {
    set_propagated_clock [get_pins -of_objects [get_nets [get_full_name $partition]/clk] \
                            -filter "direction==input"]
  }
  set total 0.0
  set count 0
  set mean_latency {}
  foreach clock [all_clocks] {
    set sum 0.0
    set members 0
    foreach entry [register_latencies $clock] {
      lassign $entry pin latency level
      if {$level eq "partition" && ![string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
        set sum [expr {$sum + $latency}]
        incr members
      }
    }
    if {$members > 0} {
      dict set mean_latency [get_full_name $clock] [expr {$sum / $members}]
      set total [expr {$total + $sum}]
      incr count $members
    }
  }
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set latency [expr {[dict exists $mean_latency $name] ? [dict get $mean_latency $name] : $total / $count}]
    set_clock_latency $latency $clock
    puts [format "flat: %-11s ideal latency %7.1f ps at the cluster's registers (estimate)" $name $latency]
  }
}
