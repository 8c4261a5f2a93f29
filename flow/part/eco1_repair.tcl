# ============================================================================
# eco1_repair.tcl  Timing repair, routing and fill of the ECO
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
write_spef $::env(REPORT_DIR)/eco1_start.spef
read_spef $::env(REPORT_DIR)/eco1_start.spef
stage_summary patched $::env(REPORT_DIR)/eco1_start.txt
report_checks -path_delay max -scenes slow -through [get_nets eco1_net_*] -digits 1 \
  > $::env(REPORT_DIR)/eco1_start_setup.txt
report_checks -path_delay min -scenes fast -through [get_nets eco1_net_*] -digits 1 \
  > $::env(REPORT_DIR)/eco1_start_hold.txt

# ----------------------------------------------------------------------------
# Release 1.0 cells and nets held
# ----------------------------------------------------------------------------
# Repair may size and buffer only what the patch added: every cell of the
# 1.0 database keeps its master and place, and every net that the patch did
# not reach keeps its pins.
set block [ord::get_db_block]
set new_cells [dict create]
set listing [open $::env(ADDED_FILE)]
foreach name [split [string trim [read $listing]] "\n"] {
  dict set new_cells $name 1
}
close $listing
set open_nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} {
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL"} {
        dict set open_nets [[$pin getNet] getName] 1
      }
    }
  } elseif {[[$inst getMaster] isCore]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $open_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] \
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

set touched [dict create]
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
puts "eco1: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added by repair, [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORT_DIR)/eco1_drc.rpt \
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
stage_summary eco1 $::env(REPORT_DIR)/eco1.txt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 \
  > $::env(REPORT_DIR)/eco1_setup.txt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 \
  > $::env(REPORT_DIR)/eco1_hold.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout \
  > $::env(REPORT_DIR)/eco1_electrical.txt
