#!/usr/bin/env bash
# Usage: run.sh DATABASE.odb SPEF_DIR MODE.sdc OUT_DIR
set -u
if [ $# -ne 4 ]; then
  echo "usage: $0 DATABASE.odb SPEF_DIR MODE.sdc OUT_DIR"
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$4
mkdir -p "$out"

# One corner a session, two sessions at a time
session() {
  CLOCK_CORNER=$1 CLOCK_SDC=$(realpath "$3") CLOCK_OUT=$out/$1.tsv VIEWS_DB=$(realpath "$2") \
    VIEWS_SPEF_DIR=$(realpath "$4") MOCO_ROOT=$root FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    TECH_DIR=${TECH_DIR:-$root/build/flow/tech} FLOW_DIR=${FLOW_DIR:-$root/build/flow} \
    openroad -no_init -threads 2 -exit "$root/scripts/clock_insertion/clock_insertion.tcl" > "$out/$1.log" 2>&1 \
    || { echo "clock insertion: the $1 session stopped, see $out/$1.log"; rm -f "$out/$1.tsv"; }
}
rm -f "$out"/{SS,TT,FF}.tsv
session SS "$1" "$3" "$2" &
session TT "$1" "$3" "$2" &
wait
session FF "$1" "$3" "$2"

python3 "$root/scripts/clock_insertion/summary.py" "$out"/SS.tsv "$out"/TT.tsv "$out"/FF.tsv
