# ============================================================================
# mbist.sdc  Memory BIST mode of the detector partition
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
source constraints/ftnd_part/grade.sdc
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is low outside shift.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low, since the BIST runs on the functional clock.
set_case_analysis 0 [get_ports test_mode]
# The BIST enable holds the macro wrappers' multiplexers on the March controller.
set_case_analysis 1 [get_ports mbist_run]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
set port_clock   clk
source constraints/ftnd_part/common.sdc
