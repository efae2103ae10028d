# Mock top constraints

source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period $mock_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk ing_data}]
set_load 10 [get_ports egr_data]

# ingress and egress
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 425 [get_ports ing_data]
set_input_delay {*}$outside -min 50 [get_ports ing_data]
set_output_delay {*}$outside -max 470 [get_ports egr_data]
set_output_delay {*}$outside -min 0 [get_ports egr_data]
