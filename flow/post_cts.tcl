# After the clock tree

source $::env(FLOW_DIR)/sram_clock.tcl

# Read the mode's SDC again with the tree built, since port budgets follow the
# tree (at_mean_arrival then adds the reference pin), and repair against it.
set ::clock_tree_built 1
source $::env(HPF_SDC)
estimate_parasitics -placement
report_clock_skew
# HPF_CTS_HOLD_REPAIR = 0 leaves hold to a later ECO (the top, whose hold
# repair ran out of buffers in hpf_top-r7).
if {[info exists ::env(HPF_CTS_HOLD_REPAIR)] && !$::env(HPF_CTS_HOLD_REPAIR)} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
