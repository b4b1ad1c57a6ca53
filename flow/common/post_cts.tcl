# REPAIR AFTER THE CLOCK TREE
# Port budgets count from the tree's mean arrival, so the constraints are read
# again once the tree is built and the repair runs on them.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
