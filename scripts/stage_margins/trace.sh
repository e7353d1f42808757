#!/usr/bin/env bash
# Usage: trace.sh FLOW_DIR SIGNOFF_DIR COUNT OUT_DIR
set -u
if [ $# -ne 4 ]; then
  echo "usage: $0 FLOW_DIR SIGNOFF_DIR COUNT OUT_DIR"
  exit 2
fi
flow_dir=$(realpath "$1")
signoff_dir=$(realpath "$2")
count=$3
out=$4
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/stage_margins
mkdir -p "$out"
out=$(realpath "$out")

python3 "$here/trace_summary.py" paths "$signoff_dir/timing/func/SS/sta.tsv" "$count" "$out/paths.txt" || exit 1

trace() {
  local stage=$1 database=$2
  echo "stage trace: $stage from $database"
  STAGE=$stage STAGE_IN=$database PATHS=$out/paths.txt SLEWS=$out/signoff.trace TRACE_OUT=$out/$stage.trace \
    SPEF=$signoff_dir/parasitics/SS.spef \
    FLOW_DIR=$flow_dir TECH_DIR=$flow_dir/tech MOCO_ROOT=$root FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    openroad -no_init -threads 2 -exit "$here/trace_paths.tcl" > "$out/$stage.log" 2>&1 \
    || echo "stage trace: $stage stopped, see $out/$stage.log"
}

# SESSIONS
# Sign-off goes first, because the stages take its slews. Then two stages
# at a time.
trace signoff "$signoff_dir/layout/final.odb"
trace placement "$flow_dir/3_place.odb" &
trace cts "$flow_dir/4_4_hold_fast.odb" &
wait
trace global_route "$flow_dir/5_1_global_route.odb"

python3 "$here/trace_summary.py" summary "$out" "$count" "$out/components.tsv"
