# ============================================================================
# common.sdc  Derates, crossings and port budgets of the detector cluster
# ============================================================================

# The mode file names its clocks before this file is read: core_clock (the
# clock of the spine's registers), core_period (clk's period in ps),
# bus_clock (the AXI domain's), and scan_clocks (the shift clock of each
# scan chain, in chain order).

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------
# Timing views are written without the driver, because the chip's own cells
# drive these pins there.
if {![info exists abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# The resets and the test-mode pins enter two-flop synchronizers (the resets
# through their asynchronous clears), so each is bounded to one core period
# from the pin and has no hold check.
set async_inputs [get_ports {rst_n axi_rst_n scan_en test_mode}]
set_input_delay 0 -clock clk $async_inputs
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# The TAP reset clears the TAP at once and is released through its own
# synchronizer on tck, so it is bounded to one tck period.
set_input_delay 0 -clock tck [get_ports tap_trst_n]
set_max_delay 20000 -ignore_clock_latency -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports tap_trst_n]

# ----------------------------------------------------------------------------
# TAP and core clocks
# ----------------------------------------------------------------------------
# MBIST_CTRL reaches the core through a two-flop synchronizer, and done
# returns the same way with the fail bits read only once done is seen, so
# both directions are bounded to one core period instead of being timed.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks $core_clock]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks $core_clock]
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks tck]

# ----------------------------------------------------------------------------
# Ingress, west edge
# ----------------------------------------------------------------------------
set outside [at_mean_arrival $core_clock]
set_input_delay  {*}$outside -max $ingress_budget [get_ports {in_valid in_data[*]}]
set_input_delay  {*}$outside -min 0               [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max $ingress_budget [get_ports in_ready]
set_output_delay {*}$outside -min 0               [get_ports in_ready]

# ----------------------------------------------------------------------------
# Egress, east edge
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max $egress_budget [get_ports out_ready]
set_input_delay  {*}$outside -min 0              [get_ports out_ready]
set_output_delay {*}$outside -max $egress_budget [get_ports {out_valid out_llr[*]}]
set_output_delay {*}$outside -min 0              [get_ports {out_valid out_llr[*]}]

# ----------------------------------------------------------------------------
# AXI4-Lite, north edge
# ----------------------------------------------------------------------------
set bus_inputs  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid
                            s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid
                            s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set bus_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                            s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set bus_side [at_mean_arrival $bus_clock]
set_input_delay  {*}$bus_side -max $bus_budget $bus_inputs
set_input_delay  {*}$bus_side -min 0           $bus_inputs
set_output_delay {*}$bus_side -max $bus_budget $bus_outputs
set_output_delay {*}$bus_side -min 0           $bus_outputs

# ----------------------------------------------------------------------------
# TAP, north edge
# ----------------------------------------------------------------------------
set tap_side [at_mean_arrival tck]
set_input_delay  {*}$tap_side -max 8000 [get_ports {tap_tms tap_tdi}]
set_input_delay  {*}$tap_side -min 0    [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_side -max 8000 [get_ports tap_tdo]
set_output_delay {*}$tap_side -min 0    [get_ports tap_tdo]

# ----------------------------------------------------------------------------
# Scan, north edge
# ----------------------------------------------------------------------------
# Each chain's ports count from the shift clock of the partition pair or of
# the spine that holds the chain.
set chain 0
foreach scan_clock $scan_clocks {
  set scan_side [at_mean_arrival $scan_clock]
  set chain_in  [get_ports "scan_in\[$chain\]"]
  set chain_out [get_ports "scan_out\[$chain\]"]
  set_input_delay  {*}$scan_side -max $scan_budget $chain_in
  set_input_delay  {*}$scan_side -min 0            $chain_in
  set_output_delay {*}$scan_side -max $scan_budget $chain_out
  set_output_delay {*}$scan_side -min 0            $chain_out
  incr chain
}
