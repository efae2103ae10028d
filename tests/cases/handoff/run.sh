#!/bin/bash
# Hand-off tables, chain map and abstract against inputs that must be refused
set -uo pipefail
cd "$(dirname "$0")/../../.."

case_root=build/handoff/cases
rm -rf "$case_root"
mkdir -p "$case_root"
passed=0
failed=0

# expect a command to pass or to fail
expect() {
  local want=$1 name=$2
  shift 2
  echo "handoff case $name: must $want"
  "$@" > "$case_root/$name.log" 2>&1
  local status=$?
  tail -n 3 "$case_root/$name.log"
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    passed=$((passed + 1))
  else
    echo "  exit status $status, but must $want"
    failed=$((failed + 1))
  fi
}

# derive a bad set of table inputs from the good one
table_case() {
  local name=$1
  mkdir -p "$case_root/$name"
  cp tests/cases/handoff/hpf_lane_ports.tsv tests/cases/handoff/hpf_lane_*.sdc "$case_root/$name/"
}

# pin and budget tables
expect pass tables_good python3 scripts/handoff_tables.py hpf_lane tests/cases/handoff "$case_root"

table_case missing_delay
sed -i '/set_output_delay .*fv_valid/d' "$case_root/missing_delay/hpf_lane_capture.sdc"
expect fail tables_missing_delay python3 scripts/handoff_tables.py hpf_lane "$case_root/missing_delay" "$case_root/missing_delay"

table_case unread_line
echo 'set_input_transition 20.0000 [get_ports {hdr_valid}]' >> "$case_root/unread_line/hpf_lane_func.sdc"
expect fail tables_unread_line python3 scripts/handoff_tables.py hpf_lane "$case_root/unread_line" "$case_root/unread_line"

table_case off_edge
sed -i 's/^pin\tfv_valid\toutput\tM4\t174.864/pin\tfv_valid\toutput\tM4\t150.864/; s/174.960\t60.024$/150.960\t60.024/' \
  "$case_root/off_edge/hpf_lane_ports.tsv"
expect fail tables_off_edge python3 scripts/handoff_tables.py hpf_lane "$case_root/off_edge" "$case_root/off_edge"

# chain map of the main runs' final netlists, and copies with one scan input cut
netlists=()
for level in hpf_lane hpf_filter hpf_top; do
  netlists+=("build/flow/$level/main/results/asap7/$level/base/6_final.v")
done
expect pass chains_good python3 scripts/chain_map.py netlist "$case_root/chain_map.tsv" "${netlists[@]}"

if [ -f "${netlists[0]}" ] && [ -f "${netlists[2]}" ]; then
  sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" "${netlists[0]}" > "$case_root/lane_cut.v"
  sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" "${netlists[2]}" > "$case_root/top_cut.v"
fi
expect fail chains_lane_cut python3 scripts/chain_map.py netlist "$case_root/chain_map_lane_cut.tsv" \
  "$case_root/lane_cut.v" "${netlists[1]}" "${netlists[2]}"
expect fail chains_top_cut python3 scripts/chain_map.py netlist "$case_root/chain_map_top_cut.tsv" \
  "${netlists[0]}" "${netlists[1]}" "$case_root/top_cut.v"

# lane abstract against the lane's routed database, and copies with one fault each
lane_lef=build/handoff/hpf_lane/hpf_lane.lef
lane_db=build/flow/hpf_lane/main/results/asap7/hpf_lane/base/6_final.odb
filter_db=build/flow/hpf_filter/main/results/asap7/hpf_filter/base/6_final.odb
expect pass lef_good python3 scripts/lef_abstract_check.py "$lane_lef" "$lane_db"

# derive a faulty abstract from the lane's
lef_case() {
  local name=$1 edit=$2
  sed "$edit" "$lane_lef" > "$case_root/$name.lef"
  expect fail "$name" python3 scripts/lef_abstract_check.py "$case_root/$name.lef" "$lane_db"
}

lef_case lef_pin_moved '/^  PIN fv_valid$/,/^  END fv_valid$/s/^\( *RECT  [0-9.]*\) [0-9.]* \([0-9.]*\) [0-9.]* ;/\1 40.008 \2 40.032 ;/'
lef_case lef_pin_missing '/^  PIN fv_valid$/,/^  END fv_valid$/d'
lef_case lef_pin_direction '/^  PIN fv_valid$/,/^  END fv_valid$/s/DIRECTION OUTPUT/DIRECTION INPUT/'
lef_case lef_no_vdd '/^  PIN VDD$/,/^  END VDD$/d'
lef_case lef_obs_without_m5 '/^  OBS$/,/^  END$/{/LAYER M5 ;/,+1d}'
lef_case lef_unread_line '/^  PIN fv_valid$/a\    ANTENNAMODEL OXIDE1 ;'
expect fail lef_missing_file python3 scripts/lef_abstract_check.py "$case_root/absent.lef" "$lane_db"
expect fail lef_other_database python3 scripts/lef_abstract_check.py "$lane_lef" "$filter_db"

echo "handoff cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
