# ============================================================================
# corners.tcl  Slow and fast views of the cluster
# ============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Each corner takes the partition's own view of that corner.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(PART_SLOW_LIB)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(PART_FAST_LIB)] {
  read_liberty -corner fast $lib
}
