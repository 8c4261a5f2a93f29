# ============================================================================
# grade_classes.tcl  Worst setup slack by path class
# ============================================================================

# Classes of the known long paths: name, start pins or cells, end pins or
# cells. An empty side leaves that end open.
set path_classes(ftnd_part) {
  {"forward RAM read into LLR unit"  {g_memory*u_fwd_ram.read_data*}     {g_engine*u_llr_unit*}}
  {"ACS forward loop"                {g_engine*u_acs_forward.state_metric*}  {g_engine*u_acs_forward.state_metric*}}
  {"ACS backward loop"               {g_engine*u_acs_backward.*}         {g_engine*u_acs_backward.*}}
  {"canceller sum"                   {u_canceller*}                      {u_canceller*}}
  {"normalize into forward RAM"      {g_engine*u_normalize*}             {g_memory*u_fwd_ram.macro_write_data*}}
  {"input ports"                     {}                                  {}}
  {"output ports"                    {}                                  {}}
  {"all"                             {}                                  {}}
}
set path_classes(ftnd_cluster) {
  {"in_valid into ingress skid"      {}                                  {u_distributor.u_ingress*}}
  {"AXI to core commit"              {u_axi_registers*}                  {u_coefficient_transfer*}}
  {"axi_clk to axi_clk"              {}                                  {}}
  {"clk into partitions"             {}                                  {}}
  {"partitions into clk"             {}                                  {}}
  {"all"                             {}                                  {}}
}

# Worst setup slack of one class at the slow corner, in ps, or "-" where no
# path is constrained.
proc class_slack {name from to} {
  set options {}
  switch -- $name {
    "input ports" {
      lappend options -from [all_inputs]
    }
    "output ports" {
      lappend options -to [all_outputs]
    }
    "in_valid into ingress skid" {
      lappend options -from [get_ports in_valid]
    }
    "axi_clk to axi_clk" {
      lappend options -from [get_clocks axi_clk] -to [get_clocks axi_clk]
    }
    "clk into partitions" {
      lappend options -to [get_pins -of_objects [get_cells u_part*] -filter "direction == input"]
    }
    "partitions into clk" {
      lappend options -from [get_pins -of_objects [get_cells u_part*] -filter "direction == output"]
    }
    default {
      if {$from ne ""} {
        lappend options -from [get_cells $from]
      }
      if {$to ne ""} {
        lappend options -to [get_cells $to]
      }
    }
  }
  if {[catch {find_timing_paths {*}$options -path_delay max -scenes slow -sort_by_slack -group_path_count 1} paths] \
        || [llength $paths] == 0} {
    return "-"
  }
  return [format "%.1f" [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

proc class_table {level stage file} {
  global path_classes
  set out [open $file w]
  puts $out [format "%-34s %-8s %9s" class stage "wns ps"]
  foreach entry $path_classes($level) {
    lassign $entry name from to
    puts $out [format "%-34s %-8s %9s" $name $stage [class_slack $name $from $to]]
  }
  close $out
}
