# ============================================================================
# ftnd_part_1100_spare.toml  Partition with spares, release 2.2
# ============================================================================

include = ["signoff/ftnd_part_1100.limits.toml", "signoff/ftnd_part_power.toml"]
design  = "build/g1100/designs/ftnd_part.json"

# The netlist of release 1.1's patched RTL is what the routed database is
# proved against.
[files]
synth = "build/ftnd_part/12_1_synth.v"
def   = "build/spare22/ftnd_part/14_spare.def"
gds   = "build/spare22/ftnd_part/ftnd_part_spare.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The models of release 1.1 read their fault settings from the bench's
# memory test package, which comes first.
[[macro]]
name  = "fakeram_256x64"
model = ["build/g1100/src/tb/macros/ftnd_memory_test_pkg.sv", "build/g1100/src/tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["build/g1100/src/tb/macros/ftnd_memory_test_pkg.sv", "build/g1100/src/tb/macros/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The constraints read the core period in ps from FTND_CLK_PERIOD. Those of
# shift keep the clocks of release 1.0.
[[mode]]
name = "func"
sdc  = ["constraints/ftnd_part/func.sdc"]
vars = { FTND_CLK_PERIOD = "908" }

[[mode]]
name = "shift"
sdc  = ["constraints/ftnd_part/shift.sdc"]
vars = { FTND_CLK_PERIOD = "908" }

[[mode]]
name = "capture"
sdc  = ["constraints/ftnd_part/capture.sdc"]
vars = { FTND_CLK_PERIOD = "908" }

[[mode]]
name = "mbist"
sdc  = ["constraints/ftnd_part/mbist.sdc"]
vars = { FTND_CLK_PERIOD = "908" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port meets a register of the spine or of the collector on the
# cluster's side. Of the 878 ps left by the uncertainty at 908 ps, the
# cluster takes 407 ps for its clock-to-output, repeaters and up to 150 um
# of wire to the farthest partition pin, and the partition keeps 471 ps for
# its own port flop or output flop and the wire to the pin. That is the
# share of release 1.0's split of 970 ps, 450 and 520 ps.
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
input_ns  = [0.0, 0.407]
output_ns = [0.0, 0.407]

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
# Start database held
# ----------------------------------------------------------------------------
[frozen]
start  = "build/g1100/ftnd_part/13_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the spare groups are added on sites that held only fill, which the check does not count"

[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------------
# Goals of the grade
# ----------------------------------------------------------------------------
# The March does not depend on the clock. The throughput goal is the limits'.
[[goal]]
figure = "bench_mbist_cycles"
min    = 2566
max    = 2566
