#!/bin/sh
# Floorplan check against settings that must be refused
level=${1:-hpf_lane}
run=${2:-main}
cases=$(dirname "$0")
passed=0
failed=0
for case in "$cases"/*.mk; do
  log="build/flow/$level/$run/$(basename "$case" .mk).log"
  settings=$(grep -v '^#' "$case" | sed 's/ *= */=/')
  echo "case $(basename "$case"): $settings"
  if make --no-print-directory check-floorplan LEVEL="$level" RUN="$run" $settings > "$log" 2>&1; then
    echo "  accepted, but must be refused"
    failed=$((failed + 1))
  elif grep -q '^FAIL' "$log"; then
    grep '^FAIL' "$log" | sed 's/^/  /'
    passed=$((passed + 1))
  else
    echo "  the check did not run"
    tail -n 5 "$log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
