# ============================================================================
# pdn.tcl  Taps and power grid of the partition
# ============================================================================

source flow/platform.tcl
read_db $::env(IN_DB)

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell -distance 25 \
        -tapcell_master $::env(TAP_CELL) \
        -endcap_master  $::env(TAP_CELL) \
        -halo_width_x   1.0 \
        -halo_width_y   1.0

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell grid
# ----------------------------------------------------------------------------
# M6 straps are the partition's supply pins, which the cluster reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.70 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The macros' rails are horizontal M4. Dense M5 straps over them take them
# down and tie them to the M6 straps, because the 64x28 macros draw most of
# the partition's current from a small area and bound its static drop.
define_pdn_grid -name sram -voltage_domains CORE -macro \
                -cells {fakeram_256x64 fakeram7_64x28} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe  -grid sram -layer M5 -width 0.408 -spacing 0.072 -pitch 1.080 -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Via pads on the SRAM rails
# ----------------------------------------------------------------------------
# The macros' rails are 96 nm tall, and M4 may not end in an even multiple
# of its 24 nm width, so each via onto a rail gets a 72 nm M4 pad. Where a
# strap crosses a rail's end, the rail stops 24 nm from a signal pin of the
# 256x64 macro, so that pad is also kept 24 nm short of both ends.
set block [ord::get_db_block]
set m4    [[ord::get_db_tech] findLayer M4]
set nm    [expr {[$block getDbUnitsPerMicron] / 1000.0}]
set rail  [expr {round(96 * $nm)}]
set trim  [expr {round(12 * $nm)}]
set end   [expr {round(24 * $nm)}]
set strap [expr {round(408 * $nm)}]

set padded [dict create]
foreach via [$block getVias] {
  if {[$via getBottomLayer] ne $m4} {
    continue
  }
  set pads [lmap box [$via getBoxes] {
    expr {[$box getTechLayer] eq $m4 && [$box getDY] == $rail ? $box : [continue]}
  }]
  if {[llength $pads] != 1} {
    continue
  }
  set pad  [lindex $pads 0]
  set cut  [expr {[$pad getDX] < $strap ? $end : 0}]
  set copy [odb::dbVia_create $block "[$via getName]_PAD"]
  foreach box [$via getBoxes] {
    if {$box eq $pad} {
      odb::dbBox_create $copy $m4 [expr {[$box xMin] + $cut}] [expr {[$box yMin] + $trim}] \
                                  [expr {[$box xMax] - $cut}] [expr {[$box yMax] - $trim}]
    } else {
      odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  dict set padded $via $copy
}

set moved 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] || ![dict exists $padded [$shape getBlockVia]]} {
        continue
      }
      set copy   [dict get $padded [$shape getBlockVia]]
      set origin [$shape getViaXY]
      set type   [$shape getWireShapeType]
      odb::dbSBox_destroy $shape
      odb::dbSBox_create $swire $copy {*}$origin $type
      incr moved
    }
  }
}
puts "pdn: $moved vias onto the SRAM rails padded, [dict size $padded] kinds"

global_connect

write_db $::env(OUT_DB)
