#!/usr/bin/env bash
# Usage: scripts/unit_synth.sh TOP FILE...
set -eu
cd "$(dirname "$0")/.."

top=$1
shift
out=build/unit_synth
mkdir -p "$out"

# LIBRARIES
# LVT cells at SS, no cell held back, macros and the clock gate as library cells
lib="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"
seq="$lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
abc_libs="-liberty $seq"
for name in SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122; do
  abc_libs="$abc_libs -liberty $lib/asap7sc7p5t_$name.lib.gz"
done

# SYNTHESIS
yosys -q -l "$out/$top.log" -p "read_liberty -lib $seq; read_slang --top $top $*; hierarchy -top $top;
  synth -top $top -flatten; dfflibmap -liberty $seq; abc $abc_libs -D 1250; opt_clean;
  tee -q -o $out/$top.stat stat"

grep -E "^ +[0-9]+ +(cells|DFF|ICG)" "$out/$top.stat"
