#!/bin/bash
# Sign-off of every level and the own checks
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-4}
passed=0
failed=0
failures=()
mkdir -p build/own

# record one own check
judge() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    echo "own: $name passed"
    passed=$((passed + 1))
  else
    echo "own: $name FAILED (log build/own/$name.log)"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

own() {
  local name=$1
  shift
  echo "own: running $name"
  "$@" > "build/own/$name.log" 2>&1
  judge "$name" $?
}

# the sign-off command, partitions first, since the top reads their verdicts
echo "signoff: hpf_lane and hpf_filter"
signoff run signoff/hpf_lane.toml -j "$jobs" > build/own/signoff-hpf_lane.log 2>&1 &
lane_job=$!
signoff run signoff/hpf_filter.toml -j "$jobs" > build/own/signoff-hpf_filter.log 2>&1 &
filter_job=$!
wait $lane_job $filter_job
echo "signoff: hpf_top"
signoff run signoff/hpf_top.toml -j "$jobs" > build/own/signoff-hpf_top.log 2>&1
for level in hpf_lane hpf_filter hpf_top; do
  echo "signoff: $level: $(tail -n 1 build/own/signoff-$level.log)"
done

# own checks
for level in hpf_lane hpf_filter hpf_top; do
  results=build/flow/$level/main/results/asap7/$level/base
  own "slvt-$level" python3 scripts/slvt_share.py "$results/6_final.v"
  own "floorplan-$level" make --no-print-directory check-floorplan LEVEL=$level RUN=main
done
for level in hpf_lane hpf_filter; do
  own "scan-$level" scripts/scan_shift.sh $level
done
# the bump sources that the top's sign-off reads, held to its final grid
own bump-sources python3 scripts/bump_sources.py build/flow/hpf_top/main/results/asap7/hpf_top/base/6_final.odb \
  --out build/own/hpf_top.bumps.toml --check signoff/hpf_top.bumps.toml
own xcheck scripts/xcheck.sh
own bist-map python3 scripts/bist_map.py check
own ir-split python3 scripts/ir_split.py
own flat-timing scripts/flat_timing.sh -j "$jobs"
own port-clock scripts/port_clock.sh

# scan and BIST simulations, the top's chains with both partitions inside
own scan-sim make --no-print-directory scan-sim
own bist-sim make --no-print-directory bist-sim

# hand-off views, maps and abstracts
for level in hpf_lane hpf_filter hpf_top; do
  own "handoff-$level" make --no-print-directory handoff-level LEVEL=$level RUN=main
done
own handoff-maps make --no-print-directory handoff-maps RUN=main
own handoff-lef make --no-print-directory handoff-lef RUN=main
own case-handoff bash tests/cases/handoff/run.sh

# summary
if [ "$failed" -gt 0 ]; then
  echo "own: failed checks: ${failures[*]}"
fi
echo "own: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
