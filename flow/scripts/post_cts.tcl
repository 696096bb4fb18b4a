# PORT BUDGETS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
