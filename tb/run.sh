#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench}
mkdir -p "$out"
stdcell="$FLOW_HOME/platforms/asap7/verilog/stdcell"

# SOURCES FROM DESIGN.JSON
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
# A file named by BENCH_RUNS replaces the run list, one run's plusargs a line
if [ -n "${BENCH_RUNS:-}" ]; then
  mapfile -t runs < "$BENCH_RUNS"
fi
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# KIT CELLS
# Only the RVT flavour of the kit has Verilog models. A cell of another
# flavour gets a shim module of its own name around the RVT cell, and the
# kit file is read in place.
kit=()
: > "$out/kit_shims.v"
for cell in $(grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' "${rtl[@]}" | sort -u); do
  file=$(grep -l "^module $cell\b" "$stdcell"/*.v | head -1)
  if [ -z "$file" ]; then
    rvt=${cell%_*}_R
    file=$(grep -l "^module $rvt\b" "$stdcell"/*.v | head -1)
    if [ -z "$file" ]; then
      echo "no simulation model for kit cell $cell"
      exit 1
    fi
    ports=$(sed -n "s/^module $rvt *(\(.*\));.*/\1/p" "$file")
    {
      echo "module $cell ($ports);"
      awk -v m="$rvt" '$0 ~ "^module "m"[ (]" {p=1; next} p && /^[ \t]*(input|output)/ {print} p && /^endmodule/ {exit}' "$file"
      echo "  $rvt u_cell ($(echo "$ports" | sed 's/\([A-Za-z0-9_]\+\)/.\1(\1)/g'));"
      echo "endmodule"
    } >> "$out/kit_shims.v"
  fi
  kit+=("$file")
done
mapfile -t kit < <(printf '%s\n' "${kit[@]}" | sort -u | grep .)

# BUILD
# shellcheck disable=SC2086
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style ${BENCH_FLAGS:-} \
  --timescale 1ns/1ps --top-module "$top" -Mdir "$out/obj" -o sim \
  "${rtl[@]}" rtl/sim/*.sv "${kit[@]}" "$out/kit_shims.v" "${bench[@]}" \
  > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$out/build.log"
  echo "build failed, see $out/build.log"
  exit 1
fi

# RUNS
# An argument runs only the entries whose name contains it. Arguments that
# begin with + are plusargs of one run outside the list, run instead of it.
if [ $# -gt 0 ] && [[ "$1" == +* ]]; then
  runs=("$*")
  set --
fi
status=0
total_start=$(date +%s.%N)
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  if [ $# -gt 0 ] && [[ "$name" != *"$1"* ]]; then
    continue
  fi
  log="$out/${name//[^A-Za-z0-9_=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/sim" $args +period_ns="$period" > "$log" 2>&1
  end=$(date +%s.%N)
  last=$(grep -v '^- \|^$' "$log" | tail -1)
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error" "$log"; then
    status=1
    last=$(grep -m1 "BENCH FAIL\|%Error" "$log" || echo "$last")
  fi
  printf '%-28s %6.2f s  %s\n' "$name" "$(echo "$end - $start" | bc)" "$last"
  grep '^FIGURE' "$log" | sed 's/^/    /'
done
printf '%-28s %6.2f s\n' "all runs" "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
