# Top level constraints

source /opt/signoff/sdc.tcl

# ports of one direction from a list
proc filter_ports {ports direction} {
  set result {}
  foreach port $ports {
    if {[get_property $port direction] eq $direction} {
      lappend result $port
    }
  }
  return $result
}

# clocks
if {$hpf_mode in {func mbist}} {
  set core_period 941
} else {
  set core_period 10000
}
set apb_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk pclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram macros have only a typical view, so their delays carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# test mode
# test_mode selects the raw reset pins in place of the synchronizers, and is 1 only in the scan modes.
set_case_analysis [expr {$hpf_mode in {shift capture} ? 1 : 0}] [get_ports test_mode]
# scan_en selects the scan path of every flop and opens every clock gate, and is 1 only in shift.
set_case_analysis [expr {$hpf_mode eq "shift" ? 1 : 0}] [get_ports scan_en]
if {$hpf_mode eq "mbist"} {
  source constraints/march.sdc
}

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ingress, facing the MAC
set core_outside [at_mean_arrival core_clk]
if {$hpf_mode in {func mbist}} {
  set_input_delay {*}$core_outside -max 425 [get_ports {ing_tvalid ing_tdata* ing_tkeep* ing_tlast}]
  set_input_delay {*}$core_outside -min 0 [get_ports {ing_tvalid ing_tdata* ing_tkeep* ing_tlast}]
  set_output_delay {*}$core_outside -max 425 [get_ports ing_tready]
  set_output_delay {*}$core_outside -min 0 [get_ports ing_tready]
}

# egress, facing the capture engine
if {$hpf_mode in {func mbist}} {
  set_input_delay {*}$core_outside -max 470 [get_ports egr_tready]
  set_input_delay {*}$core_outside -min 0 [get_ports egr_tready]
  set_output_delay {*}$core_outside -max 470 [get_ports {egr_tvalid egr_tdata* egr_tkeep* egr_tlast egr_verdict* egr_tag*}]
  set_output_delay {*}$core_outside -min 0 [get_ports {egr_tvalid egr_tdata* egr_tkeep* egr_tlast egr_verdict* egr_tag*}]
}

# statistics bus of the neighbouring slice
if {$hpf_mode in {func mbist}} {
  set_input_delay {*}$core_outside -max 380 [get_ports stat_in*]
  set_input_delay {*}$core_outside -min 0 [get_ports stat_in*]
  set_output_delay {*}$core_outside -max 380 [get_ports stat_out*]
  set_output_delay {*}$core_outside -min 0 [get_ports stat_out*]
}

# Give the data ports half a 10 ns period in the scan modes, where the tester
# drives them at the scan clock.
if {$hpf_mode in {shift capture}} {
  set data_inputs [get_ports {ing_tvalid ing_tdata* ing_tkeep* ing_tlast egr_tready stat_in*}]
  set data_outputs [get_ports {ing_tready egr_tvalid egr_tdata* egr_tkeep* egr_tlast egr_verdict* egr_tag* stat_out*}]
  set_input_delay {*}$core_outside -max 5000 $data_inputs
  set_input_delay {*}$core_outside -min 0 $data_inputs
  set_output_delay {*}$core_outside -max 5000 $data_outputs
  set_output_delay {*}$core_outside -min 0 $data_outputs
}

# APB, on its own clock
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Give the scan chains 5 ns in the scan modes and a nominal 10% elsewhere.
# Outside shift no flop selects its scan input, so these paths carry no data there.
if {$hpf_mode in {shift capture}} {
  set scan_max 5000
} else {
  set scan_max [expr {round(0.10 * $core_period)}]
}
# The stitch gives the pclk flops chains of their own, whose ports are referred
# to pclk. They are found by query, since the stitch picks the chain by place.
set pclk_registers {}
foreach cell [all_registers -clock pclk -cells] {
  lappend pclk_registers [get_full_name $cell]
}
set core_scan_ports {}
set apb_scan_ports {}
foreach port [get_ports {scan_in* scan_out*}] {
  if {[get_property $port direction] eq "input"} {
    set chain [get_fanout -from $port -endpoints_only -only_cells -flat]
  } else {
    set chain [get_fanin -to $port -startpoints_only -only_cells -flat]
  }
  if {[llength $chain] > 0 && [get_full_name [lindex $chain 0]] in $pclk_registers} {
    lappend apb_scan_ports $port
  } else {
    lappend core_scan_ports $port
  }
}
set core_scan_inputs [filter_ports $core_scan_ports input]
set core_scan_outputs [filter_ports $core_scan_ports output]
set_input_delay {*}$core_outside -max $scan_max $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_max $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
if {[llength $apb_scan_ports] > 0} {
  set apb_scan_inputs [filter_ports $apb_scan_ports input]
  set apb_scan_outputs [filter_ports $apb_scan_ports output]
  set_input_delay {*}$apb_outside -max 5000 $apb_scan_inputs
  set_input_delay {*}$apb_outside -min 0 $apb_scan_inputs
  set_output_delay {*}$apb_outside -max 5000 $apb_scan_outputs
  set_output_delay {*}$apb_outside -min 0 $apb_scan_outputs
}

# asynchronous resets
# Both resets are asserted at any phase and enter through their synchronizers, or in the
# scan modes through the bypass. Each keeps a bound of one core period on the wire and
# buffers from its pin, in place of a single-cycle check, and no hold check. They are
# referred to the ideal clock, since the mean arrival of a reference pin would count as
# external delay, which -ignore_clock_latency does not remove.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n presetn}]
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# crossings between pclk and core_clk
# Each crossing enters a two-flop synchronizer, so its first stage gets a bound of one core
# period in place of a single-cycle check, and no hold check.
set sync_inputs [get_pins {u_config.u_request_sync.first_stage*/D u_apb_bridge.u_reset_sync.first_stage*/D u_apb_bridge.u_acknowledge_sync.first_stage*/D}]
set_max_delay -ignore_clock_latency $core_period -to $sync_inputs
set_false_path -hold -to $sync_inputs
# The bridge holds the command from before its request rises until after the acknowledge, and
# the config block holds the read data likewise, so these buses settle long before they are read.
set held_command [get_cells {u_apb_bridge.request_addr* u_apb_bridge.request_wdata* u_apb_bridge.request_write*}]
set_max_delay -ignore_clock_latency $core_period -from $held_command -to [get_clocks core_clk]
set_false_path -hold -from $held_command -to [get_clocks core_clk]
set held_response [get_cells {u_apb_bridge.apb_prdata*}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to $held_response
set_false_path -hold -from [get_clocks core_clk] -to $held_response
