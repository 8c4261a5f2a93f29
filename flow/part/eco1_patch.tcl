# ============================================================================
# eco1_patch.tcl  Changed cones copied into the routed partition
# ============================================================================

source flow/platform.tcl
read_db $::env(IN_DB)
source $::env(CONE_FILE)
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental

set block [ord::get_db_block]
set db    [ord::get_db]
set report [open $::env(REPORT_DIR)/eco1_patch.txt w]

# ----------------------------------------------------------------------------
# Registers by their names before synthesis's suffix
# ----------------------------------------------------------------------------
proc plain {name} {
  return [lindex [split [string map {\\ {}} $name] "\$"] 0]
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[string first "\$" [$inst getName]] >= 0} {
    dict set registers [plain [$inst getName]] $inst
  }
}
set anchor [dict get $registers $::env(ANCHOR)]
set clock_net  [[$anchor findITerm CLK] getNet]
set enable_net [[$anchor findITerm SE] getNet]
set chain_net  [[$anchor findITerm SI] getNet]

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------
# Each is the scan twin of its synthesized flop, clocked from the anchor's
# leaf, and enters the anchor's chain ahead of the anchor.
set added {}
set new_registers {}
foreach entry $eco_registers {
  lassign $entry full_name master connections
  set name [plain $full_name]
  if {[dict exists $registers $name]} {
    continue
  }
  set scan_master [$db findMaster [string map {DFFHQN SDFH} $master]]
  if {$scan_master eq "NULL"} {
    error "eco1: no scan twin of $master"
  }
  set inst [odb::dbInst_create $block $scan_master [string map {[ \\[ ] \\]} $full_name]]
  dict set registers $name $inst
  lappend new_registers $inst
  lappend added $inst
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect $enable_net
}

# ----------------------------------------------------------------------------
# Nets of the cones
# ----------------------------------------------------------------------------
set nets [dict create]
set net_count 0
set output_count 0

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "eco1_output_[incr ::output_count]"]
    $term connect $net
  }
  return $net
}

proc net_of {signal} {
  global nets net_count registers block
  if {[dict exists $nets $signal]} {
    return [dict get $nets $signal]
  }
  switch -- [string index $signal 0] {
    n {
      set net [odb::dbNet_create $block "eco1_net_[incr net_count]"]
    }
    r {
      set fields [split [string range $signal 2 end] ":"]
      set net [output_net [dict get $registers [lindex $fields 0]] [lindex $fields 1]]
    }
    p {
      set net [[$block findBTerm [string range $signal 2 end]] getNet]
    }
    default {
      error "eco1: no net for $signal"
    }
  }
  dict set nets $signal $net
  return $net
}

# ----------------------------------------------------------------------------
# Cells of the cones
# ----------------------------------------------------------------------------
# An inverter of a 1.0 net that the database already inverts is not copied:
# the cone takes the existing inverter's output.
set shared [dict create]
set skipped {}
foreach entry $eco_cells {
  lassign $entry name master connections
  if {![regexp {^INVx[0-9]+_} $master] || [string index [dict get $connections A] 0] eq "n"} {
    continue
  }
  set input [net_of [dict get $connections A]]
  foreach term [$input getITerms] {
    set other [$term getInst]
    set output [$other findITerm Y]
    if {[regexp {^INVx[0-9]+_} [[$other getMaster] getName]] && [$term isInputSignal] \
          && $output ne "NULL" && [$output getNet] ne "NULL"} {
      dict set nets [dict get $connections Y] [$output getNet]
      dict set shared [dict get $connections Y] $other
      lappend skipped $name
      break
    }
  }
}
puts $report "inverters shared [llength $skipped]"

set cell_count 0
foreach entry $eco_cells {
  lassign $entry name master connections
  if {[lsearch -exact $skipped $name] >= 0} {
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] "eco1_cell_[incr cell_count]"]
  lappend added $inst
  foreach {pin signal} $connections {
    [$inst findITerm $pin] connect [net_of $signal]
  }
}

