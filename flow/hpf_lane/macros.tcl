# Lane macros

source $::env(FLOW_DIR)/macros.tcl

lassign [core_box] core_lx core_ly core_ux core_uy
lassign [macro_size fakeram7_64x256] stack_width stack_height
lassign [macro_size fakeram7_64x28] action_width action_height

# Put the header stacks in the south corners, pins facing each other across
# the gap, which carries their read and write data north to the logic.
lassign [macros_of fakeram7_64x256] even_bank odd_bank
place_fixed $even_bank $core_lx $core_ly MY
set east_x [expr {$core_lx + $stack_width + $::env(HEADER_STACK_GAP)}]
place_fixed $odd_bank $east_x $core_ly R0

# Put the extract actions in the south-east corner, outside the gap, pins
# facing west where the logic above reaches them.
set action [macros_of fakeram7_64x28]
place_fixed $action [expr {$core_ux - $action_width}] $core_ly R0
