# ============================================================================
# ftnd_cluster.toml  Sign-off configuration of the detector cluster
# ============================================================================

include = ["signoff/ftnd_cluster.limits.toml", "signoff/ftnd_cluster_bumps.toml"]
design  = "designs/ftnd_cluster.json"

# The partition's views come from its routed block; CI's early run, which
# stops at placement, names the placed block's views with -D.
[vars]
part_views = "build/ftnd_part/views"

[files]
synth = "build/ftnd_cluster/1_synth.v"
def   = "build/ftnd_cluster/6_place.def"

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
