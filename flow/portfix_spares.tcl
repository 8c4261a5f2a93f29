# ============================================================================
# portfix_spares.tcl  Spares that carry the port gates
# ============================================================================
# Each port takes the spare AND2 nearest its port buffer, and an rst_n
# branch of the spare buffers of its side, ordered by distance from the
# rst_n pin. The choice is the one tried in record PP1. The list is written
# to OUT_LIST with its generator named in the header.

read_db $::env(IN_DB)
set block [ord::get_db_block]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "portfix: net [$net getName] has no driving cell"
}

proc spare {group kind} {
  global block
  set inst [$block findInst ${group}_$kind]
  if {$inst eq "NULL"} {
    error "portfix: ${group}_$kind is not in $::env(IN_DB)"
  }
  return $inst
}

# ----------------------------------------------------------------------------
# Groups and their roles
# ----------------------------------------------------------------------------
set roles [dict create]
set listing [open $::env(SITES_FILE)]
while {[gets $listing line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "group"} {
    dict set roles [lindex $fields 1] [lindex $fields 2]
  }
}
close $listing

set side_roles [dict create \
  west {reset reset_west west_end} \
  east {reset reset_east east_end}]
set rst_xy [centre [[$block findBTerm rst_n] getBBox]]

# ----------------------------------------------------------------------------
# Gate and branch of each port
# ----------------------------------------------------------------------------
set lines {}
foreach {port side} {in_ready west out_valid east} {
  set buffer [[driver_of [[$block findBTerm $port] getNet]] getInst]
  set buffer_xy [centre [$buffer getBBox]]

  set gate ""
  set best 1e12
  foreach group [lsort [dict keys $roles]] {
    set distance [manhattan [centre [[spare $group and2] getBBox]] $buffer_xy]
    if {$distance < $best} {
      set gate ${group}_and2
      set best $distance
    }
  }

  set branch {}
  foreach group [dict keys $roles] {
    if {[lsearch -exact [dict get $side_roles $side] [dict get $roles $group]] < 0} {
      continue
    }
    set xy [centre [[spare $group buf4] getBBox]]
    if {[dict get $roles $group] eq "reset" && ($side eq "west") != ([lindex $xy 0] < [lindex $rst_xy 0])} {
      continue
    }
    lappend branch [list ${group}_buf4 [manhattan $xy $rst_xy]]
  }
  set branch [lmap entry [lsort -real -index 1 $branch] {lindex $entry 0}]
  lappend lines [format "port %-10s %-16s %s" $port $gate [join $branch " "]]
}

set out [open $::env(OUT_LIST) w]
puts $out "# Spares of the port gates, written by flow/portfix_spares.tcl; do not edit."
puts $out "# port NAME GATE BRANCH (buffers from the rst_n pin to the gate)"
puts $out [join $lines "\n"]
close $out
puts "portfix: [join $lines {; }]"
