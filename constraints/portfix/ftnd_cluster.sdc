# ============================================================================
# portfix.sdc  Assertion path of the ports in reset
# ============================================================================

# ----------------------------------------------------------------------------
# rst_n to in_ready and out_valid
# ----------------------------------------------------------------------------
# Each port is ANDed with rst_n, so rst_n reaches it through no register.
# The path is asynchronous and bounded like the reset inputs, to one period
# of the grade's clk from pin to pin, in every mode. The timer takes the
# port's output delay off a maximum delay, so the bound adds it back.
if {[info exists ::env(FTND_CLK_PERIOD)]} {
  set reset_port_bound $::env(FTND_CLK_PERIOD)
} else {
  set reset_port_bound 1000
}
set reset_port_output_delay {in_ready 400 out_valid 500}

foreach {port output_delay} $reset_port_output_delay {
  set_max_delay [expr {$reset_port_bound + $output_delay}] -ignore_clock_latency \
    -from [get_ports rst_n] -to [get_ports $port]
}
set_false_path -hold -from [get_ports rst_n] -to [get_ports {in_ready out_valid}]
