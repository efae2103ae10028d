# Mock partition constraints

source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port environment
if {![info exists ::env(HPF_VIEW_SDC)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ne "core_clk"} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 10 [all_outputs]

# budgets
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 659 $data_inputs
set_input_delay {*}$outside -min 15 $data_inputs
set_output_delay {*}$outside -max 659 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
