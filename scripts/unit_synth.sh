#!/usr/bin/env bash
# Usage: scripts/unit_synth.sh [--flow] TOP FILE...
set -eu
cd "$(dirname "$0")/.."

flow=0
if [ "$1" = "--flow" ]; then
  flow=1
  shift
fi
top=$1
shift
out=build/unit_synth
mkdir -p "$out"
lib="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"
scripts="${FLOW_HOME:-/opt/orfs/flow}/scripts"

# LIBRARIES
# LVT cells at SS, no cell held back, macros and the clock gate as library cells
seq="$lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
abc_libs="-liberty $seq"
for name in SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122; do
  abc_libs="$abc_libs -liberty $lib/asap7sc7p5t_$name.lib.gz"
done

if [ $flow -eq 0 ]; then
  yosys -q -l "$out/$top.log" -p "read_liberty -lib $seq; read_slang --top $top $*; hierarchy -top $top;
    synth -top $top -flatten; dfflibmap -liberty $seq; abc $abc_libs -D 1250; opt_clean;
    tee -q -o $out/$top.stat stat"
  grep -E "^ +[0-9]+ +(cells|DFF|ICG)" "$out/$top.stat"
  exit 0
fi

# FLOW MAPPING
# With --flow the unit is mapped as the ORFS synthesis maps moco_cmp: LVT and SLVT cells, the
# macros, the flow's don't-use list (make tech), the adder map and ABC script of the flow.
# Its count differs from the whole synthesis only by the module boundaries inside the unit.
tech=build/flow/tech/tech.mk
if [ ! -f "$tech" ]; then
  echo "unit_synth: $tech is missing, run make tech first"
  exit 1
fi
libs=""
reads=""
for name in asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    fakeram_256x64.lib fakeram7_2048x39.lib fakeregfile_128x64.lib; do
  libs="$libs -liberty $lib/$name"
  reads="$reads read_liberty -lib $lib/$name;"
done
dont_use=$(sed -n 's/^DONT_USE_SYNTH := //p' "$tech" | sed 's/\([^ ]\+\)/-dont_use \1/g')
printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > "$out/abc.constr"

yosys -q -l "$out/$top.log" -p "$reads read_slang --top $top $*; hierarchy -top $top;
  synth -top $top -flatten -noabc -extra-map $scripts/../platforms/common/lcu_kogge_stone.v; opt -purge;
  dfflibmap $libs $dont_use; opt; setundef -zero;
  abc -script $scripts/abc_speed.script $libs $dont_use -constr $out/abc.constr -D 1250;
  splitnets; opt_clean -purge; write_verilog -noattr $out/$top.v"
python3 scripts/cell_count.py "$out/$top.v" 0
