# Top level partitions and packet buffer

source $::env(FLOW_DIR)/macros.tcl

lassign [core_box] core_lx core_ly core_ux core_uy
lassign [macro_size hpf_lane] lane_width lane_height
lassign [macro_size hpf_filter] filter_width filter_height
lassign [macro_size fakeram7_256x256] ram_width ram_height
set channel $::env(CHANNEL)

# Put the lanes in a 2 x 2 array east of the ingress strip, lanes 0 and 1 in
# the south row and 2 and 3 mirrored in the north row. Every lane's config
# edge then faces the channel between the rows, and its macros an outer edge.
set array_x [expr {$core_lx + $::env(INGRESS_STRIP)}]
set array_y [expr {($core_ly + $core_uy - 2 * $lane_height - $channel) / 2.0}]
foreach lane [macros_of hpf_lane] {
  regexp {(\d+)$} [$lane getName] -> index
  set x [expr {$array_x + ($index % 2) * ($lane_width + $channel)}]
  if {$index < 2} {
    place_fixed $lane $x $array_y R0
  } else {
    place_fixed $lane $x [expr {$array_y + $lane_height + $channel}] MX
  }
}

# Put the filter east of the array, centred on the core height.
set filter_x [expr {$array_x + 2 * $lane_width + 2 * $channel}]
set filter_y [expr {($core_ly + $core_uy - $filter_height) / 2.0}]
place_fixed [macros_of hpf_filter] $filter_x $filter_y R0

# Stand the packet buffer in two columns east of the filter, their pins facing
# the release logic between them. Rows 0 and 1 form the west column.
set west_x [expr {$filter_x + $filter_width + $channel}]
set east_x [expr {$core_ux - $ram_width}]
set ram_pitch [expr {ceil($ram_height / 0.27) * 0.27}]
set ram_y [expr {($core_ly + $core_uy) / 2.0 - $ram_pitch}]
foreach ram [macros_of fakeram7_256x256] {
  regexp {u_ram(\d+)} [$ram getName] -> index
  set y [expr {$ram_y + ($index % 2) * $ram_pitch}]
  if {$index < 2} {
    place_fixed $ram $west_x $y MY
  } else {
    place_fixed $ram $east_x $y R0
  }
}

# Hold the payload station in the channel between the lane array and the
# filter, about halfway from the dispatcher to the packet buffer. Flattened
# synthesis gives the placer no reason to leave it beside either end.
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set station_x [expr {$array_x + 2 * $lane_width + $channel}]
set region [odb::dbRegion_create $block payload_station]
odb::dbBox_create $region [expr {round($station_x * $micron)}] [expr {round($core_ly * $micron)}] \
  [expr {round(($station_x + $channel) * $micron)}] [expr {round($core_uy * $micron)}]
# The placer reads a region's members from its group: without one, the
# station of hpf_top-r12 spread from x 4 to 563 um, most of it beside the
# ingress strip.
set group [odb::dbGroup_create $region payload_station]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_payload_station.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  utl::error FLW 931 "no payload station registers found for their region"
}
utl::info FLW 903 "payload station: $members registers held in x $station_x to [expr {$station_x + $channel}] um"
