# ----------------------------------------------------------------------
# cts_repair.tcl
# AXI tree delayed to the core tree, then timing repair
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the trees are built, so the constraints are read
# again here. Reading them makes the clocks ideal again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# AXI clock delay
# ----------------------------------------------------------------------

# The core tree is balanced against the partitions' insertion delay, so
# its registers are clocked nearly 2 ns later than the small AXI tree,
# and every path between the two clocks would lose that skew. Buffers of
# the tree's own family are strung at the AXI clock port until the two
# mean arrivals agree at the fast corner. The string scales with the
# corners unlike the core tree's long wires, so matched at the slow
# corner it left the AXI tree 0.17 ns early at the fast one, and hold
# repair then delayed every path from the AXI registers into the core.
# Paths between the clocks have several nanoseconds of setup slack, so
# the late AXI arrival that the fast match gives at the slow corner is
# harmless there.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_2]
set port [$block findBTerm s_axi_aclk]
set port_x [[$port getBBox] xMin]
set port_y [expr {[[$block getCoreArea] yMax] - 2 * [$master getHeight]}]
set core_arrival [mean_clock_arrival core_clk fast]
set axi_arrival [mean_clock_arrival axi_clk fast]
set delays 0
while {$core_arrival - $axi_arrival > 0.0 && $delays < 80} {
    set outer [$port getNet]
    set inner [odb::dbNet_create $block axi_clock_delay_${delays}_net]
    $inner setSigType CLOCK
    foreach iterm [$outer getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $master axi_clock_delay_$delays]
    $buffer setLocation $port_x $port_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $outer
    [$buffer findITerm X] connect $inner
    global_connect
    estimate_parasitics -placement
    set axi_arrival [mean_clock_arrival axi_clk fast]
    incr delays
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 925 [format "AXI clock: %d delay buffers, mean arrival %.3f ns against %.3f ns of core_clk (fast), %.3f against %.3f (slow)" \
    $delays [mean_clock_arrival axi_clk fast] $core_arrival \
    [mean_clock_arrival axi_clk slow] [mean_clock_arrival core_clk slow]]

# ----------------------------------------------------------------------
# Reset budget at the partitions
# ----------------------------------------------------------------------

# In shift, test_mode takes rst_n past both levels' synchronizers, so the
# port reaches every partition register within the 9.615 ns bound of the
# constraints through the top's reset net and then the partition's own
# reset tree. The partition's timing view holds only the setup of its
# synchronizer at rst_n, so the layout would see nothing of the tree,
# which takes 5.6 ns from the pin at the slow corner, with 0.3 ns of
# recovery (flat timing in run release-09). The top's share is budgeted
# at the partition pins, which leaves 0.7 ns in hand. In func, which the
# layout times, the only paths to these pins start at the core reset
# synchronizer and share the net beyond its bypass multiplexer with the
# port's path in shift.
set partition_reset_budget 3.0
set_max_delay $partition_reset_budget -ignore_clock_latency -to [get_pins u_part*/rst_n]
utl::info FLW 928 [format "Reset budget at the partition pins: %.3f ns" $partition_reset_budget]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
