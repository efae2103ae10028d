# Parser lane, shift mode

set hpf_mode shift
source constraints/hpf_lane/common.sdc
