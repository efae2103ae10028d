# Scan enable tree

# The tree that repair_design builds at placement hangs about 100 SE pins on
# each buffer and gave up to 680 ps of slew once routed (hpf_lane-r8). This
# one is built again after the clock tree, by location: leaf buffers take at
# most HPF_SCAN_ENABLE_FANOUT pins each, and every level above joins at most
# eight buffers, up to one buffer beside the port.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set leaf_fanout $::env(HPF_SCAN_ENABLE_FANOUT)
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_R]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_R]
set port [$block findBTerm scan_en]
set port_net [$port getNet]

proc scan_enable_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Gather the pins behind the old tree and remove its buffers.
set sinks {}
set old_buffers {}
set old_nets {}
set pending [list $port_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      set output [[$inst findITerm Y] getNet]
      lappend old_nets $output
      lappend pending $output
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
utl::info FLW 960 "scan enable: [llength $old_buffers] buffers removed, [llength $sinks] pins"

# Split a list of {x y item} by the median of the wider side until each
# part holds at most limit entries.
proc scan_enable_split {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $index $points]
  set parts [expr {int(ceil([llength $points] / double($limit)))}]
  set half [expr {($parts / 2) * $limit}]
  if {$half == 0} {
    set half [expr {[llength $points] / 2}]
  }
  return [concat [scan_enable_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [scan_enable_split [lrange $sorted $half end] $limit]]
}

# Put a buffer at the centre of each group and hang the group on it.
proc scan_enable_level {groups master level} {
  set block [ord::get_db_block]
  set drivers {}
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    foreach point $group {
      [lindex $point 2] connect $net
    }
    lappend drivers [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $drivers
}

# Build the leaves, then the levels above.
set points [lmap iterm $sinks {concat [scan_enable_centre [$iterm getInst]] [list $iterm]}]
set level 0
set points [scan_enable_level [scan_enable_split $points $leaf_fanout] $leaf_master $level]
utl::info FLW 961 "scan enable: [llength $points] leaf buffers"
while {[llength $points] > 1} {
  incr level
  set points [scan_enable_level [scan_enable_split $points 8] $trunk_master $level]
  utl::info FLW 961 "scan enable: [llength $points] buffers on level $level"
}

# Drive the root from a buffer beside the port.
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
  [expr {([$port_box yMin] + [$port_box yMax]) / 2}] {}]
set root [lindex $points 0 2]
set port_buffer [odb::dbInst_create $block $trunk_master scan_enable_port]
$port_buffer setLocation [lindex $port_point 0] [lindex $port_point 1]
$port_buffer setPlacementStatus PLACED
set root_net [odb::dbNet_create $block scan_enable_root]
[$port_buffer findITerm Y] connect $root_net
$root connect $root_net
[$port_buffer findITerm A] connect $port_net
