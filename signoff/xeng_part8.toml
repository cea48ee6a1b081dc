# ----------------------------------------------------------------------
# xeng_part8.toml
# Sign-off configuration of the eight-cell partition
# ----------------------------------------------------------------------

include = "signoff/xeng_part8.limits.toml"
design  = "designs/xeng_part8.json"

[files]
synth = "build/xeng_part8/synth.v"
def   = "build/xeng_part8/final.def"
gds   = "build/xeng_part8/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/xeng_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xeng_part.shift.sdc"]

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

[timing]
max_delay_ns = 9.615                   # reset assertion, one core period

# Chain ports are registered on both sides of a hop between partitions,
# and each side keeps 3.815 ns of the 9.615 ns period.
[[timing.port]]
name      = "smp_*"
modes     = ["func"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name      = "exp_*"
modes     = ["func"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]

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
# Scan and resets
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after synthesis"

[[allow]]
what   = "unread_input"
names  = ["exp_in_data[44]"]
reason = "the partition sets bit 44 of every word that it forwards, so the bit that arrives is never read"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode takes the reset past its synchronizer in shift, and the tester holds it inactive"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through the partition's own two-stage synchronizer"
