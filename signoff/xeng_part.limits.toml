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
