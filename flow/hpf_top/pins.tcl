# Top level pins

source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/macros.tcl

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($micron)}]
set height [expr {[[$block getDieArea] dy] / double($micron)}]
set margin 4.0

# ingress on the west edge, facing the MAC, with its controls at mid-height
set ingress_control [concat ing_tvalid ing_tready ing_tlast [port_bits ing_tkeep]]
place_edge_pins [concat [bus_bits ing_tdata 0 255] $ingress_control [bus_bits ing_tdata 256 511]] \
  west M6 $margin [expr {$height - $margin}]

# egress on the east edge, facing the capture engine
set egress_control [concat egr_tvalid egr_tready egr_tlast [port_bits egr_tkeep] [port_bits egr_verdict] [port_bits egr_tag]]
place_edge_pins [concat [bus_bits egr_tdata 0 255] $egress_control [bus_bits egr_tdata 256 511]] \
  east M6 $margin [expr {$height - $margin}]

# Let the statistics bus cross from south to north over the release strip,
# where its two stations stand.
set ram_width [lindex [macro_size fakeram7_256x256] 0]
set release_from [expr {$width - $margin - 2 * $ram_width - $::env(RELEASE_STRIP)}]
place_edge_pins [port_bits stat_in] south M7 $release_from [expr {$width - $margin}]
place_edge_pins [port_bits stat_out] north M7 $release_from [expr {$width - $margin}]

# APB, clocks, resets and test on the north edge over the lane array
# The clock enters at the middle of the run. At its west end (hpf_top-r22)
# six repeaters carried it 230 ps to the tree's root.
set control [concat core_rst_n pclk presetn test_mode scan_en [port_bits apb_psel] [port_bits apb_penable] \
  [port_bits apb_pwrite] [port_bits apb_paddr] [port_bits apb_pwdata] [port_bits apb_prdata] [port_bits apb_pready] \
  [port_bits apb_pslverr] [port_bits scan_in] [port_bits scan_out]]
set middle [expr {[llength $control] / 2}]
set control [linsert $control $middle core_clk]
place_edge_pins $control north M7 [expr {$margin + $::env(INGRESS_STRIP)}] [expr {$release_from - 20.0}]
