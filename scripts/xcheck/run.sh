#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

rtl="${RTL_DIR:-rtl}"
out="${XCHECK_OUT:-build/xcheck}"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
mkdir -p "$out"

# Packages go ahead of the modules that import them
sources=("$rtl/moco_pkg.sv")
for file in "$rtl"/*_pkg.sv; do
  [ "$file" = "$rtl/moco_pkg.sv" ] || sources+=("$file")
done
for file in "$rtl"/*.sv "$rtl"/sim/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done

# Icarus cannot parse several SystemVerilog constructs of the RTL (named
# assignment patterns, packed-array parameters, member selects of struct
# arrays), so yosys writes the elaborated design out as plain Verilog first.
# Its processes become multiplexers, which pass an unknown select on as
# unknown. The clock gate stays a cell and takes the kit's model.
if ! yosys -q -l "$out/yosys.log" -p "read_slang scripts/xcheck/ICGx1_ASAP7_75t_L_blackbox.sv ${sources[*]} --top moco_cmp; proc; opt_clean; write_verilog -noattr $out/moco_cmp.v" > /dev/null 2>&1; then
  tail -n 20 "$out/yosys.log"
  echo "FAIL"
  exit 1
fi

if ! iverilog -g2012 -s moco_cmp_xcheck_tb -o "$out/xcheck.vvp" scripts/xcheck/moco_cmp_xcheck_tb.sv "$out/moco_cmp.v" \
    "$(yosys-config --datdir)/simlib.v" scripts/xcheck/ICGx1_ASAP7_75t_L.v "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log"
  echo "FAIL"
  exit 1
fi

timeout 900 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
status=$?
grep -v "^ERROR: .*moco_cmp.v\|^ *Time: " "$out/run.log"
if [ $status -eq 0 ] && grep -qx PASS "$out/run.log" && ! grep -qx FAIL "$out/run.log"; then
  exit 0
fi
grep -qx FAIL "$out/run.log" || echo "FAIL"
exit 1
