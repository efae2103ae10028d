# Filter, mbist mode

set hpf_mode mbist
source constraints/hpf_filter/common.sdc
