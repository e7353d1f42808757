#!/usr/bin/env bash
# Usage: swap.sh FLOW_DIR SIGNOFF_DIR OUT_DIR
set -u
if [ $# -ne 3 ]; then
  echo "usage: $0 FLOW_DIR SIGNOFF_DIR OUT_DIR"
  exit 2
fi
flow_dir=$(realpath "$1")
signoff_dir=$(realpath "$2")
out=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/stage_margins
mkdir -p "$out"
out=$(realpath "$out")
facts=$signoff_dir/timing/func/SS/sta.tsv

python3 "$here/stage_margins.py" endpoints "$facts" "$out/endpoints.txt" || exit 1

session() {
  local mode=$1 database=$2
  MODE=$mode STAGE_IN=$database SPEF_OUT=$out/estimate.spef CLOCK_NETS_OUT=$out/clock_nets.txt \
    SPEF=$signoff_dir/parasitics/SS.spef ENDPOINTS=$out/endpoints.txt SLACKS_OUT=$out/slacks.tsv SWAPS="${SWAPS:-}" \
    FLOW_DIR=$flow_dir TECH_DIR=$flow_dir/tech MOCO_ROOT=$root FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    openroad -no_init -threads 2 -exit "$here/spef_swap.tcl" > "$out/$mode.log" 2>&1 \
    || { echo "spef swap: $mode stopped, see $out/$mode.log"; return 1; }
}

# ESTIMATE AND CLOCK NETS
# The global route's estimate is written per corner, and the SS one is used.
session estimate "$flow_dir/5_1_global_route.odb" &
estimate=$!
session clock_nets "$signoff_dir/layout/final.odb" || exit 1
wait $estimate || exit 1

# PARASITIC SETS
python3 "$here/spef_swap.py" split "$out/estimate_SS.spef" "$out/clock_nets.txt" \
  "$out/estimate_clock.spef" "$out/estimate_data.spef" || exit 1
python3 "$here/spef_swap.py" split "$signoff_dir/parasitics/SS.spef" "$out/clock_nets.txt" \
  "$out/signoff_clock.spef" "$out/signoff_data.spef" || exit 1
python3 "$here/spef_swap.py" match "$out/estimate_data.spef" "$out/signoff_data.spef" "$out/matched" || exit 1

# SWAPS
# Each set is read over the ones before it.
SWAPS="estimate_data $out/estimate_data.spef
  estimate_all $out/estimate_clock.spef
  estimate_clock $out/signoff_data.spef
  data_c_matched {$out/signoff_clock.spef $out/matched/c.spef}
  data_r_matched $out/matched/r.spef
  data_cr_matched $out/matched/cr.spef" \
  session time "$signoff_dir/layout/final.odb" || exit 1
python3 "$here/spef_swap.py" compare "$facts" "$out/slacks.tsv"
