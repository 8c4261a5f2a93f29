# ============================================================================
# equiv_job.tcl  Equivalence job of a netlist against its RTL
# ============================================================================

# Arguments: top, input folder, ports that scan adds, libraries. The ports
# are taken off the copy of the netlist, as the reference leaves them out,
# and scan enable is held low, so that scan is compared in functional mode.
# Both designs are compared after four cycles of reset, which clear the
# reset register at the ports and the synchronous resets behind it.
lassign $argv top folder removed libraries

set netlist [file join $folder netlist.v]
set handle  [open $netlist]
set text    [read $handle]
close $handle

set header_end [string first ";" $text]
set header     [string range $text 0 $header_end]
set body       [string range $text $header_end+1 end]
foreach port $removed {
  regsub -all "\\m$port\\M\\s*,\\s*" $header "" header
  regsub -all ",\\s*\\m$port\\M" $header "" header
  regsub -line "^(\\s*)output (\\\[\[0-9:\]+\\\] )?$port;" $body "\\1wire \\2$port;" body
}
set text "$header$body"

set handle [open $netlist w]
puts -nonewline $handle $text
close $handle

set name [file tail $folder]
puts "input_paths:"
puts "  - \['$name/reference.v', '$name/reference.v.boxes'\]"
puts "  - \['$name/netlist.v', '$name/reference.v.boxes'\]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: \[[join [lmap lib $libraries { format {'%s'} $lib }] {, }]\]"
puts "mode: reset"
puts "reset: {rst_n: 0}"
puts "reset_cycles: 4"
puts "golden_x: dont_care"
puts "coarse_cells: true"
puts "clock: \['clk'\]"
puts "constants: {scan_en: 0}"
puts "hints: \['$name/stages'\]"
puts "budget_wall_s: 900"
puts "threads: 8"
