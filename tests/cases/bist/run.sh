#!/bin/bash
# Wrong March C- lengths
set -u

project=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$project/tests/cases/bist
build=${BIST_BUILD:-$project/build/sim/bist_case}
threads=${BIST_THREADS:-4}
passed=0
failed=0

# copy the RTL and apply one case's patch
patched_rtl() {
  local name=$1
  rm -rf "$build/$name"
  mkdir -p "$build/$name"
  cp -r "$project/rtl" "$build/$name/source"
  patch -s -p1 -d "$build/$name/source" <"$cases/$name.patch" || return 1
  echo "$build/$name/source"
}

judge() {
  local name=$1 refused=$2
  if [ "$refused" -eq 1 ]; then
    echo "bist case: $name refused, passed"
    passed=$((passed + 1))
  else
    echo "bist case: $name FAILED, the bench did not refuse it as expected"
    failed=$((failed + 1))
  fi
}

# Lanes that test the extract actions beside the even bank finish after
# 1,289 cycles. The top's count stays 2,567, so only the lane counts refuse it.
name=actions_with_even_bank
echo "bist case: $name"
if rtl=$(patched_rtl $name); then
  BIST_RTL=$rtl BIST_BUILD=$build/$name BIST_THREADS=$threads "$project/scripts/bist_sim.sh" rtl \
    >"$build/$name/case.log" 2>&1
  status=$?
  log=$build/$name/rtl/clean.log
  errors=$(grep -c '^bist: ERROR' "$log" 2>/dev/null)
  lanes=$(grep -c '^bist: ERROR lane [0-3] took 1289 cycles, expected 1932$' "$log" 2>/dev/null)
  grep '^bist: ERROR\|^bist: BIST_CYCLES' "$log" | sed 's/^/  /'
  judge $name $([ "$status" -ne 0 ] && [ "$errors" -eq 4 ] && [ "$lanes" -eq 4 ] \
    && grep -q '^bist: BIST_CYCLES took 2567 cycles$' "$log" && echo 1 || echo 0)
else
  judge $name 0
fi

# A count that starts at 1 must fail the top-level testbench's mbist run.
name=count_from_one
echo "bist case: $name"
if rtl=$(patched_rtl $name); then
  sources=("$rtl/common/hpf_pkg.sv")
  for folder in common lane filter top; do
    for file in "$rtl/$folder"/*.sv; do
      [ "$file" = "$rtl/common/hpf_pkg.sv" ] || sources+=("$file")
    done
  done
  verilator --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT --timescale 1ns/1ps --output-groups "$threads" --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module hpf_tb --Mdir "$build/$name/obj" -o bench \
    "$project"/tb/models/fakeram7_*.sv "$project/tb/cells/ICGx1_ASAP7_75t_R.sv" "${sources[@]}" \
    "$project/tb/hpf_model_pkg.sv" "$project/tb/hpf_traffic_pkg.sv" "$project/tb/hpf_tb.sv" \
    >"$build/$name/compile.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -20 "$build/$name/compile.log"
    judge $name 0
  else
    timeout 600 "$build/$name/obj/bench" +test=mbist +period_ns=0.941 >"$build/$name/mbist.log" 2>&1
    grep 'BIST_CYCLES reads\|^BENCH' "$build/$name/mbist.log" | sed 's/^/  /'
    judge $name $(grep -q 'BIST_CYCLES reads 2568, expected 2567' "$build/$name/mbist.log" \
      && grep -q '^BENCH FAIL' "$build/$name/mbist.log" && echo 1 || echo 0)
  fi
else
  judge $name 0
fi

echo "bist case: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
