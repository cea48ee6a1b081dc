# ----------------------------------------------------------------------
# xeng_top.limits.toml
# Sign-off limits of the Agate-XENG top level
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
# Outline fixed at RTL freeze
# ----------------------------------------------------------------------

# 53 % utilization of the routed own cells and SRAMs (about 1.05 mm2) leaves
# 1.98 mm2 outside four partitions of 2178.72 x 1292.76 um and the keep-out,
# a die of about 5172 x 2646 um.
[[goal]]
figure = "die_area_um2"
max    = 13685000.0
