#!/bin/bash
# Landing checks of Arauca-HPF
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

# record one finished step
judge() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    echo "ci: $name passed"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED (log $out/$name.log)"
    tail -n 20 "$out/$name.log" | sed "s/^/  $name| /"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# run steps in the background, one log each
declare -A jobs
start() {
  local name=$1
  shift
  echo "ci: starting $name"
  ( "$@" ) > "$out/$name.log" 2>&1 &
  jobs[$name]=$!
}

finish() {
  local name status
  for name in "$@"; do
    wait "${jobs[$name]}"
    status=$?
    judge "$name" "$status"
  done
}

# quick own checks
start xcheck scripts/xcheck.sh
start xcheck-case tests/cases/xcheck/run.sh
finish xcheck xcheck-case

# own sign-off checks against their bad inputs, and the BIST map against the RTL
for case in slvt_share bist_map ir_split flat_timing port_clock; do
  start "case-$case" bash "tests/cases/$case/run.sh"
done
start bist-map python3 scripts/bist_map.py check

# lane through global placement, and the netlists the other levels need
start lane-place make ci-place LEVEL=hpf_lane NUM_CORES=4
start filter-synth make synth LEVEL=hpf_filter RUN=ci NUM_CORES=1
start top-netlist make netlist LEVEL=hpf_top RUN=ci NUM_CORES=1

# function groups of the sign-off command at every level
for level in hpf_lane hpf_filter hpf_top; do
  start "signoff-$level" signoff run "signoff/$level.toml" --only lock,design,bench,mutants,coverage -j 3 --out "$out/signoff/$level"
done

finish case-slvt_share case-bist_map case-ir_split case-flat_timing case-port_clock bist-map
finish lane-place filter-synth top-netlist
start floorplan-cases make check-floorplan-cases LEVEL=hpf_lane RUN=ci
finish floorplan-cases

# constraints and taps of every level before routing
lane_db=build/flow/hpf_lane/ci/results/asap7/hpf_lane/base/3_place.odb
filter_netlist=build/flow/hpf_filter/ci/results/asap7/hpf_filter/base/1_2_yosys.v
top_netlist=build/flow/hpf_top/ci/results/asap7/hpf_top/base/1_2_yosys.v
start early-hpf_lane signoff run signoff/hpf_lane.toml --early "$lane_db" -j 1 --out "$out/early/hpf_lane"
start early-hpf_filter signoff run signoff/hpf_filter.toml --early "$filter_netlist" -j 1 --out "$out/early/hpf_filter"
start early-hpf_top signoff run signoff/hpf_top.toml --early "$top_netlist" -j 1 --out "$out/early/hpf_top"
finish early-hpf_lane early-hpf_filter early-hpf_top

finish signoff-hpf_lane signoff-hpf_filter signoff-hpf_top

# summary
if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
