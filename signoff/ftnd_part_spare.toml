# ============================================================================
# ftnd_part_spare.toml  Sign-off of the partition with spares, release 1.2
# ============================================================================

include = ["signoff/ftnd_part.limits.toml", "signoff/ftnd_part_power.toml"]
design  = "build/eco1/designs/ftnd_part.json"

# The netlist of the patched RTL is what the routed database is proved
# against.
[files]
synth = "build/ftnd_part/12_1_synth.v"
def   = "build/spare12/ftnd_part/14_spare.def"
gds   = "build/spare12/ftnd_part/ftnd_part_spare.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The models of release 1.1 read their fault settings from the bench's
# memory test package, which comes first.
[[macro]]
name  = "fakeram_256x64"
model = ["build/eco1/src/tb/macros/ftnd_memory_test_pkg.sv", "build/eco1/src/tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["build/eco1/src/tb/macros/ftnd_memory_test_pkg.sv", "build/eco1/src/tb/macros/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ftnd_part/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ftnd_part/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ftnd_part/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/ftnd_part/mbist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port meets a register of the spine or of the collector on the
# cluster's side. Of the 970 ps left by the uncertainty, the cluster takes
# 450 ps for its clock-to-output, repeaters and up to 150 um of wire to the
# farthest partition pin, and the partition keeps 520 ps for its own port
# flop or output flop and the wire to the pin.
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]

# In shift the other side shifts on shift_clk0, up to 3 ns apart from this
# pair's phase, so the functional window of 1 ns sits at the end of the
# 4 ns period.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.45]
output_ns = [0.0, 3.45]

[[timing.port]]
name      = "*"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# A BUFx4 of the cluster's repeater chain drives each input, and each output
# sees about 50 um of M4 and the first repeater's pin.
[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no clock gate or test multiplexer; the port keeps the wiring of all eight copies the same as the cluster's"

# ----------------------------------------------------------------------------
# Release 1.1 database held
# ----------------------------------------------------------------------------
[frozen]
start  = "build/ftnd_part/12_eco1.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the spare groups are added on sites that held only fill, which the check does not count"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "bench_mbist_cycles"
min    = 2566
max    = 2566

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The 1.0 comparator, restored in the patched copy, must fail the start
# during traffic.
[[fault]]
name   = "comparator_1_0"
build  = "sh -c 'patch -s -R -p1 -d build/eco1/src < eco/mbist_comparator.patch'"
fails  = "bench"
