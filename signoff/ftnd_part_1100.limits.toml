# Detector partition, 1.1 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the partition's planned 24,000

[limits]
ir_drop_pct = 0.33             # the partition's share of 3% at 1.25 times the load (2.4% at the load), split for this grade

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Clocks, first match binds
[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.908
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

# Throughput: 256 symbols retired every 736 cycles
[[goal]]
figure = "bench_cycles_per_256_llrs"
max = 736

# Outline at RTL freeze: 53% utilization, 131.76 x 83.43 um
[[goal]]
figure = "die_area_um2"
max = 10993
