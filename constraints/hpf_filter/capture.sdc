# Filter, capture mode

set hpf_mode capture
source constraints/hpf_filter/common.sdc
