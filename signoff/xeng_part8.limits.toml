# ----------------------------------------------------------------------
# xeng_part8.limits.toml
# Sign-off limits of the eight-cell partition
# ----------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 34000                          # twice the estimate of 17,000

[limits]
ir_drop_pct = 1.5                      # partition share of 2.5 % per rail

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 9.615                 # 104 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0                  # 25 MHz scan shift
uncertainty_ns = [0.05, 0.3]

# ----------------------------------------------------------------------
# Throughput, eight cells and five channels at 8 bits
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_beat"
max    = 8.0                           # one beat per 8 cycles

# The workload run prints the INFO register's cell count and the least
# number, over the four partitions, of channels that its output stream
# shows in 8-bit mode.
[[goal]]
figure = "bench_cells"
min    = 8
max    = 8

[[goal]]
figure = "bench_burst_channels"
min    = 5

# ----------------------------------------------------------------------
# Outline fixed at the first full pass
# ----------------------------------------------------------------------

# 53 % utilization of the routed cells and SRAMs (1,509,469 um2) needs a
# core of 2,848,055 um2, about 2,925,000 um2 with the core margins.
[[goal]]
figure = "die_area_um2"
max    = 2925000.0
