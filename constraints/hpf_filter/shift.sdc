# Filter, shift mode

set hpf_mode shift
source constraints/hpf_filter/common.sdc
