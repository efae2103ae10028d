# Filter macros

source $::env(FLOW_DIR)/macros.tcl

lassign [core_box] core_lx core_ly core_ux core_uy
lassign [macro_size fakeram7_64x256] way_width way_height
lassign [macro_size fakeram7_256x32] action_width action_height

# Stand the ways in two columns, west column mirrored, so that both pin edges
# face the logic column between them. The strip west of the west column holds
# the port registers, queues, arbitration and key select. The east column is
# centred on the core height. The west column is split into two pairs, the
# lower one on the south edge, with the spare height between them, where the
# key crosses from the strip to the logic column, since only M5 crosses a
# macro.
set ways [macros_of fakeram7_64x256]
set per_column [expr {[llength $ways] / 2}]
set way_pitch [expr {ceil($way_height / 0.27) * 0.27}]
set column_height [expr {$per_column * $way_pitch}]
set bottom [expr {$core_ly + ($core_uy - $core_ly - $column_height) / 2.0}]
set end_gap 2.16
set west_x [expr {$core_lx + $::env(FRONT_STRIP)}]
set east_x [expr {$core_ux - $way_width}]
foreach way $ways {
  regexp {g_way\\?\[(\d+)} [$way getName] -> index
  set row [expr {$index % $per_column}]
  if {$index < $per_column} {
    if {$row < $per_column / 2} {
      set y [expr {$core_ly + $row * $way_pitch}]
    } else {
      set y [expr {$core_uy - $end_gap - ($per_column - $row) * $way_pitch}]
    }
    place_fixed $way $west_x $y MY
  } else {
    place_fixed $way $east_x [expr {$bottom + $row * $way_pitch}] R0
  }
}

# Hold the port registers, queues, arbiter, field-vector register and key
# register in the strip, so that only the key leaves it for the logic column.
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set region [odb::dbRegion_create $block front_strip]
odb::dbBox_create $region [expr {round($core_lx * $micron)}] [expr {round($core_ly * $micron)}] \
  [expr {round(($west_x - $halo) * $micron)}] [expr {round($core_uy * $micron)}]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^(g_lane\\?\[\d\\?\]\.u_queue\.|u_arbiter\.|vector\\?\[|key\\?\[|fv_credit)} [$inst getName]]} {
    $region addInst $inst
    incr members
  }
}
if {$members == 0} {
  utl::error FLW 933 "no front-strip registers found for their region"
}
utl::info FLW 904 "front strip: $members cells held west of [expr {$west_x - $halo}] um"

# Stand the action macros side by side on the south edge of the logic
# column, pins facing each other across a gap, so that the column above them
# stays open from side to side. At its middle they blocked every east-west
# route across 84 um of the column.
set actions [macros_of fakeram7_256x32]
set centre_x [expr {($west_x + $way_width + $east_x) / 2.0}]
set action_gap 12.0
place_fixed [lindex $actions 0] [expr {$centre_x - $action_gap / 2.0 - $action_width}] $core_ly MY
place_fixed [lindex $actions 1] [expr {$centre_x + $action_gap / 2.0}] $core_ly R0
