# ----------------------------------------------------------------------
# xeng_top8.limits.toml
# Sign-off limits of the eight-cell top level
# ----------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 24000                          # twice the top's own estimate of 12,000

[limits]
ir_drop_pct = 1.0                      # top share of 2.5 % per rail

[routing]
top_layer        = "TopMetal2"
top_supply_layer = "TopMetal2"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 19.23                 # 52 MHz, core clock divided by two
uncertainty_ns = [0.05, 0.3]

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
# Port budgets
# ----------------------------------------------------------------------

[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name      = "out_*"
modes     = ["func"]
input_ns  = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 9.6]
output_ns = [0.0, 9.6]

# Scan ports are held to a quarter of their clock's period in both modes,
# and in shift every other port is held to the tester's quarter period too.
[[timing.port]]
name       = "scan_*"
modes      = ["func", "shift"]
input_pct  = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ----------------------------------------------------------------------
# Throughput of the workload run
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_beat"
max    = 8.0                           # one beat per 8 cycles

# ----------------------------------------------------------------------
# Eight cells and five channels at 8 bits
# ----------------------------------------------------------------------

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

# Two rows of partitions of 2178.72 x 1341.90 um and the channel set the
# die's height at 2744.28 um. The tracker column beside the south row sets
# its width at 5169.12 um, where 53 % utilization of the routed own cells
# and SRAMs (about 1.05 mm2) would give 5134 um, so the die is about
# 14,186,000 um2.
[[goal]]
figure = "die_area_um2"
max    = 14190000.0
