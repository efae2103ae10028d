# Top level, capture mode

set hpf_mode capture
source constraints/hpf_top/common.sdc
