# ============================================================================
# eco.tcl  Timing ECO of the routed partition on extracted wires
# ============================================================================

source flow/part/corners.tcl
source flow/part/summary.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal M2-M6 -clock M4-M6

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPORT_DIR)/eco_start.spef
read_spef $::env(REPORT_DIR)/eco_start.spef
stage_summary routed $::env(REPORT_DIR)/eco_start.txt

# ----------------------------------------------------------------------------
# Cells that drive nothing
# ----------------------------------------------------------------------------
# The scan stitch moves each scan output port to its chain's last flop and
# can leave the old tie-off and its buffer on a net without loads, which the
# written netlist merges with the port's net. Such cells go, with their nets.
proc dead_cells {block} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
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

set block [ord::get_db_block]
set removed 0
for {set dead [dead_cells $block]} {[llength $dead]} {set dead [dead_cells $block]} {
  foreach inst $dead {
    set nets {}
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend nets [$pin getNet]
      }
    }
    puts "eco: removing [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "eco: $removed cells without loads removed"

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized cells move, and
# the wires of every net whose pins changed are routed again.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] \
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt \
               -bottom_routing_layer M2 \
               -top_routing_layer M6 \
               -verbose 1

# ----------------------------------------------------------------------------
# Fill and final database
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db      $::env(OUT_DB)
write_def     $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
read_spef $::env(OUT_SPEF)
stage_summary eco $::env(REPORT_DIR)/eco.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout \
  > $::env(REPORT_DIR)/eco_electrical.txt
