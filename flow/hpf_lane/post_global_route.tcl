# Lane setup repair on the final global routes

# The incremental routes after hold repair rerouted some nets the long way.
# In hpf_lane-r9 a net from the west logic to the vector registers by the
# east edge (net7176, 105 um apart) took 239 ps, and setup fell from -22 to
# -107 ps. Repair setup once more on these routes, with the lane's margin,
# and route the changed nets again.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing_helper -setup
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_final_repair.rpt
estimate_parasitics -global_routing
utl::info FLW 965 [format "setup after the final repair: WNS %.1f TNS %.1f ps (slow)" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
