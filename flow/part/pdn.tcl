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
global_connect

write_db $::env(OUT_DB)
