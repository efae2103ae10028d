# Lane pins

source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/macros.tcl

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($micron)}]
set height [expr {[[$block getDieArea] dy] / double($micron)}]
set margin 2.0

# Keep the header and field-vector pins clear of the macros in the south
# corners, whose sides leave a pin there no way out.
lassign [macro_size fakeram7_64x256] stack_width stack_height
lassign [macro_size fakeram7_64x28] action_width action_height
set west_from [expr {0.54 + $stack_height + 2.0 + $margin}]
set east_from [expr {0.54 + $action_height + 2.0 + $margin}]

# header bus west, controls at mid-range so that a mirrored lane keeps them there
set header_control [concat hdr_valid hdr_first hdr_tlast [port_bits hdr_bytes] [port_bits hdr_id] slot_free]
set west [concat [bus_bits hdr_data 0 255] $header_control [bus_bits hdr_data 256 511]]
place_edge_pins $west west M4 $west_from [expr {$height - $margin}]

# field vector east, arranged the same way
set vector_control [concat fv_valid [port_bits fv_id] [port_bits fv_status] fv_credit]
set east [concat [bus_bits fv_data 0 127] $vector_control [bus_bits fv_data 128 255]]
place_edge_pins $east east M4 $east_from [expr {$height - $margin}]

# Put clock, reset, config, BIST and scan on the north edge. The north row of
# lanes is mirrored, so these pins of both rows face the channel between them.
set config [concat cfg_valid [port_bits cfg_addr] [port_bits cfg_wdata] cfg_done]
set test [concat bist_run bist_done [port_bits bist_fail] idle scan_en [port_bits scan_in] [port_bits scan_out]]
set middle [expr {$width / 2.0}]
place_edge_pins [concat $config core_rst_n] north M5 $margin [expr {$middle - 2.0}]
place_edge_pins core_clk north M5 $middle $middle
place_edge_pins $test north M5 [expr {$middle + 2.0}] [expr {$width - $margin}]
