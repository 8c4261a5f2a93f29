# ============================================================================
# scan_swap.tcl  Plain flops replaced by mux-D scan flops
# ============================================================================

# The kit's scan flop has pins of its own (SE, SI), so an instance cannot
# change master in place: a twin is made beside it, takes its nets and name,
# and the plain flop is removed. The twin keeps QN, so chains invert.

source flow/platform.tcl
read_def $::env(IN_DEF)

set db       [ord::get_db]
set block    [ord::get_db_block]
# The scan enable is a port's net in a partition. At the cluster it is the
# clock generator's own register, whose QN feeds one inverter.
if {[info exists ::env(SCAN_ENABLE_REGISTER)]} {
  set enable NULL
  foreach inst [$block getInsts] {
    if {[string first "$::env(SCAN_ENABLE_REGISTER)\$" [$inst getName]] != 0} {
      continue
    }
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[string match "INV*" [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
        set enable [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
} else {
  set enable [$block findNet $::env(SCAN_ENABLE_NET)]
}
if {$enable eq "NULL"} {
  error "scan_swap: no scan enable net"
}
puts "scan_swap: scan enable on net [$enable getName]"

# Flops that must hold their state through shift stay plain.
set keep_plain $::env(SCAN_EXCLUDE)

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![regexp "^$::env(PLAIN_FLOP)(x\\d+)_ASAP7_75t_(\\w+)$" $plain -> size vt]} {
    continue
  }
  if {$keep_plain ne "" && [regexp $keep_plain [$inst getName]]} {
    incr kept
    continue
  }
  set scan [$db findMaster "$::env(SCAN_CELL)${size}_ASAP7_75t_${vt}"]
  if {$scan eq "NULL"} {
    error "scan_swap: no scan twin of $plain"
  }

  set name [$inst getName]
  set twin [odb::dbInst_create $block $scan "${name}__scan"]
  $twin setOrient [$inst getOrient]
  lassign [$inst getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus [$inst getPlacementStatus]

  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $enable

  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

puts "scan_swap: $swapped flops now scan flops, $kept kept plain"
write_db $::env(OUT_DB)
