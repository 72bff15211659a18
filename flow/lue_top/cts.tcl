# After the top's clock tree: repeaters on the clock port wires
# (flow/lue_top/clock_wires.tcl), then, as at the
# lane (flow/common/cts.tcl), the constraints read again before timing repair
# and legalization, since port budgets follow the tree. The budgets count from
# the register whose clock arrives nearest the mean, which the constraints
# pick as they are read, so the wires are estimated first.

set ::clock_tree_built 1
source $::env(CLOCK_WIRES_TCL)
estimate_parasitics -placement
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
