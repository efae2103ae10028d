# Lane power grid

source $::env(FLOW_DIR)/partition_pdn.tcl
source $::env(FLOW_DIR)/macros.tcl

# Add a strap pair across the middle of the extract actions, so that a
# strap lies beside the macro's centre. Its M4 supply pins are 0.096 um
# wide, and the core straps cross them 1.3 and 4.1 um from the centre,
# where hpf_lane-r8 dropped 0.73% against the partition's 0.6%.
set action [lindex [macros_of fakeram7_64x28] 0]
set action_box [$action getBBox]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left [[[ord::get_db_block] getCoreArea] xMin]
set action_offset [expr {(([$action_box xMin] + [$action_box xMax]) / 2.0 - $core_left) / $micron - 0.096}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -number_of_straps 1 \
  -offset $action_offset -starts_with GROUND -extend_to_boundary
