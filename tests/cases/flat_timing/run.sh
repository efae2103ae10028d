#!/bin/bash
# Flat timing on the mock hierarchy and on its broken copies
cd "$(dirname "$0")/../../.."
cases=tests/cases/flat_timing
out=${FLAT_CASES_OUT:-build/flat/cases}
mkdir -p "$out"

# Copy the mock into the build folder, its hand-written parasitics under their usual name
rm -rf "$out/mock"
cp -r $cases/mock "$out/mock"
for file in "$out"/mock/*/*.spef.in; do
  mv "$file" "${file%.in}"
done
cp $cases/lane_without_net.spef.in "$out/lane_without_net.spef"

# Drop the top's D_NET of header2, which feeds u_lane2 across the boundary
mkdir -p "$out/top_without_net"
cp $cases/mock/hpf_top/6_final.v "$out/top_without_net/"
awk '/^\*D_NET header2 /{skip = 1} !skip{print} /^\*END/{skip = 0}' \
  $cases/mock/hpf_top/6_final.spef.in >"$out/top_without_net/6_final.spef"
mock=(--top $out/mock/hpf_top --lane $out/mock/hpf_lane --filter $out/mock/hpf_filter --constraints $cases/mock/constraints)
passed=0
failed=0

# Run one case and match its verdict lines against the expected pattern
expect() {
  local name=$1 wanted=$2 pattern=$3
  shift 3
  echo "case $name: expecting $wanted"
  scripts/flat_timing.sh -o "$out/$name" "${mock[@]}" "$@" >"$out/$name.log" 2>&1
  local status=$?
  local verdicts
  verdicts=$(grep -E '^flat_timing: (PASS|FAIL) ' "$out/$name.log")
  echo "$verdicts" | sed 's/^/  /'
  if [ "$wanted" = PASS ] && [ $status -eq 0 ] && ! echo "$verdicts" | grep -q ' FAIL '; then
    passed=$((passed + 1))
  elif [ "$wanted" = FAIL ] && [ $status -ne 0 ] && echo "$verdicts" | grep -Eq "^flat_timing: FAIL .*$pattern"; then
    passed=$((passed + 1))
  else
    echo "  not as expected (exit $status), see $out/$name.log"
    failed=$((failed + 1))
  fi
}
mkdir -p "$out"

# the mock as written must pass at both corners
expect mock PASS '' -m func

# one lane copy without its SPEF
expect missing_lane_spef FAIL 'missing .*no_such.spef' -m func -c slow --spef u_lane2=$cases/no_such.spef

# one lane copy annotated from a SPEF that lacks a net
expect unannotated_lane_net FAIL 'unannotated [1-9]' -m func -c slow --spef u_lane2=$out/lane_without_net.spef

# the top annotated from a SPEF that lacks a boundary net
expect unannotated_boundary_net FAIL 'unannotated [1-9]' -m func -c fast --top $out/top_without_net

# a filter result folder without a netlist
expect missing_filter_netlist FAIL 'missing .*6_final.v' -m func -c fast --filter $cases/no_such_run

# a period that no register path meets
expect negative_slack FAIL 'setup -[0-9]' -m tight -c slow

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
