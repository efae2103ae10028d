#!/bin/bash
# Four-state reset check of the whole slice in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

out=${XCHECK_OUT:-build/xcheck}
rtl_root=${XCHECK_RTL:-rtl}
mkdir -p "$out"

# list the RTL, package first
files=("$rtl_root/common/hpf_pkg.sv")
for folder in common lane filter top; do
  for file in "$rtl_root/$folder"/*.sv; do
    [ "$file" = "$rtl_root/common/hpf_pkg.sv" ] || files+=("$file")
  done
done

# elaborate with Yosys into plain Verilog, keeping X semantics
# Assertions are removed because they see X before the first reset edge.
echo "xcheck: elaborating ${#files[@]} RTL files"
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
stubs="read_liberty -lib $lib/fakeram7_64x256.lib $lib/fakeram7_64x28.lib $lib/fakeram7_256x256.lib $lib/fakeram7_256x32.lib; read_verilog -sv -lib tb/cells/ICGx1_ASAP7_75t_R.sv"
yosys -q -l "$out/yosys.log" -p "$stubs; read_slang ${files[*]} --top hpf_top; hierarchy -top hpf_top; proc; chformal -remove; bwmuxmap; opt_clean; write_verilog -noattr $out/hpf_top_rtl.v"

# compile with the macro and clock-gate models
echo "xcheck: compiling in Icarus"
iverilog -g2012 -o "$out/xcheck.vvp" -s hpf_xcheck_tb \
  "$out/hpf_top_rtl.v" tb/models/*.sv tb/cells/*.sv tests/xcheck/hpf_xcheck_tb.sv

# simulate and judge by the closing line
echo "xcheck: simulating"
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.out"
grep -q "^xcheck: 1 passed, 0 failed" "$out/xcheck.out"
