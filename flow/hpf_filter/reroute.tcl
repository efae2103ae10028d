# Nets that the routing ECO (flow/eco_reroute.tcl) routes again
#
# hpf_filter-r16: detailed routing ended with one violation, an M4 short of
# g_way[0].macro_rdata[41] with g_way[0].u_way.u_macro at (57.749, 38.796) um
# (sign-off routing check, "Short/M4"). The net ran on M5 along the memory's
# pin edge (x 57.756 um) from y 0.49 to 38.80 um and dropped a via there onto
# the memory's M4 blockage. The keep-out takes M5 off that edge below the
# memory's pins, so that the net is routed outside the outline.
set hpf_reroute {
  {g_way[0].macro_rdata[41] {M5 57.70 0.30 57.82 52.60}}
}
