# Hand-off table case in the form that write_sdc gives
current_design hpf_lane
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 10000.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 28.0000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 15.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {action_q[11]$_DFF_P_/CLK}] [get_ports {hdr_valid}]
set_input_delay 7000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {action_q[11]$_DFF_P_/CLK}] [get_ports {hdr_valid}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {action_q[11]$_DFF_P_/CLK}] [get_ports {fv_valid}]
set_output_delay 7000.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {action_q[11]$_DFF_P_/CLK}] [get_ports {fv_valid}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 10.0000 [get_ports {fv_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
