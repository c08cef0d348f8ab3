#!/usr/bin/env bash
# Switching activity of one testbench run in Poppy
set -u -o pipefail

list=${FILE_LIST:?FILE_LIST is not set}
test=${TEST:?TEST is not set}
log=${LOG:?LOG is not set}
saif=${SAIF:-}
from_ps=${FROM_PS:-0}
plusargs=(${PLUSARGS:-})

# Start registers at zero, as the sign-off bench's netlist runs start from known values
options=(-f "$list" --top activity_tb --timescale 1ns/1ps --x-initial 0 --threads 4 --build-threads 4 "+test=$test" "${plusargs[@]}")
if [ -n "$saif" ]; then
  options+=(--activity "$saif.raw" --activity-scope activity_tb.bench.dut --activity-from "$from_ps")
fi
timeout 3600 poppy sim "${options[@]}" > "$log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  exit "$status"
fi

# Poppy escapes the dots and dollar signs inside names, which the timer's SAIF reader keeps as written
if [ -n "$saif" ]; then
  sed -e 's/\\\([.$]\)/\1/g' "$saif.raw" > "$saif" && rm -f "$saif.raw"
fi
