# After the clock tree

# Balance the clock groups where the level asks for it, before the SRAM
# clock pins are hung on the tree, so that they keep their lead
if {[info exists ::env(HPF_CLOCK_BALANCE_PASSES)]} {
  source $::env(FLOW_DIR)/clock_balance.tcl
  hpf_balance_clocks placement $::env(HPF_CLOCK_BALANCE_PASSES)
}
source $::env(FLOW_DIR)/sram_clock.tcl

# Read the mode's SDC again with the tree built, since port budgets follow the
# tree (at_mean_arrival then adds the reference pin), and repair against it.
set ::clock_tree_built 1
source $::env(HPF_SDC)
estimate_parasitics -placement
report_clock_skew

# Repair slew and capacitance with the level's margins
if {[info exists ::env(HPF_REPAIR_SLEW_MARGIN)]} {
  set ::env(SLEW_MARGIN) $::env(HPF_REPAIR_SLEW_MARGIN)
  set ::env(CAP_MARGIN) $::env(HPF_REPAIR_CAP_MARGIN)
  repair_design_helper
  estimate_parasitics -placement
}

# HPF_CTS_HOLD_REPAIR = 0 leaves hold to a later ECO. HPF_HOLD_BUFFER_PERCENT
# raises the resizer's cap on inserted buffers (20% of the instances), which
# the top's hold repair reached in hpf_top-r7.
set repair_args {}
if {[info exists ::env(HPF_HOLD_BUFFER_PERCENT)]} {
  lappend repair_args -max_buffer_percent $::env(HPF_HOLD_BUFFER_PERCENT)
}
if {[info exists ::env(HPF_CTS_HOLD_REPAIR)] && !$::env(HPF_CTS_HOLD_REPAIR)} {
  repair_timing_helper -setup {*}$repair_args
} else {
  repair_timing_helper {*}$repair_args
}
detailed_placement
check_placement -verbose
