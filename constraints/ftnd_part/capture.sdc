# ============================================================================
# capture.sdc  Scan capture mode of the detector partition
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# Launch and capture come as two pulses of the functional clock.
source constraints/ftnd_part/grade.sdc
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is low while the pattern is captured.
set_case_analysis 0 [get_ports scan_en]
# Test mode stays high from shift through capture.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
set port_clock   clk
source constraints/ftnd_part/common.sdc
