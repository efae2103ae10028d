# Filter pins

source $::env(FLOW_DIR)/pins.tcl

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($micron)}]
set height [expr {[[$block getDieArea] dy] / double($micron)}]
set margin 2.0

# Bring each lane's field vector in on its own quarter of the west edge, lane 0
# at the south, with its valid, ID, status and credit at the quarter's middle.
set quarter [expr {($height - 2 * $margin) / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set data [expr {256 * $lane}]
  set control [concat "fv_valid\[$lane\]" [bus_bits fv_id [expr {6 * $lane}] [expr {6 * $lane + 5}]] \
    [bus_bits fv_status [expr {3 * $lane}] [expr {3 * $lane + 2}]] "fv_credit\[$lane\]"]
  set pins [concat [bus_bits fv_data $data [expr {$data + 127}]] $control [bus_bits fv_data [expr {$data + 128}] [expr {$data + 255}]]]
  set from [expr {$margin + $lane * $quarter}]
  place_edge_pins $pins west M4 [expr {$from + 0.5}] [expr {$from + $quarter - 0.5}]
}

# Send the verdict out of the east edge above the east way column, where the
# logic column reaches the edge round the column's end.
set verdict [concat vd_valid [port_bits vd_id] [port_bits vd_verdict] [port_bits vd_tag]]
place_edge_pins $verdict east M4 [expr {$height - 7.0}] [expr {$height - $margin}]

# Put clock, reset, config, BIST and scan on the north edge, toward the top's
# config bus, with the clock in the middle.
set config [concat core_rst_n cfg_valid [port_bits cfg_addr] [port_bits cfg_wdata] cfg_done]
set test [concat bist_run bist_done [port_bits bist_fail] idle scan_en [port_bits scan_in] [port_bits scan_out]]
set middle [expr {$width / 2.0}]
# The config pins start east of the west way column, whose top leaves a pin
# above it no way out.
place_edge_pins $config north M5 [expr {$middle - 25.0}] [expr {$middle - 2.0}]
place_edge_pins core_clk north M5 $middle $middle
place_edge_pins $test north M5 [expr {$middle + 2.0}] [expr {$middle + 40.0}]
