# ============================================================================
# pdn.tcl  Taps and power grid of the cluster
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
# Cell grid and mesh
# ----------------------------------------------------------------------------
# M8 carries a 2 um VDD and VSS strap every 10 um, and M9 a 1.5 um pair
# every 5 um, both out to the die edge. The kit's M8 and M9 read 0.4 ohm a
# square, each bump feeds a 50 um band between bumps of its net that stand
# 100 um apart, and its pad reaches only the M9 straps under it, so sparser
# straps lose more than the 2.1% that the cluster grid may. Neither layer
# may be wider than 2 um, and M9 needs 1 um between wide straps. M7 straps
# cross the partitions and take the spine's M6 straps up to the mesh. The
# M8 pairs stand 1.3 um clear of the south row's top edge: a strap across
# it doubled the M6 to M7 via arrays there.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 -offset 2.000
add_pdn_stripe  -grid core -layer M8 -width 2.000 -spacing 3.000 -pitch 10.0  -offset 6.0  \
                -extend_to_boundary
add_pdn_stripe  -grid core -layer M9 -width 1.500 -spacing 1.000 -pitch 5.0   -offset 1.0  \
                -extend_to_boundary

# The partitions end 1.4 um short of the core's east edge, past the last M5
# pair of the pitch, so the rails of the east margin get a pair of their own
# there. Left alone, the grid generator feeds them with a 24 nm strap whose
# via to M6 breaks the deck's enclosure rule.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set east_offset [expr {([$core xMax] - [$core xMin]) / double($dbu) - 0.312}]
add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset $east_offset \
                -number_of_straps 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------
# Each partition's supply pins are its M6 straps, reached by the M7 straps.
# These stand at 5.4 um, twice as dense as over the spine, because the
# partition's SRAMs draw their current along the M6 straps from the nearest
# crossing, and at 10.8 um that alone takes the partition's 0.3% of drop.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ftnd_part
add_pdn_stripe  -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 5.40  -offset 2.000
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen
global_connect

write_db $::env(OUT_DB)
