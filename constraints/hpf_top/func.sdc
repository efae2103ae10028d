# Top level, func mode

set hpf_mode func
source constraints/hpf_top/common.sdc
