# ============================================================================
# shift.sdc  Scan shift mode of the detector partition
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The pair clock gate passes one clk pulse in four, so the port carries a
# 4 ns clock that is high for 0.5 ns.
create_clock -name shift_clk -period 4000 -waveform {0 500} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks shift_clk]
set_clock_uncertainty -hold  10 [get_clocks shift_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is high during shift, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high during shift.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
# The cluster's flops on the other side of a functional port shift on
# shift_clk0, up to 3 ns before or after this pair's phase. The tightest
# pair keeps the functional 1 ns window, so the budget is 3000 + 450 ps.
set port_clock   shift_clk
set data_budget  3450
set scan_budget  2000
source constraints/ftnd_part/common.sdc
