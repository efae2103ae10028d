# Global routing that may end congested
# With HPF_GRT_ALLOW_CONGESTION set, every global_route call of the stage,
# the incremental ones after repair too, leaves its remaining overflow to
# detailed routing instead of stopping the flow.
if {[info exists ::env(HPF_GRT_ALLOW_CONGESTION)] && $::env(HPF_GRT_ALLOW_CONGESTION)} {
  if {[info procs ::hpf_global_route] eq ""} {
    rename ::global_route ::hpf_global_route
    proc ::global_route {args} {
      if {"-allow_congestion" ni $args && "-start_incremental" ni $args} {
        lappend args -allow_congestion
      }
      uplevel 1 [list ::hpf_global_route {*}$args]
    }
  }
}

# Give some layers a smaller allowance than the platform's 25%. The top's M6
# and M7 run over the partitions, where no pin below takes their tracks, and
# the filter's front strip needs more of M3 to M5.
if {[info exists ::env(HPF_GRT_UPPER_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment {*}$::env(HPF_GRT_UPPER_ADJUSTMENT)
}

# With HPF_GRT_SETUP_ONLY set, the repair after global routing mends setup
# only, and hold is left to the ECO after detailed routing.
if {[info exists ::env(HPF_GRT_SETUP_ONLY)] && $::env(HPF_GRT_SETUP_ONLY)} {
  if {[info procs ::hpf_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::hpf_repair_timing_helper
    proc ::repair_timing_helper {args} {
      if {"-setup" ni $args && "-hold" ni $args} {
        lappend args -setup
      }
      uplevel 1 [list ::hpf_repair_timing_helper {*}$args]
    }
  }
}

# With HPF_GRT_CLOCK_BALANCE_PASSES set, the clock groups are balanced again
# on the global route's parasitics before the repair, since the placement
# estimate of long clock wires was up to 90 ps off at the top (hpf_top-r22).
if {[info exists ::env(HPF_GRT_CLOCK_BALANCE_PASSES)] && $::env(HPF_GRT_CLOCK_BALANCE_PASSES) > 0} {
  if {[info procs ::hpf_repair_design_helper] eq ""} {
    rename ::repair_design_helper ::hpf_repair_design_helper
    proc ::repair_design_helper {args} {
      source $::env(FLOW_DIR)/clock_balance.tcl
      global_route -start_incremental
      hpf_balance_clocks global_routing $::env(HPF_GRT_CLOCK_BALANCE_PASSES) 0.9
      detailed_placement
      global_route -end_incremental
      estimate_parasitics -global_routing
      uplevel 1 [list ::hpf_repair_design_helper {*}$args]
    }
  }
}

# Repair slew and capacitance at global route with the level's margins
if {[info exists ::env(HPF_REPAIR_SLEW_MARGIN)]} {
  set ::env(SLEW_MARGIN) $::env(HPF_REPAIR_SLEW_MARGIN)
  set ::env(CAP_MARGIN) $::env(HPF_REPAIR_CAP_MARGIN)
}
