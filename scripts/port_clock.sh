#!/bin/bash
# Clock insertion at the partition ports against the top's tree
set -u

project=$(cd "$(dirname "$0")/.." && pwd)
cd "$project"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
run=${HPF_RUN:-main}

usage() {
  echo "usage: scripts/port_clock.sh [-c slow|fast]... [-m MODE] [-l LIMIT_PS] [-o DIR] [--parasitics spef|placement]"
  echo "         [--db NAME] [--top DIR] [--lane DIR] [--filter DIR] [--constraints DIR]"
  exit 2
}

# Read the options
corners=()
mode=func
limit=47
out=build/port_clock
parasitics=spef
db=6_final.odb
top=build/flow/hpf_top/$run/results/asap7/hpf_top/base
lane=build/flow/hpf_lane/$run/results/asap7/hpf_lane/base
filter=build/flow/hpf_filter/$run/results/asap7/hpf_filter/base
constraints=constraints
while [ $# -gt 0 ]; do
  case $1 in
    -c) corners+=("$2"); shift 2 ;;
    -m) mode=$2; shift 2 ;;
    -l) limit=$2; shift 2 ;;
    -o) out=$2; shift 2 ;;
    --parasitics) parasitics=$2; shift 2 ;;
    --db) db=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --lane) lane=$2; shift 2 ;;
    --filter) filter=$2; shift 2 ;;
    --constraints) constraints=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ ${#corners[@]} -gt 0 ] || corners=(slow fast)
[[ $limit =~ ^[0-9]+(\.[0-9]+)?$ ]] || usage
command -v openroad >/dev/null || { echo "port_clock: FAIL openroad not found"; exit 1; }

# Take the flow's Liberty lists for each corner, with every fakeram view in both
print_list() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$project/flow/hpf_top/config.mk" \
    WORK_HOME="$project/build/flow/hpf_top/$run" "print-$1" | sed -n "s/^$1: *//p"
}
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
fakeram="$nldm/fakeram7_256x256.lib $nldm/fakeram7_64x256.lib $nldm/fakeram7_64x28.lib $nldm/fakeram7_256x32.lib"
slow_libraries="$(print_list WC_NLDM_LIB_FILES) $fakeram"
fast_libraries="$(print_list BC_NLDM_LIB_FILES) $fakeram"

# Run one level at one corner
session() {
  local role=$1 level=$2 dir=$3 corner=$4
  local reports=$out/$mode/$corner
  local libraries=${corner}_libraries
  local views=""
  if [ "$role" = top ]; then
    views="$lane/hpf_lane_$corner.lib $filter/hpf_filter_$corner.lib"
    rm -f "$reports"/*.rpt "$reports"/*.result "$reports"/*.registers
  fi
  mkdir -p "$reports"
  PORT_ROLE=$role PORT_LEVEL=$level PORT_MODE=$mode PORT_CORNER=$corner PORT_REPORTS=$reports \
    PORT_DB=$dir/$db PORT_SPEF=$dir/6_final.spef PORT_PARASITICS=$parasitics \
    PORT_SDC=$constraints/$level/$mode.sdc PORT_LIBERTY="${!libraries:-} $views" PORT_LIMIT=$limit \
    timeout "${PORT_TIMEOUT:-1800}" openroad -no_init -no_splash -threads 1 -exit scripts/port_clock.tcl 2>&1 |
    tee "$reports/$level.log" | grep --line-buffered '^port_clock'
  local status=${PIPESTATUS[0]}
  local line
  line=$(grep -E "^port_clock: (PASS|FAIL) $level $corner " "$reports/$level.log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "port_clock: FAIL $level $corner no verdict (exit $status), see $reports/$level.log"
    return 1
  fi
  [[ $line == "port_clock: PASS "* && $status -eq 0 ]]
}

# Measure the top's tree, then each partition against it, one corner at a time
echo "port_clock: mode $mode, corners ${corners[*]}, $parasitics parasitics on $db, limit $limit ps, reports in $out"
passed=0
failed=0
for corner in "${corners[@]}"; do
  result=0
  session top hpf_top "$top" "$corner" || result=1
  session partition hpf_lane "$lane" "$corner" || result=1
  session partition hpf_filter "$filter" "$corner" || result=1
  if [ $result -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "port_clock: $passed corners passed, $failed failed"
[ "$failed" -eq 0 ]
