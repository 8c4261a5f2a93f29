# ============================================================================
# layout.sdc  Constraints of the partition's synthesis and layout
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
source constraints/ftnd_part/grade.sdc
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
# scan_en, test_mode and mbist_run stay free, so that synthesis and repair
# time the scan and BIST paths of every mode at the functional clock.
set port_clock   clk
source constraints/ftnd_part/common.sdc
