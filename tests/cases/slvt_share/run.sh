#!/bin/bash
# SLVT share against netlists that must be refused
set -uo pipefail
cd "$(dirname "$0")/../../.."

cases=tests/cases/slvt_share
passed=0
failed=0

# confirm that a clean netlist is accepted, so that a refusal means something
echo "slvt_share case accepted.v: must pass"
if python3 scripts/slvt_share.py "$cases/accepted.v"; then
  passed=$((passed + 1))
else
  echo "  refused, but must be accepted"
  failed=$((failed + 1))
fi

# run every bad netlist, and a file that does not exist
for netlist in over_limit.v unmapped.v no_cells.v unreadable.v missing.v; do
  echo "slvt_share case $netlist: must fail"
  if python3 scripts/slvt_share.py "$cases/$netlist"; then
    echo "  accepted, but must be refused"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
done

echo "slvt_share cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
