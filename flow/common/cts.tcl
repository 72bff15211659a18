# After the clock tree: port budgets follow the tree, so the constraints are
# read again before timing repair and legalization.

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
