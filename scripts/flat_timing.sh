#!/bin/bash
# Flat timing of the slice
set -u

project=$(cd "$(dirname "$0")/.." && pwd)
cd "$project"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
run=${HPF_RUN:-main}

usage() {
  echo "usage: scripts/flat_timing.sh [-j JOBS] [-m MODE]... [-c slow|fast]... [-o DIR]"
  echo "         [--top DIR] [--lane DIR] [--filter DIR] [--constraints DIR] [--spef INSTANCE=FILE]..."
  exit 2
}

# Read the options
jobs=1
modes=()
corners=()
out=build/flat
top=build/flow/hpf_top/$run/results/asap7/hpf_top/base
lane=build/flow/hpf_lane/$run/results/asap7/hpf_lane/base
filter=build/flow/hpf_filter/$run/results/asap7/hpf_filter/base
constraints=constraints/hpf_top
spef=""
while [ $# -gt 0 ]; do
  case $1 in
    -j) jobs=$2; shift 2 ;;
    -m) modes+=("$2"); shift 2 ;;
    -c) corners+=("$2"); shift 2 ;;
    -o) out=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --lane) lane=$2; shift 2 ;;
    --filter) filter=$2; shift 2 ;;
    --constraints) constraints=$2; shift 2 ;;
    --spef) spef="$spef ${2%%=*} ${2#*=}"; shift 2 ;;
    *) usage ;;
  esac
done
[ ${#modes[@]} -gt 0 ] || modes=(func mbist shift capture)
[ ${#corners[@]} -gt 0 ] || corners=(slow fast)
[[ $jobs =~ ^[1-9][0-9]*$ ]] || usage

# Take the flow's Liberty lists for each corner, with every fakeram view in both
print_list() {
  make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$project/flow/hpf_top/config.mk" \
    WORK_HOME="$project/build/flow/hpf_top/$run" "print-$1" | sed -n "s/^$1: *//p"
}
nldm=$flow_home/platforms/asap7/lib/NLDM
fakeram="$nldm/fakeram7_256x256.lib $nldm/fakeram7_64x256.lib $nldm/fakeram7_64x28.lib $nldm/fakeram7_256x32.lib"
slow_libraries="$(print_list WC_NLDM_LIB_FILES) $fakeram"
fast_libraries="$(print_list BC_NLDM_LIB_FILES) $fakeram"

# Read the clock gates without the when condition on the GCLK fall arc of an
# enabled gate, as the sign-off command does. With it, OpenSTA times the gated
# register clocks apart from sign-off in shift and mbist (shift hold at SS
# -24.1 ps against -45.8 ps on hpf_top-r22).
mkdir -p "$out/liberty"
without_gate_condition() {
  local library copy
  for library in "$@"; do
    if [[ $(basename "$library") != *_SEQ_* ]]; then
      echo "$library"
      continue
    fi
    copy=$out/liberty/$(basename "${library%.gz}")
    zcat -f "$library" | awk '
      index($0, "when : \"(ENA) + (!ENA * SE)\";") && previous ~ /timing_type : combinational_fall;/ { previous = $0; stripped++; next }
      { print; previous = $0 }
      END { if (!stripped) exit 1 }' >"$copy" || return 1
    echo "$copy"
  done
}
slow_libraries=$(without_gate_condition $slow_libraries) &&
  fast_libraries=$(without_gate_condition $fast_libraries) ||
  { echo "flat_timing: FAIL no clock gate arc with a when condition in the SEQ libraries"; exit 1; }

# OpenROAD would need every LEF and flattens the hierarchy at link, so the
# sessions run in OpenSTA, which links the partitions' netlists from Liberty alone.
tool=(sta -no_init -no_splash -threads 1 -exit)
command -v sta >/dev/null || { echo "flat_timing: FAIL sta not found"; exit 1; }

# Run one session and judge it by its verdict line
session() {
  local mode=$1 corner=$2
  local reports=$out/$mode/$corner
  local libraries=${corner}_libraries
  mkdir -p "$reports"
  rm -f "$reports"/*.rpt "$reports/result" "$reports/verdict"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$reports \
    FLAT_LIBERTY="${!libraries:-}" FLAT_TOP=$top FLAT_LANE=$lane FLAT_FILTER=$filter \
    FLAT_SDC=$constraints/$mode.sdc FLAT_SPEF="$spef" \
    timeout "${FLAT_TIMEOUT:-3600}" "${tool[@]}" "$out/flat_timing.tcl" 2>&1 |
    tee "$reports/flat_timing.log" | grep --line-buffered '^flat_timing'
  local status=${PIPESTATUS[0]}
  local line
  line=$(grep -E "^flat_timing: (PASS|FAIL) $mode $corner " "$reports/flat_timing.log" | tail -n 1)
  if [ -z "$line" ]; then
    line="flat_timing: FAIL $mode $corner no verdict (exit $status), see $reports/flat_timing.log"
    echo "$line"
  elif [[ $line == "flat_timing: PASS "* && $status -ne 0 ]]; then
    line="flat_timing: FAIL $mode $corner exit $status after a PASS line, see $reports/flat_timing.log"
    echo "$line"
  elif [[ $line == "flat_timing: PASS "* ]]; then
    echo PASS >"$reports/result"
  fi
  echo "$line" >"$reports/verdict"
}

# Run the sessions from a copy of the script. sta reads a script as it goes,
# so an edit to the original during a run would break the later sessions.
mkdir -p "$out"
cp scripts/flat_timing.tcl "$out/flat_timing.tcl"

# Run the sessions, at most the given number at once
echo "flat_timing: modes ${modes[*]}, corners ${corners[*]}, $jobs at a time, reports in $out"
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    echo "flat_timing: starting $mode $corner"
    session "$mode" "$corner" &
  done
done
wait

# Count the verdicts and gather them in one summary
passed=0
failed=0
: >"$out/summary.rpt"
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    if [ "$(cat "$out/$mode/$corner/result" 2>/dev/null)" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    cat "$out/$mode/$corner/verdict" >>"$out/summary.rpt" 2>/dev/null ||
      echo "flat_timing: FAIL $mode $corner no verdict" >>"$out/summary.rpt"
  done
done
echo "flat_timing: $passed passed, $failed failed (summary in $out/summary.rpt)"
[ "$failed" -eq 0 ]
