# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ============================================================================

source flow/platform.tcl
read_db $::env(IN_DB)

set block    [ord::get_db_block]
set band     [ord::microns_to_dbu $::env(SCAN_BAND_UM)]

# ----------------------------------------------------------------------------
# Chain ports
# ----------------------------------------------------------------------------
# Chains take the scan inputs that nothing reads yet; at the cluster the
# others already feed the partitions' own chains. They are sorted by the
# position of their pins, so that the western strip goes to the western pin.
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp "^$::env(SCAN_IN_PORT)\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    set pin [lindex [$bterm getBPins] 0]
    lappend chain_ports [list [[$pin getBBox] xMin] $index]
  }
}
set chain_ports [lmap port [lsort -integer -index 0 $chain_ports] { lindex $port 1 }]
set chains      [llength $chain_ports]

# ----------------------------------------------------------------------------
# Scan flops by strip and band
# ----------------------------------------------------------------------------
# Chains take equal shares of the flops in vertical strips from west to
# east. Inside a strip the chain climbs the western half in bands, turning
# at each band's end, and comes back down the eastern half, so that every
# link is short and both ends lie at the south edge beside the pins.
set flops {}
foreach inst [$block getInsts] {
  if {[string match "$::env(SCAN_CELL)*" [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                              [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "scan_stitch: $count scan flops for $chains chains"
}
set flops [lsort -integer -index 1 $flops]

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set lengths {}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [lindex $chain_ports $chain]
  set last [expr {($chain + 1) * $count / $chains}]
  set members [lrange $flops $first [expr {$last - 1}]]
  set half    [expr {[llength $members] / 2}]
  set strip   {}
  foreach leg [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] \
          direction {1 -1} {
    set bands {}
    foreach flop $leg {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      lappend bands [list $inst [expr {$direction * $row}] [expr {$row % 2 ? -$x : $x}]]
    }
    set bands [lsort -integer -index 2 $bands]
    set strip [concat $strip [lsort -integer -index 1 $bands]]
  }
  set first $last

  set previous [port_net $block "$::env(SCAN_IN_PORT)\[$port\]"]
  foreach link $strip {
    set inst [lindex $link 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of $block [$inst findITerm QN] "[$inst getName]__qn"]
  }

  # The RTL ties the scan output low; the tie is cut away from the port.
  set out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$port\]"]
  if {$out eq "NULL"} {
    error "scan_stitch: no port $::env(SCAN_OUT_PORT)\[$port\]"
  }
  set tied [$out getNet]
  if {$tied ne "NULL"} {
    $out disconnect
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match "TIE*" [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1 &&
          [llength [$tied getBTerms]] == 0} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $out connect $previous
  lappend lengths [llength $strip]
}

puts "scan_stitch: $count flops in $chains chains of [join $lengths { }]"
write_db $::env(OUT_DB)
