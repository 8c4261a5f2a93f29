# Detector cluster, 1.1 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000                  # ceiling: twice the top's planned 16,000

[limits]
ir_drop_pct = 2.07             # the cluster grid's share of 3% at 1.25 times the load (2.4% at the load), split for this grade

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks, first match binds
[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"                   # the chip runs clk at 1.0 GHz while scan_en is high
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "axi_clk"               # clk / 2, with clk at 1.0 GHz while scan_en is high
modes = ["shift"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.816
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "tck"
period_ns = 20.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.908
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

# Port budgets by edge
[[timing.port]]
name = "in_*"                  # west, ingress
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "out_*"                 # east, egress
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "s_axi_*"               # north, AXI4-Lite
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["tap_tms", "tap_tdi", "tap_tdo"]   # north, TAP
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_in*"              # north, scan
modes = ["shift"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput: eight partitions retire 2.78 samples per cycle
[[goal]]
figure = "bench_llrs_per_kcycle"
min = 2780

# Memory BIST on all 48 macros
[[goal]]
figure = "bench_mbist_cycles"
max = 50000

# Outline at RTL freeze: 566.14 x 231.93 um around eight partitions
[[goal]]
figure = "die_area_um2"
max = 131305
