#!/bin/bash
# Cell models from Liberty
set -u

output=${1:?usage: cell_models.sh OUTPUT}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
nldm=$flow_home/platforms/asap7/lib/NLDM

# Keep an existing file, since the Liberty files do not change within a run.
if [ -s "$output" ]; then
  echo "cells: using $output"
  exit 0
fi

# Read the functions of every standard cell from the slow-corner Liberty files
echo "cells: building cell models from Liberty"
libraries=$(ls "$nldm"/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF,SEQ}_{LVT,RVT,SLVT}_SS_*.lib* 2>/dev/null)
if [ -z "$libraries" ]; then
  echo "cells: FAIL no Liberty files under $nldm"
  exit 1
fi
mkdir -p "$(dirname "$output")"
if ! yosys -q -p "read_liberty -ignore_miss_func $(echo $libraries); write_verilog -noattr $output.tmp" \
    >"$output.log" 2>&1; then
  echo "cells: FAIL yosys could not read the Liberty files (log $output.log)"
  exit 1
fi
mv "$output.tmp" "$output"
