# ============================================================================
# func.sdc  Functional mode of the detector partition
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
# Test mode is low in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Memory BIST never runs in functional operation, so the macros take the engines' ports.
set_case_analysis 0 [get_ports mbist_run]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
set port_clock   clk
source constraints/ftnd_part/common.sdc
