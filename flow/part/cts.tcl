# ============================================================================
# cts.tcl  Clock tree and timing repair of the partition
# ============================================================================

source flow/part/corners.tcl
source flow/part/summary.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal M2-M6 -clock M4-M6

# The platform prices clock wires at 51 mohm/um, but the tree is routed on
# M5 and M6, where M5 has 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Output ports
# ----------------------------------------------------------------------------
# A scan output that comes straight off a flop whose QN also feeds logic has
# no cell of its own at the port, so it gets a buffer there.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set name "port_buffer_[$port getName]"
  regsub -all {[][]} $name "_" name
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set port_net [odb::dbNet_create $block "${name}_net"]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "cts: [$port getName] gets $name"
}
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would give the six macros a tree of their own, clocked
# well ahead of the registers that feed them, so their clock pins leave the
# net now and join the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend sram_clocks $pin
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) \
                     -buf_list $::env(CTS_BUFFERS) \
                     {*}$::env(CTS_ARGS)

# Each macro gets a buffer of its own beside its clock pin, fed from the
# net ahead of the nearest leaf buffer, so that it is clocked with the
# registers around it; on a leaf net its 25 fF pin would make it late.
set drivers {}
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  foreach driver [$leaf getITerms] {
    if {[$driver isOutputSignal]} {
      dict set drivers [$leaf getName] [$driver getInst]
    }
  }
}

set macro_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
foreach pin $sram_clocks {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best_distance 1e12
  dict for {net driver} $drivers {
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $driver
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set name "clkbuf_macro_[llength [$block getInsts]]"
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s from %s" [[$pin getInst] getName] $name [$feed getName]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
stage_summary tree $::env(REPORT_DIR)/cts_tree.txt

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
stage_summary cts $::env(REPORT_DIR)/cts.txt
report_cts -out_file $::env(REPORT_DIR)/cts_tree_cells.txt
report_clock_skew -digits 1 > $::env(REPORT_DIR)/cts_skew.txt
report_clock_latency -digits 1 >> $::env(REPORT_DIR)/cts_skew.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout \
  > $::env(REPORT_DIR)/cts_electrical.txt

write_db $::env(OUT_DB)
