# ----------------------------------------------------------------------
# cts_repair.tcl
# Constraints on the built tree, then timing repair
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again
# here. Reading them makes the clock ideal again.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
