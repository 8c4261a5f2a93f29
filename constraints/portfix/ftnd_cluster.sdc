# ============================================================================
# ftnd_cluster.sdc  Assertion path of the ports in reset
# ============================================================================

# ----------------------------------------------------------------------------
# rst_n to in_ready and out_valid
# ----------------------------------------------------------------------------
# Each port is ANDed with rst_n, so rst_n reaches it through no register.
# The path is asynchronous and bounded like the reset inputs, to one period
# of the grade's clk from pin to pin, in every mode. The timer takes the
# port's output delay off a maximum delay, so each bound adds it back.
if {[info exists ::env(FTND_CLK_PERIOD)]} {
  set reset_port_bound $::env(FTND_CLK_PERIOD)
} else {
  set reset_port_bound 1000
}

# One clk period pin to pin, with in_ready's 400 ps output delay added back
set_max_delay [expr {$reset_port_bound + 400}] -ignore_clock_latency \
  -from [get_ports rst_n] -to [get_ports in_ready]

# One clk period pin to pin, with out_valid's 500 ps output delay added back
set_max_delay [expr {$reset_port_bound + 500}] -ignore_clock_latency \
  -from [get_ports rst_n] -to [get_ports out_valid]

# Asynchronous assertion of the port gates, so no hold check
set_false_path -hold -from [get_ports rst_n] -to [get_ports {in_ready out_valid}]
