#!/bin/bash
# Landing checks of Arauca-HPF
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# Every step names the threads that it keeps busy, and steps start only while
# their sum stays within CI_THREADS. The steps take about 7,500 CPU seconds,
# so six threads need 25.6 minutes (commit ba3c27f); the default of 10 leaves
# five of the machine's 15 cores free.
threads_total=${CI_THREADS:-10}
[[ $threads_total =~ ^[1-9][0-9]*$ ]] || { echo "ci: CI_THREADS must be a positive number"; exit 2; }
lane_db=build/flow/hpf_lane/ci/results/asap7/hpf_lane/base/3_place.odb
lane_chains=build/flow/hpf_lane/ci/reports/asap7/hpf_lane/base/scan_chains.rpt
filter_netlist=build/flow/hpf_filter/ci/results/asap7/hpf_filter/base/1_2_yosys.v
top_netlist=build/flow/hpf_top/ci/results/asap7/hpf_top/base/1_2_yosys.v

order=()
declare -A threads needs commands
step() {
  local name=$1 count=$2 need=$3
  shift 3
  order+=("$name")
  threads[$name]=$(( count < threads_total ? count : threads_total ))
  needs[$name]=$need
  commands[$name]=$(printf '%q ' "$@")
}

# Add the steps, longest chain first
step mutants-hpf_top 3 - signoff run signoff/hpf_top.toml --only mutants -j 3 --out $out/signoff/hpf_top.mutants
step lane-place 2 - make ci-place LEVEL=hpf_lane NUM_CORES=2
step mutants-hpf_lane 2 - signoff run signoff/hpf_lane.toml --only mutants -j 2 --out $out/signoff/hpf_lane.mutants
step mutants-hpf_filter 2 - signoff run signoff/hpf_filter.toml --only mutants -j 2 --out $out/signoff/hpf_filter.mutants
for level in hpf_top hpf_lane hpf_filter; do
  step bench-$level 1 - signoff run signoff/$level.toml --only lock,design,bench -j 1 --out $out/signoff/$level.bench
  step coverage-$level 1 - signoff run signoff/$level.toml --only coverage -j 1 --out $out/signoff/$level.coverage
done
step top-netlist 1 - make netlist LEVEL=hpf_top RUN=ci NUM_CORES=1
step filter-synth 1 - make synth LEVEL=hpf_filter RUN=ci NUM_CORES=1
step early-hpf_lane 1 lane-place signoff run signoff/hpf_lane.toml --early $lane_db -j 1 --out $out/early/hpf_lane
step floorplan-cases 1 lane-place make check-floorplan-cases LEVEL=hpf_lane RUN=ci
step case-scan 2 lane-place env SCAN_BUILD=$out/scan bash tests/cases/scan/run.sh hpf_lane $lane_db $lane_chains
step early-hpf_top 1 top-netlist signoff run signoff/hpf_top.toml --early $top_netlist -j 1 --out $out/early/hpf_top
step early-hpf_filter 1 filter-synth signoff run signoff/hpf_filter.toml --early $filter_netlist -j 1 --out $out/early/hpf_filter
step xcheck 1 - scripts/xcheck.sh
step case-xcheck 1 - bash tests/cases/xcheck/run.sh
for case in slvt_share bist_map ir_split flat_timing port_clock bump_sources derate_view; do
  step case-$case 1 - bash tests/cases/$case/run.sh
done
step bist-map 1 - python3 scripts/bist_map.py check

# Report one finished step
passed=0
failed=0
failures=()
judge() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    echo "ci: $name passed ($seconds s)"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED ($seconds s, log $out/$name.log)"
    tail -n 20 "$out/$name.log" | sed "s/^/  $name| /"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Start every step whose needs are done and whose threads are free, then
# wait for one to finish, until none is left
declare -A started done pids
busy=0
finished_steps=0
begin=$SECONDS
echo "ci: ${#order[@]} steps on $threads_total threads, logs in $out"
while [ $finished_steps -lt ${#order[@]} ]; do
  for name in "${order[@]}"; do
    need=${needs[$name]}
    [ -z "${started[$name]:-}" ] || continue
    [ "$need" = - ] || [ -n "${done[$need]:-}" ] || continue
    [ $((busy + threads[$name])) -le "$threads_total" ] || continue
    echo "ci: starting $name at $((SECONDS - begin)) s"
    eval "${commands[$name]}" >"$out/$name.log" 2>&1 &
    pids[$!]=$name
    started[$name]=$SECONDS
    busy=$((busy + threads[$name]))
  done
  wait -n -p finished "${!pids[@]}"
  status=$?
  name=${pids[$finished]}
  unset "pids[$finished]"
  done[$name]=1
  finished_steps=$((finished_steps + 1))
  busy=$((busy - threads[$name]))
  judge "$name" "$status" $((SECONDS - started[$name]))
done

# Summary
if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed in $((SECONDS - begin)) s"
[ "$failed" -eq 0 ]
