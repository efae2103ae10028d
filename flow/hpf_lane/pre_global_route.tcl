# Lane global routing set-up

source $::env(FLOW_DIR)/pre_global_route.tcl

# Repair setup with the lane's margin after the tree, as in its clock tree stage.
set ::env(SETUP_SLACK_MARGIN) $::env(HPF_TREE_SETUP_MARGIN)

# Repair the design with scan_en free
# The SDC holds scan_en by case analysis, which hides the scan enable tree
# from repair_design. The case is lifted for the repair on global-route
# parasitics and set again as the partition's constraints set it.
if {[info procs ::lane_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::lane_repair_design_helper
  proc ::repair_design_helper {} {
    unset_case_analysis [get_ports scan_en]
    ::lane_repair_design_helper
    set_case_analysis [expr {$::env(HPF_MODE) eq "shift" ? 1 : 0}] [get_ports scan_en]
  }
}
