# Top level, shift mode

set hpf_mode shift
source constraints/hpf_top/common.sdc
