# Mock hpf_filter, func mode

source tests/cases/port_clock/constraints/partition.sdc
