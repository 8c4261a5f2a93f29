# ============================================================================
# spare_stage.tcl  Spare groups added to a final, routed and filled database
# ============================================================================
# Architecture plan, section 12.3. Every cell of the start database keeps
# its master and place; only fill gives way. The stage stops on a listed
# site that a cell other than fill holds.

source flow/platform.tcl
read_db $::env(IN_DB)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

set block  [ord::get_db_block]
set db     [ord::get_db]
set report [open $::env(REPORT_DIR)/spare_stage.txt w]

# ----------------------------------------------------------------------------
# Ties of each spare (architecture plan, section 12.1)
# ----------------------------------------------------------------------------
# Every input goes to its group's tie high or tie low, and a flop's clock
# low, so that each output is a constant. The flop with clear is held
# cleared. The ties are split about evenly between the two tie cells.
set ties [dict create \
  dffr    {D lo CLK lo RESETN lo SETN hi} \
  dff     {D lo CLK lo} \
  aoi21   {A1 lo A2 lo B lo} \
  oai21   {A1 hi A2 hi B hi} \
  buf4    {A lo} \
  nand2_0 {A hi B hi} \
  nand2_1 {A hi B hi} \
  nor2_0  {A lo B lo} \
  nor2_1  {A lo B lo} \
  and2    {A hi B hi} \
  or2     {A lo B lo} \
  inv_0   {A lo} \
  inv_1   {A lo} \
  tiehi   {H hi} \
  tielo   {L lo}]

# ----------------------------------------------------------------------------
# The list of sites
# ----------------------------------------------------------------------------
set cells  {}
set groups {}
set listing [open $::env(SITES_FILE)]
while {[gets $listing line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    group { lappend groups [lindex $fields 1] }
    cell  { lappend cells [lrange $fields 1 5] }
  }
}
close $listing
if {[llength $groups] == 0 || [llength $cells] != 15 * [llength $groups]} {
  error "spare: $::env(SITES_FILE) lists [llength $groups] groups and [llength $cells] cells"
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Fill at the sites, and nothing else
# ----------------------------------------------------------------------------
# Cells of the start database by row, to find what stands on each site.
set by_row [dict create]
set tall {}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box getDY] > $row_height} {
    lappend tall $inst
  } else {
    dict lappend by_row [$box yMin] $inst
  }
}

set removed 0
foreach entry $cells {
  lassign $entry name master_name x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "spare: $name is in the start database already"
  }
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set standing {}
  if {[dict exists $by_row $y]} {
    foreach inst [dict get $by_row $y] {
      set box [$inst getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x} {
        lappend standing $inst
      }
    }
  }
  foreach inst $tall {
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y} {
      lappend standing $inst
    }
  }
  foreach inst $standing {
    if {![string match "FILLER*" [[$inst getMaster] getName]]} {
      puts "spare: the site of $name at ($x $y) is taken by [$inst getName] ([[$inst getMaster] getName])"
      error "spare: a listed site is taken, so the stage stops"
    }
  }
  foreach inst $standing {
    dict set by_row $y [lsearch -all -inline -not -exact [dict get $by_row $y] $inst]
    odb::dbInst_destroy $inst
    incr removed
  }
}

# ----------------------------------------------------------------------------
# Spare cells and their tie nets
# ----------------------------------------------------------------------------
set nets [dict create]
foreach group $groups {
  foreach level {hi lo} {
    dict set nets $group $level [odb::dbNet_create $block "${group}_tie_$level"]
  }
}
set spares {}
foreach entry $cells {
  lassign $entry name master_name x y orient
  if {![regexp {^(spare_g[0-9]+)_(.+)$} $name -> group kind] || ![dict exists $ties $kind]} {
    error "spare: $name is no listed kind"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  foreach {pin level} [dict get $ties $kind] {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
      error "spare: $master_name has no pin $pin"
    }
    $term connect [dict get $nets $group $level]
  }
  lappend spares $inst
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}

puts $report "groups [llength $groups]"
puts $report "spare cells [llength $spares]"
puts $report "fill cells removed $removed"
puts $report "tie nets [expr {2 * [llength $groups]}]"

# ----------------------------------------------------------------------------
# Tie nets routed, the rest kept
# ----------------------------------------------------------------------------
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/spare_drc.rpt \
               -bottom_routing_layer M2 \
               -top_routing_layer $::env(TOP_LAYER) \
               -verbose 1

# ----------------------------------------------------------------------------
# Fill again and final database
# ----------------------------------------------------------------------------
filler_placement -prefix FILLER_SPARE_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
set refilled 0
foreach inst [$block getInsts] {
  if {[string match "FILLER_SPARE_*" [$inst getName]]} {
    incr refilled
  }
}
puts $report "fill cells added $refilled"
close $report

write_db      $::env(OUT_DB)
write_def     $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
puts "spare: [llength $groups] groups, [llength $spares] cells, $removed fill cells removed, $refilled placed"