# Register inputs, the clock aside
foreach entry $eco_registers {
  lassign $entry full_name master connections
  set inst [dict get $registers [plain $full_name]]
  foreach {pin signal} $connections {
    if {$pin eq "CLK"} {
      continue
    }
    set term [$inst findITerm $pin]
    if {[$term getNet] ne "NULL"} {
      puts $report "reconnected [$inst getName]/$pin from [[$term getNet] getName]"
      $term disconnect
    }
    $term connect [net_of $signal]
  }
}

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------
[$anchor findITerm SI] disconnect
set previous $chain_net
foreach inst $new_registers {
  [$inst findITerm SI] connect $previous
  set previous [output_net $inst QN]
}
[$anchor findITerm SI] connect $previous
puts $report "chain: [llength $new_registers] flops ahead of [$anchor getName], after net [$chain_net getName]"

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------
proc dead_cells {block} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$pin getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        incr loaded
      }
    }
    if {$outputs > 0 && $loaded == 0} {
      lappend dead $inst
    }
  }
  return $dead
}

set removed 0
set bared {}
for {set dead [dead_cells $block]} {[llength $dead]} {set dead [dead_cells $block]} {
  foreach inst $dead {
    set outputs {}
    foreach pin [$inst getITerms] {
      if {[$pin getNet] eq "NULL" || [[$pin getNet] isSpecial]} {
        continue
      }
      if {[$pin isOutputSignal]} {
        lappend outputs [$pin getNet]
      } else {
        lappend bared [[$pin getNet] getName]
      }
    }
    puts $report "removed [$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------
# Each new cell goes to the mean of the pins that its nets reach, repeated
# until the cones settle between their fixed ends; the legaliser then finds
# free sites nearby. Nets of many pins, such as the expected pattern's, are
# left out, so that each compare gate stays by its data register.
remove_fillers
set fixed [dict create]
set moving [dict create]
set start [$anchor getLocation]
foreach inst $added {
  dict set moving [$inst getName] $start
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net eq $enable_net \
            || [llength [$net getITerms]] > $::env(SPREAD_PINS)} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[dict exists $moving $name]} {
          lassign [dict get $moving $name] x y
        } else {
          lassign [$neighbour getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set moving [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $moving [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Buffers at the cones' inputs
# ----------------------------------------------------------------------------
# A 1.0 register whose new loads lie far from it drives them through one
# buffer at the register, so the cone's long wires don't load the paths
# already there.
set isolated 0
dict for {signal net} $nets {
  if {[string index $signal 0] ne "r" && ![dict exists $shared $signal]} {
    continue
  }
  set loads {}
  foreach term [$net getITerms] {
    if {[lsearch -exact $added [$term getInst]] >= 0 && [$term isInputSignal]} {
      lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
  }
  if {[dict exists $shared $signal]} {
    lassign [[dict get $shared $signal] getLocation] x y
  } else {
    set driver [lindex [split [string range $signal 2 end] ":"] 0]
    lassign [[dict get $registers $driver] getLocation] x y
  }
  set micron [$block getDbUnitsPerMicron]
  set far 0
  foreach load $loads {
    lassign [dict get $moving [lindex [split $load /] 0]] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > $::env(ISOLATION_UM) * $micron} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }
  set buffer [insert_buffer -buffer_cell $::env(ISOLATION_BUFFER) -load_pins $loads \
                -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
                -buffer_name eco1_input -net_name eco1_input_net]
  lappend added [sta::sta_to_db_inst $buffer]
  incr isolated
}
puts $report "buffers at cone inputs $isolated"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routes of the changed nets
# ----------------------------------------------------------------------------
# Every net on a new cell, and every net that lost a removed cell's pin,
# is routed again; all other wires stay as they are.
set touched [dict create]
foreach inst $added {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $bared {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "nets routed again [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/eco1_patch_drc.rpt \
               -bottom_routing_layer M2 \
               -top_routing_layer M6 \
               -verbose 1

set listing [open $::env(ADDED_FILE) w]
foreach inst $added {
  puts $listing [$inst getName]
}
close $listing
puts $report "added [llength $added] cells, [llength $new_registers] of them flops"
puts $report "removed $removed cells"
close $report
puts "eco1: [llength $added] cells added ([llength $new_registers] flops), $removed removed, [dict size $touched] nets routed again"
write_db $::env(OUT_DB)
