# ============================================================================
# eco.tcl  Timing ECO of the routed cluster in one mode
# ============================================================================

source flow/top/corners.tcl
source flow/part/summary.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPORT_DIR)/eco_start.spef
read_spef $::env(REPORT_DIR)/eco_start.spef
stage_summary routed $::env(REPORT_DIR)/eco_start.txt

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# The layout's constraints time every scan port against clk, so the shift
# mode's later phases reach the partitions' scan inputs earlier than the
# repair saw. This mode's hold is repaired here. Unchanged cells are locked,
# so that only new and resized cells move, and the wires of every net whose
# pins changed are routed again.
set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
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
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added,\
      [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt \
               -bottom_routing_layer M2 \
               -top_routing_layer $::env(TOP_LAYER) \
               -verbose 1

# ----------------------------------------------------------------------------
# Antennas, fill and final database
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $::env(REPORT_DIR)/eco_antennas.txt]
if {$antennas > 0} {
  error "eco: $antennas antenna violations"
}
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
