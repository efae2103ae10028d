#!/bin/bash
# March C- simulation of the slice
set -u

project=$(cd "$(dirname "$0")/.." && pwd)
view=${1:?usage: bist_sim.sh rtl|netlist}
run=${HPF_RUN:-main}
rtl=${BIST_RTL:-$project/rtl}
build=${BIST_BUILD:-$project/build/sim/bist}/$view
fault=${BIST_FAULT:-u_lane2.u_actions}
threads=${BIST_THREADS:-4}

fail() {
  echo "bist: FAIL $*"
  echo "bist: 0 passed, 1 failed"
  exit 1
}

# Collect the sources of the chosen view
sources=()
case $view in
  rtl)
    sources+=("$rtl/common/hpf_pkg.sv")
    for folder in common lane filter top; do
      for file in "$rtl/$folder"/*.sv; do
        [ "$file" = "$rtl/common/hpf_pkg.sv" ] || sources+=("$file")
      done
    done
    ;;
  netlist)
    for level in hpf_top hpf_lane hpf_filter; do
      sources+=("$project/build/flow/$level/$run/results/asap7/$level/base/6_final.v")
    done
    ;;
  *)
    fail "unknown view $view"
    ;;
esac
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build"
echo "bist: $view view, building in $build"

# Build cell models for the netlists
models=("$project"/tb/models/fakeram7_*.sv "$project/tb/cells/ICGx1_ASAP7_75t_R.sv")
if [ "$view" = netlist ]; then
  cells=$build/../asap7_cells.v
  "$project/scripts/cell_models.sh" "$cells" || fail "no cell models"
  models+=("$cells" "$project/tb/cells/ICGx1_ASAP7_75t_L_SL.sv")
fi

# Compile the bench with the design and its models
echo "bist: compiling ${#sources[@]} design files with $threads threads"
rm -rf "$build/obj"
verilator --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-PINMISSING --timescale 1ns/1ps --x-assign unique --x-initial unique \
  --top-module hpf_bist_tb \
  --Mdir "$build/obj" -o hpf_bist_sim \
  "${models[@]}" "${sources[@]}" "$project/tb/hpf_bist_tb.sv" \
  >"$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; fail "verilator could not build the simulation"; }

# Run the bench once without a fault and once with a stuck bit in one macro,
# each from its own random start of every flop and memory
passed=0
failed=0
seed=0
for name in clean fault; do
  seed=$((seed + 1))
  plusargs=(+verilator+rand+reset+2 +verilator+seed+$seed)
  if [ "$name" = fault ]; then
    plusargs+=("+sram_fault=$fault")
  fi
  echo "bist: $name run ${plusargs[*]}"
  timeout 1800 "$build/obj/hpf_bist_sim" "${plusargs[@]}" >"$build/$name.log" 2>&1
  status=$?
  grep -E '^bist: |^fakeram|^FIGURE' "$build/$name.log" | sed "s/^/  $name| /"

  # Each planted fault must reach exactly one macro model.
  planted=$(grep -c 'stuck-at-[01] on bit 0' "$build/$name.log")
  expected_planted=0
  if [ "$name" = fault ]; then
    expected_planted=$(echo "$fault" | tr ',' '\n' | grep -c .)
  fi
  if [ "$status" -eq 0 ] && [ "$(tail -n 5 "$build/$name.log" | grep -c '^bist: PASS$')" -eq 1 ] \
      && [ "$planted" -eq "$expected_planted" ]; then
    echo "bist: $name run passed"
    passed=$((passed + 1))
  else
    echo "bist: $name run FAILED (exit $status, $planted models with a fault, log $build/$name.log)"
    failed=$((failed + 1))
  fi
done

echo "bist: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
