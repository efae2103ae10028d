#!/bin/bash
# Bump sources on small grids, good and bad
set -uo pipefail
cd "$(dirname "$0")/../../.."

cases=tests/cases/bump_sources
case_root=build/bump_sources_case
rm -rf "$case_root"
mkdir -p "$case_root"
passed=0
failed=0

# build each grid from the kit's technology
build() {
  local name=$1
  shift
  if ! python3 "$cases/make_grid.py" "$case_root/$name.odb" "$@" > "$case_root/$name.build.log" 2>&1; then
    cat "$case_root/$name.build.log"
    echo "bump_sources case: grid $name could not be built, cases not run"
    exit 1
  fi
}
build pairs
build no_m9 --layer M8
build vdd_only --rails VDD
build wide --pitch 30

# run the generator, and on a pass look for each expected line in its log
expect() {
  local outcome=$1
  local name=$2
  shift 2
  echo "bump_sources case $name: must $outcome"
  if python3 scripts/bump_sources.py "$case_root/$name.odb" --out "$case_root/$name.toml" \
      > "$case_root/$name.log" 2>&1; then
    result=pass
    for line in "$@"; do
      if ! grep -qF "$line" "$case_root/$name.log"; then
        echo "  no line '$line'"
        result=wrong
      fi
    done
  else
    result=fail
  fi
  sed 's/^/  /' "$case_root/$name.log" | grep 'bump sources'
  if [ "$result" = "$outcome" ]; then
    passed=$((passed + 1))
  else
    echo "  ended in $result"
    failed=$((failed + 1))
  fi
}

# Eight pairs on a 200 x 88 um die: the VSS pads at y = 83.16 um are cut at the die edge.
expect pass pairs \
  "VDD: 8 pads (0 cut at the die edge, 0 off the die and off every strap), 72 points" \
  "VSS: 8 pads (4 cut at the die edge, 0 off the die and off every strap), 64 points"
expect fail no_m9
expect fail vdd_only
expect fail wide

# --check holds a committed file to the database: the same file passes, one
# with a point moved fails
check() {
  local outcome=$1 name=$2 file=$3
  echo "bump_sources case $name: must $outcome"
  if python3 scripts/bump_sources.py "$case_root/pairs.odb" --out "$case_root/$name.written.toml" \
      --check "$file" > "$case_root/$name.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  sed 's/^/  /' "$case_root/$name.log" | grep 'bump sources'
  if [ "$result" = "$outcome" ]; then
    passed=$((passed + 1))
  else
    echo "  ended in $result"
    failed=$((failed + 1))
  fi
}
if [ -f "$case_root/pairs.toml" ]; then
  check pass check_same "$case_root/pairs.toml"
  sed '0,/\["M9", /s/\["M9", \([0-9.]*\), /["M9", 1\1, /' "$case_root/pairs.toml" > "$case_root/moved.toml"
  check fail check_moved "$case_root/moved.toml"
  check fail check_missing "$case_root/absent.toml"
fi

# hold the sign-off configuration to the generated sources
if [ -f "$case_root/pairs.toml" ]; then
  sed 's#^include = .*#include = ["signoff/hpf_top.limits.toml", "'"$case_root"'/pairs.toml"]#' \
    signoff/hpf_top.toml > "$case_root/hpf_top.toml"
  echo "bump_sources case pairs.toml in the top's configuration: must pass"
  if signoff validate "$case_root/hpf_top.toml"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
fi

echo "bump_sources cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
