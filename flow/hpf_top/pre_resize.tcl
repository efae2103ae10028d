# Top steps before the placement repair

# Read the SDC again, now that the chains are stitched. The floorplan's SDC
# refers every scan port to core_clk, since the ports met no flop then, and
# in hpf_top-r19 the repair chased a pclk chain's scan_out[86] at -435 ps.
source $::env(HPF_SDC)

source $::env(FLOW_DIR)/pre_resize.tcl
