#!/bin/bash
# IR split against reports that must be refused
set -uo pipefail
cd "$(dirname "$0")/../../.."

cases=tests/cases/ir_split
case_root=build/ir_split_case
passed=0
failed=0

expect() {
  local outcome=$1
  local what=$2
  shift 2
  echo "ir_split case $what: must $outcome"
  if python3 scripts/ir_split.py "$@"; then
    result=pass
  else
    result=fail
  fi
  if [ "$result" = "$outcome" ]; then
    passed=$((passed + 1))
  else
    echo "  ended in $result"
    failed=$((failed + 1))
  fi
}

# copy the top without the filter's pins in its VDD voltage file
rm -rf "$case_root"
mkdir -p "$case_root"
cp -r "$cases/hpf_top" "$case_root/hpf_top"
grep -v '^u_filter,' "$cases/hpf_top/ir/VDD.voltage.csv" > "$case_root/hpf_top/ir/VDD.voltage.csv"

# run the reports that must pass, then those that must fail
expect pass "within the limit, at the pins" \
  --lane "$cases/hpf_lane" --filter "$cases/hpf_filter" --top "$cases/hpf_top"
expect pass "within the limit, at the top's worst" \
  --lane "$cases/hpf_lane" --filter "$cases/hpf_filter" --top "$cases/hpf_top" --worst
expect fail "lane report without ir_drop_pct" \
  --lane "$cases/no_figure" --filter "$cases/hpf_filter" --top "$cases/hpf_top"
expect fail "filter and top over 2%" \
  --lane "$cases/hpf_lane" --filter "$cases/over_limit" --top "$cases/hpf_top"
expect fail "top voltage file without the filter's pins" \
  --lane "$cases/hpf_lane" --filter "$cases/hpf_filter" --top "$case_root/hpf_top"
expect fail "missing top report" \
  --lane "$cases/hpf_lane" --filter "$cases/hpf_filter" --top "$case_root/none"
expect fail "lane report given for the filter" \
  --lane "$cases/hpf_lane" --filter "$cases/hpf_lane" --top "$cases/hpf_top"

echo "ir_split cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
