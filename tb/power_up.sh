#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# Every register starts from all ones or from its own random value, so the
# power-up reset meets the synchronizer and divider states that a zero start
# never gives. An argument sets the last random seed (60 unless given).
last_seed=${1:-60}

export BENCH_OUT=build/bench_power_up
export BENCH_FLAGS="--x-assign unique --x-initial unique"
export BENCH_RUNS="$BENCH_OUT/runs.txt"
mkdir -p "$BENCH_OUT"

: > "$BENCH_RUNS"
for test in "+test=directed +seed=1" "+test=reset +seed=8"; do
  echo "$test +verilator+rand+reset+1" >> "$BENCH_RUNS"
  for seed in $(seq 1 "$last_seed"); do
    echo "$test +verilator+rand+reset+2 +verilator+seed+$seed" >> "$BENCH_RUNS"
  done
done

bash tb/run.sh
