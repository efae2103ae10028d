#!/bin/bash
# Four-state check on a copy whose APB bridge state has lost its reset
set -uo pipefail
cd "$(dirname "$0")/../../.."

case_root=build/xcheck_case
rm -rf "$case_root"
mkdir -p "$case_root"
cp -r rtl "$case_root/rtl"

# drop the reset value of the bridge state
echo "xcheck case: removing the reset of the APB bridge state"
sed -i 's/state <= BRIDGE_IDLE;/state <= state;/' "$case_root/rtl/top/hpf_apb_bridge.sv"
if cmp -s rtl/top/hpf_apb_bridge.sv "$case_root/rtl/top/hpf_apb_bridge.sv"; then
  echo "xcheck case: the edit matched nothing, case not run"
  exit 1
fi

# the check must refuse it
if XCHECK_RTL="$case_root/rtl" XCHECK_OUT="$case_root/out" scripts/xcheck.sh; then
  echo "xcheck case: unreset bridge state was accepted, failed"
  exit 1
fi
echo "xcheck case: unreset bridge state refused, passed"
