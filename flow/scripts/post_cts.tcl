# Timing repair once the clock tree is built
#
# The port budgets count from the clock's arrival at the registers, which the
# constraints know only with the tree in place. The flow's own repair runs on the
# constraints from before the tree, so it is skipped there and done here on the
# reloaded ones. SDC_FILE is unset in this stage: the path comes as BLOCK_SDC.

set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
