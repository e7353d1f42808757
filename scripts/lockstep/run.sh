#!/usr/bin/env bash
# Usage: scripts/lockstep/run.sh [REF [RUN]]
#        scripts/lockstep/run.sh --self-test
set -u
cd "$(dirname "$0")/../.."

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
ref=${1:-3b8865d}
filter=${2:-}
out=${LOCKSTEP_OUT:-build/lockstep}
rm -rf "$out"
mkdir -p "$out/ref" "$out/ref_rtl" "$out/new_rtl"

# BOTH COPIES OF THE RTL
# The reference's modules take a prefix, and the top under test is renamed, so
# that the wrapper can take the name moco_cmp that the testbench instantiates.
if ! git archive "$ref" rtl design.json | tar -x -C "$out/ref"; then
  echo "lockstep: cannot read $ref"
  echo "FAIL"
  exit 1
fi
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t ref_rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$out/ref/design.json")
sources=()
for file in "${ref_rtl[@]}"; do
  sed -E 's/\bmoco_/ref_moco_/g' "$out/ref/$file" > "$out/ref_rtl/$(basename "$file")"
  sources+=("$out/ref_rtl/$(basename "$file")")
done
for file in "${rtl[@]}"; do
  sed -E 's/^module moco_cmp\b/module dut_moco_cmp/' "$file" > "$out/new_rtl/$(basename "$file")"
  sources+=("$out/new_rtl/$(basename "$file")")
done

# KIT CELLS
# As in tb/run.sh, a cell without a model of its own wraps the RVT cell.
stdcell="$FLOW_HOME/platforms/asap7/verilog/stdcell"
kit=()
: > "$out/kit_shims.v"
for cell in $(grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' "${rtl[@]}" | sort -u); do
  file=$(grep -l "^module $cell\b" "$stdcell"/*.v | head -1)
  if [ -n "$file" ]; then
    kit+=("$file")
    continue
  fi
  rvt=${cell%_*}_R
  file=$(grep -l "^module $rvt\b" "$stdcell"/*.v | head -1)
  if [ -z "$file" ]; then
    echo "lockstep: no simulation model for kit cell $cell"
    echo "FAIL"
    exit 1
  fi
  ports=$(sed -n "s/^module $rvt *(\(.*\));.*/\1/p" "$file")
  {
    echo "module $cell ($ports);"
    awk -v m="$rvt" '$0 ~ "^module "m"[ (]" {p=1; next} p && /^[ \t]*(input|output)/ {print} p && /^endmodule/ {exit}' "$file"
    echo "  $rvt u_cell ($(echo "$ports" | sed 's/\([A-Za-z0-9_]\+\)/.\1(\1)/g'));"
    echo "endmodule"
  } >> "$out/kit_shims.v"
  kit+=("$file")
done
mapfile -t kit < <(printf '%s\n' "${kit[@]}" | sort -u | grep .)

# BUILD
defines=()
[ $self_test -eq 1 ] && defines=(+define+LOCKSTEP_BREAK)
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style "${defines[@]}" \
    --timescale 1ns/1ps --top-module moco_cmp_tb -Mdir "$out/obj" -o sim \
    "${sources[@]}" rtl/sim/*.sv "${kit[@]}" "$out/kit_shims.v" \
    scripts/lockstep/moco_cmp_lockstep.sv tb/moco_cmp_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL"
  exit 1
fi

# RUNS
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
[ $self_test -eq 1 ] && runs=("+test=directed +seed=1")
status=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g; s/=/_/g')
  [[ "$name" == *"$filter"* ]] || continue
  # shellcheck disable=SC2086
  "$out/obj/sim" $args +period_ns="$period" > "$out/$name.log" 2>&1
  bench=$(grep -m1 "BENCH PASS\|BENCH FAIL" "$out/$name.log")
  if grep -q "LOCKSTEP MISMATCH" "$out/$name.log"; then
    printf '%-26s %s\n' "$name" "$(grep -m1 'LOCKSTEP MISMATCH' "$out/$name.log" | cut -c1-80)"
    status=1
  elif grep -q "LOCKSTEP .* core cycles compared" "$out/$name.log"; then
    printf '%-26s %s, %s\n' "$name" "${bench:-no bench verdict}" "$(grep 'LOCKSTEP' "$out/$name.log" | sed 's/^LOCKSTEP //' | paste -sd '|' | sed 's/|/, /g')"
  else
    printf '%-26s no lockstep summary\n' "$name"
    status=1
  fi
done

if [ $self_test -eq 1 ]; then
  if [ $status -eq 1 ]; then
    echo "lockstep: the fault was found, as expected"
    echo "PASS"
    exit 0
  fi
  echo "lockstep: the fault went unseen"
  echo "FAIL"
  exit 1
fi
[ $status -eq 0 ] && echo "PASS" || echo "FAIL"
exit $status
