# Filter macros

source $::env(FLOW_DIR)/macros.tcl

lassign [core_box] core_lx core_ly core_ux core_uy
lassign [macro_size fakeram7_64x256] way_width way_height
lassign [macro_size fakeram7_256x32] action_width action_height

# Stand the ways in two columns centred on the core height, west column
# mirrored, so that both pin edges face the logic column between them. The
# strip west of the west column holds the port registers and key select.
set ways [macros_of fakeram7_64x256]
set per_column [expr {[llength $ways] / 2}]
set way_pitch [expr {ceil($way_height / 0.27) * 0.27}]
set column_height [expr {$per_column * $way_pitch}]
set bottom [expr {$core_ly + ($core_uy - $core_ly - $column_height) / 2.0}]
set west_x [expr {$core_lx + $::env(FRONT_STRIP)}]
set east_x [expr {$core_ux - $way_width}]
foreach way $ways {
  regexp {g_way\\?\[(\d+)} [$way getName] -> index
  set y [expr {$bottom + ($index % $per_column) * $way_pitch}]
  if {$index < $per_column} {
    place_fixed $way $west_x $y MY
  } else {
    place_fixed $way $east_x $y R0
  }
}

# Stack the action macros at the middle of the logic column, pins facing west.
set actions [macros_of fakeram7_256x32]
set centre_x [expr {($west_x + $way_width + $east_x - $action_width) / 2.0}]
set action_pitch [expr {ceil($action_height / 0.27) * 0.27}]
set stack_height [expr {[llength $actions] * $action_pitch}]
set y [expr {($core_ly + $core_uy - $stack_height) / 2.0}]
foreach action $actions {
  place_fixed $action $centre_x $y R0
  set y [expr {$y + $action_pitch}]
}
