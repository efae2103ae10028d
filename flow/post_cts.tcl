# After the clock tree

source $::env(FLOW_DIR)/sram_clock.tcl

# Read the mode's SDC again with the tree built, since port budgets follow the
# tree (at_mean_arrival then adds the reference pin), and repair against it.
set ::clock_tree_built 1
source $::env(HPF_SDC)
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
