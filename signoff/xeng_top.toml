# ----------------------------------------------------------------------
# xeng_top.toml
# Sign-off configuration of the Agate-XENG top level
# ----------------------------------------------------------------------

include = "signoff/xeng_top.limits.toml"
design  = "design.json"

# The AXI clock is the core clock divided by two outside the block, with
# aligned rising edges, so paths between them are no crossings.
related_clocks = [["core_clk", "axi_clk"]]

[vars]
part_views = "build/xeng_part"

[files]
synth = "build/xeng_top/synth.v"
def   = "build/xeng_top/final.def"
gds   = "build/xeng_top/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/xeng_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xeng_top.shift.sdc"]

# ----------------------------------------------------------------------
# Memories and partitions
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "xeng_part"
lef  = "$part_views/xeng_part.lef"
gds  = "$part_views/final.gds"

[macro.lib]
slow_1p08V_125C = "$part_views/xeng_part_slow_1p08V_125C.lib"
typ_1p20V_25C   = "$part_views/xeng_part_typ_1p20V_25C.lib"
fast_1p32V_m40C = "$part_views/xeng_part_fast_1p32V_m40C.lib"

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

[timing]
max_delay_ns = 9.615                   # reset assertion, one core period

# ----------------------------------------------------------------------
# Scan and resets
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after synthesis"

[[crossing]]
scheme = "other"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["shift"]
reason = "test_mode takes both resets past their synchronizers in shift, and the tester holds them inactive"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through the two-stage synchronizer of the core clock"

[[crossing]]
scheme = "reset"
from   = ["s_axi_aresetn"]
modes  = ["func"]
reason = "asserted asynchronously and released through the two-stage synchronizer of the AXI clock"
