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
# Repair
# ----------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
