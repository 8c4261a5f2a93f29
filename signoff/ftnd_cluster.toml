# ============================================================================
# ftnd_cluster.toml  Sign-off configuration of the detector cluster
# ============================================================================

include = ["signoff/ftnd_cluster.limits.toml", "signoff/ftnd_cluster_bumps.toml"]
design  = "designs/ftnd_cluster.json"

# axi_clk is clk divided by two in the chip's clock controller, with the same
# time origin.
related_clocks = [["axi_clk", "clk"]]

# The partition's views come from its routed block; CI's early run, which
# stops at placement, names the placed block's views with -D.
[vars]
part_views = "build/ftnd_part/views"

[files]
synth = "build/ftnd_cluster/1_synth.v"
def   = "build/ftnd_cluster/11_eco.def"
gds   = "build/ftnd_cluster/ftnd_cluster.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# The partition is hardened once and placed eight times.
[[macro]]
name = "ftnd_part"
lef  = "$part_views/ftnd_part.lef"
gds  = "build/ftnd_part/ftnd_part.gds"
lib  = { slow = "$part_views/ftnd_part_slow.lib", typical = "$part_views/ftnd_part_typical.lib", fast = "$part_views/ftnd_part_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ftnd_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ftnd_cluster/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ftnd_cluster/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/ftnd_cluster/mbist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets outside the specification's modes
# ----------------------------------------------------------------------------
# Scan ports idle outside shift, and keep a short delay against clk so that
# every endpoint stays constrained.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# In shift the spine's stream and AXI registers run on shift_clk0, and their
# ports keep the functional budgets against it.
[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the spine's scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------------
# The scan protocol at the cluster's ports: every output but tap_tdo holds
# while the clock generator keeps its gates closed, with requests on the
# inputs.
[[extra_bench]]
top       = "ftnd_cluster_gates_tb"
files     = ["tests/ftnd_cluster_gates_tb.sv"]
plusargs  = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n", "tap_trst_n"]
reason = "each reset is asserted asynchronously and released through a synchronizer of asynchronous-clear flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["scan_en", "test_mode"]
to     = ["u_clock_generator.u_scan_sync.first_stage", "u_clock_generator.u_test_sync.first_stage"]
reason = "test pins, static within a mode, taken into clk by two flops before the clock generator acts on them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap_controller.mbist_request", "u_bist_sequencer.mbist_done"]
reason = "the BIST request crosses from tck into clk and the done flag back into tck, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_bist_sequencer.mbist_fail", "u_bist_sequencer.mbist_fail_any"]
to     = ["u_tap_controller.data_shift"]
reason = "the fail bits are held for the whole run and captured into the TAP only once the synchronized done flag is seen"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
  "s_axi_awprot", "s_axi_arprot", "s_axi_wdata[8]", "s_axi_wdata[9]",
  "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]",
  "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]",
  "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
  "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
  "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
  "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]",
  "s_axi_wstrb[3]"
]
reason = "the registers hold 8-bit taps written through byte lane 0, and the slave does not use the protection bits"

# ----------------------------------------------------------------------------
# Registers merged by the reference
# ----------------------------------------------------------------------------
[[retimed]]
registers = ["u_spine.stage_smp_mark", "u_spine.g_column[*].u_column.part_smp_mark"]
reason    = "each column's mark register and the next broadcast stage take the same bit, so the reference built from the RTL merges them; the equivalence proof of the final netlist against synthesis covers them"
