#!/bin/bash
# Scan shift simulation
set -u

project=$(cd "$(dirname "$0")/.." && pwd)
level=${1:?usage: scan_shift.sh LEVEL [NETLIST REPORT]... (hpf_top takes the top, lane and filter pairs)}
shift
run=${HPF_RUN:-main}
build=${SCAN_BUILD:-$project/build/scan}/$level

fail() {
  echo "scan: FAIL $*"
  echo "scan: 0 passed, 1 failed"
  exit 1
}

case $level in
  hpf_lane|hpf_filter) levels="$level" ;;
  hpf_top) levels="hpf_top hpf_lane hpf_filter" ;;
  *) fail "unknown level $level" ;;
esac

# Take each level's netlist (.v or .odb) and chain report from the
# arguments, or else from the flow run build/flow/LEVEL/$HPF_RUN
netlists=()
reports=()
for part in $levels; do
  if [ $# -ge 2 ]; then
    netlists+=("$1")
    reports+=("$2")
    shift 2
  else
    netlists+=("$project/build/flow/$part/$run/results/asap7/$part/base/6_final.v")
    reports+=("$project/build/flow/$part/$run/reports/asap7/$part/base/scan_chains.rpt")
  fi
done
for file in "${netlists[@]}" "${reports[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build"
echo "scan: $level, building in $build"

# Write a netlist from each database
sources=()
index=0
for part in $levels; do
  netlist=${netlists[$index]}
  if [[ $netlist == *.odb ]]; then
    echo "scan: writing the $part netlist from $netlist"
    HPF_DB=$netlist HPF_NETLIST=$build/$part.v openroad -no_init -no_splash -exit \
      "$project/tests/scan/write_netlist.tcl" >"$build/$part.write.log" 2>&1 || fail "openroad could not write $build/$part.v"
    netlist=$build/$part.v
  fi
  sources+=("$netlist")
  index=$((index + 1))
done

# Build cell models from the slow-corner Liberty files, once
cells=$build/../asap7_cells.v
"$project/scripts/cell_models.sh" "$cells" || fail "no cell models"

# Expected length and inversion of every chain
python3 "$project/scripts/chain_map.py" expect "$level" "$build/chains.txt" "${reports[@]}" \
  || fail "no expected chains"
chains=$(wc -l <"$build/chains.txt")

# Compile the netlists with the cell and macro models
if [ "$level" = hpf_top ]; then
  define=+define+SCAN_TOP
else
  define=+define+SCAN_PARTITION=$level
fi
echo "scan: compiling ${sources[*]}"
rm -rf "$build/obj"
verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-PINMISSING --top-module scan_shift_tb \
  -GCHAINS="$chains" "$define" --Mdir "$build/obj" -o scan_shift_sim \
  "$cells" "$project/tb/cells/ICGx1_ASAP7_75t_R.sv" "$project/tb/cells/ICGx1_ASAP7_75t_L_SL.sv" \
  "$project"/tb/models/fakeram7_*.sv \
  "${sources[@]}" "$project/tests/scan/scan_shift_tb.sv" \
  >"$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; fail "verilator could not build the simulation"; }

# Shift through every chain
"$build/obj/scan_shift_sim" +chains="$build/chains.txt" 2>&1 | tee "$build/shift.log"
summary=$(grep '^scan: [0-9]* passed, [0-9]* failed' "$build/shift.log" | tail -1)
[ -n "$summary" ] || fail "the simulation ended without a result"
if [ "$summary" != "scan: $chains passed, 0 failed" ]; then
  exit 1
fi
exit 0
