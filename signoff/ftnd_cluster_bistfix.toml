# ============================================================================
# ftnd_cluster_bistfix.toml  Cluster with the BIST status held in tck, release 1.4
# ============================================================================

include = ["signoff/ftnd_cluster.limits.toml", "signoff/ftnd_cluster_bumps.toml"]
design  = "build/bistfix14/designs/ftnd_cluster.json"

# axi_clk is clk divided by two in the chip's clock controller, with the same
# time origin.
related_clocks = [["axi_clk", "clk"]]

# The partition's views come from its ECO.
[vars]
part_views = "build/spare12/ftnd_part/views"

[files]
synth = "build/bistfix/ftnd_cluster/1_synth.v"
def   = "build/bistfix14/ftnd_cluster/16_bistfix.def"
gds   = "build/bistfix14/ftnd_cluster/ftnd_cluster_bistfix.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The models of release 1.1 read their fault settings from the bench's
# memory test package, which comes first.
[[macro]]
name  = "fakeram_256x64"
model = ["build/bistfix14/src/tb/macros/ftnd_memory_test_pkg.sv", "build/bistfix14/src/tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["build/bistfix14/src/tb/macros/ftnd_memory_test_pkg.sv", "build/bistfix14/src/tb/macros/fakeram7_64x28.sv"]

# The partition is hardened once and placed eight times.
[[macro]]
name = "ftnd_part"
lef  = "$part_views/ftnd_part.lef"
gds  = "build/spare12/ftnd_part/ftnd_part_spare.gds"
report = "build/signoff/ftnd_part_spare/report.json"
lib  = { slow = "$part_views/ftnd_part_slow.lib", typical = "$part_views/ftnd_part_typical.lib", fast = "$part_views/ftnd_part_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ftnd_cluster/func.sdc", "constraints/portfix/ftnd_cluster.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ftnd_cluster/shift.sdc", "constraints/portfix/ftnd_cluster.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ftnd_cluster/capture.sdc", "constraints/portfix/ftnd_cluster.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/ftnd_cluster/mbist.sdc", "constraints/portfix/ftnd_cluster.sdc"]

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
to     = ["u_tap_controller.fail_held"]
reason = "the TAP samples the fail bits in tck only while the synchronized done flag is low and holds them from its rise, and shows them only after three high samples of done in a row, so the held sample lies between two high samples of done and cannot be one that rst_n has cleared"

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

# ----------------------------------------------------------------------------
# Start database held
# ----------------------------------------------------------------------------
[frozen]
start  = "build/portfix13/ftnd_cluster/15_portfix.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_tap_controller.done_seen*", "u_tap_controller.done_steady*",
          "u_tap_controller.fail_held*",
          "_14473_", "_14474_", "_14476_", "_14477_", "_14478_", "_14479_", "_14481_",
          "_14482_", "_14483_", "_14485_", "_14486_", "_14488_", "_14489_", "_14491_",
          "_14492_", "_14494_", "_14495_", "_14497_", "_14498_", "_14500_", "_14501_",
          "_14503_", "_14505_", "_14507_", "_14508_"]
reason = "the new TAP registers hang on the tck leaf of the done synchronizer's last stage, and the gates of the old capture cones of MBIST_STATUS, which lost their last load, are removed; the new cones take sites that held only fill, and the fill of the whole die is placed again; the check counts no filler"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "bench_mbist_cycles"
min    = 2670
max    = 2670

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The 1.0 comparator, restored in the patched copy, must fail the start
# during traffic.
[[fault]]
name   = "comparator_1_0"
build  = "sh -c 'patch -s -R -p1 -d build/bistfix14/src < eco/mbist_comparator.patch'"
fails  = "bench"

# The TAP of release 1.3, restored in the patched copy, must fail the status
# reads across rst_n.
[[fault]]
name   = "tap_1_3"
build  = "sh -c 'patch -s -R -p1 -d build/bistfix14/src < eco/bistfix.patch'"
fails  = "bench"

# Done shown straight from the synchronizer must fail the capture on tck
# edge 3 after the done rise.
[[fault]]
name   = "status_done_synced"
build  = "sh -c 'patch -s -p1 -d build/bistfix14/src < eco/bistfix_fault_status.patch'"
fails  = "bench"

# Fail bits sampled until done is shown must fail the capture on tck edge 5
# after the done rise.
[[fault]]
name   = "fail_sampled_late"
build  = "sh -c 'patch -s -p1 -d build/bistfix14/src < eco/bistfix_fault_sample.patch'"
fails  = "bench"
