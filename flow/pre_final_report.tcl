# Before the final report

source $::env(FLOW_DIR)/net_names.tcl
