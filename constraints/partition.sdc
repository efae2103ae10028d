# Partition clock and port budgets

source /opt/signoff/sdc.tcl

# core clock
if {$hpf_mode in {func mbist}} {
  set core_period 941
} else {
  set core_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram macros have only a typical view, so their delays carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# scan enable
# scan_en is held by the tester in every mode: 1 selects the scan path of every flop and opens every clock gate.
set_case_analysis [expr {$hpf_mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# port environment
# The clock port gets its driving cell everywhere but in the session that writes the
# timing views (HPF_VIEW_SDC), because write_timing_model would count it into every arc.
if {![info exists ::env(HPF_VIEW_SDC)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set data_inputs {}
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input" && [get_name $port] ni {core_clk scan_en}} {
    lappend data_inputs $port
  }
}
# In the view session the data inputs get the driving cell's slew without its
# delay, which the model would otherwise count on top of the top's own driver
# (20.6 ps at the filter's fv_data[442] on hpf_top-r28c).
if {[info exists ::env(HPF_VIEW_SDC)]} {
  set_input_transition 37 $data_inputs
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
}
set_load 10 [all_outputs]

# budgets
# Every data port is registered on both sides of the boundary, so each side keeps 30% of the
# period for its register, port buffer and wire, and the top keeps the rest for the channel.
set port_max [expr {round(0.70 * $core_period)}]
set input_min 15
set output_min 0
# The scan ports carry data only in shift, at the tester's 10 ns, and get half
# of it. Elsewhere they keep a nominal 10% so that they stay constrained.
if {$hpf_mode eq "shift" || $hpf_mode eq "capture"} {
  set scan_max [expr {round(0.50 * $core_period)}]
} else {
  set scan_max [expr {round(0.10 * $core_period)}]
}
set outside [at_mean_arrival core_clk]

