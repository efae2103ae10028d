# Parser lane, mbist mode

set hpf_mode mbist
source constraints/hpf_lane/common.sdc
