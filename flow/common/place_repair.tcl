# Setup repair once the cells are legal, then legalize again. Hold waits for
# the clock tree.

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
