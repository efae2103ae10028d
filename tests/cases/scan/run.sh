#!/bin/bash
# Broken scan chain case
set -u

project=$(cd "$(dirname "$0")/../../.." && pwd)
level=${1:?usage: run.sh LEVEL [NETLIST REPORT]}
run=${HPF_RUN:-main}
netlist=${2:-$project/build/flow/$level/$run/results/asap7/$level/base/6_final.v}
report=${3:-$project/build/flow/$level/$run/reports/asap7/$level/base/scan_chains.rpt}
build=${SCAN_BUILD:-$project/build/scan}/case_broken
mkdir -p "$build"

# Write a netlist from a database first
if [[ $netlist == *.odb ]]; then
  echo "scan case: writing the netlist from $netlist"
  HPF_DB=$netlist HPF_NETLIST=$build/good.v openroad -no_init -no_splash -exit \
    "$project/tests/scan/write_netlist.tcl" >"$build/write.log" 2>&1 \
    || { echo "scan case: FAIL openroad could not write the netlist"; exit 1; }
  netlist=$build/good.v
fi

# Tie one flop's SI low. The case passes only if the shift simulation then
# fails on that chain and on no other. The script's lines go through a file,
# because tee to /dev/stderr truncates a log that holds both streams.
python3 "$project/tests/cases/scan/break_chain.py" "$netlist" "$report" "$build/broken.v" >"$build/break.log" 2>&1
cat "$build/break.log"
broken_bit=$(tail -1 "$build/break.log")
[[ $broken_bit =~ ^[0-9]+$ ]] || { echo "scan case: FAIL could not break a chain"; exit 1; }

# The simulation must refuse exactly that chain
SCAN_BUILD=$build "$project/scripts/scan_shift.sh" "$level" "$build/broken.v" "$report" | tee "$build/case.log"
status=${PIPESTATUS[0]}
failed=$(grep -c ': FAILED' "$build/case.log")
if [ "$status" -ne 0 ] && [ "$failed" -eq 1 ] && grep -q "scan_in\[$broken_bit\] .*FAILED" "$build/case.log"; then
  echo "scan case: broken chain scan_in[$broken_bit] refused, passed"
  exit 0
fi
echo "scan case: FAIL the broken chain scan_in[$broken_bit] was not refused alone (exit $status, $failed chains failed)"
exit 1
