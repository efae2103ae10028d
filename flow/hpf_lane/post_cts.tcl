# Lane steps after the clock tree

set block [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc lane_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hang stray registers on their nearest leaf
# The sink clustering left read_walk[13] 47 um from its leaf buffer in
# hpf_lane-r8, with 92.7 ps of clock slew at TT. A register farther than
# HPF_CLOCK_SINK_REACH from its leaf moves to the nearest leaf of the same tree.
set reach [expr {$::env(HPF_CLOCK_SINK_REACH) * $micron}]
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$inst getName]]} {
    lappend leaves $inst
  }
}
set moved 0
foreach leaf $leaves {
  regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$leaf getName] -> tree
  lassign [lane_centre $leaf] leaf_x leaf_y
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    set sink [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[$sink getMaster] getName]]} {
      continue
    }
    lassign [lane_centre $sink] sink_x sink_y
    set distance [expr {abs($sink_x - $leaf_x) + abs($sink_y - $leaf_y)}]
    if {$distance <= $reach} {
      continue
    }
    set nearest ""
    foreach other $leaves {
      if {![string match "*_$tree" [$other getName]] || $other eq $leaf} {
        continue
      }
      lassign [lane_centre $other] other_x other_y
      set other_distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
      if {$other_distance < $distance} {
        set nearest $other
        set distance $other_distance
      }
    }
    if {$nearest ne ""} {
      $iterm disconnect
      $iterm connect [[$nearest findITerm Y] getNet]
      utl::info FLW 962 "clock sink [$sink getName] moved from [$leaf getName] to [$nearest getName], [format %.1f [expr {$distance / $micron}]] um away"
      incr moved
    }
  }
}
utl::info FLW 963 "$moved clock sinks moved to a nearer leaf"

# Repair after the tree with the lane's own setup margin
# Routed and extracted, setup read 90 ps worse than on placement estimates
# in hpf_lane-r8, and the field-vector outputs kept 15 ps of it after the
# threshold-voltage ECO. The margin holds for this stage only.
set ::env(SETUP_SLACK_MARGIN) $::env(HPF_TREE_SETUP_MARGIN)
source $::env(FLOW_DIR)/post_cts.tcl

# Buffer the scan ports, then build the scan enable tree and repair it
source $::env(FLOW_DIR)/scan_after_tree.tcl
