# After the clock tree: port budgets follow the tree, so the constraints are
# read again before timing repair and legalization.

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# The tree builder buffers long clock wires only from the length at which
# the kit's own slew limit binds, which left the top's port wires and trunk
# at up to 189 ps against the 60 ps that a clock network may have. Where the
# level sets a shorter length, its clock nets are buffered to it.
if { [info exists ::env(CLOCK_WIRE_MAX)] } {
    repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_MAX)
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
