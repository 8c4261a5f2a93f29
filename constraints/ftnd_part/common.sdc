# ============================================================================
# common.sdc  Derates and port budgets of the detector partition
# ============================================================================

# The mode file names the clock and its budgets before this file is read:
# port_clock, data_budget and scan_budget (ps after the mean clock arrival).

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The kit's SRAM views are typical only, so they take twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------
# Abstract views are written without the driver, because the cluster's own
# cells drive these pins there.
if {![info exists abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# ----------------------------------------------------------------------------
# Sample stream
# ----------------------------------------------------------------------------
set stream_inputs  [get_ports {smp_valid smp_mark smp_data[*] llr_credit}]
set stream_outputs [get_ports {smp_credit llr_valid llr_data[*]}]
set_input_delay  {*}$outside -max $data_budget $stream_inputs
set_input_delay  {*}$outside -min 0            $stream_inputs
set_output_delay {*}$outside -max $data_budget $stream_outputs
set_output_delay {*}$outside -min 0            $stream_outputs

# ----------------------------------------------------------------------------
# Coefficient bus
# ----------------------------------------------------------------------------
set coef_inputs [get_ports {coef_valid coef_index[*] coef_data[*]}]
set_input_delay  {*}$outside -max $data_budget $coef_inputs
set_input_delay  {*}$outside -min 0            $coef_inputs
set_output_delay {*}$outside -max $data_budget [get_ports coef_busy]
set_output_delay {*}$outside -min 0            [get_ports coef_busy]

# ----------------------------------------------------------------------------
# Memory BIST and reset
# ----------------------------------------------------------------------------
set control_inputs [get_ports {mbist_run rst_n}]
set bist_outputs   [get_ports {mbist_done mbist_fail}]
set_input_delay  {*}$outside -max $data_budget $control_inputs
set_input_delay  {*}$outside -min 0            $control_inputs
set_output_delay {*}$outside -max $data_budget $bist_outputs
set_output_delay {*}$outside -min 0            $bist_outputs

# ----------------------------------------------------------------------------
# Scan and test
# ----------------------------------------------------------------------------
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay  {*}$outside -max $data_budget $test_inputs
set_input_delay  {*}$outside -min 0            $test_inputs
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0            [get_ports {scan_out[*]}]
