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
# The east column stands 1.08 um inside the core, so that the egress pins on
# the die edge keep 3 um of routing space in front of them.
set east_x [expr {$core_ux - $ram_width - 1.08}]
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

# Placement regions for the top's own logic. The placer reads a region's
# members from its group: a region without one is ignored, and the payload
# station of hpf_top-r12 spread from x 4 to 563 um.
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
proc hold_in_region {name patterns boxes} {
  set block [ord::get_db_block]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  set extents {}
  foreach box $boxes {
    lassign $box lx ly ux uy
    # on the site and row grid, inside the given box: a box off the grid let
    # detailed placement leave two members outside it (DPL-0008, hpf_top-r15)
    set lx [expr {ceil($lx / 0.054 - 1e-6) * 0.054}]
    set ux [expr {floor($ux / 0.054 + 1e-6) * 0.054}]
    set ly [expr {ceil($ly / 0.27 - 1e-6) * 0.27}]
    set uy [expr {floor($uy / 0.27 + 1e-6) * 0.27}]
    odb::dbBox_create $region [expr {round($lx * $micron)}] [expr {round($ly * $micron)}] \
      [expr {round($ux * $micron)}] [expr {round($uy * $micron)}]
    lappend extents [format "x %.3f to %.3f, y %.3f to %.3f um" $lx $ux $ly $uy]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 934 "no instances of $patterns found for region $name"
  }
  utl::info FLW 935 "$name: $members instances held in [join $extents {; }]"
}

# Place the ingress logic, the dispatcher and the header stations freely,
# since held in the ingress strip they take the strip's tracks from the
# header bus and global routing overflows there.

# Hold the payload station in the free rows south of the filter, so that
# the payload bus runs under the lane array and the filter in rows that can
# hold its repeaters, and the channel between the array and the filter
# keeps its rows for the field vectors.
hold_in_region payload_station {u_payload_station.*} [list \
  [list [expr {$filter_x + 30.0}] $core_ly [expr {$filter_x + $filter_width - 10.0}] [expr {$filter_y - 3.0}]]]


# The header stations of lanes 1 and 3 drive those lanes' header pins, on
# their west edges facing the column channel. HPF_EAST_STATION picks where
# they are held, and each choice other than free overflows in global
# routing (run records of hpf_top-r19 to r22 and hpf_top-xa):
#   column    in the column channel beside those pins
#   junction  in the row channel, 50 um each side of the column channel
#   row_west  in the row channel's west part, over 60 um short of the
#             column channel
#   free      not held (the default)
#   centre    in the column channel, 30 um each side of the row channel,
#             where the upper and lower lanes' pins of each bit are centred
set column_channel_x [expr {$array_x + $lane_width}]
set row_channel_y [expr {$array_y + $lane_height}]
set east_station [expr {[info exists ::env(HPF_EAST_STATION)] ? $::env(HPF_EAST_STATION) : "free"}]
switch $east_station {
  column {
    set box [list [expr {$column_channel_x + 2.0}] [expr {$row_channel_y - 48.9}] \
      [expr {$column_channel_x + $channel - 2.0}] [expr {$row_channel_y + $channel + 48.8}]]
  }
  centre {
    set box [list [expr {$column_channel_x + 1.0}] [expr {$row_channel_y - 30.0}] \
      [expr {$column_channel_x + $channel - 1.0}] [expr {$row_channel_y + $channel + 30.0}]]
  }
  junction {
    set box [list [expr {$column_channel_x - 50.0}] [expr {$row_channel_y + 2.0}] \
      [expr {$column_channel_x + $channel + 50.0}] [expr {$row_channel_y + $channel - 2.0}]]
  }
  row_west {
    set box [list [expr {$array_x + 10.0}] [expr {$row_channel_y + 2.0}] \
      [expr {$column_channel_x - 60.0}] [expr {$row_channel_y + $channel - 2.0}]]
  }
  free {
    set box {}
  }
  default {
    utl::error FLW 936 "HPF_EAST_STATION: no placement $east_station"
  }
}
if {$box ne {}} {
  hold_in_region east_header_station {u_lane1_header_station.* u_lane3_header_station.*} [list $box]
} else {
  utl::info FLW 937 "east header stations: placed freely"
}

# The packet buffer's March engine and the release logic are placed freely.
# Held south of the macros (hpf_top-r23), the March engine was the main
# change from hpf_top-r22 that global placement sees (the north pins moved by
# one place too), and the placer then put
# the egress keep logic in the channel west of the filter, 230 um from its
# registers (setup -221 ps at placement, +119 ps in r22). Holding the release
# registers east as well (hpf_top-r25) overlapped the two regions, and
# detailed placement could not place a March register (DPL-0017).
