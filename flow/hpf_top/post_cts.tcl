# Top steps after the clock tree

source $::env(FLOW_DIR)/post_cts.tcl

# Buffer the scan ports, then build the scan enable tree and repair it. The
# tree that repair_design built at placement was never rebuilt after the
# clock tree at the top (hpf_top-r22).
source $::env(FLOW_DIR)/scan_after_tree.tcl
