# Mock hpf_lane, func mode

source tests/cases/port_clock/constraints/partition.sdc
