# Parser lane, func mode

set hpf_mode func
source constraints/hpf_lane/common.sdc
