# Filter, func mode

set hpf_mode func
source constraints/hpf_filter/common.sdc
