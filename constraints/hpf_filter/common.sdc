# Filter constraints

source constraints/partition.sdc

# field vectors from the four lanes and their credits
# The field vector gets half the period here and only 25% in the lane, which
# sends it straight from a register, because its valid bit enables 265
# queue flops of each lane here.
if {$hpf_mode in {func mbist}} {
  set fv_input_max [expr {round(0.50 * $core_period)}]
} else {
  set fv_input_max $port_max
}
set_input_delay {*}$outside -max $fv_input_max [get_ports {fv_valid* fv_id* fv_status* fv_data*}]
set_input_delay {*}$outside -min $input_min [get_ports {fv_valid* fv_id* fv_status* fv_data*}]
set_output_delay {*}$outside -max $port_max [get_ports fv_credit*]
set_output_delay {*}$outside -min $output_min [get_ports fv_credit*]

# verdicts to the release
set_output_delay {*}$outside -max $port_max [get_ports {vd_*}]
set_output_delay {*}$outside -min $output_min [get_ports {vd_*}]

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
}
