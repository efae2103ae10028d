# Lane macros

source $::env(FLOW_DIR)/macros.tcl

lassign [core_box] core_lx core_ly core_ux core_uy
lassign [macro_size fakeram7_64x256] stack_width stack_height
lassign [macro_size fakeram7_64x28] action_width action_height

# Put the extract actions in the south-east corner, pins facing west.
set action [macros_of fakeram7_64x28]
set action_x [expr {$core_ux - $action_width}]
place_fixed $action $action_x $core_ly R0

# Put the header stacks on the south edge, the even one in the south-west
# corner and the odd one 10 um from the extract actions, whose 65 pins on a
# 6 um edge need that channel to be reached (at 4 um the router found no path),
# pins facing each other across the gap, which carries their read and write
# data north to the logic. Only a narrow pocket above the extract actions is
# left east of the odd stack, since cells there would reach the gap across it.
lassign [macros_of fakeram7_64x256] even_bank odd_bank
place_fixed $even_bank $core_lx $core_ly MY
set odd_x [expr {$action_x - 10.0 - $stack_width}]
if {$odd_x - $core_lx - $stack_width < $::env(HEADER_STACK_GAP)} {
  utl::error FLW 932 "header stack gap below HEADER_STACK_GAP ($::env(HEADER_STACK_GAP) um)"
}
place_fixed $odd_bank $odd_x $core_ly R0
