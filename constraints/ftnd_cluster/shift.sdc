# ============================================================================
# shift.sdc  Scan shift mode of the detector cluster
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# clk keeps running for the clock generator. Its one-hot ring opens pair
# gate q in every fourth cycle, q cycles after gate 0, and the spine's own
# gate opens with gate 0, so the shift clocks are clk divided by four at
# offsets of 0 to 3 ns.
create_clock -name clk -period 1000  [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]
# axi_clk keeps running too, though the AXI domain takes shift_clk0, so its
# gate's enable stays timed.
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
# Pair 0 and the spine.
create_generated_clock -name shift_clk0 -source [get_ports clk] -edges {1 2 9} \
  [get_pins {u_clock_generator.g_pair[0].u_pair_gate.u_cell/GCLK u_clock_generator.u_top_gate.u_cell/GCLK}]
# Pair 1, 1 ns later.
create_generated_clock -name shift_clk1 -source [get_ports clk] -edges {3 4 11} \
  [get_pins {u_clock_generator.g_pair[1].u_pair_gate.u_cell/GCLK}]
# Pair 2, 2 ns later.
create_generated_clock -name shift_clk2 -source [get_ports clk] -edges {5 6 13} \
  [get_pins {u_clock_generator.g_pair[2].u_pair_gate.u_cell/GCLK}]
# Pair 3, 3 ns later.
create_generated_clock -name shift_clk3 -source [get_ports clk] -edges {7 8 15} \
  [get_pins {u_clock_generator.g_pair[3].u_pair_gate.u_cell/GCLK}]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The clock generator's scan enable register is high during shift, which
# hands the AXI domain the spine's shift clock and opens every test enable
# (QN is low).
set_case_analysis 0 [get_pins {u_clock_generator.scan_enable*/QN}]
# Each partition's scan enable comes from its own copy of that register.
set_case_analysis 1 [get_pins {u_part*/scan_en}]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
# The chains of partition pair q shift on shift_clkq, and the spine's own
# chains, the last ones, on shift_clk0.
set part_chains     [llength [get_pins {u_part0/scan_in[*]}]]
set chains          [llength [get_ports {scan_in[*]}]]
set scan_clocks     {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set pair [expr {$chain / (2 * $part_chains)}]
  lappend scan_clocks [expr {$pair < 4 ? "shift_clk$pair" : "shift_clk0"}]
}
# The chip runs clk at 1000 ps in shift in every grade.
set core_period     1000
set core_clock      shift_clk0
set bus_clock       shift_clk0
set ingress_budget  400
set egress_budget   500
set bus_budget      1000
set scan_budget     1800
source constraints/ftnd_cluster/common.sdc
