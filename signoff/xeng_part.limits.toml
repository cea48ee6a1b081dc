# ----------------------------------------------------------------------
# xeng_part.limits.toml
# Sign-off limits of the correlator partition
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
# Outline fixed at RTL freeze
# ----------------------------------------------------------------------

# 53 % utilization of the routed cells and SRAMs (1,468,332 um2) needs a
# core of 2,770,438 um2, about 2,846,000 um2 with the core margins.
[[goal]]
figure = "die_area_um2"
max    = 2846000.0
