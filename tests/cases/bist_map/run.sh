#!/bin/bash
# BIST map check against maps that must be refused
set -uo pipefail
cd "$(dirname "$0")/../../.."

case_root=build/bist_map_case
rm -rf "$case_root"
mkdir -p "$case_root"
export BIST_MAP_WORK=$case_root/work
passed=0
failed=0

# write a fresh map, which the check must accept
echo "bist_map case: writing a fresh map"
if ! python3 scripts/bist_map.py write --map "$case_root/fresh.csv" > "$case_root/write.log"; then
  cat "$case_root/write.log"
  echo "bist_map case: the map could not be written, cases not run"
  exit 1
fi
map=$case_root/fresh.csv

# derive each bad map from the fresh one
{ cat "$map"; grep 'u_lane1.u_stack_odd.u_macro,' "$map"; } > "$case_root/duplicated.csv"
grep -v 'u_filter.g_way\[5\].u_way.u_macro,' "$map" > "$case_root/missing.csv"
sed -e 's/^10,\(.*u_lane2.u_stack_even\)/11,\1/' -e 's/^11,\(.*u_lane2.u_stack_odd\)/10,\1/' "$map" > "$case_root/swapped.csv"
sed -e '/u_buffer.u_ram2.u_macro,/s/0x000C$/0x0010/' "$map" > "$case_root/address.csv"
sed -e '/u_lane1.u_stack_odd.u_macro,/s/u_march pass 1,/u_march pass 0,/' "$map" > "$case_root/collar.csv"
for bad in duplicated missing swapped address collar; do
  if cmp -s "$map" "$case_root/$bad.csv"; then
    echo "bist_map case: the $bad edit matched nothing, cases not run"
    exit 1
  fi
done

# the fresh map must pass
echo "bist_map case fresh.csv: must pass"
if python3 scripts/bist_map.py check --map "$map"; then
  passed=$((passed + 1))
else
  echo "  refused, but must be accepted"
  failed=$((failed + 1))
fi

# every bad map must fail
for bad in duplicated missing swapped address collar; do
  echo "bist_map case $bad.csv: must fail"
  if python3 scripts/bist_map.py check --map "$case_root/$bad.csv"; then
    echo "  accepted, but must be refused"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
done

# an RTL copy in which lanes 0 and 1 trade fail bits must not match the map
echo "bist_map case: lanes 0 and 1 trade fail bits in a copy of the RTL, must fail"
cp -r rtl "$case_root/rtl"
sed -i -e 's/(lane_bist_fail\[2:0\])/(lane_bist_fail[TMP])/' -e 's/(lane_bist_fail\[5:3\])/(lane_bist_fail[2:0])/' \
  -e 's/(lane_bist_fail\[TMP\])/(lane_bist_fail[5:3])/' "$case_root/rtl/top/hpf_top.sv"
if cmp -s rtl/top/hpf_top.sv "$case_root/rtl/top/hpf_top.sv"; then
  echo "bist_map case: the RTL edit matched nothing, case not run"
  failed=$((failed + 1))
elif python3 scripts/bist_map.py check --map "$map" --rtl "$case_root/rtl"; then
  echo "  accepted, but must be refused"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi

echo "bist_map cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
