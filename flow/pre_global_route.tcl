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
