# ============================================================================
# bistfix_edit.tcl  Changed TAP cones copied into the routed cluster
# ============================================================================
# The new registers and the data cones of the changed ones come from the
# synthesized patched RTL. Every cell of the start keeps its master and
# place, the whole die is filled again, and the nets to route again are
# listed for the routing session.

source flow/platform.tcl
read_db $::env(IN_DB)
source $::env(CONE_FILE)

set block  [ord::get_db_block]
set db     [ord::get_db]
set report [open $::env(REPORT_DIR)/bistfix_edit.txt w]

# ----------------------------------------------------------------------------
# Registers by their names before synthesis's suffix
# ----------------------------------------------------------------------------
proc plain {name} {
  return [lindex [split [string map {\\ {}} $name] "\$"] 0]
}

# Repair names its buffers after the net they drive, so only flops count.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string first "\$" [$inst getName]] < 0 || ![regexp {^(DFF|SDF|ASYNC)} [[$inst getMaster] getName]]} {
    continue
  }
  set name [plain [$inst getName]]
  if {[dict exists $registers $name]} {
    error "bistfix: two flops named $name"
  }
  dict set registers $name $inst
}
foreach name [list $::env(ANCHOR) $::env(CLEAR_ANCHOR)] {
  if {![dict exists $registers $name]} {
    error "bistfix: no register $name"
  }
}
set anchor [dict get $registers $::env(ANCHOR)]
set clear_anchor [dict get $registers $::env(CLEAR_ANCHOR)]

# Cells that drive nothing before the edit, the spares among them
set idle [dict create]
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
foreach inst [dead_cells $block] {
  dict set idle [$inst getName] 1
}
puts $report "cells driving nothing at the start [dict size $idle]"

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------
# Each hangs on the tck leaf of the done synchronizer's last stage, and takes
# the clear and preset of a TAP register, since the raw tap_trst_n may clear
# only synchronizers.
set added {}
set new_registers {}
foreach entry $eco_registers {
  lassign $entry full_name master connections
  set name [plain $full_name]
  if {[dict exists $registers $name]} {
    continue
  }
  if {[[$clear_anchor getMaster] getName] ne $master} {
    error "bistfix: $name is a $master, [$clear_anchor getName] a [[$clear_anchor getMaster] getName]"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $full_name]]
  [$inst findITerm CLK] connect [[$anchor findITerm CLK] getNet]
  foreach pin {RESETN SETN} {
    [$inst findITerm $pin] connect [[$clear_anchor findITerm $pin] getNet]
  }
  dict set registers $name $inst
  lappend new_registers $inst
  lappend added $inst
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
    set net [odb::dbNet_create [ord::get_db_block] "bistfix_output_[incr ::output_count]"]
    $term connect $net
  }
  return $net
}

# An input port meets logic only through its port buffer, so a cone takes the
# buffer's output where the port drives one.
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[regexp {^BUFx} [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  error "bistfix: input $name drives no lone port buffer"
}

proc net_of {signal} {
  global nets net_count registers block
  if {[dict exists $nets $signal]} {
    return [dict get $nets $signal]
  }
  switch -- [string index $signal 0] {
    n {
      set net [odb::dbNet_create $block "bistfix_net_[incr net_count]"]
    }
    r {
      set fields [split [string range $signal 2 end] ":"]
      set net [output_net [dict get $registers [lindex $fields 0]] [lindex $fields 1]]
    }
    p {
      set net [port_net [string range $signal 2 end]]
    }
    default {
      error "bistfix: no net for $signal"
    }
  }
  dict set nets $signal $net
  return $net
}

# ----------------------------------------------------------------------------
# Cells of the cones
# ----------------------------------------------------------------------------
# An inverter of a start net that the database already inverts is not
# copied: the cone takes the existing inverter's output.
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
          && $output ne "NULL" && [$output getNet] ne "NULL" && ![string match "spare_*" [$other getName]]} {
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
  set inst [odb::dbInst_create $block [$db findMaster $master] "bistfix_cell_[incr cell_count]"]
  lappend added $inst
  foreach {pin signal} $connections {
    [$inst findITerm $pin] connect [net_of $signal]
  }
}

# Data inputs of the registers
set bared {}
foreach entry $eco_registers {
  lassign $entry full_name master connections
  set inst [dict get $registers [plain $full_name]]
  foreach {pin signal} $connections {
    set term [$inst findITerm $pin]
    if {[$term getNet] ne "NULL"} {
      puts $report "reconnected [$inst getName]/$pin from [[$term getNet] getName]"
      lappend bared [[$term getNet] getName]
      $term disconnect
    }
    $term connect [net_of $signal]
  }
}

# ----------------------------------------------------------------------------
# Gates that lost their last load
# ----------------------------------------------------------------------------
set removed {}
for {set dead [dead_cells $block]} {1} {set dead [dead_cells $block]} {
  set fresh {}
  foreach inst $dead {
    if {![dict exists $idle [$inst getName]] && [lsearch -exact $added $inst] < 0} {
      lappend fresh $inst
    }
  }
  if {[llength $fresh] == 0} {
    break
  }
  foreach inst $fresh {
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
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
  }
}

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------
# Each new cell goes to the mean of the pins that its nets reach, repeated
# until the cones settle between their fixed ends; the legaliser then finds
# free sites nearby.
set clock_net [[$anchor findITerm CLK] getNet]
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
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net eq $clock_net \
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

# Fill is removed and placed again over the whole die, because the filler
# command works on the whole block. Fillers far from the new cells can
# therefore change size.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED FIRM} && [lsearch -exact $added $inst] < 0} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
filler_placement -prefix FILLER_BISTFIX_ $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# Every net on a new cell and every net that lost a pin, and the held nets
# whose M1, V1 or M2 shapes lie over a new cell, since they could shut in its
# access points or cross its own M2 shapes.
set touched [dict create]
set pins {}
foreach inst $added {
  lappend pins [$inst getBBox]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $bared {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched $name $net
  }
}

set shape [odb::dbShape]
set near {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[dict exists $touched [$net getName]] || [$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set over 0
  while {!$over && [$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {M1 V1 M2}} {
      continue
    }
    set box [$shape getBox]
    foreach area $pins {
      if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] \
            && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
        set over 1
        break
      }
    }
  }
  if {$over} {
    lappend near [$net getName]
    dict set touched [$net getName] $net
  }
}

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set listing [open $::env(OUT_CHANGED) w]
puts $listing [join [lsort [dict keys $touched]] "\n"]
close $listing
set listing [open $::env(OUT_ADDED) w]
foreach inst $added {
  puts $listing "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $listing "removed $name"
}
close $listing

puts $report "added [llength $added] cells, [llength $new_registers] of them flops"
puts $report "removed [llength $removed] cells"
puts $report "held nets over new cells [llength $near]: [join $near { }]"
puts $report "nets to route [dict size $touched]"
close $report
puts "bistfix: [llength $added] cells added ([llength $new_registers] flops), [llength $removed] removed,\
 [dict size $touched] nets to route ([llength $near] held nets over new cells)"
write_def $::env(OUT_DEF)
