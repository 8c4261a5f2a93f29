# ============================================================================
# views.tcl  LEF and one corner's Liberty of the routed cluster
# ============================================================================

# Each corner is written in a session of its own, as for the partition.
source flow/platform.tcl
read_db $::env(IN_DB)

# The chip's own repeaters drive the ports, and a driving cell in the
# constraints would count into every arc of the view.
set abstract_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(IN_SPEF)

write_timing_model -library_name ftnd_cluster_$::env(CORNER) -cell_name ftnd_cluster $::env(OUT_LIB)
if {$::env(OUT_LEF) eq ""} {
  exit
}
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)

# Keep-out in the abstract
# The abstract obstructs every layer over the whole die. The chip places its
# monitor in the keep-out, so the keep-out's box is cut out of the layers
# that the cluster leaves free there: its obstructed routing layers and the
# threshold-voltage layers of the cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set free_layers {LVTN LVTP RVTN RVTP SLVTN SLVTP}
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend free_layers [[$box getTechLayer] getName]
  set keepout [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
if {$keepout eq ""} {
  error "views: the cluster has no keep-out obstruction"
}
lassign $keepout kx0 ky0 kx1 ky1

set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set around {}
foreach {x0 y0 x1 y1} [list 0 0 $kx0 $height  $kx1 0 $width $height \
                            $kx0 $ky1 $kx1 $height  $kx0 0 $kx1 $ky0] {
  if {$x1 > $x0 && $y1 > $y0} {
    append around [format "     RECT  %g %g %g %g ;\n" $x0 $y0 $x1 $y1]
  }
}

set channel [open $::env(OUT_LEF)]
set lef [read $channel]
close $channel
set cut 0
foreach layer [lsort -unique $free_layers] {
  set whole [format "    LAYER %s ;\n     RECT  0 0 %g %g ;\n" $layer $width $height]
  if {[string first $whole $lef] >= 0} {
    incr cut
  }
  set lef [string map [list $whole "    LAYER $layer ;\n$around"] $lef]
}
if {$cut < 8} {
  error "views: the keep-out was cut from only $cut layers of the abstract"
}
set channel [open $::env(OUT_LEF) w]
puts -nonewline $channel $lef
close $channel
puts "views: keep-out $keepout cut from $cut layers of the abstract"
