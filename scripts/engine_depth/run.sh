#!/usr/bin/env bash
# Usage: run.sh OUT_DIR [RTL_DIR]
set -eu
if [ $# -lt 1 ]; then
  echo "usage: $0 OUT_DIR [RTL_DIR]"
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
rtl=${2:-$root/rtl}
mkdir -p "$out"

sources=""
for name in moco_pkg moco_hash moco_head moco_chain moco_window moco_compare moco_lazy moco_engine_input \
            moco_clk_gate moco_engine_lookahead moco_engine_walk moco_engine moco_token_map moco_token_req_queue \
            moco_token_writer moco_sram_256x64 moco_sram_2048x39 moco_sram_128x64; do
  sources="$sources $rtl/$name.sv"
done
sources="$sources $rtl/sim/fakeram_256x64.sv $rtl/sim/fakeram7_2048x39.sv $rtl/sim/fakeregfile_128x64.sv"
read="read_slang --blackboxed-module fakeram_256x64 --blackboxed-module fakeram7_2048x39 --blackboxed-module fakeregfile_128x64 $sources; hierarchy -top moco_engine"

# LIBRARIES
# LVT cells at SS. The dont-use patterns are the synthesis list of flow/tech/setup.tcl.
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
seq=$lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
files=$seq
liberty="-liberty $seq"
for name in SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122; do
  files="$files $lib/asap7sc7p5t_$name.lib.gz"
  liberty="$liberty -liberty $lib/asap7sc7p5t_$name.lib.gz"
done
dont_use=""
for pattern in 'DFFHQx4_*' 'DFFLQ*' 'DHLx*' 'DLLx*' 'ICGx*' 'SDFHx*' 'SDFLx*' '*xp*_ASAP7_75t_L' '*x1p*_ASAP7_75t_L'; do
  dont_use="$dont_use -dont_use $pattern"
done

# KIT CELLS
yosys -q -l "$out/cells.log" -p "read_liberty -lib $files; $read; synth -top moco_engine -flatten;
  dfflibmap $dont_use -liberty $seq; abc -D 1250 $dont_use $liberty; opt_clean;
  tee -q -o $out/cells.stat stat $liberty; write_json $out/cells.json" > /dev/null

# YOSYS GATES
# The generic gates come out the same for unchanged logic, so they show which paths a change deepens.
yosys -q -l "$out/gates.log" -p "read_liberty -lib $seq; $read; synth -top moco_engine -flatten -noabc; opt_clean;
  tee -q -o $out/gates.stat stat; write_json $out/gates.json" > /dev/null

grep -E "cells$|DFFHQN|Chip area" "$out/cells.stat"
python3 "$root/scripts/engine_depth/depth.py" "$out/cells.json" > "$out/cells_depth.txt"
python3 "$root/scripts/engine_depth/depth.py" "$out/gates.json" > "$out/gates_depth.txt"
echo "kit cells: $(head -1 "$out/cells_depth.txt")"
echo "yosys gates: $(head -1 "$out/gates_depth.txt")"
