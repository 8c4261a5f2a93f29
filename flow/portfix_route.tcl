# ============================================================================
# portfix_route.tcl  Changed nets routed, every other wire held
# ============================================================================
# Read from the edited DEF, since a routed database read back crashes the
# router. Every net outside the changed list becomes special, its wires and
# vias copied as special shapes, so that the router sees them as fixed and
# moves none of them. Only the changed nets are routed; their wiring is
# spliced into the edited DEF afterwards.

source flow/platform.tcl
read_def $::env(IN_DEF)
set block [ord::get_db_block]

set changed [dict create]
set listing [open $::env(CHANGED_FILE)]
while {[gets $listing name] >= 0} {
  dict set changed $name 1
}
close $listing

# ----------------------------------------------------------------------------
# Nets over the spares' outputs
# ----------------------------------------------------------------------------
# A spare's output had no wire, so the held wiring of its neighbours can shut
# in every access point of its pin. A net with a shape on M1, V1 or M2 near
# such a pin is routed again with the changed nets.
set margin 0
set outputs {}
set listing [open $::env(SPARES_FILE)]
while {[gets $listing line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] ne "port"} {
    continue
  }
  foreach name [lrange $fields 2 end] {
    set box [[[$block findInst $name] findITerm Y] getBBox]
    lappend outputs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
close $listing

set shape [odb::dbShape]
set near_layers {M1 V1 M2}
set freed {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]] || [$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set near 0
  while {!$near && [$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {[lsearch -exact $near_layers $layer] < 0} {
      continue
    }
    foreach area $outputs {
      lassign $area x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        set near 1
        break
      }
    }
  }
  if {$near} {
    lappend freed [$net getName]
    dict set changed [$net getName] 1
    odb::dbWire_destroy $wire
  }
}
puts "portfix: [llength $freed] nets near the spares' outputs routed again: [join $freed { }]"
set out [open $::env(OUT_ROUTED) w]
puts $out [join [lsort [dict keys $changed]] "\n"]
close $out

# ----------------------------------------------------------------------------
# Held nets as special wiring
# ----------------------------------------------------------------------------
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] \
          [expr {[$box yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held
}
puts "portfix: $held nets held as $boxes special shapes, [dict size $changed] nets to route"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
global_route -guide_file $::env(SCRATCH_DIR)/route.guide -verbose
detailed_route -output_drc $::env(REPORT_DIR)/portfix_drc.rpt \
               -bottom_routing_layer M2 \
               -top_routing_layer $::env(TOP_LAYER) \
               -verbose 1

write_def $::env(OUT_DEF)
