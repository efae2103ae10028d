#!/bin/bash
# Port clock check on the mock hierarchy and on its broken copies
cd "$(dirname "$0")/../../.."
cases=tests/cases/port_clock
out=${PORT_CASES_OUT:-build/port_clock/cases}
mock=$out/mock
passed=0
failed=0

# Build the mock databases and the partitions' views, one session a corner
rm -rf "$mock"
mkdir -p "$out"
echo "building the mock in $mock"
for corner in slow fast; do
  for level in hpf_lane hpf_filter hpf_top; do
    if ! MOCK_LEVEL=$level MOCK_CORNER=$corner MOCK_OUT=$mock \
      openroad -no_init -no_splash -threads 1 -exit $cases/build_mock.tcl >"$out/mock_${level}_$corner.log" 2>&1; then
      echo "the mock $level did not build at $corner, see $out/mock_${level}_$corner.log"
      echo "0 passed, 1 failed"
      exit 1
    fi
  done
done

# Run one case and match its verdict lines against the expected pattern
expect() {
  local name=$1 wanted=$2 pattern=$3
  shift 3
  echo "case $name: expecting $wanted"
  scripts/port_clock.sh -o "$out/$name" --constraints $cases/constraints "$@" >"$out/$name.log" 2>&1
  local status=$?
  local verdicts
  verdicts=$(grep -E '^port_clock: (PASS|FAIL) ' "$out/$name.log")
  echo "$verdicts" | sed 's/^/  /'
  if [ "$wanted" = PASS ] && [ $status -eq 0 ] && ! echo "$verdicts" | grep -q ' FAIL '; then
    passed=$((passed + 1))
  elif [ "$wanted" = FAIL ] && [ $status -ne 0 ] && echo "$verdicts" | grep -Eq "^port_clock: FAIL .*$pattern"; then
    passed=$((passed + 1))
  else
    echo "  not as expected (exit $status), see $out/$name.log"
    failed=$((failed + 1))
  fi
}

# Copy a mock level, leaving out one file or replacing its SPEF
variant() {
  local level=$1 name=$2
  rm -rf "$out/$name"
  cp -r "$mock/$level" "$out/$name"
  echo "$out/$name"
}

# the mock as built must pass at both corners
expect mock PASS '' --top $mock/hpf_top --lane $mock/hpf_lane --filter $mock/hpf_filter

# a top whose clock reaches u_lane2 through a long, loaded wire
slow_branch=$(variant hpf_top top_slow_branch)
cp $cases/top_slow_lane2_clock.spef.in "$slow_branch/6_final.spef"
expect slow_lane2_clock FAIL 'hpf_lane .*at u_lane2' -c slow --top "$slow_branch" --lane $mock/hpf_lane --filter $mock/hpf_filter

# a lane without its SPEF
no_spef=$(variant hpf_lane lane_without_spef)
rm "$no_spef/6_final.spef"
expect missing_lane_spef FAIL 'hpf_lane .*missing .*6_final.spef' -c slow --top $mock/hpf_top --lane "$no_spef" --filter $mock/hpf_filter

# a filter without its fast timing view
no_view=$(variant hpf_filter filter_without_view)
rm "$no_view/hpf_filter_fast.lib"
expect missing_filter_view FAIL 'hpf_top .*missing .*hpf_filter_fast.lib' -c fast --top $mock/hpf_top --lane $mock/hpf_lane --filter "$no_view"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
