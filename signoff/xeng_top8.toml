# ----------------------------------------------------------------------
# xeng_top8.toml
# Sign-off configuration of the eight-cell top level
# ----------------------------------------------------------------------

include  = "signoff/xeng_top8.limits.toml"
design   = "designs/xeng_top8.json"
patience = 4                           # four partitions and 20 SRAMs in the merged GDS

# The AXI clock is the core clock divided by two outside the block, with
# aligned rising edges, so paths between them are no crossings.
related_clocks = [["core_clk", "axi_clk"]]

[vars]
part_views = "build/xeng_part8"

[files]
synth = "build/xeng_top8/synth.v"
def   = "build/xeng_top8/final.def"
gds   = "build/xeng_top8/final.gds"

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
# Layout decks
# ----------------------------------------------------------------------

# The merged top holds some 160,000 cells on 13.8 mm2. The kit's extra
# rules run on one core and would take several hours there, so the top
# is checked by the main rules as at a release. Each partition runs the
# extra rules on its own GDS.
[decks]
extra_rules = false

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

[timing]
max_delay_ns = 9.615                   # reset assertion, one core period

# ----------------------------------------------------------------------
# Scan and resets
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "u_part0/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after synthesis; the top's own flops then lie between scan_in and u_part0, whose scan input is read only in shift"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit and address bits 1:0 are ignored (Agate-XENG interface, section 6)"

[[allow]]
what   = "constant_output"
names  = ["s_axi_rresp"]
reason = "every read answers OKAY, unused addresses with 0 (Agate-XENG interface, section 6)"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch of each scan chain where it passes from axi_clk to core_clk flops; D and Q are scan path only"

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
