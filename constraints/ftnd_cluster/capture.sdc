# ============================================================================
# capture.sdc  Scan capture mode of the detector cluster
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Launch and capture come as two pulses of clk and one of axi_clk. axi_clk
# is clk divided by two outside
# the cluster, with the same time origin, so the two are timed as one synchronous pair.
source constraints/ftnd_cluster/grade.sdc
create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name axi_clk -period $bus_period  [get_ports axi_clk]
create_clock -name tck     -period 20000        [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The clock generator's scan enable register is low while the pattern is
# captured, which selects the functional AXI clock (QN is high).
set_case_analysis 1 [get_pins {u_clock_generator.scan_enable*/QN}]
# Each partition's scan enable comes from its own copy of that register.
set_case_analysis 0 [get_pins {u_part*/scan_en}]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
set core_clock      clk
set bus_clock       axi_clk
set ingress_budget  400
set egress_budget   500
set bus_budget      1000
set scan_budget     100
set scan_clocks     [lrepeat [llength [get_ports {scan_in[*]}]] clk]
source constraints/ftnd_cluster/common.sdc
