# ============================================================================
# summary.tcl  Slack, skew and cell figures of a back-end stage
# ============================================================================

# Writes one line a corner to $file: worst setup slack, setup TNS, worst hold
# slack and hold TNS in ps, clock skew, then the cell counts.
proc stage_summary {stage file} {
  set out [open $file w]
  puts $out [format "%-8s %-6s %9s %10s %9s %10s %9s" \
               stage corner "wns ps" "tns ps" "hold ps" "hold tns" "skew ps"]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set setup  [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold   [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set htns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    set skew   [clock_skew $corner]
    puts $out [format "%-8s %-6s %9.1f %10.1f %9.1f %10.1f %9s" \
                 $stage $corner $setup $tns $hold $htns $skew]
  }

  set counts [dict create cells 0 buffers 0 clock 0 L 0 R 0 SL 0]
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [string match "TAPCELL*" $name] || [string match "FILLER*" $name] \
          || [string match "DECAP*" $name]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      dict incr counts $flavour
    }
    if {[string match "hold*" [$inst getName]]} {
      dict incr counts buffers
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match "clkbuf*" [$inst getName]] || [string match "clkload*" [$inst getName]]} {
      dict incr counts clock
    }
  }
  set cells [dict get $counts cells]
  puts $out [format "cells %d  LVT %.1f%%  RVT %.1f%%  SLVT %.1f%%  clock cells %d" $cells \
               [expr {100.0 * [dict get $counts L] / $cells}] \
               [expr {100.0 * [dict get $counts R] / $cells}] \
               [expr {100.0 * [dict get $counts SL] / $cells}] \
               [dict get $counts clock]]
  puts $out [format "hold buffers %d  %.1f um2  %.2f%% of %.1f um2 of cells" \
               [dict get $counts buffers] $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
  close $out
}

# Largest register-to-register clock skew of one corner, in ps.
proc clock_skew {corner} {
  with_output_to_variable text {report_clock_skew -scenes $corner -digits 1}
  if {[regexp {(-?[0-9.]+)\s+setup skew} $text -> skew]} {
    return $skew
  }
  return "?"
}
