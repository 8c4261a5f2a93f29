# ============================================================================
# check_flow.tcl  Constraint, macro and supply checks of a placed level
# ============================================================================

source flow/platform.tcl
read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# While a mode's constraints are read, every query that finds nothing is
# noted with its words.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query unchecked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [unchecked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}

set ::unmatched {}
read_sdc $::env(SDC_FILE)
foreach words $::unmatched {
  lappend failures "$::env(SDC_FILE): $words matches nothing"
}

foreach query $queries {
  rename $query {}
  rename unchecked_$query $query
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# A clock gate whose test enable is held high passes no edge in the timer,
# so endpoints are counted only in modes where scan enable is low.
if {$::env(COUNT_ENDPOINTS)} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
  puts $text
  foreach line [split $text "\n"] {
    if {[regexp {(\d+) unconstrained endpoint} $line -> count] && $count > 0} {
      lappend failures "$count unconstrained endpoints"
    }
    if {[regexp {(\d+) unclocked} $line -> count] && $count > 0} {
      lappend failures "$count unclocked register clock pins"
    }
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# A legal macro is fixed inside the core, in an allowed orientation, with
# every signal pin centred on a routing track of its layer, and overlaps no
# other macro.
proc off_track {block inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set mpin  [lindex [$mterm getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set grid  [$block findTrackGrid $layer]
    set box   [$iterm getBBox]
    if {[$layer getDirection] eq "VERTICAL"} {
      set tracks [$grid getGridX]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      set tracks [$grid getGridY]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set origin [lindex $tracks 0]
    set pitch  [expr {[lindex $tracks 1] - $origin}]
    if {($centre - $origin) % $pitch} {
      incr count
    }
  }
  return $count
}

set core     [$block getCoreArea]
set macros   {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$inst getOrient] ni $::env(MACRO_ORIENTS)} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  set stray [off_track $block $inst]
  if {$stray} {
    lappend failures "macro $name has $stray signal pins off their tracks"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
        [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL" || ![llength [$net getSWires]]} {
    lappend failures "supply $supply has no grid"
    continue
  }
  # The cluster's supplies come from bumps, not ports.
  set terminals [expr {[llength [$net getBTerms]] ? {} : {-dont_require_terminals}}]
  if {[catch {check_power_grid -net $supply {*}$terminals} message]} {
    lappend failures "supply $supply: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
  puts "check_flow: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check_flow: PASS $::env(SDC_FILE), macros and supplies"
