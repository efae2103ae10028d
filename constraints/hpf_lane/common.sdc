# Parser lane constraints

source constraints/partition.sdc

# header bus from the dispatcher
set_input_delay {*}$outside -max $port_max [get_ports {hdr_*}]
set_input_delay {*}$outside -min $input_min [get_ports {hdr_*}]

# slot credits back to the dispatcher
set_output_delay {*}$outside -max $port_max [get_ports slot_free]
set_output_delay {*}$outside -min $output_min [get_ports slot_free]

# field vector to the filter and its credits
# The field vector leaves straight from a register, so the lane keeps 25% of
# the period for it and the filter, which fans its valid bit out, gets half.
if {$hpf_mode in {func mbist}} {
  set fv_output_max [expr {round(0.75 * $core_period)}]
} else {
  set fv_output_max $port_max
}
set_output_delay {*}$outside -max $fv_output_max [get_ports {fv_valid fv_id* fv_status* fv_data*}]
set_output_delay {*}$outside -min $output_min [get_ports {fv_valid fv_id* fv_status* fv_data*}]
set_input_delay {*}$outside -max $port_max [get_ports fv_credit]
set_input_delay {*}$outside -min $input_min [get_ports fv_credit]

# config bus
set_input_delay {*}$outside -max $port_max [get_ports {cfg_valid cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -min $input_min [get_ports {cfg_valid cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max $port_max [get_ports cfg_done]
set_output_delay {*}$outside -min $output_min [get_ports cfg_done]

# reset and status
set_input_delay {*}$outside -max $port_max [get_ports core_rst_n]
set_input_delay {*}$outside -min $input_min [get_ports core_rst_n]
set_output_delay {*}$outside -max $port_max [get_ports idle]
set_output_delay {*}$outside -min $output_min [get_ports idle]

# memory BIST
set_input_delay {*}$outside -max $port_max [get_ports bist_run]
set_input_delay {*}$outside -min $input_min [get_ports bist_run]
set_output_delay {*}$outside -max $port_max [get_ports {bist_done bist_fail*}]
set_output_delay {*}$outside -min $output_min [get_ports {bist_done bist_fail*}]

# scan chains, unregistered at the boundary
set_input_delay {*}$outside -max $scan_max [get_ports scan_in*]
set_input_delay {*}$outside -min $input_min [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_max [get_ports scan_out*]
set_output_delay {*}$outside -min $output_min [get_ports scan_out*]

# collar selects
if {$hpf_mode eq "mbist"} {
  source constraints/march.sdc
  # The header stack collar also has a select register, set while the engine tests.
  set_case_analysis 0 [get_pins {collar_active*/QN}]
}
