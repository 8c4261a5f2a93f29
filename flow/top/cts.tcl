# ============================================================================
# cts.tcl  Clock trees and timing repair of the cluster
# ============================================================================

source flow/top/corners.tcl
source flow/part/summary.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ----------------------------------------------------------------------------
# Scan output tie-offs
# ----------------------------------------------------------------------------
# The scan stitch moves each spine chain's scan_out port to the chain's last
# flop, which can leave the RTL's tie-off and its buffers driving a net
# without loads. Such cells go before the tree is built, because the written
# netlist would merge that net with the port's.
proc unloaded_cells {block} {
  set unloaded {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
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
      lappend unloaded $inst
    }
  }
  return $unloaded
}

for {set dead [unloaded_cells $block]} {[llength $dead]} {set dead [unloaded_cells $block]} {
  foreach inst $dead {
    set nets {}
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend nets [$pin getNet]
      }
    }
    puts "cts: removed [$inst getName] ([[$inst getMaster] getName]), which drove no load"
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port needs a buffer between it and the logic. Placement
# put none in, and repair takes out buffers that it finds of no use, so the
# buffers that stand at a port are kept as they are, and a port on gates
# gets a new one beside its pin. An output counts by its driver alone.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set core [$block getCoreArea]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $clock_ports [$port getName]] >= 0} {
    continue
  }
  set on_logic 0
  set buffers {}
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {[$master isBlock] || ([$port getIoType] eq "OUTPUT" && ![$pin isOutputSignal])} {
      continue
    }
    if {[string match "BUF*" [$master getName]]} {
      lappend buffers [[$pin getInst] getName]
    } else {
      set on_logic 1
    }
  }
  if {!$on_logic} {
    foreach buffer $buffers {
      set_dont_touch [get_cells $buffer]
    }
    continue
  }
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  puts "cts: port [$port getName] buffered"
}

# ----------------------------------------------------------------------------
# Pair and top clock gates
# ----------------------------------------------------------------------------
# Each pair gate stands in the spine under its column, four rows below the
# clock pin of the column's south partition, so that the gated net to the
# two partitions is short and the shared tree runs ahead of the gates. The
# top gate stands at the centre of the registers that it drives.
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set partition_pins {}
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach pin [$gated getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    if {[[[$pin getInst] getMaster] isBlock]} {
      lappend partition_pins $pin
    }
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  set width [[$inst getMaster] getWidth]
  if {[llength $partition_pins]} {
    set south ""
    foreach pin $partition_pins {
      if {$south eq "" || [[[$pin getInst] getBBox] yMin] < [[[$south getInst] getBBox] yMin]} {
        set south $pin
      }
    }
    set box [$south getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
    set y [expr {[[[$south getInst] getBBox] yMin] - 4 * $row_height}]
  } elseif {[string match "*u_top_gate*" [$inst getName]] && $sinks > 0} {
    set x [expr {$sum_x / $sinks}]
    set y [expr {$sum_y / $sinks}]
  } else {
    continue
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "cts: %s placed at %.2f %.2f for %d sinks" [$inst getName] \
          [expr {$x / 1000.0}] [expr {$y / 1000.0}] $sinks]
}
detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The partitions' clock pins are sinks with the insertion delay of their
# views, so the spine's registers come out later than those pins by about
# the partitions' own tree. CTS_ARGS holds the router's own bound on skew.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) \
                     -buf_list $::env(CTS_BUFFERS) \
                     {*}$::env(CTS_ARGS)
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
set skew [open $::env(REPORT_DIR)/cts_skew.txt w]
foreach clock {clk axi_clk tck} {
  foreach corner {slow fast} {
    with_output_to_variable text {report_clock_skew -clocks $clock -scenes $corner -digits 1}
    puts $skew "$clock $corner\n$text"
  }
}
close $skew
report_clock_latency -digits 1 >> $::env(REPORT_DIR)/cts_skew.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout \
  > $::env(REPORT_DIR)/cts_electrical.txt

write_db $::env(OUT_DB)
