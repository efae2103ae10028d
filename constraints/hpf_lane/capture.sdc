# Parser lane, capture mode

set hpf_mode capture
source constraints/hpf_lane/common.sdc
