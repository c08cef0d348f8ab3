#!/usr/bin/env bash
# Four-state reset simulation in Poppy
set -u -o pipefail

out_dir=${OUT_DIR:?OUT_DIR is not set}
rtl_files=${RTL_FILES:?RTL_FILES is not set}
bench=${BENCH:-tb/four_state_tb.sv}
seed=${SEED:-1}
mkdir -p "$out_dir"

# List the RTL, the clock gate and memory models, and the bench
list="$out_dir/four_state.f"
{
  printf '%s\n' $rtl_files
  ls tb/cells/*.sv
  ls tb/macros/*.sv
  echo "$bench"
} > "$list"
echo "four-state: $(wc -l < "$list") files, bench $bench, seed $seed"

# Poppy starts every register and memory unknown, and exits non-zero on an error
log="$out_dir/simulation.log"
timeout 1800 poppy sim -f "$list" --top four_state_tb --timescale 1ns/1ps --seed "$seed" --threads 4 --build-threads 4 > "$log" 2>&1
status=$?
grep '^four-state: \|^PASS\|^FAIL' "$log"
if [ "$status" -ne 0 ] || ! grep -q '^PASS:' "$log" || grep -q '^FAIL' "$log"; then
  tail -5 "$log"
  echo "FAIL: four-state simulation, exit $status, log $log"
  exit 1
fi
echo "four-state: log $log"
