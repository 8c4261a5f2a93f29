# ============================================================================
# portfix_edit.tcl  Port gates wired on spares, metal only
# ============================================================================
# Every cell keeps its master and place, and the fill stays. The listed
# spares lose their ties and take the new nets, and the wires of every net
# whose pins change are removed, to be routed in a session of their own.

read_db $::env(IN_DB)
set block [ord::get_db_block]
set report [open $::env(REPORT_DIR)/portfix_edit.txt w]

proc say {text} {
  global report
  puts $report $text
  puts "portfix: $text"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "portfix: net [$net getName] has no driving cell"
}

# ----------------------------------------------------------------------------
# The list of spares
# ----------------------------------------------------------------------------
set ports {}
set listing [open $::env(SPARES_FILE)]
while {[gets $listing line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "port"} {
    lappend ports [lrange $fields 1 end]
  }
}
close $listing
if {[llength $ports] != 2} {
  error "portfix: $::env(SPARES_FILE) lists [llength $ports] ports, not 2"
}

# A listed instance must be a spare of the right kind whose every input is
# on its group's tie net and whose output drives nothing.
set kinds {and2 {AND2x2_ASAP7_75t_R {A B} Y} buf4 {BUFx4_ASAP7_75t_R {A} Y}}
proc check_spare {name kind} {
  global block kinds
  lassign [dict get $kinds $kind] master inputs output
  set inst [$block findInst $name]
  set why ""
  if {$inst eq "NULL"} {
    set why "it is not in the database"
  } elseif {![regexp {^(spare_g[0-9]+)_(.+)$} $name -> group suffix] || $suffix ne $kind} {
    set why "its name is no spare $kind"
  } elseif {[[$inst getMaster] getName] ne $master} {
    set why "its master is [[$inst getMaster] getName]"
  } else {
    foreach pin $inputs {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || ![regexp "^${group}_tie_(hi|lo)\$" [$net getName]]} {
        set why "input $pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        break
      }
    }
    set net [[$inst findITerm $output] getNet]
    if {$why eq "" && $net ne "NULL"} {
      set why "output $output drives [$net getName]"
    }
  }
  if {$why ne ""} {
    puts "portfix: $name is not a spare with tied inputs: $why"
    error "portfix: a listed instance is not a tied spare, so the stage stops"
  }
  return $inst
}

foreach entry $ports {
  set gate_name [lindex $entry 1]
  check_spare $gate_name and2
  foreach name [lrange $entry 2 end] {
    check_spare $name buf4
  }
}

# ----------------------------------------------------------------------------
# New connections
# ----------------------------------------------------------------------------
set rst_net [[$block findBTerm rst_n] getNet]
set changed [list [$rst_net getName]]
foreach entry $ports {
  set branch [lassign $entry port gate_name]
  set gate   [$block findInst $gate_name]
  set buffer_in [[driver_of [[$block findBTerm $port] getNet]] getInst]
  set buffer_in [$buffer_in findITerm A]
  set old_net [$buffer_in getNet]

  foreach inst [concat [list $gate] [lmap name $branch {$block findInst $name}]] {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend changed [[$iterm getNet] getName]
        $iterm disconnect
      }
    }
  }

  # The port buffer is dont_touch for the repairs; the rewire needs it free.
  set buffer [$buffer_in getInst]
  $buffer setDoNotTouch 0
  set gate_net [odb::dbNet_create $block portfix_${port}_gate]
  $gate_net setSigType SIGNAL
  $buffer_in disconnect
  $buffer_in connect $gate_net
  $buffer setDoNotTouch 1
  [$gate findITerm Y] connect $gate_net
  [$gate findITerm A] connect $old_net
  lappend changed [$old_net getName] [$gate_net getName]

  set feed $rst_net
  set index 0
  foreach name $branch {
    set repeater [$block findInst $name]
    [$repeater findITerm A] connect $feed
    set feed [odb::dbNet_create $block portfix_${port}_reset_$index]
    $feed setSigType SIGNAL
    [$repeater findITerm Y] connect $feed
    lappend changed [$feed getName]
    incr index
  }
  [$gate findITerm B] connect $feed
  say [format "%-10s gate %s between %s and %s, rst_n branch of %d buffers" \
         $port $gate_name [$old_net getName] [[$buffer_in getInst] getName] [llength $branch]]
}

# ----------------------------------------------------------------------------
# Wires of the changed nets removed
# ----------------------------------------------------------------------------
set changed [lsort -unique $changed]
set out [open $::env(OUT_CHANGED) w]
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $out $name
}
close $out
say "nets to route [llength $changed]"
close $report

write_def $::env(OUT_DEF)
