# Top level, mbist mode

set hpf_mode mbist
source constraints/hpf_top/common.sdc
