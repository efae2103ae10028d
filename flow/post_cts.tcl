# After the clock tree: port budgets follow the tree, so the mode's SDC is read
# again with the tree marked built (at_mean_arrival then adds the reference pin),
# and timing is repaired against it.
set ::clock_tree_built 1
source $::env(HPF_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
